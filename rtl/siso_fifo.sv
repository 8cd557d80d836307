// Small flop queue with one clock gate on every entry.
module siso_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  // Pointers and count are three bits wide, so DEPTH is at most 7.
  localparam logic [2:0] LAST = 3'(DEPTH - 1);
  localparam logic [2:0] SIZE = 3'(DEPTH);

  logic [2:0] write_index_q;
  logic [2:0] read_index_q;
  logic [2:0] count_q;
  wire  [DEPTH-1:0][WIDTH-1:0] entry;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    siso_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index_q == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry[i] = data_q;
  end

  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index_q == 3'(i)) begin
        head = entry[i];
      end
    end
  end

  assign empty = count_q == 3'd0;
  assign full = count_q == SIZE;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index_q <= 3'd0;
      read_index_q <= 3'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q == LAST ? 3'd0 : write_index_q + 3'd1;
      end
      if (pop) begin
        read_index_q <= read_index_q == LAST ? 3'd0 : read_index_q + 3'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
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
    if (checks_armed && !rst) begin
      assert (!(push && full && !pop))
        else $error("siso_fifo: push into a full queue");
      assert (!(pop && empty))
        else $error("siso_fifo: pop from an empty queue");
    end
  end

endmodule
