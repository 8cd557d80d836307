// Extrinsic LLR unit: branch sums, two 8-way maxima, a priori removal and scaling.
module siso_extrinsic (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [69:0]  in_alpha,
  input  logic [111:0] in_gamma,
  input  logic [79:0]  in_beta,
  input  logic [5:0]   in_apriori,
  input  logic [2:0]   in_scale,
  output logic         out_valid,
  output logic [5:0]   out_llr
);

  function automatic logic signed [11:0] max2(input logic signed [11:0] a, input logic signed [11:0] b);
    return (a >= b) ? a : b;
  endfunction

  // All six compares run in parallel, so the four-way maximum is one compare deep.
  function automatic logic signed [11:0] max4(input logic signed [11:0] a, input logic signed [11:0] b,
                                               input logic signed [11:0] c, input logic signed [11:0] d);
    logic ab, ac, ad, bc, bd, cd;
    ab = a >= b;
    ac = a >= c;
    ad = a >= d;
    bc = b >= c;
    bd = b >= d;
    cd = c >= d;
    return ({12{ab && ac && ad}} & a) | ({12{!ab && bc && bd}} & b)
         | ({12{!ac && !bc && cd}} & c) | ({12{!ad && !bd && !cd}} & d);
  endfunction

  // CONTROL
  logic control_clk;
  logic sum_valid;
  logic maximum_valid;

  siso_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run || rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      sum_valid     <= 1'b0;
      maximum_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      sum_valid     <= in_valid;
      maximum_valid <= sum_valid;
      out_valid     <= maximum_valid;
    end
  end

  // RELATIVE METRICS
  // Alpha arrives relative to state 0 from the window buffer. Beta is made
  // relative here, and the wrapped difference is exact within +-511.
  logic signed [11:0] alpha_relative [8];
  logic signed [11:0] beta_relative [8];

  for (genvar s = 0; s < 8; s++) begin : g_relative
    logic [9:0] beta_difference;

    if (s == 0) begin : g_zero
      assign alpha_relative[s] = 12'sd0;
    end else begin : g_other
      assign alpha_relative[s] = $signed({{2{in_alpha[10*s-1]}}, in_alpha[10*(s-1) +: 10]});
    end

    assign beta_difference  = in_beta[10*s +: 10] - in_beta[9:0];
    assign beta_relative[s] = $signed({{2{beta_difference[9]}}, beta_difference});
  end

  // BRANCH SUMS
  logic               sum_clk;
  logic [15:0][11:0]  branch_sum;
  logic [5:0]         sum_apriori;
  logic [2:0]         sum_scale;

  siso_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (run && in_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int j = 0; j < 16; j++) begin
      branch_sum[j] <= alpha_relative[j % 8] + $signed({5'd0, in_gamma[7*j +: 7]}) + beta_relative[j / 2];
    end
    sum_apriori <= in_apriori;
    sum_scale   <= in_scale;
  end

  // MAXIMA
  logic               maximum_clk;
  logic signed [11:0] maximum_zero;
  logic signed [11:0] maximum_one;
  logic [5:0]         maximum_apriori;
  logic [2:0]         maximum_scale;

  siso_clock_gate u_gate_maximum (
    .clk         (clk),
    .enable      (run && sum_valid),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    maximum_zero    <= max2(max4($signed(branch_sum[0]), $signed(branch_sum[1]), $signed(branch_sum[2]),
                                 $signed(branch_sum[3])),
                            max4($signed(branch_sum[4]), $signed(branch_sum[5]), $signed(branch_sum[6]),
                                 $signed(branch_sum[7])));
    maximum_one     <= max2(max4($signed(branch_sum[8]), $signed(branch_sum[9]), $signed(branch_sum[10]),
                                 $signed(branch_sum[11])),
                            max4($signed(branch_sum[12]), $signed(branch_sum[13]), $signed(branch_sum[14]),
                                 $signed(branch_sum[15])));
    maximum_apriori <= sum_apriori;
    maximum_scale   <= sum_scale;
  end

  // EXTRINSIC
  logic               extrinsic_clk;
  logic signed [13:0] extrinsic;
  logic [2:0]         extrinsic_scale;

  siso_clock_gate u_gate_extrinsic (
    .clk         (clk),
    .enable      (run && maximum_valid),
    .test_enable (scan_en),
    .gated_clk   (extrinsic_clk)
  );

  always_ff @(posedge extrinsic_clk) begin
    extrinsic       <= $signed({{2{maximum_zero[11]}}, maximum_zero}) - $signed({{2{maximum_one[11]}}, maximum_one})
                     - $signed({{8{maximum_apriori[5]}}, maximum_apriori});
    extrinsic_scale <= maximum_scale;
  end

  // SCALING
  // Y = floor((X n + 4) / 8), saturated to the 6-bit LLR range.
  logic signed [16:0] scaled;
  logic signed [13:0] rounded;

  assign scaled  = extrinsic * $signed({1'b0, extrinsic_scale});
  assign rounded = 14'((scaled + 17'sd4) >>> 3);
  assign out_llr = (rounded > 14'sd31) ? 6'd31 : (rounded < -14'sd32) ? 6'h20 : rounded[5:0];

endmodule
