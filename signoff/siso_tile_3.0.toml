include = "signoff/siso_tile_2.2.limits.toml"
design = "designs/siso_tile_3.0.json"

[files]
synth = "build/3.0/siso_tile/synth/netlist.v"
def = "build/3.0/siso_tile/final.def"
gds = "build/3.0/siso_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/3.0/constraints/siso_tile_func.sdc"]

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
model = ["build/3.0/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/3.0/tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into five chains after the first global placement"

# OUTLINE
# Fixed at the 3.0 RTL freeze, at 58% of the routed tile.
[[goal]]
figure = "die_area_um2"
min = 6104.4
max = 6104.9

# SEEN TO FAIL
# An extrinsic unit that rounds ties of negative LLRs away from zero, as 2.1
# and 2.2 do, must fail the 2.0 bench, which expects half up.
[[fault]]
name = "ties_away_from_zero"
patch = "tests/cases/faults/lower_ties_away.patch"
build = "make lower-sources"
fails = "bench"
