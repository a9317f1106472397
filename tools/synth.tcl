# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS SOURCES..
# CELL_VTS and MACRO_LIBS in the environment are optional (see below).
lassign $argv top out sdc threads
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries at the slow corner
# The sequential file goes first, because the first library sets the units.
# LVT is the default flavour and SLVT is offered where it pays, unless
# CELL_VTS in the environment names the flavours.
set lib_dir $platform/lib/NLDM
set vts {L SL}
if {[info exists ::env(CELL_VTS)]} {
  set vts $::env(CELL_VTS)
}
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_2*.lib.gz]
  }
}

# Macros (the top's tiles and SRAM) are black boxes given by their Liberty.
# They come after the cells, so that the cells set the units.
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Cells
# Only DFFHQN flops stay, because each has an SDFH twin with the same QN
# output for the scan swap. Clock gates come from the RTL alone, since
# synthesis adds none unless clock gating is asked for.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Registers keep their names, stored values and polarity for the
# equivalence check and sign-off's register comparison.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
write_netlist $out/1_synth.v
