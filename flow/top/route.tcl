# Top routing: global route, repair on its wires, antennas, detailed route

source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
set_mesh_rc
source $::env(LAYOUT_SETTINGS)
read_back_constraints

# Overflow of a global route, from its congestion report: the tracks over
# capacity and the gcell edges that they crowd. No report is written for a
# route without overflow, so each report is removed before its route.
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
# The tiles' abstracts block M1 to M5 over them, so the top crosses them
# on M6 and M7 and uses the lower layers in the spine and the hub. The
# tile's quarter of the tracks held back overflowed the spine beside the
# hub (161 tracks over on 134 gcell edges), so the top keeps back less.
set layer_adjustment 0.15
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file delete $::env(REPORT_DIR)/5_1_congestion.rpt $::env(REPORT_DIR)/5_1_congestion_repair.rpt
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose
report_overflow 5_1_global $::env(REPORT_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
read_back_constraints
estimate_parasitics -global_routing
report_corners 5_1_global

# Repair on the global routes
# The hold margin is halved here, because padding every scan hop to
# 10 ps again cost 4,974 buffers in the crowded spine.
set setup_margin 5
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair.rpt

# A few tracks over on scattered edges are left to the detailed router,
# and more stop the run. With the scan flops threaded behind the tiles,
# 61 tracks were over on 38 edges, at most 3 an edge, nearly all in one
# gcell column of the spine's north side beside tile 8's first pins; the
# detailed router cleared them.
set overflow_limit 100
set overflow [report_overflow 5_1_grt $::env(REPORT_DIR)/5_1_congestion_repair.rpt]
if {$overflow > $overflow_limit} { error "global route overflow of $overflow tracks, over $overflow_limit" }
check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_corners 5_1_grt

# Antennas
# The kit's technology LEF states no antenna rules, so the check must
# find nothing.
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
