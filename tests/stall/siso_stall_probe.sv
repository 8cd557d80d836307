// Probe that finds the edge at which one register group, gated clock or run register holds after ext_ready falls.
module siso_stall_probe #(
  parameter string KIND  = "register",  // register, clock or run
  parameter string GROUP = "",          // clock gate of the group, for the report
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  // Holds from edge 16 on share the last bin of the histogram.
  localparam int LIMIT = 15;

  // STALL REFERENCE
  // Edge 0 of a stall is the edge at which the port register samples
  // ext_ready low, as in siso_stall_chain. A stall whose edges meet a core
  // reset is dropped, because the gates of the control groups open in reset,
  // and so is one that starts within three edges of its end.
  logic   ready_now;
  logic   reset_now;
  logic   ready_before = 1'b0;
  int     settled = 0;
  longint edge_index = 0;

  assign ready_now = siso_tb.dut.u_stall_chain.ext_ready_q;
  assign reset_now = siso_tb.dut.rst_spine;

  longint start_edge [$];
  int     low_edges [$];    // -1 while ext_ready is still low

  // ACTIVITY
  // A clock is active at an edge when it pulsed there, a register when its
  // value changed there, and the run register when it fell there. Activity
  // is read at the falling edge of clk, after the rising edge has settled.
  int     pulses = 0;
  int     pulses_seen = 0;
  logic   [WIDTH-1:0] value_seen;
  longint last_active = -1;

  if (KIND == "clock") begin : g_clock
    always @(posedge value[0]) pulses++;
  end

  // RESULTS
  int stalls = 0;
  int dropped = 0;
  int open_stalls = 0;
  int held_min = 0;
  int held_max = -1;
  int never_held = 0;
  int active_late = 0;      // stalls with activity at edge 3 or later before the hold
  int counts [LIMIT + 2];

  initial begin
    for (int i = 0; i < LIMIT + 2; i++)
      counts[i] = 0;
  end

  function automatic void record(input int held, input logic still_active);
    stalls++;
    counts[held > LIMIT ? LIMIT + 1 : held]++;
    if (stalls == 1 || held < held_min)
      held_min = held;
    if (held > held_max)
      held_max = held;
    if (still_active)
      never_held++;
    if (held >= 4)
      active_late++;
  endfunction

  // The run register is matched to the stalls in order, one fall each. Any
  // other group is judged at edge R + 3, where R is the edge at which the
  // port register samples ext_ready high again: R + 3 is the last edge of
  // the hold when the rise takes the same four edges to open the gates. The
  // group holds from the edge after its last activity up to R + 3. A group
  // still active at R + 3 never held, and then reads L + 4 for a stall of L
  // low samples, which is above the bound for every L.
  function automatic void resolve(input logic fell);
    longint last_edge;
    int     held;
    if (KIND == "run") begin
      if (fell && start_edge.size() > 0) begin
        record(int'(edge_index - start_edge[0]), 1'b0);
        void'(start_edge.pop_front());
        void'(low_edges.pop_front());
      end
      return;
    end
    while (start_edge.size() > 0 && low_edges[0] >= 0) begin
      last_edge = start_edge[0] + longint'(low_edges[0]) + 3;
      if (edge_index < last_edge)
        break;
      held = last_active >= start_edge[0] ? int'(last_active + 1 - start_edge[0]) : 0;
      record(held, last_active == last_edge);
      void'(start_edge.pop_front());
      void'(low_edges.pop_front());
    end
  endfunction

  // EDGE
  always @(negedge clk) begin
    logic active;
    edge_index++;

    case (KIND)
      "clock":    active = pulses != pulses_seen;
      "run":      active = value_seen[0] === 1'b1 && value[0] === 1'b0;
      default:    active = value !== value_seen;
    endcase
    pulses_seen = pulses;
    value_seen = value;
    if (active)
      last_active = edge_index;

    if (reset_now !== 1'b0) begin
      dropped += start_edge.size();
      start_edge.delete();
      low_edges.delete();
      settled = 0;
    end else if (settled < 3) begin
      settled++;
    end

    if (settled >= 3 && ready_before === 1'b1 && ready_now === 1'b0) begin
      start_edge.push_back(edge_index);
      low_edges.push_back(-1);
    end
    if (ready_before === 1'b0 && ready_now === 1'b1 && low_edges.size() > 0 && low_edges[$] < 0)
      low_edges[$] = int'(edge_index - start_edge[$]);
    ready_before = ready_now;

    resolve(active);
  end

  // REPORT
  // The path is taken outside the final block, where some simulators add
  // the name of the block to %m.
  string path;

  initial path = $sformatf("%m");

  final begin
    string histogram;
    open_stalls = start_edge.size();
    histogram = "-";
    for (int i = 0; i < LIMIT + 2; i++) begin
      if (counts[i] == 0)
        continue;
      histogram = histogram == "-" ? $sformatf("%0d:%0d", i, counts[i])
                                   : {histogram, $sformatf(",%0d:%0d", i, counts[i])};
    end
    $display("STALL_PROBE path=%s kind=%s group=%s stalls=%0d dropped=%0d open=%0d min=%0d max=%0d never=%0d late=%0d edges=%s",
             path, KIND, GROUP == "" ? "-" : GROUP, stalls, dropped, open_stalls, held_min, held_max, never_held,
             active_late, histogram);
  end

endmodule
