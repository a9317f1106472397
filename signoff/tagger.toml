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
sources.VDD = [["M9", 15.660, 90.342], ["M9", 15.660, 92.286], ["M9", 15.660, 94.230], ["M9", 15.660, 96.174], ["M9", 15.660, 98.118], ["M9", 15.660, 176.742], ["M9", 15.660, 178.686], ["M9", 15.660, 180.630], ["M9", 15.660, 182.574], ["M9", 15.660, 184.518], ["M9", 15.660, 263.142], ["M9", 15.660, 265.086], ["M9", 15.660, 267.030], ["M9", 15.660, 268.974], ["M9", 15.660, 270.918], ["M9", 57.996, 47.142], ["M9", 57.996, 49.086], ["M9", 57.996, 51.030], ["M9", 57.996, 52.974], ["M9", 57.996, 54.918], ["M9", 64.044, 47.142], ["M9", 64.044, 49.086], ["M9", 64.044, 51.030], ["M9", 64.044, 52.974], ["M9", 64.044, 54.918], ["M9", 57.996, 133.542], ["M9", 57.996, 135.486], ["M9", 57.996, 137.430], ["M9", 57.996, 139.374], ["M9", 57.996, 141.318], ["M9", 64.044, 133.542], ["M9", 64.044, 135.486], ["M9", 64.044, 137.430], ["M9", 64.044, 139.374], ["M9", 64.044, 141.318], ["M9", 57.996, 219.942], ["M9", 57.996, 221.886], ["M9", 57.996, 223.830], ["M9", 57.996, 225.774], ["M9", 57.996, 227.718], ["M9", 64.044, 219.942], ["M9", 64.044, 221.886], ["M9", 64.044, 223.830], ["M9", 64.044, 225.774], ["M9", 64.044, 227.718], ["M9", 57.996, 306.342], ["M9", 57.996, 308.286], ["M9", 57.996, 310.230], ["M9", 57.996, 312.174], ["M9", 57.996, 314.118], ["M9", 64.044, 306.342], ["M9", 64.044, 308.286], ["M9", 64.044, 310.230], ["M9", 64.044, 312.174], ["M9", 64.044, 314.118], ["M9", 100.332, 90.342], ["M9", 100.332, 92.286], ["M9", 100.332, 94.230], ["M9", 100.332, 96.174], ["M9", 100.332, 98.118], ["M9", 106.380, 90.342], ["M9", 106.380, 92.286], ["M9", 106.380, 94.230], ["M9", 106.380, 96.174], ["M9", 106.380, 98.118], ["M9", 100.332, 176.742], ["M9", 100.332, 178.686], ["M9", 100.332, 180.630], ["M9", 100.332, 182.574], ["M9", 100.332, 184.518], ["M9", 106.380, 176.742], ["M9", 106.380, 178.686], ["M9", 106.380, 180.630], ["M9", 106.380, 182.574], ["M9", 106.380, 184.518], ["M9", 100.332, 263.142], ["M9", 100.332, 265.086], ["M9", 100.332, 267.030], ["M9", 100.332, 268.974], ["M9", 100.332, 270.918], ["M9", 106.380, 263.142], ["M9", 106.380, 265.086], ["M9", 106.380, 267.030], ["M9", 106.380, 268.974], ["M9", 106.380, 270.918], ["M9", 142.668, 47.142], ["M9", 142.668, 49.086], ["M9", 142.668, 51.030], ["M9", 142.668, 52.974], ["M9", 142.668, 54.918], ["M9", 148.716, 47.142], ["M9", 148.716, 49.086], ["M9", 148.716, 51.030], ["M9", 148.716, 52.974], ["M9", 148.716, 54.918], ["M9", 142.668, 133.542], ["M9", 142.668, 135.486], ["M9", 142.668, 137.430], ["M9", 142.668, 139.374], ["M9", 142.668, 141.318], ["M9", 148.716, 133.542], ["M9", 148.716, 135.486], ["M9", 148.716, 137.430], ["M9", 148.716, 139.374], ["M9", 148.716, 141.318], ["M9", 142.668, 219.942], ["M9", 142.668, 221.886], ["M9", 142.668, 223.830], ["M9", 142.668, 225.774], ["M9", 142.668, 227.718], ["M9", 148.716, 219.942], ["M9", 148.716, 221.886], ["M9", 148.716, 223.830], ["M9", 148.716, 225.774], ["M9", 148.716, 227.718], ["M9", 142.668, 306.342], ["M9", 142.668, 308.286], ["M9", 142.668, 310.230], ["M9", 142.668, 312.174], ["M9", 142.668, 314.118], ["M9", 148.716, 306.342], ["M9", 148.716, 308.286], ["M9", 148.716, 310.230], ["M9", 148.716, 312.174], ["M9", 148.716, 314.118], ["M9", 185.004, 90.342], ["M9", 185.004, 92.286], ["M9", 185.004, 94.230], ["M9", 185.004, 96.174], ["M9", 185.004, 98.118], ["M9", 191.052, 90.342], ["M9", 191.052, 92.286], ["M9", 191.052, 94.230], ["M9", 191.052, 96.174], ["M9", 191.052, 98.118], ["M9", 185.004, 176.742], ["M9", 185.004, 178.686], ["M9", 185.004, 180.630], ["M9", 185.004, 182.574], ["M9", 185.004, 184.518], ["M9", 191.052, 176.742], ["M9", 191.052, 178.686], ["M9", 191.052, 180.630], ["M9", 191.052, 182.574], ["M9", 191.052, 184.518], ["M9", 185.004, 263.142], ["M9", 185.004, 265.086], ["M9", 185.004, 267.030], ["M9", 185.004, 268.974], ["M9", 185.004, 270.918], ["M9", 191.052, 263.142], ["M9", 191.052, 265.086], ["M9", 191.052, 267.030], ["M9", 191.052, 268.974], ["M9", 191.052, 270.918], ["M9", 227.340, 47.142], ["M9", 227.340, 49.086], ["M9", 227.340, 51.030], ["M9", 227.340, 52.974], ["M9", 227.340, 54.918], ["M9", 233.388, 47.142], ["M9", 233.388, 49.086], ["M9", 233.388, 51.030], ["M9", 233.388, 52.974], ["M9", 233.388, 54.918], ["M9", 227.340, 133.542], ["M9", 227.340, 135.486], ["M9", 227.340, 137.430], ["M9", 227.340, 139.374], ["M9", 227.340, 141.318], ["M9", 233.388, 133.542], ["M9", 233.388, 135.486], ["M9", 233.388, 137.430], ["M9", 233.388, 139.374], ["M9", 233.388, 141.318], ["M9", 227.340, 219.942], ["M9", 227.340, 221.886], ["M9", 227.340, 223.830], ["M9", 227.340, 225.774], ["M9", 227.340, 227.718], ["M9", 233.388, 219.942], ["M9", 233.388, 221.886], ["M9", 233.388, 223.830], ["M9", 233.388, 225.774], ["M9", 233.388, 227.718], ["M9", 227.340, 306.342], ["M9", 227.340, 308.286], ["M9", 227.340, 310.230], ["M9", 227.340, 312.174], ["M9", 227.340, 314.118], ["M9", 233.388, 306.342], ["M9", 233.388, 308.286], ["M9", 233.388, 310.230], ["M9", 233.388, 312.174], ["M9", 233.388, 314.118], ["M9", 269.676, 90.342], ["M9", 269.676, 92.286], ["M9", 269.676, 94.230], ["M9", 269.676, 96.174], ["M9", 269.676, 98.118], ["M9", 275.724, 90.342], ["M9", 275.724, 92.286], ["M9", 275.724, 94.230], ["M9", 275.724, 96.174], ["M9", 275.724, 98.118], ["M9", 269.676, 176.742], ["M9", 269.676, 178.686], ["M9", 269.676, 180.630], ["M9", 269.676, 182.574], ["M9", 269.676, 184.518], ["M9", 275.724, 176.742], ["M9", 275.724, 178.686], ["M9", 275.724, 180.630], ["M9", 275.724, 182.574], ["M9", 275.724, 184.518], ["M9", 269.676, 263.142], ["M9", 269.676, 265.086], ["M9", 269.676, 267.030], ["M9", 269.676, 268.974], ["M9", 269.676, 270.918], ["M9", 275.724, 263.142], ["M9", 275.724, 265.086], ["M9", 275.724, 267.030], ["M9", 275.724, 268.974], ["M9", 275.724, 270.918], ["M9", 318.060, 47.142], ["M9", 318.060, 49.086], ["M9", 318.060, 51.030], ["M9", 318.060, 52.974], ["M9", 318.060, 54.918], ["M9", 318.060, 133.542], ["M9", 318.060, 135.486], ["M9", 318.060, 137.430], ["M9", 318.060, 139.374], ["M9", 318.060, 141.318], ["M9", 318.060, 219.942], ["M9", 318.060, 221.886], ["M9", 318.060, 223.830], ["M9", 318.060, 225.774], ["M9", 318.060, 227.718], ["M9", 318.060, 306.342], ["M9", 318.060, 308.286], ["M9", 318.060, 310.230], ["M9", 318.060, 312.174], ["M9", 318.060, 314.118], ["M9", 360.396, 90.342], ["M9", 360.396, 92.286], ["M9", 360.396, 94.230], ["M9", 360.396, 96.174], ["M9", 360.396, 98.118], ["M9", 366.444, 90.342], ["M9", 366.444, 92.286], ["M9", 366.444, 94.230], ["M9", 366.444, 96.174], ["M9", 366.444, 98.118], ["M9", 360.396, 176.742], ["M9", 360.396, 178.686], ["M9", 360.396, 180.630], ["M9", 360.396, 182.574], ["M9", 360.396, 184.518], ["M9", 366.444, 176.742], ["M9", 366.444, 178.686], ["M9", 366.444, 180.630], ["M9", 366.444, 182.574], ["M9", 366.444, 184.518], ["M9", 360.396, 263.142], ["M9", 360.396, 265.086], ["M9", 360.396, 267.030], ["M9", 360.396, 268.974], ["M9", 360.396, 270.918], ["M9", 366.444, 263.142], ["M9", 366.444, 265.086], ["M9", 366.444, 267.030], ["M9", 366.444, 268.974], ["M9", 366.444, 270.918], ["M9", 402.732, 47.142], ["M9", 402.732, 49.086], ["M9", 402.732, 51.030], ["M9", 402.732, 52.974], ["M9", 402.732, 54.918], ["M9", 408.780, 47.142], ["M9", 408.780, 49.086], ["M9", 408.780, 51.030], ["M9", 408.780, 52.974], ["M9", 408.780, 54.918], ["M9", 402.732, 133.542], ["M9", 402.732, 135.486], ["M9", 402.732, 137.430], ["M9", 402.732, 139.374], ["M9", 402.732, 141.318], ["M9", 408.780, 133.542], ["M9", 408.780, 135.486], ["M9", 408.780, 137.430], ["M9", 408.780, 139.374], ["M9", 408.780, 141.318], ["M9", 402.732, 219.942], ["M9", 402.732, 221.886], ["M9", 402.732, 223.830], ["M9", 402.732, 225.774], ["M9", 402.732, 227.718], ["M9", 408.780, 219.942], ["M9", 408.780, 221.886], ["M9", 408.780, 223.830], ["M9", 408.780, 225.774], ["M9", 408.780, 227.718], ["M9", 402.732, 306.342], ["M9", 402.732, 308.286], ["M9", 402.732, 310.230], ["M9", 402.732, 312.174], ["M9", 402.732, 314.118], ["M9", 408.780, 306.342], ["M9", 408.780, 308.286], ["M9", 408.780, 310.230], ["M9", 408.780, 312.174], ["M9", 408.780, 314.118], ["M9", 445.068, 90.342], ["M9", 445.068, 92.286], ["M9", 445.068, 94.230], ["M9", 445.068, 96.174], ["M9", 445.068, 98.118], ["M9", 451.116, 90.342], ["M9", 451.116, 92.286], ["M9", 451.116, 94.230], ["M9", 451.116, 96.174], ["M9", 451.116, 98.118], ["M9", 445.068, 176.742], ["M9", 445.068, 178.686], ["M9", 445.068, 180.630], ["M9", 445.068, 182.574], ["M9", 445.068, 184.518], ["M9", 451.116, 176.742], ["M9", 451.116, 178.686], ["M9", 451.116, 180.630], ["M9", 451.116, 182.574], ["M9", 451.116, 184.518], ["M9", 445.068, 263.142], ["M9", 445.068, 265.086], ["M9", 445.068, 267.030], ["M9", 445.068, 268.974], ["M9", 445.068, 270.918], ["M9", 451.116, 263.142], ["M9", 451.116, 265.086], ["M9", 451.116, 267.030], ["M9", 451.116, 268.974], ["M9", 451.116, 270.918], ["M9", 487.404, 47.142], ["M9", 487.404, 49.086], ["M9", 487.404, 51.030], ["M9", 487.404, 52.974], ["M9", 487.404, 54.918], ["M9", 493.452, 47.142], ["M9", 493.452, 49.086], ["M9", 493.452, 51.030], ["M9", 493.452, 52.974], ["M9", 493.452, 54.918], ["M9", 487.404, 133.542], ["M9", 487.404, 135.486], ["M9", 487.404, 137.430], ["M9", 487.404, 139.374], ["M9", 487.404, 141.318], ["M9", 493.452, 133.542], ["M9", 493.452, 135.486], ["M9", 493.452, 137.430], ["M9", 493.452, 139.374], ["M9", 493.452, 141.318], ["M9", 487.404, 219.942], ["M9", 487.404, 221.886], ["M9", 487.404, 223.830], ["M9", 487.404, 225.774], ["M9", 487.404, 227.718], ["M9", 493.452, 219.942], ["M9", 493.452, 221.886], ["M9", 493.452, 223.830], ["M9", 493.452, 225.774], ["M9", 493.452, 227.718], ["M9", 487.404, 306.342], ["M9", 487.404, 308.286], ["M9", 487.404, 310.230], ["M9", 487.404, 312.174], ["M9", 487.404, 314.118], ["M9", 493.452, 306.342], ["M9", 493.452, 308.286], ["M9", 493.452, 310.230], ["M9", 493.452, 312.174], ["M9", 493.452, 314.118], ["M9", 529.740, 90.342], ["M9", 529.740, 92.286], ["M9", 529.740, 94.230], ["M9", 529.740, 96.174], ["M9", 529.740, 98.118], ["M9", 535.788, 90.342], ["M9", 535.788, 92.286], ["M9", 535.788, 94.230], ["M9", 535.788, 96.174], ["M9", 535.788, 98.118], ["M9", 529.740, 176.742], ["M9", 529.740, 178.686], ["M9", 529.740, 180.630], ["M9", 529.740, 182.574], ["M9", 529.740, 184.518], ["M9", 535.788, 176.742], ["M9", 535.788, 178.686], ["M9", 535.788, 180.630], ["M9", 535.788, 182.574], ["M9", 535.788, 184.518], ["M9", 529.740, 263.142], ["M9", 529.740, 265.086], ["M9", 529.740, 267.030], ["M9", 529.740, 268.974], ["M9", 529.740, 270.918], ["M9", 535.788, 263.142], ["M9", 535.788, 265.086], ["M9", 535.788, 267.030], ["M9", 535.788, 268.974], ["M9", 535.788, 270.918], ["M9", 572.076, 47.142], ["M9", 572.076, 49.086], ["M9", 572.076, 51.030], ["M9", 572.076, 52.974], ["M9", 572.076, 54.918], ["M9", 578.124, 47.142], ["M9", 578.124, 49.086], ["M9", 578.124, 51.030], ["M9", 578.124, 52.974], ["M9", 578.124, 54.918], ["M9", 572.076, 133.542], ["M9", 572.076, 135.486], ["M9", 572.076, 137.430], ["M9", 572.076, 139.374], ["M9", 572.076, 141.318], ["M9", 578.124, 133.542], ["M9", 578.124, 135.486], ["M9", 578.124, 137.430], ["M9", 578.124, 139.374], ["M9", 578.124, 141.318], ["M9", 572.076, 219.942], ["M9", 572.076, 221.886], ["M9", 572.076, 223.830], ["M9", 572.076, 225.774], ["M9", 572.076, 227.718], ["M9", 578.124, 219.942], ["M9", 578.124, 221.886], ["M9", 578.124, 223.830], ["M9", 578.124, 225.774], ["M9", 578.124, 227.718], ["M9", 572.076, 306.342], ["M9", 572.076, 308.286], ["M9", 572.076, 310.230], ["M9", 572.076, 312.174], ["M9", 572.076, 314.118], ["M9", 578.124, 306.342], ["M9", 578.124, 308.286], ["M9", 578.124, 310.230], ["M9", 578.124, 312.174], ["M9", 578.124, 314.118], ["M9", 620.460, 90.342], ["M9", 620.460, 92.286], ["M9", 620.460, 94.230], ["M9", 620.460, 96.174], ["M9", 620.460, 98.118], ["M9", 620.460, 176.742], ["M9", 620.460, 178.686], ["M9", 620.460, 180.630], ["M9", 620.460, 182.574], ["M9", 620.460, 184.518], ["M9", 620.460, 263.142], ["M9", 620.460, 265.086], ["M9", 620.460, 267.030], ["M9", 620.460, 268.974], ["M9", 620.460, 270.918], ["M9", 662.796, 47.142], ["M9", 662.796, 49.086], ["M9", 662.796, 51.030], ["M9", 662.796, 52.974], ["M9", 662.796, 54.918], ["M9", 668.844, 47.142], ["M9", 668.844, 49.086], ["M9", 668.844, 51.030], ["M9", 668.844, 52.974], ["M9", 668.844, 54.918], ["M9", 662.796, 133.542], ["M9", 662.796, 135.486], ["M9", 662.796, 137.430], ["M9", 662.796, 139.374], ["M9", 662.796, 141.318], ["M9", 668.844, 133.542], ["M9", 668.844, 135.486], ["M9", 668.844, 137.430], ["M9", 668.844, 139.374], ["M9", 668.844, 141.318], ["M9", 662.796, 219.942], ["M9", 662.796, 221.886], ["M9", 662.796, 223.830], ["M9", 662.796, 225.774], ["M9", 662.796, 227.718], ["M9", 668.844, 219.942], ["M9", 668.844, 221.886], ["M9", 668.844, 223.830], ["M9", 668.844, 225.774], ["M9", 668.844, 227.718], ["M9", 662.796, 306.342], ["M9", 662.796, 308.286], ["M9", 662.796, 310.230], ["M9", 662.796, 312.174], ["M9", 662.796, 314.118], ["M9", 668.844, 306.342], ["M9", 668.844, 308.286], ["M9", 668.844, 310.230], ["M9", 668.844, 312.174], ["M9", 668.844, 314.118], ["M9", 705.132, 90.342], ["M9", 705.132, 92.286], ["M9", 705.132, 94.230], ["M9", 705.132, 96.174], ["M9", 705.132, 98.118], ["M9", 711.180, 90.342], ["M9", 711.180, 92.286], ["M9", 711.180, 94.230], ["M9", 711.180, 96.174], ["M9", 711.180, 98.118], ["M9", 705.132, 176.742], ["M9", 705.132, 178.686], ["M9", 705.132, 180.630], ["M9", 705.132, 182.574], ["M9", 705.132, 184.518], ["M9", 711.180, 176.742], ["M9", 711.180, 178.686], ["M9", 711.180, 180.630], ["M9", 711.180, 182.574], ["M9", 711.180, 184.518], ["M9", 705.132, 263.142], ["M9", 705.132, 265.086], ["M9", 705.132, 267.030], ["M9", 705.132, 268.974], ["M9", 705.132, 270.918], ["M9", 711.180, 263.142], ["M9", 711.180, 265.086], ["M9", 711.180, 267.030], ["M9", 711.180, 268.974], ["M9", 711.180, 270.918]]
sources.VSS = [["M9", 12.636, 47.142], ["M9", 12.636, 49.086], ["M9", 12.636, 51.030], ["M9", 12.636, 52.974], ["M9", 12.636, 54.918], ["M9", 18.684, 47.142], ["M9", 18.684, 49.086], ["M9", 18.684, 51.030], ["M9", 18.684, 52.974], ["M9", 18.684, 54.918], ["M9", 12.636, 133.542], ["M9", 12.636, 135.486], ["M9", 12.636, 137.430], ["M9", 12.636, 139.374], ["M9", 12.636, 141.318], ["M9", 18.684, 133.542], ["M9", 18.684, 135.486], ["M9", 18.684, 137.430], ["M9", 18.684, 139.374], ["M9", 18.684, 141.318], ["M9", 12.636, 219.942], ["M9", 12.636, 221.886], ["M9", 12.636, 223.830], ["M9", 12.636, 225.774], ["M9", 12.636, 227.718], ["M9", 18.684, 219.942], ["M9", 18.684, 221.886], ["M9", 18.684, 223.830], ["M9", 18.684, 225.774], ["M9", 18.684, 227.718], ["M9", 12.636, 306.342], ["M9", 12.636, 308.286], ["M9", 12.636, 310.230], ["M9", 12.636, 312.174], ["M9", 12.636, 314.118], ["M9", 18.684, 306.342], ["M9", 18.684, 308.286], ["M9", 18.684, 310.230], ["M9", 18.684, 312.174], ["M9", 18.684, 314.118], ["M9", 54.972, 90.342], ["M9", 54.972, 92.286], ["M9", 54.972, 94.230], ["M9", 54.972, 96.174], ["M9", 54.972, 98.118], ["M9", 61.020, 90.342], ["M9", 61.020, 92.286], ["M9", 61.020, 94.230], ["M9", 61.020, 96.174], ["M9", 61.020, 98.118], ["M9", 54.972, 176.742], ["M9", 54.972, 178.686], ["M9", 54.972, 180.630], ["M9", 54.972, 182.574], ["M9", 54.972, 184.518], ["M9", 61.020, 176.742], ["M9", 61.020, 178.686], ["M9", 61.020, 180.630], ["M9", 61.020, 182.574], ["M9", 61.020, 184.518], ["M9", 54.972, 263.142], ["M9", 54.972, 265.086], ["M9", 54.972, 267.030], ["M9", 54.972, 268.974], ["M9", 54.972, 270.918], ["M9", 61.020, 263.142], ["M9", 61.020, 265.086], ["M9", 61.020, 267.030], ["M9", 61.020, 268.974], ["M9", 61.020, 270.918], ["M9", 97.308, 47.142], ["M9", 97.308, 49.086], ["M9", 97.308, 51.030], ["M9", 97.308, 52.974], ["M9", 97.308, 54.918], ["M9", 103.356, 47.142], ["M9", 103.356, 49.086], ["M9", 103.356, 51.030], ["M9", 103.356, 52.974], ["M9", 103.356, 54.918], ["M9", 97.308, 133.542], ["M9", 97.308, 135.486], ["M9", 97.308, 137.430], ["M9", 97.308, 139.374], ["M9", 97.308, 141.318], ["M9", 103.356, 133.542], ["M9", 103.356, 135.486], ["M9", 103.356, 137.430], ["M9", 103.356, 139.374], ["M9", 103.356, 141.318], ["M9", 97.308, 219.942], ["M9", 97.308, 221.886], ["M9", 97.308, 223.830], ["M9", 97.308, 225.774], ["M9", 97.308, 227.718], ["M9", 103.356, 219.942], ["M9", 103.356, 221.886], ["M9", 103.356, 223.830], ["M9", 103.356, 225.774], ["M9", 103.356, 227.718], ["M9", 97.308, 306.342], ["M9", 97.308, 308.286], ["M9", 97.308, 310.230], ["M9", 97.308, 312.174], ["M9", 97.308, 314.118], ["M9", 103.356, 306.342], ["M9", 103.356, 308.286], ["M9", 103.356, 310.230], ["M9", 103.356, 312.174], ["M9", 103.356, 314.118], ["M9", 145.692, 90.342], ["M9", 145.692, 92.286], ["M9", 145.692, 94.230], ["M9", 145.692, 96.174], ["M9", 145.692, 98.118], ["M9", 145.692, 176.742], ["M9", 145.692, 178.686], ["M9", 145.692, 180.630], ["M9", 145.692, 182.574], ["M9", 145.692, 184.518], ["M9", 145.692, 263.142], ["M9", 145.692, 265.086], ["M9", 145.692, 267.030], ["M9", 145.692, 268.974], ["M9", 145.692, 270.918], ["M9", 188.028, 47.142], ["M9", 188.028, 49.086], ["M9", 188.028, 51.030], ["M9", 188.028, 52.974], ["M9", 188.028, 54.918], ["M9", 188.028, 133.542], ["M9", 188.028, 135.486], ["M9", 188.028, 137.430], ["M9", 188.028, 139.374], ["M9", 188.028, 141.318], ["M9", 188.028, 219.942], ["M9", 188.028, 221.886], ["M9", 188.028, 223.830], ["M9", 188.028, 225.774], ["M9", 188.028, 227.718], ["M9", 188.028, 306.342], ["M9", 188.028, 308.286], ["M9", 188.028, 310.230], ["M9", 188.028, 312.174], ["M9", 188.028, 314.118], ["M9", 230.364, 90.342], ["M9", 230.364, 92.286], ["M9", 230.364, 94.230], ["M9", 230.364, 96.174], ["M9", 230.364, 98.118], ["M9", 236.412, 90.342], ["M9", 236.412, 92.286], ["M9", 236.412, 94.230], ["M9", 236.412, 96.174], ["M9", 236.412, 98.118], ["M9", 230.364, 176.742], ["M9", 230.364, 178.686], ["M9", 230.364, 180.630], ["M9", 230.364, 182.574], ["M9", 230.364, 184.518], ["M9", 236.412, 176.742], ["M9", 236.412, 178.686], ["M9", 236.412, 180.630], ["M9", 236.412, 182.574], ["M9", 236.412, 184.518], ["M9", 230.364, 263.142], ["M9", 230.364, 265.086], ["M9", 230.364, 267.030], ["M9", 230.364, 268.974], ["M9", 230.364, 270.918], ["M9", 236.412, 263.142], ["M9", 236.412, 265.086], ["M9", 236.412, 267.030], ["M9", 236.412, 268.974], ["M9", 236.412, 270.918], ["M9", 272.700, 47.142], ["M9", 272.700, 49.086], ["M9", 272.700, 51.030], ["M9", 272.700, 52.974], ["M9", 272.700, 54.918], ["M9", 278.748, 47.142], ["M9", 278.748, 49.086], ["M9", 278.748, 51.030], ["M9", 278.748, 52.974], ["M9", 278.748, 54.918], ["M9", 272.700, 133.542], ["M9", 272.700, 135.486], ["M9", 272.700, 137.430], ["M9", 272.700, 139.374], ["M9", 272.700, 141.318], ["M9", 278.748, 133.542], ["M9", 278.748, 135.486], ["M9", 278.748, 137.430], ["M9", 278.748, 139.374], ["M9", 278.748, 141.318], ["M9", 272.700, 219.942], ["M9", 272.700, 221.886], ["M9", 272.700, 223.830], ["M9", 272.700, 225.774], ["M9", 272.700, 227.718], ["M9", 278.748, 219.942], ["M9", 278.748, 221.886], ["M9", 278.748, 223.830], ["M9", 278.748, 225.774], ["M9", 278.748, 227.718], ["M9", 272.700, 306.342], ["M9", 272.700, 308.286], ["M9", 272.700, 310.230], ["M9", 272.700, 312.174], ["M9", 272.700, 314.118], ["M9", 278.748, 306.342], ["M9", 278.748, 308.286], ["M9", 278.748, 310.230], ["M9", 278.748, 312.174], ["M9", 278.748, 314.118], ["M9", 315.036, 90.342], ["M9", 315.036, 92.286], ["M9", 315.036, 94.230], ["M9", 315.036, 96.174], ["M9", 315.036, 98.118], ["M9", 321.084, 90.342], ["M9", 321.084, 92.286], ["M9", 321.084, 94.230], ["M9", 321.084, 96.174], ["M9", 321.084, 98.118], ["M9", 315.036, 176.742], ["M9", 315.036, 178.686], ["M9", 315.036, 180.630], ["M9", 315.036, 182.574], ["M9", 315.036, 184.518], ["M9", 321.084, 176.742], ["M9", 321.084, 178.686], ["M9", 321.084, 180.630], ["M9", 321.084, 182.574], ["M9", 321.084, 184.518], ["M9", 315.036, 263.142], ["M9", 315.036, 265.086], ["M9", 315.036, 267.030], ["M9", 315.036, 268.974], ["M9", 315.036, 270.918], ["M9", 321.084, 263.142], ["M9", 321.084, 265.086], ["M9", 321.084, 267.030], ["M9", 321.084, 268.974], ["M9", 321.084, 270.918], ["M9", 357.372, 47.142], ["M9", 357.372, 49.086], ["M9", 357.372, 51.030], ["M9", 357.372, 52.974], ["M9", 357.372, 54.918], ["M9", 363.420, 47.142], ["M9", 363.420, 49.086], ["M9", 363.420, 51.030], ["M9", 363.420, 52.974], ["M9", 363.420, 54.918], ["M9", 357.372, 133.542], ["M9", 357.372, 135.486], ["M9", 357.372, 137.430], ["M9", 357.372, 139.374], ["M9", 357.372, 141.318], ["M9", 363.420, 133.542], ["M9", 363.420, 135.486], ["M9", 363.420, 137.430], ["M9", 363.420, 139.374], ["M9", 363.420, 141.318], ["M9", 357.372, 219.942], ["M9", 357.372, 221.886], ["M9", 357.372, 223.830], ["M9", 357.372, 225.774], ["M9", 357.372, 227.718], ["M9", 363.420, 219.942], ["M9", 363.420, 221.886], ["M9", 363.420, 223.830], ["M9", 363.420, 225.774], ["M9", 363.420, 227.718], ["M9", 357.372, 306.342], ["M9", 357.372, 308.286], ["M9", 357.372, 310.230], ["M9", 357.372, 312.174], ["M9", 357.372, 314.118], ["M9", 363.420, 306.342], ["M9", 363.420, 308.286], ["M9", 363.420, 310.230], ["M9", 363.420, 312.174], ["M9", 363.420, 314.118], ["M9", 399.708, 90.342], ["M9", 399.708, 92.286], ["M9", 399.708, 94.230], ["M9", 399.708, 96.174], ["M9", 399.708, 98.118], ["M9", 405.756, 90.342], ["M9", 405.756, 92.286], ["M9", 405.756, 94.230], ["M9", 405.756, 96.174], ["M9", 405.756, 98.118], ["M9", 399.708, 176.742], ["M9", 399.708, 178.686], ["M9", 399.708, 180.630], ["M9", 399.708, 182.574], ["M9", 399.708, 184.518], ["M9", 405.756, 176.742], ["M9", 405.756, 178.686], ["M9", 405.756, 180.630], ["M9", 405.756, 182.574], ["M9", 405.756, 184.518], ["M9", 399.708, 263.142], ["M9", 399.708, 265.086], ["M9", 399.708, 267.030], ["M9", 399.708, 268.974], ["M9", 399.708, 270.918], ["M9", 405.756, 263.142], ["M9", 405.756, 265.086], ["M9", 405.756, 267.030], ["M9", 405.756, 268.974], ["M9", 405.756, 270.918], ["M9", 448.092, 47.142], ["M9", 448.092, 49.086], ["M9", 448.092, 51.030], ["M9", 448.092, 52.974], ["M9", 448.092, 54.918], ["M9", 448.092, 133.542], ["M9", 448.092, 135.486], ["M9", 448.092, 137.430], ["M9", 448.092, 139.374], ["M9", 448.092, 141.318], ["M9", 448.092, 219.942], ["M9", 448.092, 221.886], ["M9", 448.092, 223.830], ["M9", 448.092, 225.774], ["M9", 448.092, 227.718], ["M9", 448.092, 306.342], ["M9", 448.092, 308.286], ["M9", 448.092, 310.230], ["M9", 448.092, 312.174], ["M9", 448.092, 314.118], ["M9", 490.428, 90.342], ["M9", 490.428, 92.286], ["M9", 490.428, 94.230], ["M9", 490.428, 96.174], ["M9", 490.428, 98.118], ["M9", 490.428, 176.742], ["M9", 490.428, 178.686], ["M9", 490.428, 180.630], ["M9", 490.428, 182.574], ["M9", 490.428, 184.518], ["M9", 490.428, 263.142], ["M9", 490.428, 265.086], ["M9", 490.428, 267.030], ["M9", 490.428, 268.974], ["M9", 490.428, 270.918], ["M9", 532.764, 47.142], ["M9", 532.764, 49.086], ["M9", 532.764, 51.030], ["M9", 532.764, 52.974], ["M9", 532.764, 54.918], ["M9", 538.812, 47.142], ["M9", 538.812, 49.086], ["M9", 538.812, 51.030], ["M9", 538.812, 52.974], ["M9", 538.812, 54.918], ["M9", 532.764, 133.542], ["M9", 532.764, 135.486], ["M9", 532.764, 137.430], ["M9", 532.764, 139.374], ["M9", 532.764, 141.318], ["M9", 538.812, 133.542], ["M9", 538.812, 135.486], ["M9", 538.812, 137.430], ["M9", 538.812, 139.374], ["M9", 538.812, 141.318], ["M9", 532.764, 219.942], ["M9", 532.764, 221.886], ["M9", 532.764, 223.830], ["M9", 532.764, 225.774], ["M9", 532.764, 227.718], ["M9", 538.812, 219.942], ["M9", 538.812, 221.886], ["M9", 538.812, 223.830], ["M9", 538.812, 225.774], ["M9", 538.812, 227.718], ["M9", 532.764, 306.342], ["M9", 532.764, 308.286], ["M9", 532.764, 310.230], ["M9", 532.764, 312.174], ["M9", 532.764, 314.118], ["M9", 538.812, 306.342], ["M9", 538.812, 308.286], ["M9", 538.812, 310.230], ["M9", 538.812, 312.174], ["M9", 538.812, 314.118], ["M9", 575.100, 90.342], ["M9", 575.100, 92.286], ["M9", 575.100, 94.230], ["M9", 575.100, 96.174], ["M9", 575.100, 98.118], ["M9", 581.148, 90.342], ["M9", 581.148, 92.286], ["M9", 581.148, 94.230], ["M9", 581.148, 96.174], ["M9", 581.148, 98.118], ["M9", 575.100, 176.742], ["M9", 575.100, 178.686], ["M9", 575.100, 180.630], ["M9", 575.100, 182.574], ["M9", 575.100, 184.518], ["M9", 581.148, 176.742], ["M9", 581.148, 178.686], ["M9", 581.148, 180.630], ["M9", 581.148, 182.574], ["M9", 581.148, 184.518], ["M9", 575.100, 263.142], ["M9", 575.100, 265.086], ["M9", 575.100, 267.030], ["M9", 575.100, 268.974], ["M9", 575.100, 270.918], ["M9", 581.148, 263.142], ["M9", 581.148, 265.086], ["M9", 581.148, 267.030], ["M9", 581.148, 268.974], ["M9", 581.148, 270.918], ["M9", 617.436, 47.142], ["M9", 617.436, 49.086], ["M9", 617.436, 51.030], ["M9", 617.436, 52.974], ["M9", 617.436, 54.918], ["M9", 623.484, 47.142], ["M9", 623.484, 49.086], ["M9", 623.484, 51.030], ["M9", 623.484, 52.974], ["M9", 623.484, 54.918], ["M9", 617.436, 133.542], ["M9", 617.436, 135.486], ["M9", 617.436, 137.430], ["M9", 617.436, 139.374], ["M9", 617.436, 141.318], ["M9", 623.484, 133.542], ["M9", 623.484, 135.486], ["M9", 623.484, 137.430], ["M9", 623.484, 139.374], ["M9", 623.484, 141.318], ["M9", 617.436, 219.942], ["M9", 617.436, 221.886], ["M9", 617.436, 223.830], ["M9", 617.436, 225.774], ["M9", 617.436, 227.718], ["M9", 623.484, 219.942], ["M9", 623.484, 221.886], ["M9", 623.484, 223.830], ["M9", 623.484, 225.774], ["M9", 623.484, 227.718], ["M9", 617.436, 306.342], ["M9", 617.436, 308.286], ["M9", 617.436, 310.230], ["M9", 617.436, 312.174], ["M9", 617.436, 314.118], ["M9", 623.484, 306.342], ["M9", 623.484, 308.286], ["M9", 623.484, 310.230], ["M9", 623.484, 312.174], ["M9", 623.484, 314.118], ["M9", 659.772, 90.342], ["M9", 659.772, 92.286], ["M9", 659.772, 94.230], ["M9", 659.772, 96.174], ["M9", 659.772, 98.118], ["M9", 665.820, 90.342], ["M9", 665.820, 92.286], ["M9", 665.820, 94.230], ["M9", 665.820, 96.174], ["M9", 665.820, 98.118], ["M9", 659.772, 176.742], ["M9", 659.772, 178.686], ["M9", 659.772, 180.630], ["M9", 659.772, 182.574], ["M9", 659.772, 184.518], ["M9", 665.820, 176.742], ["M9", 665.820, 178.686], ["M9", 665.820, 180.630], ["M9", 665.820, 182.574], ["M9", 665.820, 184.518], ["M9", 659.772, 263.142], ["M9", 659.772, 265.086], ["M9", 659.772, 267.030], ["M9", 659.772, 268.974], ["M9", 659.772, 270.918], ["M9", 665.820, 263.142], ["M9", 665.820, 265.086], ["M9", 665.820, 267.030], ["M9", 665.820, 268.974], ["M9", 665.820, 270.918], ["M9", 702.108, 47.142], ["M9", 702.108, 49.086], ["M9", 702.108, 51.030], ["M9", 702.108, 52.974], ["M9", 702.108, 54.918], ["M9", 708.156, 47.142], ["M9", 708.156, 49.086], ["M9", 708.156, 51.030], ["M9", 708.156, 52.974], ["M9", 708.156, 54.918], ["M9", 702.108, 133.542], ["M9", 702.108, 135.486], ["M9", 702.108, 137.430], ["M9", 702.108, 139.374], ["M9", 702.108, 141.318], ["M9", 708.156, 133.542], ["M9", 708.156, 135.486], ["M9", 708.156, 137.430], ["M9", 708.156, 139.374], ["M9", 708.156, 141.318], ["M9", 702.108, 219.942], ["M9", 702.108, 221.886], ["M9", 702.108, 223.830], ["M9", 702.108, 225.774], ["M9", 702.108, 227.718], ["M9", 708.156, 219.942], ["M9", 708.156, 221.886], ["M9", 708.156, 223.830], ["M9", 708.156, 225.774], ["M9", 708.156, 227.718], ["M9", 702.108, 306.342], ["M9", 702.108, 308.286], ["M9", 702.108, 310.230], ["M9", 702.108, 312.174], ["M9", 702.108, 314.118], ["M9", 708.156, 306.342], ["M9", 708.156, 308.286], ["M9", 708.156, 310.230], ["M9", 708.156, 312.174], ["M9", 708.156, 314.118]]

# Release 1.2 targets: SS power with the tiles' saving (203.2 mW in
# release 1.1) and an outline under 300,000 um2 (311,639)
[[goal]]
figure = "power_mw"
max = 185.0

[[goal]]
figure = "die_area_um2"
max = 300000
