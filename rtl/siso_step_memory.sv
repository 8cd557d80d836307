// Two-slot step memory on four 256x64 macros with a stall-safe read side.
module siso_step_memory #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             run_en,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic             write_slot,
  input  logic [8:0]       write_step,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_valid,
  input  logic             read_slot,
  input  logic [8:0]       read_step,

  output logic [WIDTH-1:0] word_q
);

  // Word k of slot s is in macro 2s + k/256.
  logic       fetch_valid_q;
  logic [1:0] fetch_macro_q;
  logic [7:0] fetch_word_q;

  logic       macro_read;
  logic [1:0] macro_read_index;
  logic [7:0] macro_read_word;
  logic [1:0] macro_write_index;

  logic [3:0]       macro_ce;
  logic [3:0]       macro_we;
  logic [3:0][7:0]  macro_address;
  logic [63:0]      macro_write_data;
  wire  [3:0][63:0] macro_read_data;

  // MACRO PORT
  // While run is low the macro reads the word of the last active edge again,
  // so its output still holds that word when the capture register resumes.
  // Reads and writes never meet on one macro, because a slot is written only
  // in states in which the sequencer does not read it.
  always_comb begin
    macro_read = run_en ? read_valid : fetch_valid_q;
    macro_read_index = run_en ? {read_slot, read_step[8]} : fetch_macro_q;
    macro_read_word = run_en ? read_step[7:0] : fetch_word_q;
    macro_write_index = {write_slot, write_step[8]};
    macro_write_data = 64'(write_data);
    for (int m = 0; m < 4; m++) begin
      macro_we[m] = write_valid && macro_write_index == 2'(m);
      macro_ce[m] = macro_we[m] || (macro_read && macro_read_index == 2'(m));
      macro_address[m] = macro_we[m] ? write_step[7:0] : macro_read_word;
    end
  end

  siso_sram_256x64 u_sram0 (
    .clk     (clk),
    .ce_in   (macro_ce[0]),
    .we_in   (macro_we[0]),
    .addr_in (macro_address[0]),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data[0])
  );

  siso_sram_256x64 u_sram1 (
    .clk     (clk),
    .ce_in   (macro_ce[1]),
    .we_in   (macro_we[1]),
    .addr_in (macro_address[1]),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data[1])
  );

  siso_sram_256x64 u_sram2 (
    .clk     (clk),
    .ce_in   (macro_ce[2]),
    .we_in   (macro_we[2]),
    .addr_in (macro_address[2]),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data[2])
  );

  siso_sram_256x64 u_sram3 (
    .clk     (clk),
    .ce_in   (macro_ce[3]),
    .we_in   (macro_we[3]),
    .addr_in (macro_address[3]),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data[3])
  );

  // FETCH STAGE
  logic fetch_clk;

  siso_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (run_en || rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= read_valid;
    end
  end

  always_ff @(posedge fetch_clk) begin
    fetch_macro_q <= {read_slot, read_step[8]};
    fetch_word_q <= read_step[7:0];
  end

  // CAPTURE STAGE
  // Idle cycles capture zeros, so the tiles never see unknown data.
  logic capture_clk;

  siso_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (run_en),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  logic [63:0] fetched_word;

  assign fetched_word = macro_read_data[fetch_macro_q];

  always_ff @(posedge capture_clk) begin
    word_q <= fetch_valid_q ? fetched_word[WIDTH-1:0] : '0;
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
  // The capture register may load only a word that its macro read at the
  // edge before, with no write in between.
  logic       launched_q;
  logic [1:0] launched_macro_q;
  logic [7:0] launched_word_q;

  always_ff @(posedge clk) begin
    launched_q <= macro_read && !macro_we[macro_read_index];
    launched_macro_q <= macro_read_index;
    launched_word_q <= macro_read_word;
  end

  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      for (int m = 0; m < 4; m++) begin
        assert (!(macro_we[m] && macro_read && macro_read_index == 2'(m)))
          else $error("siso_step_memory: read and write meet on macro %0d", m);
      end
      if (run_en && fetch_valid_q) begin
        assert (launched_q && launched_macro_q == fetch_macro_q && launched_word_q == fetch_word_q)
          else $error("siso_step_memory: capture of a word that was not launched");
      end
    end
  end

endmodule
