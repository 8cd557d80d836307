// Extrinsic output: gather, pass tags, skid FIFO and the ext_ port register.
module siso_output (
  input  logic            clk,
  input  logic            rst_south,
  input  logic            rst_spine,
  input  logic            scan_en,
  input  logic            run_south_en,
  input  logic [3:0]      run_pair_en,

  input  logic [7:0]      tile_llr_valid,
  input  logic [7:0][5:0] tile_llr_data,

  input  logic            start_pulse,
  input  logic            start_slot,
  input  logic [1:0]      start_pass,

  input  logic            ext_ready,
  output logic            ext_valid,
  output logic            ext_slot,
  output logic [1:0]      ext_pass,
  output logic [47:0]     ext_data
);

  // Beats reach the FIFO at active edges only. The port register stops taking
  // at edge 0 and the last active edge is edge 3, so a stall adds at most four
  // beats to the one that every beat leaves in the FIFO in steady flow.
  localparam int SKID_DEPTH = 5;

  // SPINE STAGES
  // All tiles give llr_valid together, so pair 0 alone keeps it.
  wire [7:0][5:0] pair_data;
  logic           pair_valid_q;
  logic           pair_valid_clk;

  siso_clock_gate u_gate_pair_valid (
    .clk         (clk),
    .enable      (run_pair_en[0] || rst_spine),
    .test_enable (scan_en),
    .gated_clk   (pair_valid_clk)
  );

  always_ff @(posedge pair_valid_clk) begin
    if (rst_spine) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= tile_llr_valid[0];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic       data_clk;
    logic [5:0] lower_q;
    logic [5:0] upper_q;

    siso_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (run_pair_en[p] && tile_llr_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      lower_q <= tile_llr_data[p];
      upper_q <= tile_llr_data[p+4];
    end

    assign pair_data[p] = lower_q;
    assign pair_data[p+4] = upper_q;
  end

  // GATHER
  logic        gather_valid_q;
  logic [47:0] gather_q;
  logic        gather_valid_clk;
  logic        gather_data_clk;

  siso_clock_gate u_gate_gather_valid (
    .clk         (clk),
    .enable      (run_south_en || rst_south),
    .test_enable (scan_en),
    .gated_clk   (gather_valid_clk)
  );

  siso_clock_gate u_gate_gather_data (
    .clk         (clk),
    .enable      (run_south_en && pair_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gather_data_clk)
  );

  always_ff @(posedge gather_valid_clk) begin
    if (rst_south) begin
      gather_valid_q <= 1'b0;
    end else begin
      gather_valid_q <= pair_valid_q;
    end
  end

  always_ff @(posedge gather_data_clk) begin
    gather_q <= pair_data;
  end

  // PASS TAGS
  // A pass is longer than its latency, so at most two are in flight.
  logic       push_beat;
  logic       last_beat;
  logic [8:0] beat_count_q;
  logic [2:0] tag;
  logic       tags_empty;
  logic       tags_full;

  assign push_beat = run_south_en && gather_valid_q;
  assign last_beat = push_beat && beat_count_q == 9'd511;

  siso_fifo #(
    .WIDTH (3),
    .DEPTH (2)
  ) u_tags (
    .clk       (clk),
    .rst       (rst_south),
    .scan_en   (scan_en),
    .push      (run_south_en && start_pulse),
    .push_data ({start_slot, start_pass}),
    .pop       (last_beat),
    .head      (tag),
    .empty     (tags_empty),
    .full      (tags_full)
  );

  always_ff @(posedge clk) begin
    if (rst_south) begin
      beat_count_q <= 9'd0;
    end else if (push_beat) begin
      beat_count_q <= beat_count_q + 9'd1;
    end
  end

  // SKID FIFO
  logic        output_load;
  logic        skid_pop;
  logic [50:0] skid_head;
  logic        skid_empty;
  logic        skid_full;

  assign output_load = ext_ready || !ext_valid;
  assign skid_pop = output_load && !skid_empty;

  siso_fifo #(
    .WIDTH (51),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst       (rst_south),
    .scan_en   (scan_en),
    .push      (push_beat),
    .push_data ({tag, gather_q}),
    .pop       (skid_pop),
    .head      (skid_head),
    .empty     (skid_empty),
    .full      (skid_full)
  );

  // PORT REGISTER
  // The raw ext_ready holds this register and the FIFO read side, so the beat
  // on the port at edge 0 stays there. An empty register loads regardless.
  logic port_clk;

  siso_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (skid_pop),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_south) begin
      ext_valid <= 1'b0;
    end else if (output_load) begin
      ext_valid <= !skid_empty;
    end
  end

  always_ff @(posedge port_clk) begin
    ext_slot <= skid_head[50];
    ext_pass <= skid_head[49:48];
    ext_data <= skid_head[47:0];
  end

  // CHECKS
  // The checks start once this module has seen four edges of reset in a row.
  // Before the reset pipeline settles, a random power-up state can show a
  // short reset pulse that leaves the rest of the design undefined.
  logic [2:0] reset_edges = 3'd0;
  logic       checks_armed;

  always @(posedge clk) begin
    if (!reset_edges[2])
      reset_edges <= rst_south ? reset_edges + 3'd1 : 3'd0;
  end

  assign checks_armed = reset_edges[2];
  always @(posedge clk) begin
    if (checks_armed && !rst_south) begin
      assert (!(push_beat && tags_empty))
        else $error("siso_output: extrinsic beat with no pass tag");
      assert (!(run_south_en && start_pulse && tags_full))
        else $error("siso_output: pass tag queue full");
      assert (!(push_beat && skid_full && !skid_pop))
        else $error("siso_output: skid FIFO overflow");
      assert (tile_llr_valid == 8'h00 || tile_llr_valid == 8'hff)
        else $error("siso_output: tiles disagree on llr_valid");
    end
  end

endmodule
