// Reversal buffer that hands the extrinsic LLRs of each window out in step order.
module siso_llr_reverse #(
  parameter int WINDOW = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic       scan_en,
  input  logic       write,
  input  logic [4:0] write_addr,
  input  logic [5:0] write_llr,
  input  logic       read,
  input  logic [4:0] read_addr,
  output logic       llr_valid,
  output logic [5:0] llr_data
);

  logic [5:0] read_llr;

  siso_window_buffer #(
    .DEPTH (WINDOW),
    .WIDTH (6)
  ) u_store (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .scan_en    (scan_en),
    .write      (write),
    .write_addr (write_addr),
    .write_data (write_llr),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (read_llr)
  );

  // OUTPUT REGISTERS
  logic control_clk;
  logic data_clk;

  siso_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run || rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  siso_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (run && read),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst)
      llr_valid <= 1'b0;
    else
      llr_valid <= read;
  end

  always_ff @(posedge data_clk) begin
    llr_data <= read_llr;
  end

endmodule
