# Scan chain stitching of the top's own flops, by location
# Chains 0 to 7 already run through the tiles in the netlist: scan_in[c]
# feeds tile 2c, whose chains lead into tile 2c+1 and on to scan_out[c].
# The top's clk flops are cut into eight vertical bands of equal count,
# and the band over tile column k of a half is threaded behind tile 2c+1,
# between its last chain and scan_out[c], with c = 3 - k in the west half
# and c = 4 + k in the east half. The tiles' scan inputs then stay as the
# RTL wires them, which the equivalence checks compare in functional mode.
# The cfg_clk flops make chain 8 from scan_in[8] to scan_out[8]. Within a
# band a chain climbs its west half and comes back down its east half, and
# no chain ends on a synchronizer's first stage. QN feeds the next SI, so
# every chain inverts from flop to flop.

# Clock port behind a clock pin, through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  switch [clock_source [$inst findITerm CLK]] {
    clk { lappend core_flops [list $inst $x $y] }
    cfg_clk { lappend port_flops [list $inst $x $y] }
    default { error "[$inst getName] is on neither clock" }
  }
}
set total [llength $core_flops]
if {$total < 8 || ![llength $port_flops]} { error "$total clk and [llength $port_flops] cfg_clk scan flops" }

# Up the west half of a band and down its east half
proc snake {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set up [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

# A chain must not end on a synchronizer's first stage, so those flops go
# to the start of their chain. The chain holds database handles, so the
# test reads each flop's name.
proc first_stages_first {chain} {
  set first_stages {}
  set others {}
  foreach inst $chain {
    if {[string match *sync_meta_q* [$inst getName]]} { lappend first_stages $inst } else { lappend others $inst }
  }
  concat $first_stages $others
}

set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
for {set band 0} {$band < 8} {incr band} {
  set chain [expr {$band < 4 ? 3 - $band : $band}]
  set flops [lrange $core_flops [expr {$band * $total / 8}] [expr {($band + 1) * $total / 8 - 1}]]
  dict set chains $chain [first_stages_first [snake $flops]]
}
set port_chain [first_stages_first [snake $port_flops]]
dict set chains 8 $port_chain

# Returns the net on an output pin, made if the pin has none
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that drove a port's old net, such as the tie behind
# the scan output that the RTL holds low, once nothing reads them.
proc remove_dead_drivers {net} {
  set loads [llength [$net getBTerms]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dead_drivers $input }
  }
  odb::dbNet_destroy $net
}

# Threads the flops between a chain's head net and the pin it fed
proc thread {block net flops report chain} {
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN]]
    puts $report "$chain [$inst getName]"
  }
  return $net
}

# Threads a chain's flops from a head net to the scan output port, which
# then leaves the net it had.
proc thread_to_port {block head chain flops report} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set net [thread $block $head $flops $report $chain]
  if {$old eq $head} {
    # The head net fed the port directly and bears the port's name, which
    # would give the port a second driver in a written netlist: it takes
    # the name of the pin that drives it, and the port hangs on the tail.
    set driver ""
    foreach iterm [$head getITerms] {
      if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" }
    }
    if {$driver eq ""} { error "the net of scan_out\[$chain\] has no driver" }
    $head rename [string map {[ _ ] _} $driver]
    set old "NULL"
  }
  $scan_out connect $net
  if {$old ne "NULL"} { remove_dead_drivers $old }
}

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set tile [expr {2 * $chain + 1}]
  set tile_out [[$block findInst "u_tile_$tile"] findITerm {scan_out[3]}]
  set head [$tile_out getNet]
  if {$head eq "NULL"} { set head [output_net $block $tile_out] }
  thread_to_port $block $head $chain [dict get $chains $chain] $report
  puts "chain $chain: [llength [dict get $chains $chain]] top flops behind tiles [expr {2 * $chain}] and $tile"
}

set scan_in [$block findBTerm {scan_in[8]}]
set net [$scan_in getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block {scan_in[8]}]
  $scan_in connect $net
}
thread_to_port $block $net 8 $port_chain $report
puts "chain 8: [llength $port_chain] cfg_clk flops"
close $report
