// Detector tile running max-log BCJR over sliding windows of one 512-step subblock.
module siso_tile #(
  parameter int WINDOW = siso_pkg::WINDOW
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         stp_valid,
  input  logic         stp_first,
  input  logic         stp_pass1,
  input  logic [7:0]   stp_sample,
  input  logic [5:0]   stp_apriori,
  input  logic [2:0]   stp_scale,
  input  logic [139:0] bc_table,
  input  logic [79:0]  fbd_in,
  input  logic [79:0]  bnd_in,
  input  logic         bnd_in_valid,
  output logic [79:0]  bnd_out,
  output logic         bnd_out_valid,
  output logic [79:0]  fbd_out,
  output logic         fbd_out_valid,
  output logic         llr_valid,
  output logic [5:0]   llr_data,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 5'd0;

  // PIN REGISTERS
  // run and rst are sampled at every edge. The other inputs are taken at
  // active edges only, qualified by their own valid pins where they have one.
  logic pin_clk;
  logic run_q;
  logic rst_q;

  siso_clock_gate u_gate_pins (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    run_q <= run;
    rst_q <= rst;
  end

  logic control_clk;
  logic step_valid;
  logic step_first;

  siso_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run_q || rst_q),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
    end else begin
      step_valid <= stp_valid;
      step_first <= stp_first;
    end
  end

  logic       step_clk;
  logic [7:0] step_sample;
  logic [5:0] step_apriori;

  siso_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (run_q && stp_valid),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_sample  <= stp_sample;
    step_apriori <= stp_apriori;
  end

  logic         pass_clk;
  logic         pass_one;
  logic [2:0]   pass_scale;
  logic [139:0] pass_table;
  logic [79:0]  forward_start;

  siso_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (run_q && stp_first),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_one      <= stp_pass1;
    pass_scale    <= stp_scale;
    pass_table    <= bc_table;
    forward_start <= fbd_in;
  end

  logic        boundary_in_clk;
  logic [79:0] boundary_in;

  siso_clock_gate u_gate_boundary_in (
    .clk         (clk),
    .enable      (run_q && bnd_in_valid),
    .test_enable (scan_en),
    .gated_clk   (boundary_in_clk)
  );

  always_ff @(posedge boundary_in_clk) begin
    boundary_in <= bnd_in;
  end

  // TABLE
  // H(e) = h0 + x1 h1 + x2 h2 + x3 h3 for the b(k) = 0 branch of energy index e.
  logic signed [10:0] tap [4];
  logic [87:0]        tap_sums;
  logic [111:0]       minus_energies;

  for (genvar i = 0; i < 4; i++) begin : g_tap
    assign tap[i] = $signed({{2{pass_table[9*i+8]}}, pass_table[9*i +: 9]});
  end

  for (genvar e = 0; e < 8; e++) begin : g_tap_sum
    assign tap_sums[11*e +: 11] = tap[0]
                                + (((e >> 2) & 1) != 0 ? -tap[1] : tap[1])
                                + (((e >> 1) & 1) != 0 ? -tap[2] : tap[2])
                                + ((e & 1) != 0 ? -tap[3] : tap[3]);
  end

  // The energies are kept negated so that a single adder forms each distance.
  for (genvar e = 0; e < 8; e++) begin : g_energy
    assign minus_energies[14*e +: 14] = 14'd0 - {1'b0, pass_table[36+13*e +: 13]};
  end

  // CONTROL
  logic       forward_last;
  logic [4:0] forward_addr;
  logic       period_end;
  logic       backward_valid;
  logic [4:0] backward_addr;
  logic       backward_start;
  logic       backward_end;
  logic       backward_load;
  logic       backward_pass1;
  logic [2:0] backward_scale;
  logic [4:0] reverse_write_addr;
  logic       reverse_read;
  logic [4:0] reverse_read_addr;
  logic       llr_write;
  logic [5:0] llr_result;

  siso_tile_control #(
    .WINDOW (WINDOW)
  ) u_control (
    .clk                (clk),
    .rst                (rst_q),
    .run                (run_q),
    .scan_en            (scan_en),
    .step_valid         (step_valid),
    .step_first         (step_first),
    .step_pass1         (pass_one),
    .step_scale         (pass_scale),
    .llr_write          (llr_write),
    .forward_addr       (forward_addr),
    .forward_last       (forward_last),
    .period_end         (period_end),
    .backward_valid     (backward_valid),
    .backward_addr      (backward_addr),
    .backward_start     (backward_start),
    .backward_end       (backward_end),
    .backward_load      (backward_load),
    .backward_pass1     (backward_pass1),
    .backward_scale     (backward_scale),
    .reverse_write_addr (reverse_write_addr),
    .reverse_read       (reverse_read),
    .reverse_read_addr  (reverse_read_addr)
  );

  // FORWARD BRANCH METRICS
  // The a priori input counts as zero in pass 1, here and in the window buffer.
  logic [5:0]   step_apriori_used;
  logic         forward_next_valid;
  logic [6:0]   forward_next_side;
  logic         forward_valid;
  logic [6:0]   forward_side;
  logic [5:0]   forward_apriori;
  logic [111:0] forward_gamma;

  assign step_apriori_used = pass_one ? 6'd0 : step_apriori;

  // Markers that travel with the step: first, last (step 511), buffer address.
  logic       forward_first_next;
  logic       forward_last_gamma;
  logic [4:0] forward_addr_gamma;

  siso_bmu #(
    .SIDE_WIDTH (7)
  ) u_forward_bmu (
    .clk            (clk),
    .rst            (rst_q),
    .run            (run_q),
    .scan_en        (scan_en),
    .table_load     (step_first),
    .tap_sums       (tap_sums),
    .minus_energies (minus_energies),
    .in_valid       (step_valid),
    .in_sample      (step_sample),
    .in_apriori     (step_apriori_used),
    .in_side        ({step_first, forward_last, forward_addr}),
    .next_valid     (forward_next_valid),
    .next_side      (forward_next_side),
    .out_valid      (forward_valid),
    .out_side       (forward_side),
    .out_apriori    (forward_apriori),
    .out_gamma      (forward_gamma)
  );

  assign forward_first_next = forward_next_side[6];
  assign forward_last_gamma = forward_side[5];
  assign forward_addr_gamma = forward_side[4:0];

  // FORWARD RECURSION
  logic [79:0] alpha;
  logic [79:0] alpha_next;
  logic [69:0] alpha_relative;

  siso_acs #(
    .BACKWARD (1'b0)
  ) u_forward_acs (
    .clk         (clk),
    .rst         (rst_q),
    .run         (run_q),
    .scan_en     (scan_en),
    .step        (forward_valid),
    .gamma       (forward_gamma),
    .load        (forward_next_valid && forward_first_next),
    .start       (pass_one ? 80'd0 : forward_start),
    .metric      (alpha),
    .metric_next (alpha_next)
  );

  for (genvar s = 1; s < 8; s++) begin : g_alpha_relative
    assign alpha_relative[10*(s-1) +: 10] = alpha[10*s +: 10] - alpha[9:0];
  end

  // WINDOW BUFFER
  // Samples and a priori values are written as they arrive and alpha four
  // cycles later. The backward side reads both fields with the same lag, so
  // each entry is read no later than the cycle in which it is overwritten.
  logic [13:0] backward_step;

  siso_window_buffer #(
    .DEPTH (WINDOW),
    .WIDTH (14)
  ) u_step_buffer (
    .clk        (clk),
    .rst        (rst_q),
    .run        (run_q),
    .scan_en    (scan_en),
    .write      (step_valid),
    .write_addr (forward_addr),
    .write_data ({step_sample, step_apriori_used}),
    .read       (backward_valid),
    .read_addr  (backward_addr),
    .read_data  (backward_step)
  );

  // BACKWARD BRANCH METRICS
  // Markers that travel with the step: window start, window end, pass 1,
  // scale and buffer address.
  logic         backward_next_valid;
  logic [10:0]  backward_next_side;
  logic         backward_gamma_valid;
  logic [10:0]  backward_side;
  logic [5:0]   backward_apriori;
  logic [111:0] backward_gamma;
  logic         backward_start_next;
  logic         backward_pass1_next;
  logic         backward_end_gamma;
  logic [2:0]   backward_scale_gamma;
  logic [4:0]   backward_addr_gamma;

  siso_bmu #(
    .SIDE_WIDTH (11)
  ) u_backward_bmu (
    .clk            (clk),
    .rst            (rst_q),
    .run            (run_q),
    .scan_en        (scan_en),
    .table_load     (backward_load),
    .tap_sums       (tap_sums),
    .minus_energies (minus_energies),
    .in_valid       (backward_valid),
    .in_sample      (backward_step[13:6]),
    .in_apriori     (backward_step[5:0]),
    .in_side        ({backward_start, backward_end, backward_pass1, backward_scale, backward_addr}),
    .next_valid     (backward_next_valid),
    .next_side      (backward_next_side),
    .out_valid      (backward_gamma_valid),
    .out_side       (backward_side),
    .out_apriori    (backward_apriori),
    .out_gamma      (backward_gamma)
  );

  assign backward_start_next  = backward_next_side[10];
  assign backward_pass1_next  = backward_next_side[8];
  assign backward_end_gamma   = backward_side[9];
  assign backward_scale_gamma = backward_side[7:5];
  assign backward_addr_gamma  = backward_side[4:0];

  // The alpha field holds alpha relative to state 0, which is all that the
  // extrinsic unit needs, and is read as the step reaches the recursion.
  logic [69:0] backward_alpha;

  siso_window_buffer #(
    .DEPTH (WINDOW),
    .WIDTH (70)
  ) u_alpha_buffer (
    .clk        (clk),
    .rst        (rst_q),
    .run        (run_q),
    .scan_en    (scan_en),
    .write      (forward_valid),
    .write_addr (forward_addr_gamma),
    .write_data (alpha_relative),
    .read       (backward_gamma_valid),
    .read_addr  (backward_addr_gamma),
    .read_data  (backward_alpha)
  );

  // BACKWARD RECURSION
  // The start metrics of a window are copied at the end of its forward period,
  // since the top may present the next window's metrics from the next cycle on.
  logic        boundary_start_clk;
  logic [79:0] boundary_start;
  logic [79:0] beta;
  logic [79:0] beta_next;

  siso_clock_gate u_gate_boundary_start (
    .clk         (clk),
    .enable      (run_q && period_end),
    .test_enable (scan_en),
    .gated_clk   (boundary_start_clk)
  );

  always_ff @(posedge boundary_start_clk) begin
    boundary_start <= boundary_in;
  end

  siso_acs #(
    .BACKWARD (1'b1)
  ) u_backward_acs (
    .clk         (clk),
    .rst         (rst_q),
    .run         (run_q),
    .scan_en     (scan_en),
    .step        (backward_gamma_valid),
    .gamma       (backward_gamma),
    .load        (backward_next_valid && backward_start_next),
    .start       (backward_pass1_next ? 80'd0 : boundary_start),
    .metric      (beta),
    .metric_next (beta_next)
  );

  // EXTRINSIC
  siso_extrinsic u_extrinsic (
    .clk        (clk),
    .rst        (rst_q),
    .run        (run_q),
    .scan_en    (scan_en),
    .in_valid   (backward_gamma_valid),
    .in_alpha   (backward_alpha),
    .in_gamma   (backward_gamma),
    .in_beta    (beta),
    .in_apriori (backward_apriori),
    .in_scale   (backward_scale_gamma),
    .out_valid  (llr_write),
    .out_llr    (llr_result)
  );

  siso_llr_reverse #(
    .WINDOW (WINDOW)
  ) u_llr_reverse (
    .clk        (clk),
    .rst        (rst_q),
    .run        (run_q),
    .scan_en    (scan_en),
    .write      (llr_write),
    .write_addr (reverse_write_addr),
    .write_llr  (llr_result),
    .read       (reverse_read),
    .read_addr  (reverse_read_addr),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data)
  );

  // BOUNDARY OUTPUTS
  logic bnd_out_capture;
  logic fbd_out_capture;
  logic output_clk;
  logic bnd_out_clk;
  logic fbd_out_clk;

  assign bnd_out_capture = backward_gamma_valid && backward_end_gamma;
  assign fbd_out_capture = forward_valid && forward_last_gamma;

  siso_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (run_q || rst_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  siso_clock_gate u_gate_bnd_out (
    .clk         (clk),
    .enable      (run_q && bnd_out_capture),
    .test_enable (scan_en),
    .gated_clk   (bnd_out_clk)
  );

  siso_clock_gate u_gate_fbd_out (
    .clk         (clk),
    .enable      (run_q && fbd_out_capture),
    .test_enable (scan_en),
    .gated_clk   (fbd_out_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst_q) begin
      bnd_out_valid <= 1'b0;
      fbd_out_valid <= 1'b0;
    end else begin
      bnd_out_valid <= bnd_out_capture;
      fbd_out_valid <= fbd_out_capture;
    end
  end

  always_ff @(posedge bnd_out_clk) begin
    bnd_out <= beta_next;
  end

  always_ff @(posedge fbd_out_clk) begin
    fbd_out <= alpha_next;
  end

  // CHECKS
  // The checks start once this module has seen four edges of reset in a row.
  // Before the reset pipeline settles, a random power-up state can show a
  // short reset pulse that leaves the rest of the design undefined.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed;

  always @(posedge clk) begin
    if (!reset_edges[2])
      reset_edges <= rst_q ? reset_edges + 3'd1 : 3'd0;
  end

  assign checks_armed = reset_edges[2];
  // The top presents the backward start metrics once in the forward period of
  // every window of passes 2 and 3. The flags below serve only these checks.
  logic boundary_pin;
  logic boundary_seen;
  logic period_busy;

  always @(posedge clk) begin
    if (rst_q) begin
      boundary_pin  <= 1'b0;
      boundary_seen <= 1'b0;
      period_busy   <= 1'b0;
    end else if (run_q) begin
      boundary_pin  <= bnd_in_valid;
      boundary_seen <= !period_end && (boundary_seen || boundary_pin);
      period_busy   <= !period_end && (period_busy || step_valid);
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !rst_q && run_q) begin
      assert (!(boundary_pin && boundary_seen))
        else $error("second backward start vector in one period");
      assert (!period_end || pass_one || !(period_busy || step_valid) || boundary_seen || boundary_pin)
        else $error("window of pass 2 or 3 without backward start metrics");
    end
  end

endmodule
