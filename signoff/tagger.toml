include = "signoff/tagger.limits.toml"
design = "designs/tagger.json"
# The top holds 16 tiles in its GDS, so each tool gets three times its time-out.
patience = 3

[files]
synth = "build/top/1_synth.v"
def = "build/top/7_eco.def"
gds = "build/top/7_eco.gds"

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

# In shift mode the resets reach the same synchronizers: the scan flops
# have no reset pin, so there is no bypass.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "asynchronous reset inputs, synchronized in their own domain; no reset bypass for scan"

# The register port crosses from cfg_clk to clk and back by a four-phase
# handshake (Interface, Register port).
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xfer_we", "u_cfg_port.xfer_addr", "u_cfg_port.xfer_wdata"]
reason = "transfer fields held from the request's rise until the acknowledge has fallen; the core side reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata"]
reason = "read data held from the acknowledge's rise until the request falls; the port side loads it only on the synchronized acknowledge"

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

# Feed points of the M8/M9 mesh, standing for the chip grid's bumps: one
# source of each net on the M9 straps every 86.4 um in both directions, VDD
# and VSS offset by half a pitch (Floorplan, Power grid). The two lines
# are what the top's grid stage writes to build/top/feed_points.toml for
# the committed floorplan, and the top-floorplan target compares them.
[power]
sources.VDD = [["M9", 32.400, 43.200], ["M9", 32.400, 129.600], ["M9", 32.400, 216.000], ["M9", 32.400, 302.400], ["M9", 32.400, 388.800], ["M9", 118.800, 43.200], ["M9", 118.800, 129.600], ["M9", 118.800, 216.000], ["M9", 118.800, 302.400], ["M9", 118.800, 388.800], ["M9", 205.200, 43.200], ["M9", 205.200, 129.600], ["M9", 205.200, 216.000], ["M9", 205.200, 302.400], ["M9", 205.200, 388.800], ["M9", 291.600, 43.200], ["M9", 291.600, 129.600], ["M9", 291.600, 216.000], ["M9", 291.600, 302.400], ["M9", 291.600, 388.800], ["M9", 378.000, 43.200], ["M9", 378.000, 129.600], ["M9", 378.000, 216.000], ["M9", 378.000, 302.400], ["M9", 378.000, 388.800], ["M9", 464.400, 43.200], ["M9", 464.400, 129.600], ["M9", 464.400, 216.000], ["M9", 464.400, 302.400], ["M9", 464.400, 388.800], ["M9", 550.800, 43.200], ["M9", 550.800, 129.600], ["M9", 550.800, 216.000], ["M9", 550.800, 302.400], ["M9", 550.800, 388.800], ["M9", 637.200, 43.200], ["M9", 637.200, 129.600], ["M9", 637.200, 216.000], ["M9", 637.200, 302.400], ["M9", 637.200, 388.800], ["M9", 723.600, 43.200], ["M9", 723.600, 129.600], ["M9", 723.600, 216.000], ["M9", 723.600, 302.400], ["M9", 723.600, 388.800]]
sources.VSS = [["M9", 97.200, 86.400], ["M9", 97.200, 172.800], ["M9", 97.200, 259.200], ["M9", 97.200, 345.600], ["M9", 183.600, 86.400], ["M9", 183.600, 172.800], ["M9", 183.600, 259.200], ["M9", 183.600, 345.600], ["M9", 270.000, 86.400], ["M9", 270.000, 172.800], ["M9", 270.000, 259.200], ["M9", 270.000, 345.600], ["M9", 356.400, 86.400], ["M9", 356.400, 172.800], ["M9", 356.400, 259.200], ["M9", 356.400, 345.600], ["M9", 442.800, 86.400], ["M9", 442.800, 172.800], ["M9", 442.800, 259.200], ["M9", 442.800, 345.600], ["M9", 529.200, 86.400], ["M9", 529.200, 172.800], ["M9", 529.200, 259.200], ["M9", 529.200, 345.600], ["M9", 615.600, 86.400], ["M9", 615.600, 172.800], ["M9", 615.600, 259.200], ["M9", 615.600, 345.600], ["M9", 702.000, 86.400], ["M9", 702.000, 172.800], ["M9", 702.000, 259.200], ["M9", 702.000, 345.600], ["M9", 788.400, 86.400], ["M9", 788.400, 172.800], ["M9", 788.400, 259.200], ["M9", 788.400, 345.600]]
