# Tile routing: global route, repair on its wires, antennas, detailed route

source $::env(FLOW_DIR)/tile/corners.tcl
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
read_tree_constraints

# Overflow of a global route, from its congestion report: the tracks
# over capacity and the gcell edges that they crowd. The router writes
# no report for a route without overflow, so each report is removed
# before its route.
proc report_overflow {stage report} {
  set tracks 0
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr tracks $over
        incr edges
      }
    }
    close $file
  }
  puts "$stage overflow: $tracks tracks on $edges gcell edges"
  return $tracks
}

# Global route
# Every layer keeps the platform's quarter of its tracks back for the
# detailed router. A twentieth left no overflow at all, but a worst spot
# at 111% of what the detailed router can fill, against 104% here.
set layer_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file delete $::env(REPORT_DIR)/5_1_congestion.rpt $::env(REPORT_DIR)/5_1_congestion_repair.rpt
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose
report_overflow 5_1_global $::env(REPORT_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
read_tree_constraints
estimate_parasitics -global_routing
report_corners 5_1_global

# Repair on the global routes
set setup_margin 5
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair.rpt

# Congestion is judged before the detailed route. A few tracks over on
# scattered edges are left to the detailed router, and more stop the run.
set overflow_limit 50
set overflow [report_overflow 5_1_grt $::env(REPORT_DIR)/5_1_congestion_repair.rpt]
if {$overflow > $overflow_limit} { error "global route overflow of $overflow tracks, over $overflow_limit" }
check_placement -verbose
check_supplies
check_slvt_share $slvt_share_limit
estimate_parasitics -global_routing
report_corners 5_1_grt

# Antennas
# The kit's technology LEF states no antenna rules, so the check must
# find nothing and there is no diode cell to repair with.
set antennas [check_antennas -report_file $::env(REPORT_DIR)/5_1_antennas.txt]
puts "antenna violations after global route: $antennas"
if {$antennas} { error "$antennas nets break the antenna rules" }

# Detailed route
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set drc_report $::env(REPORT_DIR)/5_2_route_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1
puts "detailed route: [count_markers $drc_report] violations left"
save_stage 5_route
