// Window boundary memory with scatter and gather, and the final forward metrics.
module siso_boundary #(
  parameter int WINDOW = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              run_spine_en,
  input  logic [3:0]        run_pair_en,

  input  logic              boundary_read,
  input  logic              boundary_release,
  input  logic              boundary_last,
  input  logic              boundary_slot,
  input  logic [4:0]        boundary_word,

  input  logic              start_pulse,
  input  logic              start_slot,

  input  logic              capture_valid,
  input  logic              capture_first,
  input  logic              capture_slot,
  input  logic              capture_pass1,

  input  logic [7:0][79:0]  tile_bnd_out,
  input  logic [7:0]        tile_bnd_out_valid,
  input  logic [7:0][79:0]  tile_fbd_out,
  input  logic [7:0]        tile_fbd_out_valid,

  output wire  [7:0][79:0]  tile_bnd_in,
  output wire  [3:0]        pair_bnd_in_valid,
  output wire  [7:0][79:0]  tile_fbd_in
);

  localparam int WINDOWS = (512 + WINDOW - 1) / WINDOW;
  localparam logic [4:0] LAST_WINDOW = 5'(WINDOWS - 1);

  // Word 32s + j holds beta at the start of window j of slot s for all eight
  // tiles, tile t in bits [80t+79:80t].
  logic         last_read_valid_q;
  logic [5:0]   last_read_address_q;
  logic         last_read_last_q;
  logic [4:0]   gather_window_q;
  logic         pending_valid_q;
  logic [5:0]   pending_address_q;
  logic         hold_valid_q;
  logic         hold_free_q;
  logic         hold_slot_q;
  wire  [7:0][79:0] pending_word;
  wire  [7:0][79:0] hold_word;

  logic         gather_slot;
  logic         forward_slot;
  logic         bnd_event;
  logic         fbd_event;
  logic         capture_pending;
  logic         capture_hold;
  logic         read_now;
  logic [5:0]   read_address;
  logic         write_hold;
  logic         write_pending;
  logic [5:0]   memory_address;
  logic [767:0] memory_write_data;
  logic [767:0] memory_read_data;
  logic         memory_ce;
  logic         memory_we;

  // Tile 1 sits next to the spine centre, so its valid pins drive the control.
  assign bnd_event = run_spine_en && tile_bnd_out_valid[1];
  assign fbd_event = run_spine_en && tile_fbd_out_valid[1];
  assign capture_pending = bnd_event && gather_window_q != 5'd0;
  assign capture_hold = bnd_event && gather_window_q == 5'd0;

  // PASS TAGS
  // The backward side and the end of the forward side still work on a pass
  // after the next pass has started, so their slot comes from a queue.
  logic bnd_tags_empty;
  logic bnd_tags_full;
  logic fbd_tags_empty;
  logic fbd_tags_full;

  siso_fifo #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_bnd_tags (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (run_spine_en && start_pulse),
    .push_data (start_slot),
    .pop       (bnd_event && gather_window_q == LAST_WINDOW),
    .head      (gather_slot),
    .empty     (bnd_tags_empty),
    .full      (bnd_tags_full)
  );

  siso_fifo #(
    .WIDTH (1),
    .DEPTH (2)
  ) u_fbd_tags (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (run_spine_en && start_pulse),
    .push_data (start_slot),
    .pop       (fbd_event),
    .head      (forward_slot),
    .empty     (fbd_tags_empty),
    .full      (fbd_tags_full)
  );

  // MEMORY PORT
  // Reads and writes happen at active edges only, and a read held by a stall
  // is read again at every edge until the capture.
  always_comb begin
    read_now = run_spine_en ? boundary_read : last_read_valid_q;
    read_address = run_spine_en ? {boundary_slot, boundary_word} : last_read_address_q;
    write_hold = run_spine_en && !boundary_read && hold_valid_q && hold_free_q;
    write_pending = run_spine_en && !boundary_read && !write_hold && pending_valid_q;
    memory_ce = read_now || write_hold || write_pending;
    memory_we = write_hold || write_pending;
    if (write_hold) begin
      memory_address = {hold_slot_q, 5'd0};
    end else if (write_pending) begin
      memory_address = pending_address_q;
    end else begin
      memory_address = read_address;
    end
    memory_write_data = {128'd0, write_hold ? hold_word : pending_word};
  end

  siso_sram_64x256 u_sram0 (
    .clk     (clk),
    .ce_in   (memory_ce),
    .we_in   (memory_we),
    .addr_in (memory_address),
    .wd_in   (memory_write_data[255:0]),
    .rd_out  (memory_read_data[255:0])
  );

  siso_sram_64x256 u_sram1 (
    .clk     (clk),
    .ce_in   (memory_ce),
    .we_in   (memory_we),
    .addr_in (memory_address),
    .wd_in   (memory_write_data[511:256]),
    .rd_out  (memory_read_data[511:256])
  );

  siso_sram_64x256 u_sram2 (
    .clk     (clk),
    .ce_in   (memory_ce),
    .we_in   (memory_we),
    .addr_in (memory_address),
    .wd_in   (memory_write_data[767:512]),
    .rd_out  (memory_read_data[767:512])
  );

  // PORT CONTROL
  // The new word 0 of a pass is held until the last window of the same pass
  // has read the old one, because tile t - 1 takes its start from there.
  logic control_clk;

  siso_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run_spine_en || rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      last_read_valid_q <= 1'b0;
      gather_window_q <= 5'd0;
      pending_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
      hold_free_q <= 1'b0;
    end else begin
      last_read_valid_q <= boundary_read;
      if (bnd_event) begin
        gather_window_q <= gather_window_q == LAST_WINDOW ? 5'd0 : gather_window_q + 5'd1;
      end
      if (capture_pending) begin
        pending_valid_q <= 1'b1;
      end else if (write_pending) begin
        pending_valid_q <= 1'b0;
      end
      if (capture_hold) begin
        hold_valid_q <= 1'b1;
      end else if (write_hold) begin
        hold_valid_q <= 1'b0;
      end
      if (write_hold || capture_hold) begin
        hold_free_q <= 1'b0;
      end else if (boundary_release) begin
        hold_free_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    last_read_address_q <= {boundary_slot, boundary_word};
    last_read_last_q <= boundary_last;
    if (capture_pending) begin
      pending_address_q <= {gather_slot, gather_window_q};
    end
    if (capture_hold) begin
      hold_slot_q <= gather_slot;
    end
  end

  // TILE REGISTERS
  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam int P = t % 4;

    logic        bnd_in_clk;
    logic        pending_clk;
    logic        hold_clk;
    logic [79:0] bnd_in_q;
    logic [79:0] pending_q;
    logic [79:0] hold_q;

    siso_clock_gate u_gate_bnd_in (
      .clk         (clk),
      .enable      (run_pair_en[P] && last_read_valid_q),
      .test_enable (scan_en),
      .gated_clk   (bnd_in_clk)
    );

    siso_clock_gate u_gate_pending (
      .clk         (clk),
      .enable      (run_pair_en[P] && tile_bnd_out_valid[t] && gather_window_q != 5'd0),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    siso_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (run_pair_en[P] && tile_bnd_out_valid[t] && gather_window_q == 5'd0),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    // The last window of tile t starts from tile t + 1's part of word 0.
    always_ff @(posedge bnd_in_clk) begin
      if (!last_read_last_q) begin
        bnd_in_q <= memory_read_data[80*t +: 80];
      end else if (t == 7) begin
        bnd_in_q <= 80'd0;
      end else begin
        bnd_in_q <= memory_read_data[80*(t+1) +: 80];
      end
    end

    always_ff @(posedge pending_clk) begin
      pending_q <= tile_bnd_out[t];
    end

    always_ff @(posedge hold_clk) begin
      hold_q <= tile_bnd_out[t];
    end

    assign tile_bnd_in[t] = bnd_in_q;
    assign pending_word[t] = pending_q;
    assign hold_word[t] = hold_q;
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic valid_clk;
    logic valid_q;

    siso_clock_gate u_gate_valid (
      .clk         (clk),
      .enable      (run_pair_en[p] || rst),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= last_read_valid_q;
      end
    end

    assign pair_bnd_in_valid[p] = valid_q;
  end

  // FINAL FORWARD METRICS
  // Tile 7's final alpha has no reader and is not kept.
  wire [1:0][6:0][79:0] final_alpha;

  for (genvar t = 0; t < 7; t++) begin : g_final
    localparam int P = t % 4;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic        alpha_clk;
      logic [79:0] alpha_q;

      siso_clock_gate u_gate_alpha (
        .clk         (clk),
        .enable      (run_pair_en[P] && tile_fbd_out_valid[t] && forward_slot == 1'(s)),
        .test_enable (scan_en),
        .gated_clk   (alpha_clk)
      );

      always_ff @(posedge alpha_clk) begin
        alpha_q <= tile_fbd_out[t];
      end

      assign final_alpha[s][t] = alpha_q;
    end
  end

  assign tile_fbd_in[0] = 80'd0;

  for (genvar t = 1; t < 8; t++) begin : g_fbd_in
    localparam int P = t % 4;

    logic        fbd_in_clk;
    logic [79:0] fbd_in_q;

    siso_clock_gate u_gate_fbd_in (
      .clk         (clk),
      .enable      (run_pair_en[P] && capture_valid && capture_first),
      .test_enable (scan_en),
      .gated_clk   (fbd_in_clk)
    );

    always_ff @(posedge fbd_in_clk) begin
      if (capture_pass1) begin
        fbd_in_q <= 80'd0;
      end else if (capture_slot) begin
        fbd_in_q <= final_alpha[1][t-1];
      end else begin
        fbd_in_q <= final_alpha[0][t-1];
      end
    end

    assign tile_fbd_in[t] = fbd_in_q;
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
  logic       launched_q;
  logic [5:0] launched_address_q;

  always_ff @(posedge clk) begin
    launched_q <= read_now && !memory_we;
    launched_address_q <= read_address;
  end

  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      if (run_spine_en && last_read_valid_q) begin
        assert (launched_q && launched_address_q == last_read_address_q)
          else $error("siso_boundary: bnd_in capture of a word that was not launched");
      end
      assert (!(capture_pending && pending_valid_q && !write_pending))
        else $error("siso_boundary: boundary word overwritten before its write");
      assert (!(capture_hold && hold_valid_q && !write_hold))
        else $error("siso_boundary: held word 0 overwritten before its write");
      assert (tile_bnd_out_valid == 8'h00 || tile_bnd_out_valid == 8'hff)
        else $error("siso_boundary: tiles disagree on bnd_out_valid");
      assert (tile_fbd_out_valid == 8'h00 || tile_fbd_out_valid == 8'hff)
        else $error("siso_boundary: tiles disagree on fbd_out_valid");
      assert (!(bnd_event && bnd_tags_empty))
        else $error("siso_boundary: bnd_out with no pass tag");
      assert (!(fbd_event && fbd_tags_empty))
        else $error("siso_boundary: fbd_out with no pass tag");
      assert (!(run_spine_en && start_pulse && (bnd_tags_full || fbd_tags_full)))
        else $error("siso_boundary: pass tag queue full");
    end
  end

endmodule
