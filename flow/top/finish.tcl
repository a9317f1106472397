# Top finish: fill, final database, rule check and timing on extracted wires

source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/5_route.odb
set_mesh_rc
source $::env(LAYOUT_SETTINGS)
read_back_constraints

# Fill
# Plain LVT fillers, as the top's own cells are LVT, and no decap after
# routing, since it can break the spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# The database is saved before extraction, which drops the router's patches.
save_stage 6_final

# Rule check of the final layout by the router's own checker
set drc_report $::env(REPORT_DIR)/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [count_markers $drc_report]
puts "router rule check: $markers markers"
if {$markers} { error "$markers rule violations in the final layout" }

# Timing on extracted wires
# The port budgets are read again once the wires are known, since they
# count from the mean clock arrival.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef
read_back_constraints
report_corners 6_final
report_design_area
