# Clock tree figures of a built tile at one corner: insertion delay and
# skew at the register clock pins, and the slew at every pin of the tree
# The slew limit is the one the tree was built to, the skew limit its bound.

if {![file exists $::env(DATABASE)]} {
  puts "clock tree: no clock tree yet ($::env(DATABASE) is missing)"
  exit 1
}

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_2*.lib.gz]
  }
}

source $::env(FLOW_DIR)/common/stage.tcl
read_db $::env(DATABASE)
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Limits
if {![regexp -- {-max_skew\s+([0-9.]+)} $::env(CTS_OPTIONS) -> skew_limit]} {
  error "no skew bound in CTS_OPTIONS ($::env(CTS_OPTIONS))"
}
set file [open $::env(CTS_SCRIPT)]
set text [read $file]
close $file
if {![regexp -line {^set clock_slew\s+([0-9.]+)} $text -> slew_limit]} {
  error "no clock_slew in $::env(CTS_SCRIPT)"
}

# Pins of the tree, from the clock port through buffers, inverters and
# clock gates down to the register clock pins
set tree_pins {}
set visited {}
set pending [get_nets -of_objects [get_ports clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match {[SD]*F*} [get_property $cell ref_name]] && ![string match ICG* [get_property $cell ref_name]]} continue
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend tree_pins $output
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} { lappend pending $next }
    }
  }
}
set sinks [all_registers -clock_pins]
if {![llength $sinks] || [llength $tree_pins] <= [llength $sinks]} {
  error "[llength $tree_pins] tree pins for [llength $sinks] register clock pins"
}

# Insertion delay at the register clock pins, all on late derates, so
# that the spread is the tree's own skew without the OCV margin
set early ""
set late ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$early eq "" || $arrival < $early} { set early $arrival; set early_pin [get_full_name $pin] }
  if {$late eq "" || $arrival > $late} { set late $arrival; set late_pin [get_full_name $pin] }
}
set skew [expr {$late - $early}]

set worst 0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
}

puts [format "insertion delay %.1f to %.1f ps at %d register clock pins" $early $late [llength $sinks]]
puts [format "skew %.1f ps between %s and %s" $skew $early_pin $late_pin]
puts [format "clock slew %.1f ps at %s, worst of %d tree pins" $worst $worst_pin [llength $tree_pins]]
set summary [format "clock tree %s: insertion %.1f to %.1f ps, skew %.1f ps (limit %s), clock slew %.1f ps (limit %s)" \
  $corner $early $late $skew $skew_limit $worst $slew_limit]
if {$skew > $skew_limit || $worst > $slew_limit} {
  puts "$summary, over a limit"
  exit 1
}
puts $summary
