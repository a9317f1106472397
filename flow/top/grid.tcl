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
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches above M6 keep the via arrays within the kit's via spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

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
# One source of each net on an M9 strap of that net every bump_pitch, VDD
# and VSS half a pitch apart, written as the power analysis reads them and
# as sign-off's power sources.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set pitch [dbu $bump_pitch]
set sources [open $::env(BUILD_DIR)/feed_points.toml w]
foreach {net volts shift} {VDD 0.7 0 VSS 0.0 1} {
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
  for {set x [expr {$pitch / 2 + $shift * $pitch / 2}]} {$x < $W} {incr x $pitch} {
    set nearest [lindex [lsort -integer -index 1 [lmap strap $straps { list $strap [expr {abs($strap - $x)}] }]] 0 0]
    for {set y [expr {$pitch / 2 + $shift * $pitch / 2}]} {$y < $H} {incr y $pitch} {
      puts $out [format "%.3f, %.3f, %.3f, %.2f" [um $nearest] [um $y] $bump_size $volts]
      lappend points [format {["M9", %.3f, %.3f]} [um $nearest] [um $y]]
    }
  }
  close $out
  puts $sources "sources.$net = \[[join $points {, }]\]"
  set points [llength $points]
  puts "$net fed at $points points"
  check_power_grid -net $net -floorplanning
}
close $sources
