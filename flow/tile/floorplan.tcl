# Tile floorplan: die, rows, pins, scan flops, taps and power grid

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
check_constraints

# Die size
# The cell area counts each flop as the scan flop that replaces it below.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $utilization}]
set a $aspect_ratio
set m $core_margin
# (W - 2m)(aW - 2m) = core area, solved for the die width W
set width [expr {((2 * $m * (1 + $a)) + sqrt(pow(2 * $m * (1 + $a), 2) - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set width [expr {round($width / $die_step) * $die_step}]
set height [expr {$a * $width}]
puts [format "cells %.1f um2, core target %.1f um2, die %.3f x %.3f um" $cell_area $core_area $width $height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $::env(FLOW_DIR)/tile/pins.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source $::env(FLOW_DIR)/tile/grid.tcl
pdngen
check_supplies

# Utilization of the rows by the design's own cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "utilization %.1f%% of %.1f um2 of rows" [expr {100 * $used / $row_area}] $row_area]

save_stage 2_floorplan
