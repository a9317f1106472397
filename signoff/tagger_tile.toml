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
