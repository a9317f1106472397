# Tile settings, by stage

# Floorplan
# The core holds the synthesized cells, flops counted as their scan twins,
# at the starting utilization. The die is twice as tall as wide, and its
# width is rounded to 4 sites so tile columns stay on the site grid.
set utilization 0.58
set aspect_ratio 2.0
set core_margin 1.08
set die_step 0.216
set site asap7sc7p5t

# Routing layers
# M1 holds the rails and the cell pins, so signal routes start on M2.
set signal_layers M2-M5
set clock_layers M2-M5

# Pins
# Every signal pin is on the south edge, which faces the spine, on M3 and
# M5 in turn. The clock pin sits at the middle of that edge.
set pin_edge south
set pin_layers {M3 M5}
set pin_corner_space 1.0
set pin_length 0.288
set pin_groups {
  w_word k_bus v_bus c_bus ctl_word rst_n scan_en c_own
  k_word v_word x_word
  scan_in scan_out
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# M1 and M2 follow the rails, and vertical M5 stripes carry VDD and VSS.
# The stripes are the tile's supply pins for the top's straps.
set rail_width 0.018
set stripe_layer M5
set stripe_width 0.12
set stripe_spacing 0.072
set stripe_pitch 5.4
set stripe_offset 0.3

# Scan
set scan_chains 4
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Placement
set place_density 0.66
set slvt_share_limit 0.25
