# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and stripes under the top's cells, then the mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $stripe_width \
  -spacing $stripe_spacing -pitch $stripe_pitch -offset $stripe_offset
# A VSS and VDD pair of the widest M6 through the middle of each tile row,
# where the sign-off analysis takes each tile's current from its stripes.
# pdngen drops a strap that would touch one of the other net, and a strap
# over a tile's pin edge shuts in its M5 pins, so the plain M6 straps take
# the offset that keeps them furthest from both rows' pairs and pin edges.
set centre_offset [expr {$m + $h / 2 - ([dbu $centre_width] + [dbu $centre_spacing]) / 2}]
set pair [expr {2 * [dbu $centre_width] + [dbu $centre_spacing]}]
set pair_centre [expr {$centre_offset + $pair / 2}]
set half [expr {[dbu $m6_pitch] / 2}]
set keep_out [list \
  $pair_centre [expr {$pair / 2}] \
  [expr {$pair_centre + $h + $S}] [expr {$pair / 2}] \
  [expr {$m + $h}] [dbu $tile_pin_depth] \
  [expr {$m + $h + $S}] [dbu $tile_pin_depth]]
set m6_offset -1
set best -1
for {set offset [dbu $m6_width]} {$offset < [dbu $m6_width] + $half} {incr offset [dbu 0.002]} {
  set worst $half
  foreach {centre reach} $keep_out {
    set phase [expr {($centre - $offset) % $half}]
    set gap [expr {min($phase, $half - $phase) - $reach - [dbu $m6_width] / 2}]
    set worst [expr {min($worst, $gap)}]
  }
  if {$worst > $best} { set best $worst; set m6_offset $offset }
}
if {$best < [dbu $m6_clearance]} {
  error [format "no M6 offset keeps the plain straps %.3f um from the centre pairs and pin edges (best %.3f um)" \
    $m6_clearance [um $best]]
}
puts [format "M6 straps from %.3f um, %.3f um clear of the centre pairs and the tiles' pin edges" [um $m6_offset] [um $best]]
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset [um $m6_offset]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M6 -width $centre_width -spacing $centre_spacing \
  -pitch [um [expr {$h + $S}]] -offset [um $centre_offset]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_spacing / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_spacing / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches above M6 keep the via arrays within the kit's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Tiles: their M5 stripes meet the M6 straps. The halo keeps the top's own
# M5 stripes clear of the tiles' pin edges.
define_pdn_grid -name tiles -macro -cells $tile_master -halo $grid_halo -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAM: its M4 rails get M5 stripes, which meet the M6 straps.
define_pdn_grid -name sram -macro -cells $sram_master -halo $grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $stripe_width -spacing $stripe_spacing \
  -pitch $sram_stripe_pitch -offset $stripe_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Feed points
# Bumps on a checkerboard centred on the die, VDD where the row and column
# numbers add up to an even number. Each bump lands on every M9 strap of
# its net whose centre lies under its pad, as a column of points one strap
# width apart. They are written as the power analysis reads them and as
# sign-off's power sources.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set columns [expr {int(($W / 2.0 - [dbu $bump_size]) / [dbu $bump_pitch])}]
set rows [expr {int(($H / 2.0 - [dbu $bump_size]) / [dbu $bump_pitch])}]
set sources [open $::env(BUILD_DIR)/feed_points.toml w]
foreach {net volts parity} {VDD 0.7 0 VSS 0.0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set straps [lsort -integer -unique $straps]
  set out [open $::env(BUILD_DIR)/$net.vsrc w]
  set points {}
  set bumps 0
  for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
    for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
      if {(($column + $row) & 1) != $parity} continue
      incr bumps
      set x [expr {$W / 2 + $column * [dbu $bump_pitch]}]
      set y [expr {$H / 2 + $row * [dbu $bump_pitch]}]
      set under [lmap strap $straps { expr {abs($strap - $x) <= [dbu $bump_size] / 2 ? $strap : [continue]} }]
      if {$under eq ""} { error "bump at [um $x] [um $y] has no $net strap beneath it" }
      set steps [expr {int([dbu $bump_size] / 2 / [dbu $mesh_width])}]
      foreach strap $under {
        for {set step [expr {-$steps}]} {$step <= $steps} {incr step} {
          set point_y [expr {$y + $step * [dbu $mesh_width]}]
          puts $out [format "%.3f, %.3f, %.3f, %.2f" [um $strap] [um $point_y] $mesh_width $volts]
          lappend points [format {["M9", %.3f, %.3f]} [um $strap] [um $point_y]]
        }
      }
    }
  }
  close $out
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "$net fed by $bumps bumps at [llength $points] points"
  check_power_grid -net $net -floorplanning
}
close $sources
