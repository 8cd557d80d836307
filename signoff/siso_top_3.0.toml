include = "signoff/siso_top_3.0.limits.toml"
design = "designs/siso_top_3.0.json"

[files]
synth = "build/3.0/siso_top/synth/netlist.v"
def = "build/3.0/siso_top/final.def"
gds = "build/3.0/siso_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/3.0/constraints/siso_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siso_top_shift.sdc"]

# PORT BUDGETS
# Ports that the locked budgets leave open. hresetn is timed as an AHB input.
# The scan ports carry no data in functional mode, since scan_en is held low
# and nothing outside samples scan_out, so they take a token 100 ps outside
# the block there.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.375]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/3.0/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/3.0/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "siso_tile"
lef = "build/3.0/siso_tile/siso_tile.lef"
gds = "build/3.0/siso_tile/final.gds"
lib = { slow = "build/3.0/siso_tile/siso_tile_slow.lib", typical = "build/3.0/siso_tile/siso_tile_typical.lib", fast = "build/3.0/siso_tile/siso_tile_fast.lib" }
report = "build/signoff/siso_tile_3.0/report.json"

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
        "u_table0_crossing.acknowledge_q", "u_table1_crossing.acknowledge_q", "u_status_crossing.acknowledge_q",
        "u_status_crossing.tick_q"]
