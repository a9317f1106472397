# Picture of a placed DEF: LEFS (technology first), DEF and IMAGE from the environment

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Offscreen there is no window to fit, so the die is given as the area.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
gui::set_display_controls "Nets/*" visible false
# Cells are too small to draw at this scale, so their density is shown.
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 1600 [file normalize $::env(IMAGE)]
