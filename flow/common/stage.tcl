# Stage outputs and the checks that stop a stage

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

# Every timing endpoint must be constrained and every clock must reach
# its registers, so check_setup has to print nothing.
proc check_constraints {} {
  with_output_to_variable text { check_setup -verbose }
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup is not clean"
  }
  puts "check_setup clean"
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are not connected" }
  puts "every supply pin connected"
}

# SLVT cells are counted against their cap on the share of all cells.
proc check_slvt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "SLVT %d of %d cells (%.1f%%, limit %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} { error "SLVT share over its limit" }
}
