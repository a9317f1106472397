# Pin placement by side
# Each side's ports, each bus from bit 0 up, are spread one every pin_step
# around the side's centre: the spine's middle on the west and east edges,
# the hub's middle on the north and south edges.

set by_base {}
foreach bterm [$block getBTerms] {
  regexp {^([^\[]+)} [$bterm getName] -> base
  dict lappend by_base $base [$bterm getName]
}
set placed_count 0
set step [dbu $pin_step]
set length [dbu $pin_length]

dict for {side groups} $pin_sides {
  set ports {}
  foreach group $groups {
    if {![dict exists $by_base $group]} { error "pin group $group matches no port" }
    lappend ports {*}[lsort -dictionary [dict get $by_base $group]]
    dict unset by_base $group
  }
  set layers [dict get $pin_side_layers $side]
  if {$side in {west east}} {
    set centre [expr {($spine_low + $spine_high) / 2}]
  } else {
    set centre [expr {$W / 2}]
  }
  set first [expr {$centre - ([llength $ports] - 1) * $step / 2}]
  set slot 0
  foreach name $ports {
    set layer [lindex $layers [expr {$slot % [llength $layers]}]]
    set tech_layer [[$db getTech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set width [$tech_layer getWidth]
    set along [expr {$first + $slot * $step}]
    if {$side in {west east}} {
      lassign [$grid getGridPatternY 0] origin count pitch
      set along [expr {$origin + round(($along - $origin) / double($pitch)) * $pitch}]
      set x [expr {$side eq "west" ? $length / 2 : $W - $length / 2}]
      set location [list [um $x] [um $along]]
      set size [list [um $length] [um $width]]
      if {$along < $spine_low || $along > $spine_high} { error "$name falls off the spine" }
    } else {
      lassign [$grid getGridPatternX 0] origin count pitch
      set along [expr {$origin + round(($along - $origin) / double($pitch)) * $pitch}]
      set y [expr {$side eq "south" ? $length / 2 : $H - $length / 2}]
      set location [list [um $along] [um $y]]
      set size [list [um $width] [um $length]]
      if {$along < $hub_left || $along > $hub_right} { error "$name falls off the hub" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr slot
    incr placed_count
  }
  puts "placed [llength $ports] pins on the $side edge"
}
if {[dict size $by_base]} { error "ports on no side: [dict keys $by_base]" }
