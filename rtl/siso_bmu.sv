// Branch metric unit that turns one step into 16 branch metrics over four register stages.
module siso_bmu #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  run,
  input  logic                  scan_en,
  input  logic                  table_load,
  input  logic [87:0]           tap_sums,
  input  logic [111:0]          minus_energies,
  input  logic                  in_valid,
  input  logic [7:0]            in_sample,
  input  logic [5:0]            in_apriori,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  next_valid,
  output logic [SIDE_WIDTH-1:0] next_side,
  output logic                  out_valid,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic [5:0]            out_apriori,
  output logic [111:0]          out_gamma
);

  function automatic logic signed [14:0] max2(input logic signed [14:0] a, input logic signed [14:0] b);
    return (a >= b) ? a : b;
  endfunction

  // All six compares run in parallel, so the four-way maximum is one compare deep.
  function automatic logic signed [14:0] max4(input logic signed [14:0] a, input logic signed [14:0] b,
                                               input logic signed [14:0] c, input logic signed [14:0] d);
    logic ab, ac, ad, bc, bd, cd;
    ab = a >= b;
    ac = a >= c;
    ad = a >= d;
    bc = b >= c;
    bd = b >= d;
    cd = c >= d;
    return ({15{ab && ac && ad}} & a) | ({15{!ab && bc && bd}} & b)
         | ({15{!ac && !bc && cd}} & c) | ({15{!ad && !bd && !cd}} & d);
  endfunction

  // CONTROL
  logic control_clk;
  logic input_valid;
  logic input_load;
  logic product_valid;
  logic maximum_valid;

  siso_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run || rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      input_load    <= 1'b0;
      product_valid <= 1'b0;
      maximum_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      input_valid   <= in_valid;
      input_load    <= in_valid && table_load;
      product_valid <= input_valid;
      maximum_valid <= product_valid;
      out_valid     <= maximum_valid;
    end
  end

  assign next_valid = maximum_valid;

  // TABLE COPIES
  // Tap sums serve the product stage and energies the maximum stage, so each copy
  // is loaded as the first step of a pass enters the stage that reads it.
  logic         sums_clk;
  logic         energy_clk;
  logic [87:0]  sums;
  logic [111:0] energy;

  siso_clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (run && in_valid && table_load),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  siso_clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (run && input_load),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums <= tap_sums;
  end

  always_ff @(posedge energy_clk) begin
    energy <= minus_energies;
  end

  // INPUT STAGE
  logic                  input_clk;
  logic [7:0]            input_sample;
  logic [5:0]            input_apriori;
  logic [SIDE_WIDTH-1:0] input_side;

  siso_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (run && in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_sample  <= in_sample;
    input_apriori <= in_apriori;
    input_side    <= in_side;
  end

  // PRODUCT STAGE
  // c(e) = r x H(e) is the correlation of the b(k) = 0 branch with energy index e,
  // and the complement branch 15 - e has -c(e).
  logic                  product_clk;
  logic [7:0][18:0]      product;
  logic [5:0]            product_apriori;
  logic [SIDE_WIDTH-1:0] product_side;

  siso_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (run && input_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int e = 0; e < 8; e++) begin
      product[e] <= $signed(input_sample) * $signed(sums[11*e +: 11]);
    end
    product_apriori <= input_apriori;
    product_side    <= input_side;
  end

  // MAXIMUM STAGE
  // Of the pair e and 15 - e, the branch with the non-negative correlation has
  // the higher distance, high(e) = floor(|c| / 16) - E(e). The other one lies
  // lower by 2 floor(|c| / 16) + (c mod 16 != 0). That spread is kept up to 96,
  // because q is 0 for every branch 95 or more below the largest distance.
  logic signed [14:0] high [8];
  logic [6:0]         spread [8];
  logic [7:0]         negatives;
  logic signed [14:0] maximum;

  for (genvar e = 0; e < 8; e++) begin : g_pair
    logic               negative;
    logic               fraction;
    logic signed [14:0] quotient;
    logic signed [14:0] folded;
    logic [14:0]        magnitude;

    assign negative     = product[e][18];
    assign fraction     = |product[e][3:0];
    assign quotient     = $signed(product[e][18:4]);
    assign folded       = negative ? ~quotient : quotient;
    assign high[e]      = folded + $signed({energy[14*e+13], energy[14*e +: 14]})
                        + $signed({14'd0, negative && !fraction});
    assign magnitude    = folded + 15'(negative && !fraction);
    assign spread[e]    = (magnitude >= 15'd48) ? 7'd96 : {magnitude[5:0], fraction};
    assign negatives[e] = negative;
  end

  assign maximum = max2(max4(high[0], high[1], high[2], high[3]), max4(high[4], high[5], high[6], high[7]));

  logic                  maximum_clk;
  logic signed [14:0]    maximum_value;
  logic [7:0][14:0]      maximum_high;
  logic [7:0][6:0]       maximum_spread;
  logic [7:0]            maximum_negative;
  logic [5:0]            maximum_apriori;
  logic [SIDE_WIDTH-1:0] maximum_side;

  siso_clock_gate u_gate_maximum (
    .clk         (clk),
    .enable      (run && product_valid),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    maximum_value <= maximum;
    for (int e = 0; e < 8; e++) begin
      maximum_high[e]   <= high[e];
      maximum_spread[e] <= spread[e];
    end
    maximum_negative <= negatives;
    maximum_apriori <= product_apriori;
    maximum_side    <= product_side;
  end

  assign next_side = maximum_side;

  // GAMMA STAGE
  logic [111:0] gamma;
  logic [6:0]   apriori_zero;
  logic [6:0]   apriori_one;

  assign apriori_zero = maximum_apriori[5] ? 7'd0 : {1'b0, maximum_apriori};
  assign apriori_one  = maximum_apriori[5] ? 7'd0 - {maximum_apriori[5], maximum_apriori} : 7'd0;

  for (genvar e = 0; e < 8; e++) begin : g_gamma
    logic signed [15:0] offset;
    logic [6:0]         near;
    logic [7:0]         far;
    logic [6:0]         q_high;
    logic [6:0]         q_low;
    logic [6:0]         q_zero;
    logic [6:0]         q_one;

    assign offset = maximum_value - $signed(maximum_high[e]);
    assign near   = (offset >= 16'sd95) ? 7'd95 : offset[6:0];
    assign far    = near + maximum_spread[e];
    assign q_high = 7'd95 - near;
    assign q_low  = (far >= 8'd95) ? 7'd0 : 7'd95 - far[6:0];
    assign q_zero = maximum_negative[e] ? q_low : q_high;
    assign q_one  = maximum_negative[e] ? q_high : q_low;

    assign gamma[7*e +: 7]      = q_zero + apriori_zero;
    assign gamma[7*(15-e) +: 7] = q_one + apriori_one;
  end

  logic gamma_clk;

  siso_clock_gate u_gate_gamma (
    .clk         (clk),
    .enable      (run && maximum_valid),
    .test_enable (scan_en),
    .gated_clk   (gamma_clk)
  );

  always_ff @(posedge gamma_clk) begin
    out_gamma   <= gamma;
    out_apriori <= maximum_apriori;
    out_side    <= maximum_side;
  end

endmodule
