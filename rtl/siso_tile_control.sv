// Period control of the tile: phases, buffer addresses and the markers that travel with each step.
module siso_tile_control #(
  parameter int WINDOW = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic       scan_en,
  input  logic       step_valid,
  input  logic       step_first,
  input  logic       step_pass1,
  input  logic [2:0] step_scale,
  input  logic       llr_write,
  output logic [4:0] forward_addr,
  output logic       forward_last,
  output logic       period_end,
  output logic       backward_valid,
  output logic [4:0] backward_addr,
  output logic       backward_start,
  output logic       backward_end,
  output logic       backward_load,
  output logic       backward_pass1,
  output logic [2:0] backward_scale,
  output logic [4:0] reverse_write_addr,
  output logic       reverse_read,
  output logic [4:0] reverse_read_addr
);

  // Cycles from the backward read of a step to the write of its LLR into the reversal buffer.
  localparam int REVERSE_DELAY = 7;

  localparam logic [4:0] LAST_PHASE = 5'(WINDOW - 1);
  localparam logic [4:0] DEPTH      = 5'(WINDOW);

  // STATE
  logic       control_clk;
  logic [4:0] phase_count;
  logic       direction;
  logic [4:0] written_count;
  logic       window_first;
  logic [8:0] step_count;
  logic [4:0] backward_length;
  logic       backward_first;
  logic [4:0] reverse_phase;
  logic       reverse_direction;
  logic [4:0] reverse_count;
  logic [4:0] reverse_length;
  logic       synced;

  siso_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run || rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // STEP SIDE
  // Periods restart at every first step, so the tile follows the top's
  // period boundaries whatever the reset alignment.
  logic [4:0] phase;
  logic       period_start;
  logic       phase_direction;
  logic [4:0] period_count;
  logic       period_first;
  logic [8:0] step_index;

  assign phase           = step_first ? 5'd0 : phase_count;
  assign period_start    = phase == 5'd0;
  assign period_end      = phase == LAST_PHASE;
  assign phase_direction = period_start ? !direction : direction;
  assign period_count    = period_start ? 5'd0 : written_count;
  assign period_first    = period_start ? step_first : window_first;
  assign step_index      = step_first ? 9'd0 : step_count;

  assign forward_addr = phase_direction ? LAST_PHASE - phase : phase;
  assign forward_last = step_valid && step_index == 9'd511;

  // The backward side reads the previous period's window in reverse while the
  // forward side fills the same entries in the other direction, each entry
  // being read no later than the cycle it is written.
  assign backward_valid = phase < backward_length;
  assign backward_addr  = phase_direction ? backward_length - 5'd1 - phase : DEPTH - backward_length + phase;
  assign backward_start = period_start;
  assign backward_end   = phase == backward_length - 5'd1;
  assign backward_load  = backward_first && period_start;

  // REVERSAL SIDE
  // Reversal periods trail the step periods by the delay above. Each one
  // writes a window's LLRs as they come and reads the previous window back in
  // step order, with the same address scheme as the window buffer.
  assign reverse_write_addr = reverse_direction ? LAST_PHASE - reverse_phase : reverse_phase;
  assign reverse_read       = reverse_phase < reverse_length;
  assign reverse_read_addr  = reverse_direction ? reverse_length - 5'd1 - reverse_phase
                                                : DEPTH - reverse_length + reverse_phase;

  // UPDATE
  always_ff @(posedge control_clk) begin
    if (rst) begin
      phase_count       <= 5'd0;
      direction         <= 1'b0;
      written_count     <= 5'd0;
      window_first      <= 1'b0;
      step_count        <= 9'd0;
      backward_length   <= 5'd0;
      backward_first    <= 1'b0;
      backward_pass1    <= 1'b0;
      backward_scale    <= 3'd0;
      reverse_phase     <= 5'd0;
      reverse_direction <= 1'b0;
      reverse_count     <= 5'd0;
      reverse_length    <= 5'd0;
      synced            <= 1'b0;
    end else begin
      phase_count   <= period_end ? 5'd0 : phase + 5'd1;
      direction     <= phase_direction;
      written_count <= period_count + 5'(step_valid);
      window_first  <= period_first;
      step_count    <= step_index + 9'(step_valid);
      synced        <= synced || step_first;

      if (period_end) begin
        backward_length <= period_count + 5'(step_valid);
        backward_first  <= period_first;
        backward_pass1  <= step_pass1;
        backward_scale  <= step_scale;
      end

      if (phase == 5'(REVERSE_DELAY - 1)) begin
        reverse_phase     <= 5'd0;
        reverse_direction <= !reverse_direction;
        reverse_count     <= 5'd0;
        reverse_length    <= reverse_count + 5'(llr_write);
      end else begin
        reverse_phase <= reverse_phase + 5'd1;
        reverse_count <= reverse_count + 5'(llr_write);
      end
    end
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
    if (checks_armed && !rst && run) begin
      if (step_first) begin
        assert (step_valid)
          else $error("first step marker without a valid step");
        assert (!synced || phase_count == 5'd0)
          else $error("first step in phase %0d of a period", phase_count);
        assert (!synced || step_count == 9'd0)
          else $error("pass started after %0d steps of the previous pass", step_count);
      end
      if (step_valid) begin
        assert (phase == period_count)
          else $error("step in phase %0d after %0d steps of its period", phase, period_count);
      end
      if (llr_write) begin
        assert (reverse_phase == reverse_count)
          else $error("LLR in reversal phase %0d after %0d LLRs of its period", reverse_phase, reverse_count);
      end
    end
  end

endmodule
