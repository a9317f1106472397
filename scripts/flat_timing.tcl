# Flat timing of the routed top with its 16 routed tiles, at one corner in
# one mode
# The top's netlist and the tile's are linked into one flat design, the
# top's parasitics are read at the top and the tile's at each tile's
# instance path, and the top's constraints of the mode are read behind
# the built clock trees. Every net must carry parasitics, else the run
# fails. The last line gives the worst setup and hold slack and their
# totals, in ps.
#
# Environment: CORNER (SS or FF), MODE (a name for the report), SDC_FILE,
# TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF, TILE_PREFIX (the tiles
# are TILE_PREFIX0 to TILE_PREFIX15), OUT.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_2*.lib.gz]
  }
}
# The SRAM has a typical view only; the constraints derate it.
read_liberty $lib_dir/fakeram7_64x256.lib

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tagger

# Parasitics: the top's nets, then each tile's at its instance path
read_spef $::env(TOP_SPEF)
set tiles {}
for {set index 0} {$index < 16} {incr index} { lappend tiles $::env(TILE_PREFIX)$index }
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
# A driver whose net has no load (an adder's unused carry, say) gets no
# parasitics from extraction; any other driver without them fails the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  puts $annotation
  error "no count of unannotated drivers in the annotation report"
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> pin_name]} continue
  set loads 0
  foreach net [get_nets -quiet -of_objects [get_pins $pin_name]] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads} { lappend missing $pin_name } else { incr unloaded }
}
if {$unloaded + [llength $missing] != $count} {
  error "the annotation report gives $count unannotated drivers, [expr {$unloaded + [llength $missing]}] were read"
}
puts [format "%d tiles, %d drivers without parasitics, %d of them on nets with no load" \
  [llength $tiles] $count $unloaded]
if {[llength $missing]} {
  puts [join [lrange $missing 0 40] \n]
  error "[llength $missing] drivers of loaded nets have no parasitics"
}

# Constraints behind the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set report [open $::env(OUT) w]
with_output_to_variable checks { check_setup -verbose }
puts $report "check_setup:\n$checks"
foreach delay {max min} {
  with_output_to_variable paths {
    report_checks -path_delay $delay -group_path_count 20 -format end
    report_checks -path_delay $delay -fields {slew capacitance fanout} -digits 1
  }
  puts $report $paths
}
with_output_to_variable skew { report_clock_skew -digits 1 }
puts $report $skew
close $report

# Insertion delay and its spread at the register clock pins of each clock,
# the top's registers and the tiles' together, on late derates
foreach clock [get_clocks *] {
  set early ""
  set late ""
  set sinks [all_registers -clock [get_full_name $clock] -clock_pins]
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$early eq "" || $arrival < $early} { set early $arrival; set early_pin [get_full_name $pin] }
    if {$late eq "" || $arrival > $late} { set late $arrival; set late_pin [get_full_name $pin] }
  }
  if {$early eq ""} { error "clock [get_full_name $clock] reaches no register" }
  puts [format "flat %s %s: clock %s insertion %.1f to %.1f ps at %d register clock pins, spread %.1f ps (%s, %s)" \
    $corner $::env(MODE) [get_full_name $clock] $early $late [llength $sinks] [expr {$late - $early}] $early_pin $late_pin]
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set summary [format "flat %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
  $corner $::env(MODE) $setup $setup_tns $hold $hold_tns]
# Setup is judged at the slow corner only, hold at both.
if {$hold < 0 || ($corner eq "SS" && $setup < 0)} {
  puts "$summary, a target missed"
  exit 1
}
puts $summary
