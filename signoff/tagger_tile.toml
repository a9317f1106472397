include = "signoff/tagger_tile.limits.toml"
design = "designs/tagger_tile.json"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tagger_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tagger_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The tile's ports are internal to the hierarchy: every input comes from a
# repeater register of the spine, every output goes into a gather register.
[[timing.port]]
name = "*"
input_ns = [0.03, 0.35]
output_ns = [-0.02, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["c_bus[34]", "c_bus[35]", "c_bus[36]"]
reason = "the pair unit uses the pT and angles of each broadcast constituent, never its particle ID, which only the own constituent's embedding reads"

# Release 1.2 targets, 10% below release 1.1's synthesized cells (46,620)
# and SS power (11.50 mW), and an outline under 12,600 um2 (13,262)
[[goal]]
figure = "synth_cells"
max = 41950

[[goal]]
figure = "power_mw"
max = 10.35

[[goal]]
figure = "die_area_um2"
max = 12600
