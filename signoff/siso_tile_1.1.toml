include = "signoff/siso_tile.limits.toml"
design = "designs/siso_tile_1.1.json"

[files]
synth = "build/1.1/siso_tile/synth/netlist.v"
def = "build/1.1/siso_tile/final.def"
gds = "build/1.1/siso_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/siso_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siso_tile_shift.sdc"]

# PORT BUDGETS
# The tile's share of the core period at its pins. The top launches every
# input from a spine register and captures every output in one, and holds
# every input at least 30 ps past the tile's mean clock arrival.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.470]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 4.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# MACROS
# The tile has none, but the bench around it runs the top's memories on our
# plain-write models.
[[macro]]
name = "fakeram_256x64"
model = ["build/1.1/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/1.1/tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into five chains after the first global placement"

# ECO
# Release 1.1 is the routed 1.0 tile with three gates added by the ECO stage.
# The fill in the gaps that the gates take is placed again.
[frozen]
start = "build/siso_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 3

# SEEN TO FAIL
# Without the RTL patch the 1.1 sources hold the 1.0 extrinsic unit. The ECO'd
# netlist must then fail its proof, and the 1.1 bench its first -32.
[[fault]]
name = "eco_netlist_against_1.0_rtl"
patch = "tests/cases/faults/eco_without_rtl_patch.patch"
build = "make eco-sources"
fails = "rtl"

[[fault]]
name = "bench_1.1_on_1.0_rtl"
patch = "tests/cases/faults/eco_without_rtl_patch.patch"
build = "make eco-sources"
fails = "bench"
