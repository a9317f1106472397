# Register clones merged back into their originals, on a floorplan database

if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "top"} {
  source $::env(FLOW_DIR)/top/setup.tcl
} else {
  source $::env(FLOW_DIR)/common/setup.tcl
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# A register's data source: the net at its D pin, followed back through
# plain buffers. Nets held by a tie cell are no data.
proc data_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} { return "" }
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} { return $net }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return $net }
    set net $input
  }
}

# The cell or port behind a net, followed back through buffers and inverters
proc driver_name {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      foreach port [$net getBTerms] { return [$port getName] }
      return ""
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return [$driver getName] }
    set net $input
  }
}

# Clone sets: registers that take the same data on the same clock. Entries
# of a store behind gates of their own share their data but load in
# different cycles, so they are no clones.
set by_source {}
foreach register [all_registers -cells] {
  set inst [$block findInst [get_full_name $register]]
  set data [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "register [$inst getName] has no clock net" }
  set source [data_source [$data getNet]]
  if {$source eq ""} continue
  set clock_source [data_source [$clock getNet]]
  if {$clock_source eq ""} { error "the clock of [$inst getName] is tied" }
  dict lappend by_source [list [$source getName] [$clock_source getName]] [$inst getName]
}

# The original is the first name in dictionary order (group 0, the west
# half, the state's word before a group's slot). Every other member is
# removed, and the loads of each of its outputs move to the original's
# output of the same name.
set sets [open $::env(SETS) w]
set merged 0
dict for {key names} $by_source {
  if {[llength $names] < 2} continue
  set source [lindex $key 0]
  set names [lsort -dictionary $names]
  set original [$block findInst [lindex $names 0]]
  puts $sets [list [driver_name [$block findNet $source]] {*}$names]
  foreach name [lrange $names 1 end] {
    set copy [$block findInst $name]
    foreach iterm [$copy getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set target [$original findITerm [[$iterm getMTerm] getName]]
      $iterm disconnect
      if {[$target getNet] eq "NULL"} {
        $target connect $net
        continue
      }
      set into [$target getNet]
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $into
      }
      foreach port [$net getBTerms] {
        $port disconnect
        $port connect $into
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $copy
    incr merged
  }
}
close $sets

write_db $::env(OUT_DB)
puts "merged $merged copies into their originals, written to $::env(OUT_DB)"
