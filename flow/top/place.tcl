# Top placement: first placement, scan stitching, timing-driven placement,
# port buffers, design repair and legalization

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_db $::env(BUILD_DIR)/2_floorplan.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# The flow leaves scan_en free, so that its net gets a buffer tree and
# the shift paths are repaired too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# First placement, for the chain order
global_placement -density $place_density
save_stage 3_1_global
source $::env(FLOW_DIR)/top/scan_stitch.tcl
check_constraints

# Timing-driven placement of the stitched design
global_placement -timing_driven -density $place_density
save_stage 3_2_timing

# Port buffers and design repair
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
save_stage 3_3_repair

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
save_stage 3_place
