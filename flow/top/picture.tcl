# Picture of a placed or routed DEF: LEFS (technology first), DEF and IMAGE from the environment

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Offscreen there is no window to fit, so the die is given as the area.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
# Cells are too small to draw at this scale, so a placed layout shows
# their density, a routed one (VIEW=routing) its signal and clock wires
# without the supply grid, and VIEW=grid the supply grid alone.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "placement"}]
if {$view eq "grid"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
} elseif {$view eq "routing"} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical*" visible false
} else {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -area $area -width 1600 [file normalize $::env(IMAGE)]
