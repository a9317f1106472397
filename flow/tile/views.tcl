# Tile views for the top: LEF abstract and one Liberty model per corner

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# One corner per session. With several corners loaded, the fast model was
# written with the slow clock-to-output, which hides hold at the top.
foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_2*.lib.gz]
  }
}

# The placed tile by default, or a routed stage (VIEW_STAGE) with its
# extracted wires
set stage 3_place
if {[info exists ::env(VIEW_STAGE)]} { set stage $::env(VIEW_STAGE) }
set routed [expr {$stage ne "3_place"}]
read_db $::env(BUILD_DIR)/$stage.odb
if {$routed} {
  read_spef $::env(BUILD_DIR)/$stage.spef
  set ::clock_tree_built 1
}

# Model constraints
# The tile's own SDC without set_driving_cell, which would add the port
# buffer's delay (25 ps at the clock port) to every arc, and without the
# case analysis on scan_en, so that the model keeps the shift arcs too.
set source [open $::env(SDC_FILE)]
set sdc $::env(BUILD_DIR)/views_$corner.sdc
set out [open $sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
  puts $out $line
}
close $source
close $out
read_sdc $sdc
source $platform/setRC.tcl

# A placed tile has ideal clocks and wires estimated from the placement.
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name tagger_tile_$corner $::env(BUILD_DIR)/tagger_tile_$corner.lib
puts "wrote the $corner model"

# The abstract depends on no corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/tagger_tile.lef
  puts "wrote the abstract"
}
