// Sample port and sample memory of the two frame slots.
module siso_sample_feeder (
  input  logic        clk,
  input  logic        rst,
  input  logic        run_en,
  input  logic        scan_en,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,

  input  logic [1:0]  slot_empty,
  output logic [1:0]  frame_start,
  output logic [1:0]  frame_done,

  input  logic        read_valid,
  input  logic        read_slot,
  input  logic [8:0]  read_step,
  output logic [63:0] sample_word
);

  logic        ready_q;
  logic        loading_q;
  logic        frame_slot_q;
  logic [8:0]  count_q;
  logic [1:0]  empty_q;
  logic        write_valid_q;
  logic        write_slot_q;
  logic [8:0]  write_step_q;
  logic [63:0] write_data_q;
  logic        take;
  logic        last;

  assign take = smp_valid && ready_q;
  assign last = take && count_q == 9'd511;
  assign smp_ready = ready_q;

  // PORT CONTROL
  // The empty flags lag the sequencer by two edges. That only delays the
  // ready, since no other unit fills a slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      loading_q <= 1'b0;
      frame_slot_q <= 1'b0;
      empty_q <= 2'b00;
      write_valid_q <= 1'b0;
      frame_start <= 2'b00;
      frame_done <= 2'b00;
    end else begin
      empty_q <= slot_empty;
      loading_q <= (loading_q || take) && !last;
      frame_slot_q <= frame_slot_q ^ last;
      if (last) begin
        ready_q <= empty_q[!frame_slot_q];
      end else begin
        ready_q <= loading_q || take || empty_q[frame_slot_q];
      end
      write_valid_q <= take;
      frame_start[0] <= take && count_q == 9'd0 && !frame_slot_q;
      frame_start[1] <= take && count_q == 9'd0 && frame_slot_q;
      frame_done[0] <= last && !frame_slot_q;
      frame_done[1] <= last && frame_slot_q;
    end
  end

  // BEAT COUNT
  // The port inputs reach only the clock gate, which keeps the incrementer
  // off their paths.
  logic count_clk;

  siso_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_q <= 9'd0;
    end else begin
      count_q <= count_q + 9'd1;
    end
  end

  // PORT REGISTER
  logic data_clk;

  siso_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_slot_q <= frame_slot_q;
    write_step_q <= count_q;
    write_data_q <= smp_data;
  end

  // MEMORY
  siso_step_memory #(
    .WIDTH (64)
  ) u_memory (
    .clk         (clk),
    .rst         (rst),
    .run_en      (run_en),
    .scan_en     (scan_en),
    .write_valid (write_valid_q),
    .write_slot  (write_slot_q),
    .write_step  (write_step_q),
    .write_data  (write_data_q),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_step   (read_step),
    .word_q      (sample_word)
  );

endmodule
