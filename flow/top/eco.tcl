# Top ECO on the routed database: timing repair on extracted wires, then
# the touched nets routed again
# Reads 6_final.odb and writes 7_eco (database, DEF, parasitics). The
# repair sees each corner's own extraction. Cells that the repair adds or
# changes are legalized with every other cell locked, and only the nets on
# their pins lose their wires before the incremental route. With nothing
# to repair, the stage still writes 7_eco, equal to 6_final.

source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/stage.tcl

read_db $::env(BUILD_DIR)/6_final.odb
set_mesh_rc
source $::env(LAYOUT_SETTINGS)
set block [ord::get_db_block]

# Parasitics of the routed database at each corner
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/$name.spef
  }
  read_back_constraints
}
extract_corners 6_eco_in
report_corners 6_eco_in

# Cells before the repair: master and location
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair, with the margins of the route stage
set setup_margin 5
set hold_margin 5
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only the new and changed cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets on the pins of changed cells, and of cells the legalizer moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
puts "eco: [llength $changed] cells added, resized or moved, [dict size $nets] nets routed again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set drc_report $::env(REPORT_DIR)/7_eco_route_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1
puts "eco detailed route: [count_markers $drc_report] violations left"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies
save_stage 7_eco

set drc_report $::env(REPORT_DIR)/7_eco_drc.rpt
drt::check_drc -output_file $drc_report
set markers [count_markers $drc_report]
puts "eco router rule check: $markers markers"
if {$markers} { error "$markers rule violations after the ECO" }

extract_corners 7_eco
report_corners 7_eco
report_design_area
