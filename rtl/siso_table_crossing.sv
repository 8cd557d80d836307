// Four-phase crossing of one table and its scale from hclk to clk.
module siso_table_crossing (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         commit,
  input  logic [142:0] table_in,
  output logic         busy,

  input  logic         clk,
  input  logic         rst,
  output logic [142:0] table_out,
  output logic         arrived
);

  logic         request_q;
  logic         remembered_q;
  logic         acknowledge_seen;
  logic         launch;
  logic [142:0] hold_q;
  logic         acknowledge_q;
  logic         request_seen;
  logic         take;

  // FABRIC SIDE
  // The holding register has no reset and loads only while the request and
  // the synchronized acknowledge are both low, so a fabric reset in the
  // middle of a handshake cannot change what the core may still capture.
  siso_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  assign launch = !request_q && !acknowledge_seen && (commit || remembered_q);
  assign busy = request_q || remembered_q || commit;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
      remembered_q <= 1'b0;
    end else begin
      if (launch) begin
        request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
      if (launch) begin
        remembered_q <= 1'b0;
      end else if (commit) begin
        remembered_q <= 1'b1;
      end
    end
  end

  logic hold_clk;

  siso_clock_gate u_gate_hold (
    .clk         (hclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= table_in;
  end

  // CORE SIDE
  siso_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  assign take = request_seen && !acknowledge_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
      arrived <= 1'b0;
    end else begin
      if (take) begin
        acknowledge_q <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end
      arrived <= take;
    end
  end

  logic capture_clk;

  siso_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    table_out <= hold_q;
  end

endmodule
