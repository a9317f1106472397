include = "signoff/tagger.limits.toml"
design = "designs/tagger.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tagger.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tagger_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "tagger_tile"
lef = "build/tile/tagger_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/tagger_tile_SS.lib", typical = "build/tile/tagger_tile_TT.lib", fast = "build/tile/tagger_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized in their own domain"

# Budgets for the ports in the mode where the specification gives none:
# each keeps the budget of its own interface, so that every port is
# constrained in every mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cin_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["tag_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]
load_ff = 10.0

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]
