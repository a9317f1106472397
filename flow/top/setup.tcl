# Top libraries: cells at the slow corner, the tile's views and the SRAM

source $::env(FLOW_DIR)/common/setup.tcl

# The macros' Liberty comes after the cells', which set the units.
read_lef $::env(TILE_LEF)
read_lef $platform/lef/fakeram7_64x256.lef
read_liberty $::env(TILE_LIB)
read_liberty $lib_dir/fakeram7_64x256.lib

# The top's own logic stays in LVT.
set_dont_use {*_ASAP7_75t_SL}
