include = "signoff/siso_top_2.2.limits.toml"
design = "designs/siso_top_2.2.json"

[files]
synth = "build/2.2/siso_top/synth/netlist.v"
def = "build/2.2/siso_top/final.def"
gds = "build/2.2/siso_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/2.2/constraints/siso_top_func.sdc"]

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
model = ["build/2.2/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/2.2/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "siso_tile"
lef = "build/2.2/siso_tile/siso_tile.lef"
gds = "build/2.2/siso_tile/final.gds"
lib = { slow = "build/2.2/siso_tile/siso_tile_slow.lib", typical = "build/2.2/siso_tile/siso_tile_typical.lib", fast = "build/2.2/siso_tile/siso_tile_fast.lib" }
report = "build/signoff/siso_tile_2.2/report.json"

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
# The supply comes in at bumps: 16 um pads on a 50 um pitch for each rail,
# those of VSS offset by half a pitch in x and y, as the top's own IR check
# models them. Each point lies on an M9 strap under a pad, on the die of
# 414.990 x 249.480 um, and moves with it.
# written by scripts/bump_points.py from the routed top, 8 x 5 bumps a rail
sources.VDD = [
    ["M9", 17.396, 12.240], ["M9", 22.836, 12.240], ["M9", 17.396, 62.240], ["M9", 22.836, 62.240],
    ["M9", 17.396, 112.240], ["M9", 22.836, 112.240], ["M9", 17.396, 162.240], ["M9", 22.836, 162.240],
    ["M9", 17.396, 212.240], ["M9", 22.836, 212.240], ["M9", 66.356, 12.240], ["M9", 71.796, 12.240],
    ["M9", 77.236, 12.240], ["M9", 66.356, 62.240], ["M9", 71.796, 62.240], ["M9", 77.236, 62.240],
    ["M9", 66.356, 112.240], ["M9", 71.796, 112.240], ["M9", 77.236, 112.240], ["M9", 66.356, 162.240],
    ["M9", 71.796, 162.240], ["M9", 77.236, 162.240], ["M9", 66.356, 212.240], ["M9", 71.796, 212.240],
    ["M9", 77.236, 212.240], ["M9", 115.316, 12.240], ["M9", 120.756, 12.240], ["M9", 126.196, 12.240],
    ["M9", 115.316, 62.240], ["M9", 120.756, 62.240], ["M9", 126.196, 62.240], ["M9", 115.316, 112.240],
    ["M9", 120.756, 112.240], ["M9", 126.196, 112.240], ["M9", 115.316, 162.240], ["M9", 120.756, 162.240],
    ["M9", 126.196, 162.240], ["M9", 115.316, 212.240], ["M9", 120.756, 212.240], ["M9", 126.196, 212.240],
    ["M9", 164.276, 12.240], ["M9", 169.716, 12.240], ["M9", 175.156, 12.240], ["M9", 164.276, 62.240],
    ["M9", 169.716, 62.240], ["M9", 175.156, 62.240], ["M9", 164.276, 112.240], ["M9", 169.716, 112.240],
    ["M9", 175.156, 112.240], ["M9", 164.276, 162.240], ["M9", 169.716, 162.240], ["M9", 175.156, 162.240],
    ["M9", 164.276, 212.240], ["M9", 169.716, 212.240], ["M9", 175.156, 212.240], ["M9", 213.236, 12.240],
    ["M9", 218.676, 12.240], ["M9", 224.116, 12.240], ["M9", 213.236, 62.240], ["M9", 218.676, 62.240],
    ["M9", 224.116, 62.240], ["M9", 213.236, 112.240], ["M9", 218.676, 112.240], ["M9", 224.116, 112.240],
    ["M9", 213.236, 162.240], ["M9", 218.676, 162.240], ["M9", 224.116, 162.240], ["M9", 213.236, 212.240],
    ["M9", 218.676, 212.240], ["M9", 224.116, 212.240], ["M9", 262.196, 12.240], ["M9", 267.636, 12.240],
    ["M9", 273.076, 12.240], ["M9", 262.196, 62.240], ["M9", 267.636, 62.240], ["M9", 273.076, 62.240],
    ["M9", 262.196, 112.240], ["M9", 267.636, 112.240], ["M9", 273.076, 112.240], ["M9", 262.196, 162.240],
    ["M9", 267.636, 162.240], ["M9", 273.076, 162.240], ["M9", 262.196, 212.240], ["M9", 267.636, 212.240],
    ["M9", 273.076, 212.240], ["M9", 316.596, 12.240], ["M9", 322.036, 12.240], ["M9", 327.476, 12.240],
    ["M9", 316.596, 62.240], ["M9", 322.036, 62.240], ["M9", 327.476, 62.240], ["M9", 316.596, 112.240],
    ["M9", 322.036, 112.240], ["M9", 327.476, 112.240], ["M9", 316.596, 162.240], ["M9", 322.036, 162.240],
    ["M9", 327.476, 162.240], ["M9", 316.596, 212.240], ["M9", 322.036, 212.240], ["M9", 327.476, 212.240],
    ["M9", 365.556, 12.240], ["M9", 370.996, 12.240], ["M9", 376.436, 12.240], ["M9", 365.556, 62.240],
    ["M9", 370.996, 62.240], ["M9", 376.436, 62.240], ["M9", 365.556, 112.240], ["M9", 370.996, 112.240],
    ["M9", 376.436, 112.240], ["M9", 365.556, 162.240], ["M9", 370.996, 162.240], ["M9", 376.436, 162.240],
    ["M9", 365.556, 212.240], ["M9", 370.996, 212.240], ["M9", 376.436, 212.240],
]
sources.VSS = [
    ["M9", 41.876, 37.240], ["M9", 47.316, 37.240], ["M9", 52.756, 37.240], ["M9", 41.876, 87.240],
    ["M9", 47.316, 87.240], ["M9", 52.756, 87.240], ["M9", 41.876, 137.240], ["M9", 47.316, 137.240],
    ["M9", 52.756, 137.240], ["M9", 41.876, 187.240], ["M9", 47.316, 187.240], ["M9", 52.756, 187.240],
    ["M9", 41.876, 237.240], ["M9", 47.316, 237.240], ["M9", 52.756, 237.240], ["M9", 90.836, 37.240],
    ["M9", 96.276, 37.240], ["M9", 101.716, 37.240], ["M9", 90.836, 87.240], ["M9", 96.276, 87.240],
    ["M9", 101.716, 87.240], ["M9", 90.836, 137.240], ["M9", 96.276, 137.240], ["M9", 101.716, 137.240],
    ["M9", 90.836, 187.240], ["M9", 96.276, 187.240], ["M9", 101.716, 187.240], ["M9", 90.836, 237.240],
    ["M9", 96.276, 237.240], ["M9", 101.716, 237.240], ["M9", 139.796, 37.240], ["M9", 145.236, 37.240],
    ["M9", 150.676, 37.240], ["M9", 139.796, 87.240], ["M9", 145.236, 87.240], ["M9", 150.676, 87.240],
    ["M9", 139.796, 137.240], ["M9", 145.236, 137.240], ["M9", 150.676, 137.240], ["M9", 139.796, 187.240],
    ["M9", 145.236, 187.240], ["M9", 150.676, 187.240], ["M9", 139.796, 237.240], ["M9", 145.236, 237.240],
    ["M9", 150.676, 237.240], ["M9", 188.756, 37.240], ["M9", 194.196, 37.240], ["M9", 199.636, 37.240],
    ["M9", 188.756, 87.240], ["M9", 194.196, 87.240], ["M9", 199.636, 87.240], ["M9", 188.756, 137.240],
    ["M9", 194.196, 137.240], ["M9", 199.636, 137.240], ["M9", 188.756, 187.240], ["M9", 194.196, 187.240],
    ["M9", 199.636, 187.240], ["M9", 188.756, 237.240], ["M9", 194.196, 237.240], ["M9", 199.636, 237.240],
    ["M9", 237.716, 37.240], ["M9", 243.156, 37.240], ["M9", 248.596, 37.240], ["M9", 237.716, 87.240],
    ["M9", 243.156, 87.240], ["M9", 248.596, 87.240], ["M9", 237.716, 137.240], ["M9", 243.156, 137.240],
    ["M9", 248.596, 137.240], ["M9", 237.716, 187.240], ["M9", 243.156, 187.240], ["M9", 248.596, 187.240],
    ["M9", 237.716, 237.240], ["M9", 243.156, 237.240], ["M9", 248.596, 237.240], ["M9", 292.116, 37.240],
    ["M9", 297.556, 37.240], ["M9", 292.116, 87.240], ["M9", 297.556, 87.240], ["M9", 292.116, 137.240],
    ["M9", 297.556, 137.240], ["M9", 292.116, 187.240], ["M9", 297.556, 187.240], ["M9", 292.116, 237.240],
    ["M9", 297.556, 237.240], ["M9", 341.076, 37.240], ["M9", 346.516, 37.240], ["M9", 351.956, 37.240],
    ["M9", 341.076, 87.240], ["M9", 346.516, 87.240], ["M9", 351.956, 87.240], ["M9", 341.076, 137.240],
    ["M9", 346.516, 137.240], ["M9", 351.956, 137.240], ["M9", 341.076, 187.240], ["M9", 346.516, 187.240],
    ["M9", 351.956, 187.240], ["M9", 341.076, 237.240], ["M9", 346.516, 237.240], ["M9", 351.956, 237.240],
    ["M9", 390.036, 37.240], ["M9", 395.476, 37.240], ["M9", 400.916, 37.240], ["M9", 390.036, 87.240],
    ["M9", 395.476, 87.240], ["M9", 400.916, 87.240], ["M9", 390.036, 137.240], ["M9", 395.476, 137.240],
    ["M9", 400.916, 137.240], ["M9", 390.036, 187.240], ["M9", 395.476, 187.240], ["M9", 400.916, 187.240],
    ["M9", 390.036, 237.240], ["M9", 395.476, 237.240], ["M9", 400.916, 237.240],
]


# SEEN TO FAIL
# An ID register that reads 0x0000_0203 must fail the bench.
[[fault]]
name = "wrong_id_bit"
patch = "tests/cases/faults/spin_wrong_id.patch"
build = "make recovery-sources"
fails = "bench"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite subordinate with no wait states treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] decides whether a transfer is taken"
