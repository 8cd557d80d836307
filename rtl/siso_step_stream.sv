// Step stream from the sequencer through the feeders to the tile input pins.
module siso_step_stream (
  input  logic               clk,
  input  logic               rst_south,
  input  logic               rst_spine,
  input  logic               scan_en,
  input  logic               run_south_en,
  input  logic [3:0]         run_pair_en,

  input  logic               issue_valid,
  input  logic               issue_first,
  input  logic               issue_slot,
  input  logic [1:0]         issue_pass,
  input  logic [8:0]         issue_step,
  input  logic [142:0]       launch_table,

  output logic               read_valid,
  output logic               read_slot,
  output logic [8:0]         read_step,
  output logic               read_pass1,

  input  logic [63:0]        sample_word,
  input  logic [47:0]        apriori_word,

  output logic               capture_valid,
  output logic               capture_first,
  output logic               capture_slot,
  output logic               capture_pass1,

  output wire  [3:0]         pair_valid,
  output wire  [3:0]         pair_first,
  output wire  [3:0]         pair_pass1,
  output wire  [3:0][2:0]    pair_scale,
  output wire  [3:0][139:0]  pair_table,
  output wire  [7:0][7:0]    tile_sample,
  output wire  [7:0][5:0]    tile_apriori
);

  // The table and the pass markers load into the spine stage together with
  // the pass's first step.

  logic read_first_q;
  logic fetch_valid_q;
  logic fetch_first_q;
  logic fetch_slot_q;
  logic fetch_pass1_q;

  // SOUTH BAND STAGES
  logic south_clk;

  siso_clock_gate u_gate_south (
    .clk         (clk),
    .enable      (run_south_en || rst_south),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk) begin
    if (rst_south) begin
      read_valid <= 1'b0;
      read_first_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      fetch_first_q <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_first_q <= issue_first;
      fetch_valid_q <= read_valid;
      fetch_first_q <= read_first_q;
      capture_valid <= fetch_valid_q;
      capture_first <= fetch_first_q;
    end
  end

  always_ff @(posedge south_clk) begin
    read_slot <= issue_slot;
    read_step <= issue_step;
    read_pass1 <= issue_pass == 2'd1;
    fetch_slot_q <= read_slot;
    fetch_pass1_q <= read_pass1;
    capture_slot <= fetch_slot_q;
    capture_pass1 <= fetch_pass1_q;
  end

  // SPINE STAGES
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic         step_clk;
    logic         pass_clk;
    logic         valid_q;
    logic         first_q;
    logic         pass1_q;
    logic [2:0]   scale_q;
    logic [139:0] table_q;
    logic [7:0]   lower_sample_q;
    logic [7:0]   upper_sample_q;
    logic [5:0]   lower_apriori_q;
    logic [5:0]   upper_apriori_q;

    siso_clock_gate u_gate_step (
      .clk         (clk),
      .enable      (run_pair_en[p] || rst_spine),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    siso_clock_gate u_gate_pass (
      .clk         (clk),
      .enable      (run_pair_en[p] && capture_valid && capture_first),
      .test_enable (scan_en),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge step_clk) begin
      if (rst_spine) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
      end else begin
        valid_q <= capture_valid;
        first_q <= capture_valid && capture_first;
      end
    end

    // Lower tile p, upper tile p + 4.
    always_ff @(posedge step_clk) begin
      lower_sample_q <= sample_word[8*p +: 8];
      upper_sample_q <= sample_word[8*(p+4) +: 8];
      lower_apriori_q <= apriori_word[6*p +: 6];
      upper_apriori_q <= apriori_word[6*(p+4) +: 6];
    end

    always_ff @(posedge pass_clk) begin
      pass1_q <= capture_pass1;
      scale_q <= launch_table[142:140];
      table_q <= launch_table[139:0];
    end

    assign pair_valid[p] = valid_q;
    assign pair_first[p] = first_q;
    assign pair_pass1[p] = pass1_q;
    assign pair_scale[p] = scale_q;
    assign pair_table[p] = table_q;
    assign tile_sample[p] = lower_sample_q;
    assign tile_sample[p+4] = upper_sample_q;
    assign tile_apriori[p] = lower_apriori_q;
    assign tile_apriori[p+4] = upper_apriori_q;
  end

endmodule
