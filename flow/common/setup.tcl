# Technology, cells and wire values at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_2*.lib.gz]
  }
}

# The kit's fractional-drive cells crowd the M1 pins and the platform
# bars them too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
