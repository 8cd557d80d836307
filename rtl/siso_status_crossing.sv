// Four-phase status crossing from clk to hclk, repeated continuously.
module siso_status_crossing (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [10:0] status_level,
  input  logic [1:0]  error_event,

  input  logic        hclk,
  input  logic        hresetn,
  output logic        word_valid,
  output logic [13:0] word
);

  // Word layout: [2:0] slot 0 state, [5:3] slot 1 state, [9:6] STALL_MAX,
  // [10] core has its tables, [11] core needs tables, [13:12] error events
  // since the previous word (APR_SLOT, STALL_LATE).
  localparam int NEED = 11;

  logic        request_q;
  logic        acknowledge_seen;
  logic        need_q;
  logic [1:0]  errors_q;
  logic [13:0] hold_q;
  logic        load;
  logic        acknowledge_q;
  logic        request_seen;

  // CORE SIDE
  // The need flag is set by the core reset and goes out in exactly one word.
  siso_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  assign load = !request_q && !acknowledge_seen && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
      need_q <= 1'b1;
      errors_q <= 2'b00;
    end else begin
      if (load) begin
        request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
      if (request_q && acknowledge_seen && hold_q[NEED]) begin
        need_q <= 1'b0;
      end
      errors_q <= load ? 2'b00 : errors_q | error_event;
    end
  end

  logic hold_clk;

  siso_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= {errors_q | error_event, need_q, status_level};
  end

  // FABRIC SIDE
  siso_sync u_request_sync (
    .clk (hclk),
    .d   (request_q),
    .q   (request_seen)
  );

  assign word_valid = request_seen && !acknowledge_q && hresetn;
  assign word = hold_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge_q <= 1'b0;
    end else if (word_valid) begin
      acknowledge_q <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

endmodule
