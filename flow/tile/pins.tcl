# Pin placement on the south edge
# Pins are spread evenly along the edge in the order of pin_groups, each
# bus from bit 0 up, and alternate between the pin layers. The clock pin
# takes the slot nearest the middle of the edge.

set by_base {}
foreach bterm [$block getBTerms] {
  regexp {^([^\[]+)} [$bterm getName] -> base
  dict lappend by_base $base [$bterm getName]
}
set ports {}
foreach group $pin_groups {
  if {![dict exists $by_base $group]} { error "pin group $group matches no port" }
  lappend ports {*}[lsort -dictionary [dict get $by_base $group]]
}
set count [expr {[llength $ports] + 1}]
set design_pins [llength [$block getBTerms]]
if {$count != $design_pins} { error "pin groups name [expr {$count - 1}] ports and the clock, the design has $design_pins" }

set first $pin_corner_space
set last [expr {$width - $pin_corner_space}]
set step [expr {($last - $first) / ($count - 1)}]
set clock_slot [expr {$count / 2}]

# Tracks and widths of each pin layer
foreach layer $pin_layers {
  set pin_width($layer) [ord::dbu_to_microns [[[$db getTech] findLayer $layer] getWidth]]
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
  set origin($layer) [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  set pitch($layer) [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
}

# Two pins on one layer must stand at least two tracks apart.
set layers [llength $pin_layers]
foreach layer $pin_layers {
  if {$layers * $step < 2 * $pitch($layer)} {
    set needed [expr {($count - 1) * 2 * $pitch($layer) / $layers}]
    error [format "%d pins need %.3f um of edge on %s, the edge offers %.3f um" $count $needed $layer [expr {$last - $first}]]
  }
}

set slot 0
set queue $ports
while {$slot < $count} {
  if {$slot == $clock_slot} {
    set name clk
  } else {
    set queue [lassign $queue name]
  }
  set layer [lindex $pin_layers [expr {$slot % $layers}]]
  set x [expr {$first + $slot * $step}]
  set track [expr {round(($x - $origin($layer)) / $pitch($layer))}]
  set x [expr {$origin($layer) + $track * $pitch($layer)}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width($layer) $pin_length]
  incr slot
}
puts "placed $count pins on the $pin_edge edge, one every [format %.3f $step] um"
