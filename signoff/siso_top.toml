include = "signoff/siso_top.limits.toml"
design = "designs/siso_top.json"

[files]
synth = "build/siso_top/synth/netlist.v"
def = "build/siso_top/final.def"
gds = "build/siso_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/siso_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siso_top_shift.sdc"]

# PORT BUDGETS
# Ports that the locked budgets leave open. hresetn is timed as an AHB input,
# and the scan ports take the streaming budgets in functional mode.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.375]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "siso_tile"
lef = "build/siso_tile/siso_tile.lef"
gds = "build/siso_tile/final.gds"
lib = { slow = "build/siso_tile/siso_tile_slow.lib", typical = "build/siso_tile/siso_tile_typical.lib", fast = "build/siso_tile/siso_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-stage synchronizer in u_core_reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer flops keep their asynchronous reset and stay off the chains, so shift sees the same structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_table0_crossing.request_q", "u_table1_crossing.request_q", "u_status_crossing.request_q",
        "u_table0_crossing.acknowledge_q", "u_table1_crossing.acknowledge_q", "u_status_crossing.acknowledge_q"]
reason = "request and acknowledge of the four-phase handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_table0_crossing.hold_q", "u_table1_crossing.hold_q", "u_status_crossing.hold_q"]
reason = "held data, loaded only while request and synchronized acknowledge are low and taken once the synchronized request is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the top's own chains 40 to 47 are stitched after the first global placement"

# COVERAGE
[[coverage.exclude]]
module = "siso_stall_monitor"
text = ["if (overflow) begin", "if (pending_q == 2'd0) begin", "if (pending_q == 2'd1) begin"]
reason = "The stall chain brings every fall of ext_ready_q to the tile pins exactly two edges later, and two falls are at least two edges apart, so a stall has always finished by the edge at which the next one falls. The monitor never holds two stalls, which leaves the overflow and the arms for a second pending stall unreached. Its assertions report them if a faulty chain ever reached them."

[[coverage.exclude]]
module = "siso_sequencer"
text = ["default: begin"]
reason = "Slot states are only ever given the codes 0 to 4, so the arm that returns codes 5 to 7 to EMPTY is never entered."

