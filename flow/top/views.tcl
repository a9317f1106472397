# Top views for the chip: LEF abstract and one Liberty model per corner

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# One corner per session, as for the tile's views
foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_2*.lib.gz]
  }
}

# Macros: the routed tile's view at this corner, and the SRAM's typical
# view under the derate that the constraints give it
read_liberty [file dirname $::env(TILE_LEF)]/tagger_tile_$corner.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $::env(BUILD_DIR)/7_eco.odb
read_spef $::env(BUILD_DIR)/7_eco.spef
set ::clock_tree_built 1

# Model constraints
# The functional SDC without set_driving_cell, which would add the port
# buffer's delay to every arc, and without the case analysis on scan_en
# and the false path to the scan outputs, so that the model keeps the
# shift arcs too.
set source [open $::env(SDC_FILE)]
set sdc $::env(WORK_DIR)/views_$corner.sdc
set out [open $sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
  if {[regexp {^\s*set_false_path -to \[get_ports \{?scan_out} $line]} continue
  puts $out $line
}
close $source
close $out
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name tagger_$corner $::env(OUT_DIR)/tagger_$corner.lib
puts "wrote the $corner model"

# The abstract depends on no corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/tagger.lef
  puts "wrote the abstract"
}
