# Top floorplan: die, tiles and SRAM, rows, pins, scan flops, taps and power grid

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# The first timing update warns that scan_en is held at the tiles' models,
# which were written with it free, so the warning is taken here and not
# read as a fault by check_setup.
report_worst_slack -max
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Sizes in database units, so that snapping is exact
proc dbu {microns} { ord::microns_to_dbu $microns }
proc um {dbu} { ord::dbu_to_microns $dbu }
set tile [$db findMaster $tile_master]
set w [$tile getWidth]
set h [$tile getHeight]
if {$h != 2 * $w} { error "tile is [um $w] x [um $h] um, not twice as tall as wide" }
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set grid_dbu [dbu $track_grid]
if {$w % $grid_dbu} { error "tile width [um $w] um is off the [um $grid_dbu] um track grid" }
set ch [expr {round([dbu $channel] / double($grid_dbu)) * $grid_dbu}]
set S [expr {round([dbu $spine_height] / double($row_dbu)) * $row_dbu}]
set m [expr {int(ceil([dbu $margin] / double($site_dbu))) * $site_dbu}]
while {($m + $h) % $row_dbu || $m % $grid_dbu} { incr m $site_dbu }
set C [expr {2 * $S + 2 * $m - 6 * $ch}]
set W [expr {2 * $m + 8 * $w + 6 * $ch + $C}]
set H [expr {2 * $m + 2 * $h + $S}]
if {$W != 2 * $H || $W % $site_dbu || $H % $row_dbu} { error "die [um $W] x [um $H] um is off the grid or not 2:1" }
puts [format "tile %.3f x %.3f um, channel %.3f, spine %.3f, hub %.3f, margin %.3f um" \
  [um $w] [um $h] [um $ch] [um $S] [um $C] [um $m]]
puts [format "die %.3f x %.3f um" [um $W] [um $H]]

initialize_floorplan -site $site -die_area [list 0 0 [um $W] [um $H]] -core_area [list 0 0 [um $W] [um $H]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Landmarks
set hub_left [expr {$m + 4 * $w + 3 * $ch}]
set hub_right [expr {$hub_left + $C}]
set spine_low [expr {$m + $h}]
set spine_high [expr {$spine_low + $S}]

# Tiles
# Tile 8h+p sits in column p/2 counted outwards from the hub in half h,
# even p in the north row (R0) and odd p in the south row (MX), so both
# rows' pin edges face the spine.
set tiles [get_cells $tile_pattern]
if {[llength $tiles] != 16} { error "[llength $tiles] instances match $tile_pattern" }
foreach cell $tiles {
  set name [get_full_name $cell]
  regexp {(\d+)$} $name -> index
  set half [expr {$index / 8}]
  set position [expr {$index % 8}]
  set column [expr {$position / 2}]
  if {$half == 0} {
    set x [expr {$hub_left - $w - $column * ($w + $ch)}]
  } else {
    set x [expr {$hub_right + $column * ($w + $ch)}]
  }
  if {$position % 2 == 0} {
    set y $spine_high
    set orient R0
  } else {
    set y $m
    set orient MX
  }
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} { error "$name landed at [$box xMin] [$box yMin]" }
  $inst setPlacementStatus FIRM
}

# SRAM
set srams [get_cells -hierarchical $sram_pattern]
if {[llength $srams] != 1} { error "[llength $srams] instances match $sram_pattern" }
set sram_name [get_full_name [lindex $srams 0]]
set sram [$db findMaster $sram_master]
lassign [lmap step $sram_grid {dbu $step}] sram_x_grid sram_y_grid
set x [expr {($hub_right - [dbu $sram_east_gap] - [$sram getWidth]) / $sram_x_grid * $sram_x_grid}]
set y [expr {int(ceil(($spine_high + [dbu $sram_spine_gap]) / double($sram_y_grid))) * $sram_y_grid}]
if {$x - [dbu $macro_halo] < $hub_left} { error "the hub is too narrow for the SRAM" }
place_macro -macro_name $sram_name -location [list [um $x] [um $y]] -orientation R0 -exact
[$block findInst $sram_name] setPlacementStatus FIRM
puts [format "SRAM %s at %.3f %.3f um" $sram_name [um $x] [um $y]]

# Rows
# Only the spine and the hub take cells. Each row outside the spine keeps
# its stretch across the hub, and the tile rows' channels and outer
# margins are blocked as well, for the placer.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $hub_left $origin_y $orient HORIZONTAL \
    [expr {$C / $site_dbu}] $site_dbu
}
foreach region [list \
  [list 0 0 $hub_left $spine_low] [list 0 $spine_high $hub_left $H] \
  [list $hub_right 0 $W $spine_low] [list $hub_right $spine_high $W $H]] {
  create_blockage -region [lmap value $region { um $value }]
}

source $::env(FLOW_DIR)/top/pins.tcl
source $::env(FLOW_DIR)/top/scan_swap.tcl

# Taps, with rows cut back from the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $::env(FLOW_DIR)/top/grid.tcl
check_supplies

# Utilization of the rows by the top's own cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "cells %d, %.1f um2, utilization %.1f%% of %.1f um2 of rows" $cells $used [expr {100 * $used / $row_area}] $row_area]

save_stage 2_floorplan