# POWER
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_64x256 = 2.5 }
# The supply comes in at bumps: 16 um pads on a 50 um pitch for each rail,
# those of VSS offset by half a pitch in x and y, as the top's own IR check
# models them. Each point lies on an M9 strap under a pad, on the die of
# 387.990 x 240.840 um, and moves with it.
sources.VDD = [
    ["M9", 28.276, 32.920], ["M9", 33.716, 32.920], ["M9", 39.156, 32.920], ["M9", 28.276, 82.920],
    ["M9", 33.716, 82.920], ["M9", 39.156, 82.920], ["M9", 28.276, 132.920], ["M9", 33.716, 132.920],
    ["M9", 39.156, 132.920], ["M9", 28.276, 182.920], ["M9", 33.716, 182.920], ["M9", 39.156, 182.920],
    ["M9", 77.236, 32.920], ["M9", 82.676, 32.920], ["M9", 88.116, 32.920], ["M9", 77.236, 82.920],
    ["M9", 82.676, 82.920], ["M9", 88.116, 82.920], ["M9", 77.236, 132.920], ["M9", 82.676, 132.920],
    ["M9", 88.116, 132.920], ["M9", 77.236, 182.920], ["M9", 82.676, 182.920], ["M9", 88.116, 182.920],
    ["M9", 126.196, 32.920], ["M9", 131.636, 32.920], ["M9", 137.076, 32.920], ["M9", 126.196, 82.920],
    ["M9", 131.636, 82.920], ["M9", 137.076, 82.920], ["M9", 126.196, 132.920], ["M9", 131.636, 132.920],
    ["M9", 137.076, 132.920], ["M9", 126.196, 182.920], ["M9", 131.636, 182.920], ["M9", 137.076, 182.920],
    ["M9", 175.156, 32.920], ["M9", 180.596, 32.920], ["M9", 186.036, 32.920], ["M9", 175.156, 82.920],
    ["M9", 180.596, 82.920], ["M9", 186.036, 82.920], ["M9", 175.156, 132.920], ["M9", 180.596, 132.920],
    ["M9", 186.036, 132.920], ["M9", 175.156, 182.920], ["M9", 180.596, 182.920], ["M9", 186.036, 182.920],
    ["M9", 224.116, 32.920], ["M9", 229.556, 32.920], ["M9", 234.996, 32.920], ["M9", 224.116, 82.920],
    ["M9", 229.556, 82.920], ["M9", 234.996, 82.920], ["M9", 224.116, 132.920], ["M9", 229.556, 132.920],
    ["M9", 234.996, 132.920], ["M9", 224.116, 182.920], ["M9", 229.556, 182.920], ["M9", 234.996, 182.920],
    ["M9", 278.516, 32.920], ["M9", 283.956, 32.920], ["M9", 289.396, 32.920], ["M9", 278.516, 82.920],
    ["M9", 283.956, 82.920], ["M9", 289.396, 82.920], ["M9", 278.516, 132.920], ["M9", 283.956, 132.920],
    ["M9", 289.396, 132.920], ["M9", 278.516, 182.920], ["M9", 283.956, 182.920], ["M9", 289.396, 182.920],
    ["M9", 327.476, 32.920], ["M9", 332.916, 32.920], ["M9", 338.356, 32.920], ["M9", 327.476, 82.920],
    ["M9", 332.916, 82.920], ["M9", 338.356, 82.920], ["M9", 327.476, 132.920], ["M9", 332.916, 132.920],
    ["M9", 338.356, 132.920], ["M9", 327.476, 182.920], ["M9", 332.916, 182.920], ["M9", 338.356, 182.920],
]
sources.VSS = [
    ["M9", 52.756, 57.920], ["M9", 58.196, 57.920], ["M9", 63.636, 57.920], ["M9", 52.756, 107.920],
    ["M9", 58.196, 107.920], ["M9", 63.636, 107.920], ["M9", 52.756, 157.920], ["M9", 58.196, 157.920],
    ["M9", 63.636, 157.920], ["M9", 52.756, 207.920], ["M9", 58.196, 207.920], ["M9", 63.636, 207.920],
    ["M9", 101.716, 57.920], ["M9", 107.156, 57.920], ["M9", 112.596, 57.920], ["M9", 101.716, 107.920],
    ["M9", 107.156, 107.920], ["M9", 112.596, 107.920], ["M9", 101.716, 157.920], ["M9", 107.156, 157.920],
    ["M9", 112.596, 157.920], ["M9", 101.716, 207.920], ["M9", 107.156, 207.920], ["M9", 112.596, 207.920],
    ["M9", 150.676, 57.920], ["M9", 156.116, 57.920], ["M9", 161.556, 57.920], ["M9", 150.676, 107.920],
    ["M9", 156.116, 107.920], ["M9", 161.556, 107.920], ["M9", 150.676, 157.920], ["M9", 156.116, 157.920],
    ["M9", 161.556, 157.920], ["M9", 150.676, 207.920], ["M9", 156.116, 207.920], ["M9", 161.556, 207.920],
    ["M9", 199.636, 57.920], ["M9", 205.076, 57.920], ["M9", 210.516, 57.920], ["M9", 199.636, 107.920],
    ["M9", 205.076, 107.920], ["M9", 210.516, 107.920], ["M9", 199.636, 157.920], ["M9", 205.076, 157.920],
    ["M9", 210.516, 157.920], ["M9", 199.636, 207.920], ["M9", 205.076, 207.920], ["M9", 210.516, 207.920],
    ["M9", 248.596, 57.920], ["M9", 254.036, 57.920], ["M9", 259.476, 57.920], ["M9", 248.596, 107.920],
    ["M9", 254.036, 107.920], ["M9", 259.476, 107.920], ["M9", 248.596, 157.920], ["M9", 254.036, 157.920],
    ["M9", 259.476, 157.920], ["M9", 248.596, 207.920], ["M9", 254.036, 207.920], ["M9", 259.476, 207.920],
    ["M9", 302.996, 57.920], ["M9", 308.436, 57.920], ["M9", 313.876, 57.920], ["M9", 302.996, 107.920],
    ["M9", 308.436, 107.920], ["M9", 313.876, 107.920], ["M9", 302.996, 157.920], ["M9", 308.436, 157.920],
    ["M9", 313.876, 157.920], ["M9", 302.996, 207.920], ["M9", 308.436, 207.920], ["M9", 313.876, 207.920],
    ["M9", 351.956, 57.920], ["M9", 357.396, 57.920], ["M9", 362.836, 57.920], ["M9", 351.956, 107.920],
    ["M9", 357.396, 107.920], ["M9", 362.836, 107.920], ["M9", 351.956, 157.920], ["M9", 357.396, 157.920],
    ["M9", 362.836, 157.920], ["M9", 351.956, 207.920], ["M9", 357.396, 207.920], ["M9", 362.836, 207.920],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite subordinate with no wait states treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] decides whether a transfer is taken"