reason = "request and acknowledge of the four-phase handshakes, and the hclk tick that the core counts after its reset, each through a two-stage synchronizer"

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
# The supply comes in at bumps: 16 um pads on a 50 um pitch for each rail,
# those of VSS offset by half a pitch in x and y, as the top's own IR check
# models them. Each point lies on an M9 strap under a pad, on the die of
# 414.990 x 231.120 um, and moves with it.
# written by scripts/bump_points.py from the routed top, 8 x 4 bumps a rail
sources.VDD = [
    ["M9", 17.396, 28.060], ["M9", 22.836, 28.060], ["M9", 17.396, 78.060], ["M9", 22.836, 78.060],
    ["M9", 17.396, 128.060], ["M9", 22.836, 128.060], ["M9", 17.396, 178.060], ["M9", 22.836, 178.060],
    ["M9", 66.356, 28.060], ["M9", 71.796, 28.060], ["M9", 77.236, 28.060], ["M9", 66.356, 78.060],
    ["M9", 71.796, 78.060], ["M9", 77.236, 78.060], ["M9", 66.356, 128.060], ["M9", 71.796, 128.060],
    ["M9", 77.236, 128.060], ["M9", 66.356, 178.060], ["M9", 71.796, 178.060], ["M9", 77.236, 178.060],
    ["M9", 115.316, 28.060], ["M9", 120.756, 28.060], ["M9", 126.196, 28.060], ["M9", 115.316, 78.060],
    ["M9", 120.756, 78.060], ["M9", 126.196, 78.060], ["M9", 115.316, 128.060], ["M9", 120.756, 128.060],
    ["M9", 126.196, 128.060], ["M9", 115.316, 178.060], ["M9", 120.756, 178.060], ["M9", 126.196, 178.060],
    ["M9", 164.276, 28.060], ["M9", 169.716, 28.060], ["M9", 175.156, 28.060], ["M9", 164.276, 78.060],
    ["M9", 169.716, 78.060], ["M9", 175.156, 78.060], ["M9", 164.276, 128.060], ["M9", 169.716, 128.060],
    ["M9", 175.156, 128.060], ["M9", 164.276, 178.060], ["M9", 169.716, 178.060], ["M9", 175.156, 178.060],
    ["M9", 213.236, 28.060], ["M9", 218.676, 28.060], ["M9", 224.116, 28.060], ["M9", 213.236, 78.060],
    ["M9", 218.676, 78.060], ["M9", 224.116, 78.060], ["M9", 213.236, 128.060], ["M9", 218.676, 128.060],
    ["M9", 224.116, 128.060], ["M9", 213.236, 178.060], ["M9", 218.676, 178.060], ["M9", 224.116, 178.060],
    ["M9", 262.196, 28.060], ["M9", 267.636, 28.060], ["M9", 273.076, 28.060], ["M9", 262.196, 78.060],
    ["M9", 267.636, 78.060], ["M9", 273.076, 78.060], ["M9", 262.196, 128.060], ["M9", 267.636, 128.060],
    ["M9", 273.076, 128.060], ["M9", 262.196, 178.060], ["M9", 267.636, 178.060], ["M9", 273.076, 178.060],
    ["M9", 316.596, 28.060], ["M9", 322.036, 28.060], ["M9", 327.476, 28.060], ["M9", 316.596, 78.060],
    ["M9", 322.036, 78.060], ["M9", 327.476, 78.060], ["M9", 316.596, 128.060], ["M9", 322.036, 128.060],
    ["M9", 327.476, 128.060], ["M9", 316.596, 178.060], ["M9", 322.036, 178.060], ["M9", 327.476, 178.060],
    ["M9", 365.556, 28.060], ["M9", 370.996, 28.060], ["M9", 376.436, 28.060], ["M9", 365.556, 78.060],
    ["M9", 370.996, 78.060], ["M9", 376.436, 78.060], ["M9", 365.556, 128.060], ["M9", 370.996, 128.060],
    ["M9", 376.436, 128.060], ["M9", 365.556, 178.060], ["M9", 370.996, 178.060], ["M9", 376.436, 178.060],
]
sources.VSS = [
    ["M9", 41.876, 53.060], ["M9", 47.316, 53.060], ["M9", 52.756, 53.060], ["M9", 41.876, 103.060],
    ["M9", 47.316, 103.060], ["M9", 52.756, 103.060], ["M9", 41.876, 153.060], ["M9", 47.316, 153.060],
    ["M9", 52.756, 153.060], ["M9", 41.876, 203.060], ["M9", 47.316, 203.060], ["M9", 52.756, 203.060],
    ["M9", 90.836, 53.060], ["M9", 96.276, 53.060], ["M9", 101.716, 53.060], ["M9", 90.836, 103.060],
    ["M9", 96.276, 103.060], ["M9", 101.716, 103.060], ["M9", 90.836, 153.060], ["M9", 96.276, 153.060],
    ["M9", 101.716, 153.060], ["M9", 90.836, 203.060], ["M9", 96.276, 203.060], ["M9", 101.716, 203.060],
    ["M9", 139.796, 53.060], ["M9", 145.236, 53.060], ["M9", 150.676, 53.060], ["M9", 139.796, 103.060],
    ["M9", 145.236, 103.060], ["M9", 150.676, 103.060], ["M9", 139.796, 153.060], ["M9", 145.236, 153.060],
    ["M9", 150.676, 153.060], ["M9", 139.796, 203.060], ["M9", 145.236, 203.060], ["M9", 150.676, 203.060],
    ["M9", 188.756, 53.060], ["M9", 194.196, 53.060], ["M9", 199.636, 53.060], ["M9", 188.756, 103.060],
    ["M9", 194.196, 103.060], ["M9", 199.636, 103.060], ["M9", 188.756, 153.060], ["M9", 194.196, 153.060],
    ["M9", 199.636, 153.060], ["M9", 188.756, 203.060], ["M9", 194.196, 203.060], ["M9", 199.636, 203.060],
    ["M9", 237.716, 53.060], ["M9", 243.156, 53.060], ["M9", 248.596, 53.060], ["M9", 237.716, 103.060],
    ["M9", 243.156, 103.060], ["M9", 248.596, 103.060], ["M9", 237.716, 153.060], ["M9", 243.156, 153.060],
    ["M9", 248.596, 153.060], ["M9", 237.716, 203.060], ["M9", 243.156, 203.060], ["M9", 248.596, 203.060],
    ["M9", 292.116, 53.060], ["M9", 297.556, 53.060], ["M9", 292.116, 103.060], ["M9", 297.556, 103.060],
    ["M9", 292.116, 153.060], ["M9", 297.556, 153.060], ["M9", 292.116, 203.060], ["M9", 297.556, 203.060],
    ["M9", 341.076, 53.060], ["M9", 346.516, 53.060], ["M9", 351.956, 53.060], ["M9", 341.076, 103.060],
    ["M9", 346.516, 103.060], ["M9", 351.956, 103.060], ["M9", 341.076, 153.060], ["M9", 346.516, 153.060],
    ["M9", 351.956, 153.060], ["M9", 341.076, 203.060], ["M9", 346.516, 203.060], ["M9", 351.956, 203.060],
    ["M9", 390.036, 53.060], ["M9", 395.476, 53.060], ["M9", 400.916, 53.060], ["M9", 390.036, 103.060],
    ["M9", 395.476, 103.060], ["M9", 400.916, 103.060], ["M9", 390.036, 153.060], ["M9", 395.476, 153.060],
    ["M9", 400.916, 153.060], ["M9", 390.036, 203.060], ["M9", 395.476, 203.060], ["M9", 400.916, 203.060],
]

# OUTLINE
# The 848-row outline of 414.990 x 231.120 um, held tighter than the locked
# ceiling so that any change of height shows.
[[goal]]
figure = "die_area_um2"
min = 95912.0
max = 95913.0

# SEEN TO FAIL
# An extrinsic unit that rounds ties of negative LLRs away from zero, as 2.1
# and 2.2 do, must fail the 2.0 bench, which expects half up.
[[fault]]
name = "ties_away_from_zero"
patch = "tests/cases/faults/lower_ties_away.patch"
build = "make lower-sources"
fails = "bench"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite subordinate with no wait states treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] decides whether a transfer is taken"
