// Eight-state add-compare-select recursion on 10-bit wrap-around metrics.
module siso_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         scan_en,
  input  logic         step,
  input  logic [111:0] gamma,
  input  logic         load,
  input  logic [79:0]  start,
  output logic [79:0]  metric,
  output logic [79:0]  metric_next
);

  logic [9:0] difference [8];

  // ADD COMPARE SELECT
  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int PREV0   = BACKWARD ? s / 2 : (2 * s) % 8;
    localparam int PREV1   = BACKWARD ? s / 2 + 4 : (2 * s + 1) % 8;
    localparam int BRANCH0 = BACKWARD ? s : 2 * s;
    localparam int BRANCH1 = BACKWARD ? s + 8 : 2 * s + 1;

    logic [9:0] candidate0;
    logic [9:0] candidate1;

    assign candidate0    = metric[10*PREV0 +: 10] + {3'd0, gamma[7*BRANCH0 +: 7]};
    assign candidate1    = metric[10*PREV1 +: 10] + {3'd0, gamma[7*BRANCH1 +: 7]};
    assign difference[s] = candidate1 - candidate0;

    // A tie keeps candidate 0.
    assign metric_next[10*s +: 10] = (!difference[s][9] && difference[s] != 10'd0) ? candidate1 : candidate0;
  end

  // METRIC REGISTER
  logic metric_clk;

  siso_clock_gate u_gate (
    .clk         (clk),
    .enable      (run && (step || load)),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric <= load ? start : metric_next;
  end

  // CHECKS
  // The checks start once this module has seen four edges of reset in a row.
  // Before the reset pipeline settles, a random power-up state can show a
  // short reset pulse that leaves the rest of the design undefined.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed;

  always @(posedge clk) begin
    if (!reset_edges[2])
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
  end

  assign checks_armed = reset_edges[2];
  always @(posedge clk) begin
    if (checks_armed && !rst && run && step) begin
      for (int s = 0; s < 8; s++) begin
        assert ($signed(difference[s]) >= -10'sd508 && $signed(difference[s]) <= 10'sd508)
          else $error("state %0d compares candidates %0d apart, beyond the 508 bound", s, $signed(difference[s]));
      end
    end
  end

endmodule
