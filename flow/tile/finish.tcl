# Tile finish: fill, final database, rule check and timing on extracted wires

source $::env(FLOW_DIR)/tile/corners.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_db $::env(BUILD_DIR)/5_route.odb
read_tree_constraints

# Fill
# Plain fillers only, because decap cells placed after routing can break
# the spacing to the wires. Each flavour has its own, so that a gap
# between SLVT cells keeps their implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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
read_tree_constraints
report_corners 6_final
report_design_area
