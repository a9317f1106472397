# Top clock trees, then timing repair behind them

source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/3_place.odb
set_mesh_rc
source $::env(LAYOUT_SETTINGS)
read_constraints
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# The SRAM comes off the clock for the tree. The tree builder would put it
# on the tiles' branch, which the tiles' insertion delay clocks about
# 200 ps ahead of the top's registers, so it is hung on a register leaf
# near its clock pin once the tree stands.
set sram [$block findInst u_wmem.u_sram]
set sram_clock [$sram findITerm clk]
$sram_clock disconnect

# Clock trees
# The sinks of clk are centred on the die, so its trunk runs from the
# north pin down the hub and the tree first branches at the die centre,
# then along the spine to the tiles' clock pins and the hub's registers. The tiles' own
# insertion delay comes from their timing views (max_clock_tree_path), so
# the top's registers are clocked that much later than the tile pins.
# cfg_clk reaches only the register port at the north end of the hub.
set clock_slew 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_enable -balance_levels {*}$::env(CTS_OPTIONS)
set_propagated_clock [all_clocks]

# Returns 1 if a net reaches the port through clock buffers alone
proc on_plain_tree {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# The SRAM joins the leaf of the nearest clk register that no gate holds.
lassign [$sram_clock getAvgXY] found sram_x sram_y
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
  if {$best ne "" && $distance >= $best_distance} continue
  if {![on_plain_tree [$pin getNet] clk]} continue
  set best $pin
  set best_distance $distance
}
if {$best eq ""} { error "no clk leaf found for the SRAM" }
$sram_clock connect [$best getNet]
puts [format "SRAM clock on %s, beside %s, %.1f um away" [[$best getNet] getName] \
  [[$best getInst] getName] [expr {$best_distance / double([$block getDefUnits])}]]

global_connect
detailed_placement
estimate_parasitics -placement
report_corners 4_1_tree
save_stage 4_1_tree

# Port budgets against the tree
read_back_constraints
set_max_transition -clock_path $clock_slew [all_clocks]
estimate_parasitics -placement

# Repair
# The hold margin covers the fast corner at sign-off, where each corner is
# read with its own parasitics, and the few ps that flat timing finds
# worse than the tiles' views.
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_corners 4_cts
report_design_area
save_stage 4_cts
