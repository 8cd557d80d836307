include = "signoff/siso_tile_2.1.limits.toml"
design = "designs/siso_tile_2.1.json"

[files]
synth = "build/2.1/siso_tile/synth/netlist.v"
def = "build/2.1/siso_tile/final.def"
gds = "build/2.1/siso_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/2.1/constraints/siso_tile_func.sdc"]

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
model = ["build/2.1/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/2.1/tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into five chains after the first global placement"

# ECO
# Release 2.1 is the routed 2.0 tile with 10 spare gates wired in by the ECO
# stage. No cell is added, removed, moved or resized, fill included, and the
# synthesized netlist is that of the 2.1 RTL.
[frozen]
start = "build/2.0/siso_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# SEEN TO FAIL
# Without its rounding patch the 2.1 RTL rounds half up again, so the ECO'd
# netlist must fail its proof.
[[fault]]
name = "half_up_restored"
patch = "tests/cases/faults/spin_half_up.patch"
build = "make spin-sources"
fails = "rtl"
