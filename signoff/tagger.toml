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

# Feed points of the M8/M9 mesh, standing for the chip grid's bumps: a
# checkerboard of VDD and VSS bumps 43.2 um apart, centred on the die, each
# a 10.8 um pad that lands on the M9 straps of its net beneath it, as a
# column of points one strap width apart (Floorplan, Power grid). The two
# lines are what the top's grid stage writes to build/top/feed_points.toml
# for the committed floorplan, and the top-floorplan target compares them.
# Each tile counts at its own sign-off run's power, at the corner the
# limits set for power (make signoff runs the tile's sign-off first).
[power]
sources.VDD = [["M9", 45.900, 20.682], ["M9", 45.900, 22.626], ["M9", 45.900, 24.570], ["M9", 45.900, 26.514], ["M9", 45.900, 28.458], ["M9", 51.948, 20.682], ["M9", 51.948, 22.626], ["M9", 51.948, 24.570], ["M9", 51.948, 26.514], ["M9", 51.948, 28.458], ["M9", 45.900, 107.082], ["M9", 45.900, 109.026], ["M9", 45.900, 110.970], ["M9", 45.900, 112.914], ["M9", 45.900, 114.858], ["M9", 51.948, 107.082], ["M9", 51.948, 109.026], ["M9", 51.948, 110.970], ["M9", 51.948, 112.914], ["M9", 51.948, 114.858], ["M9", 45.900, 193.482], ["M9", 45.900, 195.426], ["M9", 45.900, 197.370], ["M9", 45.900, 199.314], ["M9", 45.900, 201.258], ["M9", 51.948, 193.482], ["M9", 51.948, 195.426], ["M9", 51.948, 197.370], ["M9", 51.948, 199.314], ["M9", 51.948, 201.258], ["M9", 45.900, 279.882], ["M9", 45.900, 281.826], ["M9", 45.900, 283.770], ["M9", 45.900, 285.714], ["M9", 45.900, 287.658], ["M9", 51.948, 279.882], ["M9", 51.948, 281.826], ["M9", 51.948, 283.770], ["M9", 51.948, 285.714], ["M9", 51.948, 287.658], ["M9", 45.900, 366.282], ["M9", 45.900, 368.226], ["M9", 45.900, 370.170], ["M9", 45.900, 372.114], ["M9", 45.900, 374.058], ["M9", 51.948, 366.282], ["M9", 51.948, 368.226], ["M9", 51.948, 370.170], ["M9", 51.948, 372.114], ["M9", 51.948, 374.058], ["M9", 88.236, 63.882], ["M9", 88.236, 65.826], ["M9", 88.236, 67.770], ["M9", 88.236, 69.714], ["M9", 88.236, 71.658], ["M9", 94.284, 63.882], ["M9", 94.284, 65.826], ["M9", 94.284, 67.770], ["M9", 94.284, 69.714], ["M9", 94.284, 71.658], ["M9", 88.236, 150.282], ["M9", 88.236, 152.226], ["M9", 88.236, 154.170], ["M9", 88.236, 156.114], ["M9", 88.236, 158.058], ["M9", 94.284, 150.282], ["M9", 94.284, 152.226], ["M9", 94.284, 154.170], ["M9", 94.284, 156.114], ["M9", 94.284, 158.058], ["M9", 88.236, 236.682], ["M9", 88.236, 238.626], ["M9", 88.236, 240.570], ["M9", 88.236, 242.514], ["M9", 88.236, 244.458], ["M9", 94.284, 236.682], ["M9", 94.284, 238.626], ["M9", 94.284, 240.570], ["M9", 94.284, 242.514], ["M9", 94.284, 244.458], ["M9", 88.236, 323.082], ["M9", 88.236, 325.026], ["M9", 88.236, 326.970], ["M9", 88.236, 328.914], ["M9", 88.236, 330.858], ["M9", 94.284, 323.082], ["M9", 94.284, 325.026], ["M9", 94.284, 326.970], ["M9", 94.284, 328.914], ["M9", 94.284, 330.858], ["M9", 130.572, 20.682], ["M9", 130.572, 22.626], ["M9", 130.572, 24.570], ["M9", 130.572, 26.514], ["M9", 130.572, 28.458], ["M9", 136.620, 20.682], ["M9", 136.620, 22.626], ["M9", 136.620, 24.570], ["M9", 136.620, 26.514], ["M9", 136.620, 28.458], ["M9", 130.572, 107.082], ["M9", 130.572, 109.026], ["M9", 130.572, 110.970], ["M9", 130.572, 112.914], ["M9", 130.572, 114.858], ["M9", 136.620, 107.082], ["M9", 136.620, 109.026], ["M9", 136.620, 110.970], ["M9", 136.620, 112.914], ["M9", 136.620, 114.858], ["M9", 130.572, 193.482], ["M9", 130.572, 195.426], ["M9", 130.572, 197.370], ["M9", 130.572, 199.314], ["M9", 130.572, 201.258], ["M9", 136.620, 193.482], ["M9", 136.620, 195.426], ["M9", 136.620, 197.370], ["M9", 136.620, 199.314], ["M9", 136.620, 201.258], ["M9", 130.572, 279.882], ["M9", 130.572, 281.826], ["M9", 130.572, 283.770], ["M9", 130.572, 285.714], ["M9", 130.572, 287.658], ["M9", 136.620, 279.882], ["M9", 136.620, 281.826], ["M9", 136.620, 283.770], ["M9", 136.620, 285.714], ["M9", 136.620, 287.658], ["M9", 130.572, 366.282], ["M9", 130.572, 368.226], ["M9", 130.572, 370.170], ["M9", 130.572, 372.114], ["M9", 130.572, 374.058], ["M9", 136.620, 366.282], ["M9", 136.620, 368.226], ["M9", 136.620, 370.170], ["M9", 136.620, 372.114], ["M9", 136.620, 374.058], ["M9", 178.956, 63.882], ["M9", 178.956, 65.826], ["M9", 178.956, 67.770], ["M9", 178.956, 69.714], ["M9", 178.956, 71.658], ["M9", 178.956, 150.282], ["M9", 178.956, 152.226], ["M9", 178.956, 154.170], ["M9", 178.956, 156.114], ["M9", 178.956, 158.058], ["M9", 178.956, 236.682], ["M9", 178.956, 238.626], ["M9", 178.956, 240.570], ["M9", 178.956, 242.514], ["M9", 178.956, 244.458], ["M9", 178.956, 323.082], ["M9", 178.956, 325.026], ["M9", 178.956, 326.970], ["M9", 178.956, 328.914], ["M9", 178.956, 330.858], ["M9", 221.292, 20.682], ["M9", 221.292, 22.626], ["M9", 221.292, 24.570], ["M9", 221.292, 26.514], ["M9", 221.292, 28.458], ["M9", 227.340, 20.682], ["M9", 227.340, 22.626], ["M9", 227.340, 24.570], ["M9", 227.340, 26.514], ["M9", 227.340, 28.458], ["M9", 221.292, 107.082], ["M9", 221.292, 109.026], ["M9", 221.292, 110.970], ["M9", 221.292, 112.914], ["M9", 221.292, 114.858], ["M9", 227.340, 107.082], ["M9", 227.340, 109.026], ["M9", 227.340, 110.970], ["M9", 227.340, 112.914], ["M9", 227.340, 114.858], ["M9", 221.292, 193.482], ["M9", 221.292, 195.426], ["M9", 221.292, 197.370], ["M9", 221.292, 199.314], ["M9", 221.292, 201.258], ["M9", 227.340, 193.482], ["M9", 227.340, 195.426], ["M9", 227.340, 197.370], ["M9", 227.340, 199.314], ["M9", 227.340, 201.258], ["M9", 221.292, 279.882], ["M9", 221.292, 281.826], ["M9", 221.292, 283.770], ["M9", 221.292, 285.714], ["M9", 221.292, 287.658], ["M9", 227.340, 279.882], ["M9", 227.340, 281.826], ["M9", 227.340, 283.770], ["M9", 227.340, 285.714], ["M9", 227.340, 287.658], ["M9", 221.292, 366.282], ["M9", 221.292, 368.226], ["M9", 221.292, 370.170], ["M9", 221.292, 372.114], ["M9", 221.292, 374.058], ["M9", 227.340, 366.282], ["M9", 227.340, 368.226], ["M9", 227.340, 370.170], ["M9", 227.340, 372.114], ["M9", 227.340, 374.058], ["M9", 263.628, 63.882], ["M9", 263.628, 65.826], ["M9", 263.628, 67.770], ["M9", 263.628, 69.714], ["M9", 263.628, 71.658], ["M9", 269.676, 63.882], ["M9", 269.676, 65.826], ["M9", 269.676, 67.770], ["M9", 269.676, 69.714], ["M9", 269.676, 71.658], ["M9", 263.628, 150.282], ["M9", 263.628, 152.226], ["M9", 263.628, 154.170], ["M9", 263.628, 156.114], ["M9", 263.628, 158.058], ["M9", 269.676, 150.282], ["M9", 269.676, 152.226], ["M9", 269.676, 154.170], ["M9", 269.676, 156.114], ["M9", 269.676, 158.058], ["M9", 263.628, 236.682], ["M9", 263.628, 238.626], ["M9", 263.628, 240.570], ["M9", 263.628, 242.514], ["M9", 263.628, 244.458], ["M9", 269.676, 236.682], ["M9", 269.676, 238.626], ["M9", 269.676, 240.570], ["M9", 269.676, 242.514], ["M9", 269.676, 244.458], ["M9", 263.628, 323.082], ["M9", 263.628, 325.026], ["M9", 263.628, 326.970], ["M9", 263.628, 328.914], ["M9", 263.628, 330.858], ["M9", 269.676, 323.082], ["M9", 269.676, 325.026], ["M9", 269.676, 326.970], ["M9", 269.676, 328.914], ["M9", 269.676, 330.858], ["M9", 305.964, 20.682], ["M9", 305.964, 22.626], ["M9", 305.964, 24.570], ["M9", 305.964, 26.514], ["M9", 305.964, 28.458], ["M9", 312.012, 20.682], ["M9", 312.012, 22.626], ["M9", 312.012, 24.570], ["M9", 312.012, 26.514], ["M9", 312.012, 28.458], ["M9", 305.964, 107.082], ["M9", 305.964, 109.026], ["M9", 305.964, 110.970], ["M9", 305.964, 112.914], ["M9", 305.964, 114.858], ["M9", 312.012, 107.082], ["M9", 312.012, 109.026], ["M9", 312.012, 110.970], ["M9", 312.012, 112.914], ["M9", 312.012, 114.858], ["M9", 305.964, 193.482], ["M9", 305.964, 195.426], ["M9", 305.964, 197.370], ["M9", 305.964, 199.314], ["M9", 305.964, 201.258], ["M9", 312.012, 193.482], ["M9", 312.012, 195.426], ["M9", 312.012, 197.370], ["M9", 312.012, 199.314], ["M9", 312.012, 201.258], ["M9", 305.964, 279.882], ["M9", 305.964, 281.826], ["M9", 305.964, 283.770], ["M9", 305.964, 285.714], ["M9", 305.964, 287.658], ["M9", 312.012, 279.882], ["M9", 312.012, 281.826], ["M9", 312.012, 283.770], ["M9", 312.012, 285.714], ["M9", 312.012, 287.658], ["M9", 305.964, 366.282], ["M9", 305.964, 368.226], ["M9", 305.964, 370.170], ["M9", 305.964, 372.114], ["M9", 305.964, 374.058], ["M9", 312.012, 366.282], ["M9", 312.012, 368.226], ["M9", 312.012, 370.170], ["M9", 312.012, 372.114], ["M9", 312.012, 374.058], ["M9", 348.300, 63.882], ["M9", 348.300, 65.826], ["M9", 348.300, 67.770], ["M9", 348.300, 69.714], ["M9", 348.300, 71.658], ["M9", 354.348, 63.882], ["M9", 354.348, 65.826], ["M9", 354.348, 67.770], ["M9", 354.348, 69.714], ["M9", 354.348, 71.658], ["M9", 348.300, 150.282], ["M9", 348.300, 152.226], ["M9", 348.300, 154.170], ["M9", 348.300, 156.114], ["M9", 348.300, 158.058], ["M9", 354.348, 150.282], ["M9", 354.348, 152.226], ["M9", 354.348, 154.170], ["M9", 354.348, 156.114], ["M9", 354.348, 158.058], ["M9", 348.300, 236.682], ["M9", 348.300, 238.626], ["M9", 348.300, 240.570], ["M9", 348.300, 242.514], ["M9", 348.300, 244.458], ["M9", 354.348, 236.682], ["M9", 354.348, 238.626], ["M9", 354.348, 240.570], ["M9", 354.348, 242.514], ["M9", 354.348, 244.458], ["M9", 348.300, 323.082], ["M9", 348.300, 325.026], ["M9", 348.300, 326.970], ["M9", 348.300, 328.914], ["M9", 348.300, 330.858], ["M9", 354.348, 323.082], ["M9", 354.348, 325.026], ["M9", 354.348, 326.970], ["M9", 354.348, 328.914], ["M9", 354.348, 330.858], ["M9", 390.636, 20.682], ["M9", 390.636, 22.626], ["M9", 390.636, 24.570], ["M9", 390.636, 26.514], ["M9", 390.636, 28.458], ["M9", 396.684, 20.682], ["M9", 396.684, 22.626], ["M9", 396.684, 24.570], ["M9", 396.684, 26.514], ["M9", 396.684, 28.458], ["M9", 390.636, 107.082], ["M9", 390.636, 109.026], ["M9", 390.636, 110.970], ["M9", 390.636, 112.914], ["M9", 390.636, 114.858], ["M9", 396.684, 107.082], ["M9", 396.684, 109.026], ["M9", 396.684, 110.970], ["M9", 396.684, 112.914], ["M9", 396.684, 114.858], ["M9", 390.636, 193.482], ["M9", 390.636, 195.426], ["M9", 390.636, 197.370], ["M9", 390.636, 199.314], ["M9", 390.636, 201.258], ["M9", 396.684, 193.482], ["M9", 396.684, 195.426], ["M9", 396.684, 197.370], ["M9", 396.684, 199.314], ["M9", 396.684, 201.258], ["M9", 390.636, 279.882], ["M9", 390.636, 281.826], ["M9", 390.636, 283.770], ["M9", 390.636, 285.714], ["M9", 390.636, 287.658], ["M9", 396.684, 279.882], ["M9", 396.684, 281.826], ["M9", 396.684, 283.770], ["M9", 396.684, 285.714], ["M9", 396.684, 287.658], ["M9", 390.636, 366.282], ["M9", 390.636, 368.226], ["M9", 390.636, 370.170], ["M9", 390.636, 372.114], ["M9", 390.636, 374.058], ["M9", 396.684, 366.282], ["M9", 396.684, 368.226], ["M9", 396.684, 370.170], ["M9", 396.684, 372.114], ["M9", 396.684, 374.058], ["M9", 432.972, 63.882], ["M9", 432.972, 65.826], ["M9", 432.972, 67.770], ["M9", 432.972, 69.714], ["M9", 432.972, 71.658], ["M9", 439.020, 63.882], ["M9", 439.020, 65.826], ["M9", 439.020, 67.770], ["M9", 439.020, 69.714], ["M9", 439.020, 71.658], ["M9", 432.972, 150.282], ["M9", 432.972, 152.226], ["M9", 432.972, 154.170], ["M9", 432.972, 156.114], ["M9", 432.972, 158.058], ["M9", 439.020, 150.282], ["M9", 439.020, 152.226], ["M9", 439.020, 154.170], ["M9", 439.020, 156.114], ["M9", 439.020, 158.058], ["M9", 432.972, 236.682], ["M9", 432.972, 238.626], ["M9", 432.972, 240.570], ["M9", 432.972, 242.514], ["M9", 432.972, 244.458], ["M9", 439.020, 236.682], ["M9", 439.020, 238.626], ["M9", 439.020, 240.570], ["M9", 439.020, 242.514], ["M9", 439.020, 244.458], ["M9", 432.972, 323.082], ["M9", 432.972, 325.026], ["M9", 432.972, 326.970], ["M9", 432.972, 328.914], ["M9", 432.972, 330.858], ["M9", 439.020, 323.082], ["M9", 439.020, 325.026], ["M9", 439.020, 326.970], ["M9", 439.020, 328.914], ["M9", 439.020, 330.858], ["M9", 481.356, 20.682], ["M9", 481.356, 22.626], ["M9", 481.356, 24.570], ["M9", 481.356, 26.514], ["M9", 481.356, 28.458], ["M9", 481.356, 107.082], ["M9", 481.356, 109.026], ["M9", 481.356, 110.970], ["M9", 481.356, 112.914], ["M9", 481.356, 114.858], ["M9", 481.356, 193.482], ["M9", 481.356, 195.426], ["M9", 481.356, 197.370], ["M9", 481.356, 199.314], ["M9", 481.356, 201.258], ["M9", 481.356, 279.882], ["M9", 481.356, 281.826], ["M9", 481.356, 283.770], ["M9", 481.356, 285.714], ["M9", 481.356, 287.658], ["M9", 481.356, 366.282], ["M9", 481.356, 368.226], ["M9", 481.356, 370.170], ["M9", 481.356, 372.114], ["M9", 481.356, 374.058], ["M9", 523.692, 63.882], ["M9", 523.692, 65.826], ["M9", 523.692, 67.770], ["M9", 523.692, 69.714], ["M9", 523.692, 71.658], ["M9", 529.740, 63.882], ["M9", 529.740, 65.826], ["M9", 529.740, 67.770], ["M9", 529.740, 69.714], ["M9", 529.740, 71.658], ["M9", 523.692, 150.282], ["M9", 523.692, 152.226], ["M9", 523.692, 154.170], ["M9", 523.692, 156.114], ["M9", 523.692, 158.058], ["M9", 529.740, 150.282], ["M9", 529.740, 152.226], ["M9", 529.740, 154.170], ["M9", 529.740, 156.114], ["M9", 529.740, 158.058], ["M9", 523.692, 236.682], ["M9", 523.692, 238.626], ["M9", 523.692, 240.570], ["M9", 523.692, 242.514], ["M9", 523.692, 244.458], ["M9", 529.740, 236.682], ["M9", 529.740, 238.626], ["M9", 529.740, 240.570], ["M9", 529.740, 242.514], ["M9", 529.740, 244.458], ["M9", 523.692, 323.082], ["M9", 523.692, 325.026], ["M9", 523.692, 326.970], ["M9", 523.692, 328.914], ["M9", 523.692, 330.858], ["M9", 529.740, 323.082], ["M9", 529.740, 325.026], ["M9", 529.740, 326.970], ["M9", 529.740, 328.914], ["M9", 529.740, 330.858], ["M9", 566.028, 20.682], ["M9", 566.028, 22.626], ["M9", 566.028, 24.570], ["M9", 566.028, 26.514], ["M9", 566.028, 28.458], ["M9", 572.076, 20.682], ["M9", 572.076, 22.626], ["M9", 572.076, 24.570], ["M9", 572.076, 26.514], ["M9", 572.076, 28.458], ["M9", 566.028, 107.082], ["M9", 566.028, 109.026], ["M9", 566.028, 110.970], ["M9", 566.028, 112.914], ["M9", 566.028, 114.858], ["M9", 572.076, 107.082], ["M9", 572.076, 109.026], ["M9", 572.076, 110.970], ["M9", 572.076, 112.914], ["M9", 572.076, 114.858], ["M9", 566.028, 193.482], ["M9", 566.028, 195.426], ["M9", 566.028, 197.370], ["M9", 566.028, 199.314], ["M9", 566.028, 201.258], ["M9", 572.076, 193.482], ["M9", 572.076, 195.426], ["M9", 572.076, 197.370], ["M9", 572.076, 199.314], ["M9", 572.076, 201.258], ["M9", 566.028, 279.882], ["M9", 566.028, 281.826], ["M9", 566.028, 283.770], ["M9", 566.028, 285.714], ["M9", 566.028, 287.658], ["M9", 572.076, 279.882], ["M9", 572.076, 281.826], ["M9", 572.076, 283.770], ["M9", 572.076, 285.714], ["M9", 572.076, 287.658], ["M9", 566.028, 366.282], ["M9", 566.028, 368.226], ["M9", 566.028, 370.170], ["M9", 566.028, 372.114], ["M9", 566.028, 374.058], ["M9", 572.076, 366.282], ["M9", 572.076, 368.226], ["M9", 572.076, 370.170], ["M9", 572.076, 372.114], ["M9", 572.076, 374.058], ["M9", 608.364, 63.882], ["M9", 608.364, 65.826], ["M9", 608.364, 67.770], ["M9", 608.364, 69.714], ["M9", 608.364, 71.658], ["M9", 614.412, 63.882], ["M9", 614.412, 65.826], ["M9", 614.412, 67.770], ["M9", 614.412, 69.714], ["M9", 614.412, 71.658], ["M9", 608.364, 150.282], ["M9", 608.364, 152.226], ["M9", 608.364, 154.170], ["M9", 608.364, 156.114], ["M9", 608.364, 158.058], ["M9", 614.412, 150.282], ["M9", 614.412, 152.226], ["M9", 614.412, 154.170], ["M9", 614.412, 156.114], ["M9", 614.412, 158.058], ["M9", 608.364, 236.682], ["M9", 608.364, 238.626], ["M9", 608.364, 240.570], ["M9", 608.364, 242.514], ["M9", 608.364, 244.458], ["M9", 614.412, 236.682], ["M9", 614.412, 238.626], ["M9", 614.412, 240.570], ["M9", 614.412, 242.514], ["M9", 614.412, 244.458], ["M9", 608.364, 323.082], ["M9", 608.364, 325.026], ["M9", 608.364, 326.970], ["M9", 608.364, 328.914], ["M9", 608.364, 330.858], ["M9", 614.412, 323.082], ["M9", 614.412, 325.026], ["M9", 614.412, 326.970], ["M9", 614.412, 328.914], ["M9", 614.412, 330.858], ["M9", 650.700, 20.682], ["M9", 650.700, 22.626], ["M9", 650.700, 24.570], ["M9", 650.700, 26.514], ["M9", 650.700, 28.458], ["M9", 656.748, 20.682], ["M9", 656.748, 22.626], ["M9", 656.748, 24.570], ["M9", 656.748, 26.514], ["M9", 656.748, 28.458], ["M9", 650.700, 107.082], ["M9", 650.700, 109.026], ["M9", 650.700, 110.970], ["M9", 650.700, 112.914], ["M9", 650.700, 114.858], ["M9", 656.748, 107.082], ["M9", 656.748, 109.026], ["M9", 656.748, 110.970], ["M9", 656.748, 112.914], ["M9", 656.748, 114.858], ["M9", 650.700, 193.482], ["M9", 650.700, 195.426], ["M9", 650.700, 197.370], ["M9", 650.700, 199.314], ["M9", 650.700, 201.258], ["M9", 656.748, 193.482], ["M9", 656.748, 195.426], ["M9", 656.748, 197.370], ["M9", 656.748, 199.314], ["M9", 656.748, 201.258], ["M9", 650.700, 279.882], ["M9", 650.700, 281.826], ["M9", 650.700, 283.770], ["M9", 650.700, 285.714], ["M9", 650.700, 287.658], ["M9", 656.748, 279.882], ["M9", 656.748, 281.826], ["M9", 656.748, 283.770], ["M9", 656.748, 285.714], ["M9", 656.748, 287.658], ["M9", 650.700, 366.282], ["M9", 650.700, 368.226], ["M9", 650.700, 370.170], ["M9", 650.700, 372.114], ["M9", 650.700, 374.058], ["M9", 656.748, 366.282], ["M9", 656.748, 368.226], ["M9", 656.748, 370.170], ["M9", 656.748, 372.114], ["M9", 656.748, 374.058], ["M9", 693.036, 63.882], ["M9", 693.036, 65.826], ["M9", 693.036, 67.770], ["M9", 693.036, 69.714], ["M9", 693.036, 71.658], ["M9", 699.084, 63.882], ["M9", 699.084, 65.826], ["M9", 699.084, 67.770], ["M9", 699.084, 69.714], ["M9", 699.084, 71.658], ["M9", 693.036, 150.282], ["M9", 693.036, 152.226], ["M9", 693.036, 154.170], ["M9", 693.036, 156.114], ["M9", 693.036, 158.058], ["M9", 699.084, 150.282], ["M9", 699.084, 152.226], ["M9", 699.084, 154.170], ["M9", 699.084, 156.114], ["M9", 699.084, 158.058], ["M9", 693.036, 236.682], ["M9", 693.036, 238.626], ["M9", 693.036, 240.570], ["M9", 693.036, 242.514], ["M9", 693.036, 244.458], ["M9", 699.084, 236.682], ["M9", 699.084, 238.626], ["M9", 699.084, 240.570], ["M9", 699.084, 242.514], ["M9", 699.084, 244.458], ["M9", 693.036, 323.082], ["M9", 693.036, 325.026], ["M9", 693.036, 326.970], ["M9", 693.036, 328.914], ["M9", 693.036, 330.858], ["M9", 699.084, 323.082], ["M9", 699.084, 325.026], ["M9", 699.084, 326.970], ["M9", 699.084, 328.914], ["M9", 699.084, 330.858], ["M9", 735.372, 20.682], ["M9", 735.372, 22.626], ["M9", 735.372, 24.570], ["M9", 735.372, 26.514], ["M9", 735.372, 28.458], ["M9", 741.420, 20.682], ["M9", 741.420, 22.626], ["M9", 741.420, 24.570], ["M9", 741.420, 26.514], ["M9", 741.420, 28.458], ["M9", 735.372, 107.082], ["M9", 735.372, 109.026], ["M9", 735.372, 110.970], ["M9", 735.372, 112.914], ["M9", 735.372, 114.858], ["M9", 741.420, 107.082], ["M9", 741.420, 109.026], ["M9", 741.420, 110.970], ["M9", 741.420, 112.914], ["M9", 741.420, 114.858], ["M9", 735.372, 193.482], ["M9", 735.372, 195.426], ["M9", 735.372, 197.370], ["M9", 735.372, 199.314], ["M9", 735.372, 201.258], ["M9", 741.420, 193.482], ["M9", 741.420, 195.426], ["M9", 741.420, 197.370], ["M9", 741.420, 199.314], ["M9", 741.420, 201.258], ["M9", 735.372, 279.882], ["M9", 735.372, 281.826], ["M9", 735.372, 283.770], ["M9", 735.372, 285.714], ["M9", 735.372, 287.658], ["M9", 741.420, 279.882], ["M9", 741.420, 281.826], ["M9", 741.420, 283.770], ["M9", 741.420, 285.714], ["M9", 741.420, 287.658], ["M9", 735.372, 366.282], ["M9", 735.372, 368.226], ["M9", 735.372, 370.170], ["M9", 735.372, 372.114], ["M9", 735.372, 374.058], ["M9", 741.420, 366.282], ["M9", 741.420, 368.226], ["M9", 741.420, 370.170], ["M9", 741.420, 372.114], ["M9", 741.420, 374.058]]
sources.VSS = [["M9", 48.924, 63.882], ["M9", 48.924, 65.826], ["M9", 48.924, 67.770], ["M9", 48.924, 69.714], ["M9", 48.924, 71.658], ["M9", 48.924, 150.282], ["M9", 48.924, 152.226], ["M9", 48.924, 154.170], ["M9", 48.924, 156.114], ["M9", 48.924, 158.058], ["M9", 48.924, 236.682], ["M9", 48.924, 238.626], ["M9", 48.924, 240.570], ["M9", 48.924, 242.514], ["M9", 48.924, 244.458], ["M9", 48.924, 323.082], ["M9", 48.924, 325.026], ["M9", 48.924, 326.970], ["M9", 48.924, 328.914], ["M9", 48.924, 330.858], ["M9", 91.260, 20.682], ["M9", 91.260, 22.626], ["M9", 91.260, 24.570], ["M9", 91.260, 26.514], ["M9", 91.260, 28.458], ["M9", 97.308, 20.682], ["M9", 97.308, 22.626], ["M9", 97.308, 24.570], ["M9", 97.308, 26.514], ["M9", 97.308, 28.458], ["M9", 91.260, 107.082], ["M9", 91.260, 109.026], ["M9", 91.260, 110.970], ["M9", 91.260, 112.914], ["M9", 91.260, 114.858], ["M9", 97.308, 107.082], ["M9", 97.308, 109.026], ["M9", 97.308, 110.970], ["M9", 97.308, 112.914], ["M9", 97.308, 114.858], ["M9", 91.260, 193.482], ["M9", 91.260, 195.426], ["M9", 91.260, 197.370], ["M9", 91.260, 199.314], ["M9", 91.260, 201.258], ["M9", 97.308, 193.482], ["M9", 97.308, 195.426], ["M9", 97.308, 197.370], ["M9", 97.308, 199.314], ["M9", 97.308, 201.258], ["M9", 91.260, 279.882], ["M9", 91.260, 281.826], ["M9", 91.260, 283.770], ["M9", 91.260, 285.714], ["M9", 91.260, 287.658], ["M9", 97.308, 279.882], ["M9", 97.308, 281.826], ["M9", 97.308, 283.770], ["M9", 97.308, 285.714], ["M9", 97.308, 287.658], ["M9", 91.260, 366.282], ["M9", 91.260, 368.226], ["M9", 91.260, 370.170], ["M9", 91.260, 372.114], ["M9", 91.260, 374.058], ["M9", 97.308, 366.282], ["M9", 97.308, 368.226], ["M9", 97.308, 370.170], ["M9", 97.308, 372.114], ["M9", 97.308, 374.058], ["M9", 133.596, 63.882], ["M9", 133.596, 65.826], ["M9", 133.596, 67.770], ["M9", 133.596, 69.714], ["M9", 133.596, 71.658], ["M9", 139.644, 63.882], ["M9", 139.644, 65.826], ["M9", 139.644, 67.770], ["M9", 139.644, 69.714], ["M9", 139.644, 71.658], ["M9", 133.596, 150.282], ["M9", 133.596, 152.226], ["M9", 133.596, 154.170], ["M9", 133.596, 156.114], ["M9", 133.596, 158.058], ["M9", 139.644, 150.282], ["M9", 139.644, 152.226], ["M9", 139.644, 154.170], ["M9", 139.644, 156.114], ["M9", 139.644, 158.058], ["M9", 133.596, 236.682], ["M9", 133.596, 238.626], ["M9", 133.596, 240.570], ["M9", 133.596, 242.514], ["M9", 133.596, 244.458], ["M9", 139.644, 236.682], ["M9", 139.644, 238.626], ["M9", 139.644, 240.570], ["M9", 139.644, 242.514], ["M9", 139.644, 244.458], ["M9", 133.596, 323.082], ["M9", 133.596, 325.026], ["M9", 133.596, 326.970], ["M9", 133.596, 328.914], ["M9", 133.596, 330.858], ["M9", 139.644, 323.082], ["M9", 139.644, 325.026], ["M9", 139.644, 326.970], ["M9", 139.644, 328.914], ["M9", 139.644, 330.858], ["M9", 175.932, 20.682], ["M9", 175.932, 22.626], ["M9", 175.932, 24.570], ["M9", 175.932, 26.514], ["M9", 175.932, 28.458], ["M9", 181.980, 20.682], ["M9", 181.980, 22.626], ["M9", 181.980, 24.570], ["M9", 181.980, 26.514], ["M9", 181.980, 28.458], ["M9", 175.932, 107.082], ["M9", 175.932, 109.026], ["M9", 175.932, 110.970], ["M9", 175.932, 112.914], ["M9", 175.932, 114.858], ["M9", 181.980, 107.082], ["M9", 181.980, 109.026], ["M9", 181.980, 110.970], ["M9", 181.980, 112.914], ["M9", 181.980, 114.858], ["M9", 175.932, 193.482], ["M9", 175.932, 195.426], ["M9", 175.932, 197.370], ["M9", 175.932, 199.314], ["M9", 175.932, 201.258], ["M9", 181.980, 193.482], ["M9", 181.980, 195.426], ["M9", 181.980, 197.370], ["M9", 181.980, 199.314], ["M9", 181.980, 201.258], ["M9", 175.932, 279.882], ["M9", 175.932, 281.826], ["M9", 175.932, 283.770], ["M9", 175.932, 285.714], ["M9", 175.932, 287.658], ["M9", 181.980, 279.882], ["M9", 181.980, 281.826], ["M9", 181.980, 283.770], ["M9", 181.980, 285.714], ["M9", 181.980, 287.658], ["M9", 175.932, 366.282], ["M9", 175.932, 368.226], ["M9", 175.932, 370.170], ["M9", 175.932, 372.114], ["M9", 175.932, 374.058], ["M9", 181.980, 366.282], ["M9", 181.980, 368.226], ["M9", 181.980, 370.170], ["M9", 181.980, 372.114], ["M9", 181.980, 374.058], ["M9", 218.268, 63.882], ["M9", 218.268, 65.826], ["M9", 218.268, 67.770], ["M9", 218.268, 69.714], ["M9", 218.268, 71.658], ["M9", 224.316, 63.882], ["M9", 224.316, 65.826], ["M9", 224.316, 67.770], ["M9", 224.316, 69.714], ["M9", 224.316, 71.658], ["M9", 218.268, 150.282], ["M9", 218.268, 152.226], ["M9", 218.268, 154.170], ["M9", 218.268, 156.114], ["M9", 218.268, 158.058], ["M9", 224.316, 150.282], ["M9", 224.316, 152.226], ["M9", 224.316, 154.170], ["M9", 224.316, 156.114], ["M9", 224.316, 158.058], ["M9", 218.268, 236.682], ["M9", 218.268, 238.626], ["M9", 218.268, 240.570], ["M9", 218.268, 242.514], ["M9", 218.268, 244.458], ["M9", 224.316, 236.682], ["M9", 224.316, 238.626], ["M9", 224.316, 240.570], ["M9", 224.316, 242.514], ["M9", 224.316, 244.458], ["M9", 218.268, 323.082], ["M9", 218.268, 325.026], ["M9", 218.268, 326.970], ["M9", 218.268, 328.914], ["M9", 218.268, 330.858], ["M9", 224.316, 323.082], ["M9", 224.316, 325.026], ["M9", 224.316, 326.970], ["M9", 224.316, 328.914], ["M9", 224.316, 330.858], ["M9", 260.604, 20.682], ["M9", 260.604, 22.626], ["M9", 260.604, 24.570], ["M9", 260.604, 26.514], ["M9", 260.604, 28.458], ["M9", 266.652, 20.682], ["M9", 266.652, 22.626], ["M9", 266.652, 24.570], ["M9", 266.652, 26.514], ["M9", 266.652, 28.458], ["M9", 260.604, 107.082], ["M9", 260.604, 109.026], ["M9", 260.604, 110.970], ["M9", 260.604, 112.914], ["M9", 260.604, 114.858], ["M9", 266.652, 107.082], ["M9", 266.652, 109.026], ["M9", 266.652, 110.970], ["M9", 266.652, 112.914], ["M9", 266.652, 114.858], ["M9", 260.604, 193.482], ["M9", 260.604, 195.426], ["M9", 260.604, 197.370], ["M9", 260.604, 199.314], ["M9", 260.604, 201.258], ["M9", 266.652, 193.482], ["M9", 266.652, 195.426], ["M9", 266.652, 197.370], ["M9", 266.652, 199.314], ["M9", 266.652, 201.258], ["M9", 260.604, 279.882], ["M9", 260.604, 281.826], ["M9", 260.604, 283.770], ["M9", 260.604, 285.714], ["M9", 260.604, 287.658], ["M9", 266.652, 279.882], ["M9", 266.652, 281.826], ["M9", 266.652, 283.770], ["M9", 266.652, 285.714], ["M9", 266.652, 287.658], ["M9", 260.604, 366.282], ["M9", 260.604, 368.226], ["M9", 260.604, 370.170], ["M9", 260.604, 372.114], ["M9", 260.604, 374.058], ["M9", 266.652, 366.282], ["M9", 266.652, 368.226], ["M9", 266.652, 370.170], ["M9", 266.652, 372.114], ["M9", 266.652, 374.058], ["M9", 302.940, 63.882], ["M9", 302.940, 65.826], ["M9", 302.940, 67.770], ["M9", 302.940, 69.714], ["M9", 302.940, 71.658], ["M9", 308.988, 63.882], ["M9", 308.988, 65.826], ["M9", 308.988, 67.770], ["M9", 308.988, 69.714], ["M9", 308.988, 71.658], ["M9", 302.940, 150.282], ["M9", 302.940, 152.226], ["M9", 302.940, 154.170], ["M9", 302.940, 156.114], ["M9", 302.940, 158.058], ["M9", 308.988, 150.282], ["M9", 308.988, 152.226], ["M9", 308.988, 154.170], ["M9", 308.988, 156.114], ["M9", 308.988, 158.058], ["M9", 302.940, 236.682], ["M9", 302.940, 238.626], ["M9", 302.940, 240.570], ["M9", 302.940, 242.514], ["M9", 302.940, 244.458], ["M9", 308.988, 236.682], ["M9", 308.988, 238.626], ["M9", 308.988, 240.570], ["M9", 308.988, 242.514], ["M9", 308.988, 244.458], ["M9", 302.940, 323.082], ["M9", 302.940, 325.026], ["M9", 302.940, 326.970], ["M9", 302.940, 328.914], ["M9", 302.940, 330.858], ["M9", 308.988, 323.082], ["M9", 308.988, 325.026], ["M9", 308.988, 326.970], ["M9", 308.988, 328.914], ["M9", 308.988, 330.858], ["M9", 351.324, 20.682], ["M9", 351.324, 22.626], ["M9", 351.324, 24.570], ["M9", 351.324, 26.514], ["M9", 351.324, 28.458], ["M9", 351.324, 107.082], ["M9", 351.324, 109.026], ["M9", 351.324, 110.970], ["M9", 351.324, 112.914], ["M9", 351.324, 114.858], ["M9", 351.324, 193.482], ["M9", 351.324, 195.426], ["M9", 351.324, 197.370], ["M9", 351.324, 199.314], ["M9", 351.324, 201.258], ["M9", 351.324, 279.882], ["M9", 351.324, 281.826], ["M9", 351.324, 283.770], ["M9", 351.324, 285.714], ["M9", 351.324, 287.658], ["M9", 351.324, 366.282], ["M9", 351.324, 368.226], ["M9", 351.324, 370.170], ["M9", 351.324, 372.114], ["M9", 351.324, 374.058], ["M9", 393.660, 63.882], ["M9", 393.660, 65.826], ["M9", 393.660, 67.770], ["M9", 393.660, 69.714], ["M9", 393.660, 71.658], ["M9", 399.708, 63.882], ["M9", 399.708, 65.826], ["M9", 399.708, 67.770], ["M9", 399.708, 69.714], ["M9", 399.708, 71.658], ["M9", 393.660, 150.282], ["M9", 393.660, 152.226], ["M9", 393.660, 154.170], ["M9", 393.660, 156.114], ["M9", 393.660, 158.058], ["M9", 399.708, 150.282], ["M9", 399.708, 152.226], ["M9", 399.708, 154.170], ["M9", 399.708, 156.114], ["M9", 399.708, 158.058], ["M9", 393.660, 236.682], ["M9", 393.660, 238.626], ["M9", 393.660, 240.570], ["M9", 393.660, 242.514], ["M9", 393.660, 244.458], ["M9", 399.708, 236.682], ["M9", 399.708, 238.626], ["M9", 399.708, 240.570], ["M9", 399.708, 242.514], ["M9", 399.708, 244.458], ["M9", 393.660, 323.082], ["M9", 393.660, 325.026], ["M9", 393.660, 326.970], ["M9", 393.660, 328.914], ["M9", 393.660, 330.858], ["M9", 399.708, 323.082], ["M9", 399.708, 325.026], ["M9", 399.708, 326.970], ["M9", 399.708, 328.914], ["M9", 399.708, 330.858], ["M9", 435.996, 20.682], ["M9", 435.996, 22.626], ["M9", 435.996, 24.570], ["M9", 435.996, 26.514], ["M9", 435.996, 28.458], ["M9", 442.044, 20.682], ["M9", 442.044, 22.626], ["M9", 442.044, 24.570], ["M9", 442.044, 26.514], ["M9", 442.044, 28.458], ["M9", 435.996, 107.082], ["M9", 435.996, 109.026], ["M9", 435.996, 110.970], ["M9", 435.996, 112.914], ["M9", 435.996, 114.858], ["M9", 442.044, 107.082], ["M9", 442.044, 109.026], ["M9", 442.044, 110.970], ["M9", 442.044, 112.914], ["M9", 442.044, 114.858], ["M9", 435.996, 193.482], ["M9", 435.996, 195.426], ["M9", 435.996, 197.370], ["M9", 435.996, 199.314], ["M9", 435.996, 201.258], ["M9", 442.044, 193.482], ["M9", 442.044, 195.426], ["M9", 442.044, 197.370], ["M9", 442.044, 199.314], ["M9", 442.044, 201.258], ["M9", 435.996, 279.882], ["M9", 435.996, 281.826], ["M9", 435.996, 283.770], ["M9", 435.996, 285.714], ["M9", 435.996, 287.658], ["M9", 442.044, 279.882], ["M9", 442.044, 281.826], ["M9", 442.044, 283.770], ["M9", 442.044, 285.714], ["M9", 442.044, 287.658], ["M9", 435.996, 366.282], ["M9", 435.996, 368.226], ["M9", 435.996, 370.170], ["M9", 435.996, 372.114], ["M9", 435.996, 374.058], ["M9", 442.044, 366.282], ["M9", 442.044, 368.226], ["M9", 442.044, 370.170], ["M9", 442.044, 372.114], ["M9", 442.044, 374.058], ["M9", 478.332, 63.882], ["M9", 478.332, 65.826], ["M9", 478.332, 67.770], ["M9", 478.332, 69.714], ["M9", 478.332, 71.658], ["M9", 484.380, 63.882], ["M9", 484.380, 65.826], ["M9", 484.380, 67.770], ["M9", 484.380, 69.714], ["M9", 484.380, 71.658], ["M9", 478.332, 150.282], ["M9", 478.332, 152.226], ["M9", 478.332, 154.170], ["M9", 478.332, 156.114], ["M9", 478.332, 158.058], ["M9", 484.380, 150.282], ["M9", 484.380, 152.226], ["M9", 484.380, 154.170], ["M9", 484.380, 156.114], ["M9", 484.380, 158.058], ["M9", 478.332, 236.682], ["M9", 478.332, 238.626], ["M9", 478.332, 240.570], ["M9", 478.332, 242.514], ["M9", 478.332, 244.458], ["M9", 484.380, 236.682], ["M9", 484.380, 238.626], ["M9", 484.380, 240.570], ["M9", 484.380, 242.514], ["M9", 484.380, 244.458], ["M9", 478.332, 323.082], ["M9", 478.332, 325.026], ["M9", 478.332, 326.970], ["M9", 478.332, 328.914], ["M9", 478.332, 330.858], ["M9", 484.380, 323.082], ["M9", 484.380, 325.026], ["M9", 484.380, 326.970], ["M9", 484.380, 328.914], ["M9", 484.380, 330.858], ["M9", 520.668, 20.682], ["M9", 520.668, 22.626], ["M9", 520.668, 24.570], ["M9", 520.668, 26.514], ["M9", 520.668, 28.458], ["M9", 526.716, 20.682], ["M9", 526.716, 22.626], ["M9", 526.716, 24.570], ["M9", 526.716, 26.514], ["M9", 526.716, 28.458], ["M9", 520.668, 107.082], ["M9", 520.668, 109.026], ["M9", 520.668, 110.970], ["M9", 520.668, 112.914], ["M9", 520.668, 114.858], ["M9", 526.716, 107.082], ["M9", 526.716, 109.026], ["M9", 526.716, 110.970], ["M9", 526.716, 112.914], ["M9", 526.716, 114.858], ["M9", 520.668, 193.482], ["M9", 520.668, 195.426], ["M9", 520.668, 197.370], ["M9", 520.668, 199.314], ["M9", 520.668, 201.258], ["M9", 526.716, 193.482], ["M9", 526.716, 195.426], ["M9", 526.716, 197.370], ["M9", 526.716, 199.314], ["M9", 526.716, 201.258], ["M9", 520.668, 279.882], ["M9", 520.668, 281.826], ["M9", 520.668, 283.770], ["M9", 520.668, 285.714], ["M9", 520.668, 287.658], ["M9", 526.716, 279.882], ["M9", 526.716, 281.826], ["M9", 526.716, 283.770], ["M9", 526.716, 285.714], ["M9", 526.716, 287.658], ["M9", 520.668, 366.282], ["M9", 520.668, 368.226], ["M9", 520.668, 370.170], ["M9", 520.668, 372.114], ["M9", 520.668, 374.058], ["M9", 526.716, 366.282], ["M9", 526.716, 368.226], ["M9", 526.716, 370.170], ["M9", 526.716, 372.114], ["M9", 526.716, 374.058], ["M9", 563.004, 63.882], ["M9", 563.004, 65.826], ["M9", 563.004, 67.770], ["M9", 563.004, 69.714], ["M9", 563.004, 71.658], ["M9", 569.052, 63.882], ["M9", 569.052, 65.826], ["M9", 569.052, 67.770], ["M9", 569.052, 69.714], ["M9", 569.052, 71.658], ["M9", 563.004, 150.282], ["M9", 563.004, 152.226], ["M9", 563.004, 154.170], ["M9", 563.004, 156.114], ["M9", 563.004, 158.058], ["M9", 569.052, 150.282], ["M9", 569.052, 152.226], ["M9", 569.052, 154.170], ["M9", 569.052, 156.114], ["M9", 569.052, 158.058], ["M9", 563.004, 236.682], ["M9", 563.004, 238.626], ["M9", 563.004, 240.570], ["M9", 563.004, 242.514], ["M9", 563.004, 244.458], ["M9", 569.052, 236.682], ["M9", 569.052, 238.626], ["M9", 569.052, 240.570], ["M9", 569.052, 242.514], ["M9", 569.052, 244.458], ["M9", 563.004, 323.082], ["M9", 563.004, 325.026], ["M9", 563.004, 326.970], ["M9", 563.004, 328.914], ["M9", 563.004, 330.858], ["M9", 569.052, 323.082], ["M9", 569.052, 325.026], ["M9", 569.052, 326.970], ["M9", 569.052, 328.914], ["M9", 569.052, 330.858], ["M9", 605.340, 20.682], ["M9", 605.340, 22.626], ["M9", 605.340, 24.570], ["M9", 605.340, 26.514], ["M9", 605.340, 28.458], ["M9", 611.388, 20.682], ["M9", 611.388, 22.626], ["M9", 611.388, 24.570], ["M9", 611.388, 26.514], ["M9", 611.388, 28.458], ["M9", 605.340, 107.082], ["M9", 605.340, 109.026], ["M9", 605.340, 110.970], ["M9", 605.340, 112.914], ["M9", 605.340, 114.858], ["M9", 611.388, 107.082], ["M9", 611.388, 109.026], ["M9", 611.388, 110.970], ["M9", 611.388, 112.914], ["M9", 611.388, 114.858], ["M9", 605.340, 193.482], ["M9", 605.340, 195.426], ["M9", 605.340, 197.370], ["M9", 605.340, 199.314], ["M9", 605.340, 201.258], ["M9", 611.388, 193.482], ["M9", 611.388, 195.426], ["M9", 611.388, 197.370], ["M9", 611.388, 199.314], ["M9", 611.388, 201.258], ["M9", 605.340, 279.882], ["M9", 605.340, 281.826], ["M9", 605.340, 283.770], ["M9", 605.340, 285.714], ["M9", 605.340, 287.658], ["M9", 611.388, 279.882], ["M9", 611.388, 281.826], ["M9", 611.388, 283.770], ["M9", 611.388, 285.714], ["M9", 611.388, 287.658], ["M9", 605.340, 366.282], ["M9", 605.340, 368.226], ["M9", 605.340, 370.170], ["M9", 605.340, 372.114], ["M9", 605.340, 374.058], ["M9", 611.388, 366.282], ["M9", 611.388, 368.226], ["M9", 611.388, 370.170], ["M9", 611.388, 372.114], ["M9", 611.388, 374.058], ["M9", 653.724, 63.882], ["M9", 653.724, 65.826], ["M9", 653.724, 67.770], ["M9", 653.724, 69.714], ["M9", 653.724, 71.658], ["M9", 653.724, 150.282], ["M9", 653.724, 152.226], ["M9", 653.724, 154.170], ["M9", 653.724, 156.114], ["M9", 653.724, 158.058], ["M9", 653.724, 236.682], ["M9", 653.724, 238.626], ["M9", 653.724, 240.570], ["M9", 653.724, 242.514], ["M9", 653.724, 244.458], ["M9", 653.724, 323.082], ["M9", 653.724, 325.026], ["M9", 653.724, 326.970], ["M9", 653.724, 328.914], ["M9", 653.724, 330.858], ["M9", 696.060, 20.682], ["M9", 696.060, 22.626], ["M9", 696.060, 24.570], ["M9", 696.060, 26.514], ["M9", 696.060, 28.458], ["M9", 702.108, 20.682], ["M9", 702.108, 22.626], ["M9", 702.108, 24.570], ["M9", 702.108, 26.514], ["M9", 702.108, 28.458], ["M9", 696.060, 107.082], ["M9", 696.060, 109.026], ["M9", 696.060, 110.970], ["M9", 696.060, 112.914], ["M9", 696.060, 114.858], ["M9", 702.108, 107.082], ["M9", 702.108, 109.026], ["M9", 702.108, 110.970], ["M9", 702.108, 112.914], ["M9", 702.108, 114.858], ["M9", 696.060, 193.482], ["M9", 696.060, 195.426], ["M9", 696.060, 197.370], ["M9", 696.060, 199.314], ["M9", 696.060, 201.258], ["M9", 702.108, 193.482], ["M9", 702.108, 195.426], ["M9", 702.108, 197.370], ["M9", 702.108, 199.314], ["M9", 702.108, 201.258], ["M9", 696.060, 279.882], ["M9", 696.060, 281.826], ["M9", 696.060, 283.770], ["M9", 696.060, 285.714], ["M9", 696.060, 287.658], ["M9", 702.108, 279.882], ["M9", 702.108, 281.826], ["M9", 702.108, 283.770], ["M9", 702.108, 285.714], ["M9", 702.108, 287.658], ["M9", 696.060, 366.282], ["M9", 696.060, 368.226], ["M9", 696.060, 370.170], ["M9", 696.060, 372.114], ["M9", 696.060, 374.058], ["M9", 702.108, 366.282], ["M9", 702.108, 368.226], ["M9", 702.108, 370.170], ["M9", 702.108, 372.114], ["M9", 702.108, 374.058], ["M9", 738.396, 63.882], ["M9", 738.396, 65.826], ["M9", 738.396, 67.770], ["M9", 738.396, 69.714], ["M9", 738.396, 71.658], ["M9", 744.444, 63.882], ["M9", 744.444, 65.826], ["M9", 744.444, 67.770], ["M9", 744.444, 69.714], ["M9", 744.444, 71.658], ["M9", 738.396, 150.282], ["M9", 738.396, 152.226], ["M9", 738.396, 154.170], ["M9", 738.396, 156.114], ["M9", 738.396, 158.058], ["M9", 744.444, 150.282], ["M9", 744.444, 152.226], ["M9", 744.444, 154.170], ["M9", 744.444, 156.114], ["M9", 744.444, 158.058], ["M9", 738.396, 236.682], ["M9", 738.396, 238.626], ["M9", 738.396, 240.570], ["M9", 738.396, 242.514], ["M9", 738.396, 244.458], ["M9", 744.444, 236.682], ["M9", 744.444, 238.626], ["M9", 744.444, 240.570], ["M9", 744.444, 242.514], ["M9", 744.444, 244.458], ["M9", 738.396, 323.082], ["M9", 738.396, 325.026], ["M9", 738.396, 326.970], ["M9", 738.396, 328.914], ["M9", 738.396, 330.858], ["M9", 744.444, 323.082], ["M9", 744.444, 325.026], ["M9", 744.444, 326.970], ["M9", 744.444, 328.914], ["M9", 744.444, 330.858]]

# Release 1.2 targets: SS power with the tiles' saving (203.2 mW in
# release 1.1) and an outline under 300,000 um2 (311,639)
[[goal]]
figure = "power_mw"
max = 185.0

[[goal]]
figure = "die_area_um2"
max = 300000
