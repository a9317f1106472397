# Timing of a saved top stage at the slow corner, with the constraints of
# one mode as written. Writes REPORT_DIR/<stage>_<mode>_timing.txt and .json

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/stage.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_db $::env(BUILD_DIR)/$stage.odb
read_constraints
estimate_parasitics -placement

# The first timing update warns that scan_en is held at the tiles' models,
# which were written with it free, so the warning is taken here and not
# read as a fault by check_setup.
report_worst_slack -max
check_constraints

set report $::env(REPORT_DIR)/${stage}_${mode}_timing.txt

# Ten worst paths of each clock
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report

# Worst slack by path group
# The tiles and the SRAM are macros, so their pins make groups of their own.
set tile_inputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
set tile_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
set sram_pins [get_pins -of_objects [get_cells u_wmem.u_sram]]
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name to_tiles -through $tile_inputs
group_path -name from_tiles -through $tile_outputs
group_path -name sram -through $sram_pins
group_path -name register -from [all_registers] -to [all_registers]
set summary {}
foreach group {input output to_tiles from_tiles sram register} {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  dict set summary $group [dict create slack $slack start $start end $end]
}

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set out [open $report a]
puts $out "\nWorst slack by path group (ps)"
dict for {group entry} $summary {
  puts $out [format "%-11s %8.1f  %s -> %s" $group [dict get $entry slack] [dict get $entry start] [dict get $entry end]]
}
puts $out [format "\nWNS %.1f ps, TNS %.1f ps" [expr {min(0, $wns)}] $tns]
close $out

set json [open $::env(REPORT_DIR)/${stage}_${mode}_timing.json w]
puts $json [format "{\"wns_ps\": %.2f, \"tns_ps\": %.2f, \"worst_slack_ps\": %.2f}" [expr {min(0, $wns)}] $tns $wns]
close $json
puts [format "%s %s: worst slack %.1f ps, TNS %.1f ps" $stage $mode $wns $tns]
