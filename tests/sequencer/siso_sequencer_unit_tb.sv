// Unit testbench of the sequencer's slot choice when both slots have a ready pass.
`timescale 1ns/1ps

module siso_sequencer_unit_tb;

  parameter int WINDOW = 24;

  localparam int WINDOWS      = (512 + WINDOW - 1) / WINDOW;
  localparam int WAIT_APRIORI = 3'd4;
  localparam int TIMEOUT      = 40 * 512;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic         rst;
  logic         run_en;
  logic [1:0]   frame_start;
  logic [1:0]   frame_done;
  logic [1:0]   apriori_done;
  logic [1:0]   table_arrived;
  logic [2:0]   slot_state [2];
  logic         start_pulse;
  logic         start_slot;
  logic [1:0]   start_pass;

  siso_sequencer #(
    .WINDOW (WINDOW)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .run_en           (run_en),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .apriori_done     (apriori_done),
    .table_arrived    (table_arrived),
    .pending_table0   (143'h0),
    .pending_table1   (143'h1),
    .slot_state0      (slot_state[0]),
    .slot_state1      (slot_state[1]),
    .slot_empty       (),
    .apriori_wait     (),
    .have_tables      (),
    .issue_valid      (),
    .issue_first      (),
    .issue_slot       (),
    .issue_pass       (),
    .issue_step       (),
    .launch_table     (),
    .boundary_read    (),
    .boundary_release (),
    .boundary_last    (),
    .boundary_slot    (),
    .boundary_word    (),
    .start_pulse      (start_pulse),
    .start_slot       (start_slot),
    .start_pass       (start_pass)
  );

  int errors = 0;
  int stall_percent = 0;
  int seed = 1;

  // START LOG
  // Every pass start, as (slot, pass), in order.
  int starts_slot [$];
  int starts_pass [$];

  always @(posedge clk) begin
    if (!rst && run_en && start_pulse) begin
      starts_slot.push_back(int'(start_slot));
      starts_pass.push_back(int'(start_pass));
    end
  end

  // Stalls hold every sequencer event; the port events below are given at
  // any edge, as the top gives them.
  always @(posedge clk) begin
    run_en <= rst || ($urandom_range(99) >= stall_percent);
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_both_apriori();
    for (int c = 0; c < TIMEOUT; c++) begin
      if (slot_state[0] == 3'(WAIT_APRIORI) && slot_state[1] == 3'(WAIT_APRIORI)) return;
      step();
    end
    $display("ERROR: timed out waiting for both slots to wait for a priori");
    errors++;
  endtask

  task automatic load(int slot);
    frame_start[slot] = 1'b1;
    step();
    frame_start[slot] = 1'b0;
    step(3);
    frame_done[slot] = 1'b1;
    step();
    frame_done[slot] = 1'b0;
  endtask

  task automatic wait_starts(int count);
    for (int c = 0; c < TIMEOUT && starts_slot.size() < count; c++) step();
    if (starts_slot.size() < count) begin
      $display("ERROR: %0d pass starts seen, %0d expected", starts_slot.size(), count);
      errors++;
    end
  endtask

  // CASE
  // Pass 1 runs the first slot alone and the other once the first has
  // started. Both slots then wait for a priori, which returns to both in one
  // cycle, offset cycles after both began to wait. The tie must go to the
  // slot that did not run last, so passes 2 and 3 start in the order of
  // pass 1 at every phase of the period that the offsets reach.
  task automatic run_case(int first, int offset);
    int expected_slot [6];
    int expected_pass [6];
    int other;
    other = 1 - first;
    starts_slot.delete();
    starts_pass.delete();
    rst = 1'b1;
    frame_start = '0;
    frame_done = '0;
    apriori_done = '0;
    table_arrived = '0;
    step(6);
    rst = 1'b0;
    step(2);
    table_arrived = 2'b11;
    step();
    table_arrived = 2'b00;

    // Pass 1: one slot alone, the other once the first has started.
    load(first);
    wait_starts(1);
    load(other);
    wait_starts(2);

    // Passes 2 and 3: both slots wait for a priori, which returns for both
    // in one cycle.
    for (int pass = 2; pass <= 3; pass++) begin
      wait_both_apriori();
      step(offset);
      apriori_done = 2'b11;
      step();
      apriori_done = 2'b00;
      wait_starts(2 * pass);
    end
    // The last pass finishes, so that no start is left out.
    step(2 * 512);

    for (int pass = 1; pass <= 3; pass++) begin
      expected_slot[2 * pass - 2] = first;
      expected_slot[2 * pass - 1] = other;
      expected_pass[2 * pass - 2] = pass;
      expected_pass[2 * pass - 1] = pass;
    end
    if (starts_slot.size() != 6) begin
      $display("ERROR: first %0d offset %0d: %0d pass starts, expected 6", first, offset, starts_slot.size());
      errors++;
    end
    for (int k = 0; k < 6 && k < starts_slot.size(); k++) begin
      if (starts_slot[k] != expected_slot[k] || starts_pass[k] != expected_pass[k]) begin
        $display("ERROR: first %0d offset %0d: start %0d is slot %0d pass %0d, expected slot %0d pass %0d",
                 first, offset, k, starts_slot[k], starts_pass[k], expected_slot[k], expected_pass[k]);
        errors++;
      end
    end
  endtask

  int cases = 0;

  initial begin
    int offsets;
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    offsets = 2 * WINDOW;
    void'($value$plusargs("offsets=%d", offsets));
    void'($urandom(seed));
    $display("siso_sequencer_unit_tb: window %0d, offsets 0 to %0d, stall %0d%%, seed %0d", WINDOW, offsets - 1,
             stall_percent, seed);
    for (int first = 0; first < 2; first++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        run_case(first, offset);
        cases++;
      end
    end
    $display("FIGURE cases %0d", cases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("sequencer unit bench failed");
    end
    $finish;
  end

endmodule
