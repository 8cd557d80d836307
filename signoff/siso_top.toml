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
reason = "scan flops are swapped in after the floorplan, and the top's own chains 32 to 39 are stitched after the first global placement"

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
