// A priori port, slot expectation and a priori memory of the two frame slots.
module siso_apriori_feeder (
  input  logic        clk,
  input  logic        rst,
  input  logic        run_en,
  input  logic        scan_en,

  input  logic        apr_valid,
  output logic        apr_ready,
  input  logic        apr_slot,
  input  logic [47:0] apr_data,

  input  logic [1:0]  apriori_wait,
  output logic [1:0]  apriori_done,
  output logic        slot_error,

  input  logic        read_valid,
  input  logic        read_slot,
  input  logic [8:0]  read_step,
  output logic [47:0] apriori_word
);

  // Slots that wait for a priori, in the order they began waiting.
  logic        head_valid_q;
  logic        head_slot_q;
  logic        second_valid_q;
  logic        second_slot_q;
  logic        ready_q;
  logic [8:0]  count_q;
  logic        write_valid_q;
  logic        write_slot_q;
  logic [8:0]  write_step_q;
  logic [47:0] write_data_q;

  logic        take;
  logic        match;
  logic        accept;
  logic        last;
  logic        push;
  logic        push_slot;
  logic        head_valid_d;
  logic        head_slot_d;
  logic        second_valid_d;
  logic        second_slot_d;

  assign apr_ready = ready_q;

  // QUEUE UPDATE
  always_comb begin
    take = apr_valid && ready_q;
    match = apr_slot == head_slot_q;
    accept = take && match;
    last = accept && count_q == 9'd511;
    push = apriori_wait != 2'b00;
    push_slot = apriori_wait[1];
    head_valid_d = head_valid_q;
    head_slot_d = head_slot_q;
    second_valid_d = second_valid_q;
    second_slot_d = second_slot_q;
    if (last) begin
      head_valid_d = second_valid_q || push;
      head_slot_d = second_valid_q ? second_slot_q : push_slot;
      second_valid_d = second_valid_q && push;
      second_slot_d = push_slot;
    end else if (push && head_valid_q) begin
      second_valid_d = 1'b1;
      second_slot_d = push_slot;
    end else if (push) begin
      head_valid_d = 1'b1;
      head_slot_d = push_slot;
    end
  end

  // PORT CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      head_slot_q <= 1'b0;
      second_valid_q <= 1'b0;
      second_slot_q <= 1'b0;
      ready_q <= 1'b0;
      write_valid_q <= 1'b0;
      apriori_done <= 2'b00;
      slot_error <= 1'b0;
    end else begin
      head_valid_q <= head_valid_d;
      head_slot_q <= head_slot_d;
      second_valid_q <= second_valid_d;
      second_slot_q <= second_slot_d;
      ready_q <= head_valid_d;
      write_valid_q <= accept;
      apriori_done[0] <= last && !head_slot_q;
      apriori_done[1] <= last && head_slot_q;
      slot_error <= take && !match;
    end
  end

  // BEAT COUNT
  // The port inputs reach only the clock gate, which keeps the incrementer
  // off their paths.
  logic count_clk;

  siso_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (accept || rst),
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
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_slot_q <= head_slot_q;
    write_step_q <= count_q;
    write_data_q <= apr_data;
  end

  // MEMORY
  siso_step_memory #(
    .WIDTH (48)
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
    .word_q      (apriori_word)
  );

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
      assert (!(push && second_valid_q && !last))
        else $error("siso_apriori_feeder: a third slot began waiting");
    end
  end

endmodule
