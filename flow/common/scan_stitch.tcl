# Scan chain stitching by location
# The scan flops are cut into scan_chains vertical bands of equal count.
# Each chain climbs the west half of its band and comes back down the east
# half, so it starts and ends near the pins on the south edge. QN feeds the
# next SI, so every chain inverts from flop to flop.

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $scan_chains} { error "$total scan flops for $scan_chains chains" }

# Equal shares along x, then up the west half and down the east half
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]
  lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
}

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

# Removes the cells that drove a port's old net, such as the tie and
# buffer behind a scan output that the RTL holds low, once nothing reads them.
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

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan ports of chain $chain are missing" }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN]]
    puts $report "$chain [$inst getName]"
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} { remove_dead_drivers $old }
  puts "chain $chain: [llength [lindex $chains $chain]] flops"
}
close $report
