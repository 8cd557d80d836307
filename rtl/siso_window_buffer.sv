// Flip-flop store of one word per window step, with its own clock gate on every entry.
module siso_window_buffer #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             run,
  input  logic             scan_en,
  input  logic             write,
  input  logic [4:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  input  logic [4:0]       read_addr,
  output logic [WIDTH-1:0] read_data
);

  logic [DEPTH-1:0][WIDTH-1:0] words;

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    siso_clock_gate u_gate (
      .clk         (clk),
      .enable      (run && write && write_addr == 5'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign words[e] = word;
  end

  // READ
  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | (words[e] & {WIDTH{read_addr == 5'(e)}});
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
  // Unread flags exist only for the assertions below and drive no output.
  logic [31:0] unread;

  always @(posedge clk) begin
    if (rst) begin
      unread <= 32'd0;
    end else if (run) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write && write_addr == 5'(e))
          unread[e] <= 1'b1;
        else if (read && read_addr == 5'(e))
          unread[e] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !rst && run && write) begin
      assert (write_addr < 5'(DEPTH))
        else $error("window buffer write address %0d out of range", write_addr);
      assert (!unread[write_addr] || (read && read_addr == write_addr))
        else $error("window buffer entry %0d overwritten before it was read", write_addr);
    end
    if (checks_armed && !rst && run && read) begin
      assert (read_addr < 5'(DEPTH))
        else $error("window buffer read address %0d out of range", read_addr);
      assert (unread[read_addr])
        else $error("window buffer entry %0d read without a new word", read_addr);
    end
  end

endmodule
