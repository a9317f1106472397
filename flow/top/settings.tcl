# Top settings, by stage

# Floorplan
# Two rows of eight tiles face a horizontal spine, and a full-height hub at
# the die centre parts tile columns 0-3 from 4-7. With tile width w and
# height h = 2w, plain channels ch, spine height S, hub width C and margin
# m, the die is 2m + 8w + 6ch + C wide and 2m + 2h + S tall. Twice as wide
# as tall then asks C = 2S + 2m - 6ch.
#
# Spine height
# At its busiest point, just west of the hub, the spine carries about
# 1,200 bits side by side: 474 broadcast bits from the hub to the west
# repeaters (w_word 256, ctl_word 52, k_bus and v_bus 64 each, c_bus 37,
# reset), 296 own-constituent bits on their way to the east tiles and 74
# still to be dropped at tiles 0 and 1, the 201 bits of the k, v and x
# gather chains, and c_bus and control from the input unit. Horizontal
# wires run on M4 (48 nm pitch, 20.8 tracks/um) and M6 (64 nm, 15.6
# tracks/um), M2 being left to the cells. At 55% use of both layers,
# since local nets, pin access and the supply straps take the rest, that
# is 20 bits/um, so S = 1,200 / 20 = 60 um.
#
# Snapping
# Tile x positions must fall on the 0.054 um site grid, and the rows
# inside each tile on the top's 0.27 um row grid. The tile is 1508 sites
# wide but 603.2 rows tall, so the margin is raised to the next value that
# is a whole number of sites and puts m + h on a row boundary, and ch and S
# are rounded to sites and rows.
# The tiles' M3 pins must also fall on the top's M3 tracks (0.036 um
# pitch), so channel and margin are whole multiples of track_grid, the
# least common multiple of site and M3 pitch. With the tile width a
# multiple of it too, every tile's x is then on the grid. Placed on the
# site grid alone, half the tiles stood 18 nm off the tracks and detailed
# routing stopped at their pins.
set channel 6.0
set spine_height 60.0
set margin 4.0
set site asap7sc7p5t
set site_width 0.054
set track_grid 0.108
set row_height 0.27
set aspect_ratio 0.5
set max_channel 12.0

# Macros
set tile_master tagger_tile
set tile_pattern u_tile_*
set sram_master fakeram7_64x256
set sram_pattern *u_sram
# The SRAM sits in the hub's east part, just north of the spine, with its
# pins on the west edge facing the hub logic.
set sram_east_gap 1.08
set sram_spine_gap 2.7
# Its pins are M4 rectangles on the west edge: its y is a multiple of the
# M4 pitch and the row height (2.16 um), its x of the site and the M3 and
# M5 pitches (0.432 um), so that the pins stand on the top's tracks.
set sram_grid {0.432 2.16}
# Rows stop a halo short of every macro. The grid's halo is half of it,
# so the top's M5 stripes still reach over the last rows beside a macro
# while keeping clear of the tiles' pin edges.
set macro_halo 1.08
set grid_halo 0.54

# Routing layers
# The tiles own M1 to M5 under their outline, so the top crosses them on
# M6 and M7 only. M8 and M9 carry the supply mesh.
set signal_layers M2-M7
set clock_layers M2-M7

# Pins
# Streams enter on the west and east edges, centred on the spine, and the
# register port, clocks and resets on the north edge over the hub, the scan
# ports on the south edge over the hub. Pins alternate between the layers
# of their edge, one every pin_step.
set pin_sides {
  west {cin_valid cin_first cin_data}
  east {tag_valid tag_jet tag_score}
  north {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata clk rst_n}
  south {scan_en scan_in scan_out}
}
set pin_side_layers {
  west {M4 M6}
  east {M4 M6}
  north {M5}
  south {M5}
}
set pin_step 0.384
set pin_length 0.288

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# M1 and M2 follow the rails, M5 stripes tie them in the spine and hub as
# in the tile, and a mesh of M6 to M9 straps covers the whole die. The M6
# straps cross the tiles' M5 stripes, which are the tiles' supply pins,
# and the SRAM's M4 rails get M5 stripes of their own.
set rail_width 0.018
set stripe_width 0.12
set stripe_spacing 0.072
set stripe_pitch 5.4
set stripe_offset 0.3
set sram_stripe_pitch 2.7
set m6_width 0.288
set m6_pitch 10.8
# The sign-off analysis takes each tile's current at the mid-point of each
# of its M5 stripes. A pair of the widest M6 straps (VSS under, VDD over)
# runs through the middle of each tile row, so that current meets an M6
# strap within 0.3 um; with the 10.8 um pitch straps alone it crossed
# 2.3 um of M5 and gathered on one 0.288 um strap.
set centre_width 0.544
set centre_spacing 0.096
# The plain M6 straps keep at least m6_clearance from a centre pair and
# from the band of tile_pin_depth along a tile's pin edge, where the
# router reaches the tile's M5 pins from M6.
set m6_clearance 0.2
set tile_pin_depth 0.3
set m7_width 0.544
set m7_pitch 21.6
# M8 and M9 carry no signals, so their straps take two thirds of each
# layer: the widest the kit allows (2 um) on a 6.048 um pitch, VDD and VSS
# 1.08 um apart. The kit gives both layers 0.4 ohm a square, no less than
# M7, so sparse straps drop tens of millivolts between feed points.
set mesh_width 1.944
set mesh_pitch 6.048
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# Cut pitches keep the via arrays within the kit's via spacing and the
# cut count within reason (16 to 25 cuts a crossing on M8 to M9).
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.22
set m8_m9_cut_pitch 0.432
# M8 and M9 have no resistance in the platform, so they take the
# extraction rules' values (per micron at minimum width, as setRC.tcl).
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# Feed points stand for the chip grid's bumps: a checkerboard of VDD and
# VSS bumps every bump_pitch, centred on the die, each a pad of bump_size
# that lands on the M9 straps of its net beneath it.
set bump_pitch 43.2
set bump_size 10.8

# Scan
# Chains 0 to 7 are on clk and run through tiles 2c and 2c+1, chain 8
# holds the cfg_clk flops.
set scan_chains 9
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Placement
set place_density 0.6
