# Tile clock tree, then timing repair behind it

source $::env(FLOW_DIR)/tile/corners.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_db $::env(BUILD_DIR)/3_place.odb
read_constraints
unset_case_analysis [get_ports scan_en]

# Clock tree
# The tree is built to the clock-pin slew that the specification allows
# at the typical corner, here at the slow one, so the typical corner has
# room. The skew bound and other options of the layout tool come from
# the tool layer (CTS_OPTIONS).
set clock_slew 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set_max_transition -clock_path $clock_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_enable -balance_levels {*}$::env(CTS_OPTIONS)
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement
report_corners 4_1_tree

# Port budgets against the tree
read_tree_constraints
set_max_transition -clock_path $clock_slew [all_clocks]
estimate_parasitics -placement

# Repair
# Setup is repaired with a margin for the routes to come. The hold
# margin covers the fast corner read with each corner's own parasitics
# at sign-off and the few ps that hold inside a tile loses in flat timing.
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
check_supplies
check_slvt_share $slvt_share_limit

estimate_parasitics -placement
report_corners 4_cts
report_design_area
save_stage 4_cts
