# Top libraries at the slow and fast corners, with the tile's views and the
# SRAM, for the stages after placement

source $::env(FLOW_DIR)/tile/corners.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_lef $::env(TILE_LEF)
read_lef $platform/lef/fakeram7_64x256.lef

# The SRAM has a typical view only, which serves both corners under the
# derate that the constraints give it.
foreach {corner tag} {slow SS fast FF} {
  read_liberty -corner $corner [file dirname $::env(TILE_LEF)]/tagger_tile_$tag.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# The top's own logic stays in LVT.
set_dont_use {*_ASAP7_75t_SL}

# M8 and M9 carry only the supply mesh, but the platform gives them no
# resistance, which stops extraction and the power analysis. Called after
# read_db.
proc set_mesh_rc {} {
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

# The constraints behind a built tree, as the tile reads them, with the
# scan enable timed at the shift clock's ten cycles. The flow frees
# scan_en to get its buffer tree, but at the core clock its budget, which
# counts from the top registers' mean arrival, lands after the tiles'
# own scan enables need it, and repair then spends itself on that net.
# Sign-off holds scan_en in the functional mode and times it in shift mode.
proc read_back_constraints {} {
  read_tree_constraints
  set_multicycle_path -setup -start 10 -from [get_ports scan_en]
  set_multicycle_path -hold -start 9 -from [get_ports scan_en]
}
