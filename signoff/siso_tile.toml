include = "signoff/siso_tile.limits.toml"
design = "designs/siso_tile.json"

[files]
synth = "build/siso_tile/synth/netlist.v"
def = "build/siso_tile/final.def"
gds = "build/siso_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/siso_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siso_tile_shift.sdc"]

# PORT BUDGETS
# The tile's share of the core period at its pins. The top launches every
# input from a spine register and captures every output in one.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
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
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["stp_slot"]
reason = "the tile's arithmetic does not depend on the slot; the pin stays because the tile port list carries the pass's slot with its other markers, and the top drives it"
