// Unit testbench of eight tiles side by side, fed the way the top feeds them and checked against the model.
`timescale 1ns/1ps

module siso_tile_unit_tb;

  parameter int WINDOW = 16;
  // Register stages of the tile's BMU: 4 in 1.0 and 1.1, 5 in the 1 GHz
  // grade, whose every output leaves one cycle later.
  parameter int BMU_DEPTH = 4;

  localparam int TILES      = 8;
  localparam int STEPS      = 512;
  localparam int WINDOWS    = (STEPS + WINDOW - 1) / WINDOW;
  localparam int MAX_PASSES = 8;
  localparam int MAX_CYCLES = 32768;
  localparam int NONE       = 255;

  // Active edges from the one that samples a step to the one at which the
  // bench sees its LLR, that is the tile's latency of 2 W + 8 plus one. The
  // final alpha is seen 6 edges after step 511, and beta at the start of a
  // window of n steps W + n + 5 edges after the window's first step. Each
  // BMU stage beyond four adds one edge to all three.
  localparam int EXTRA_STAGES    = BMU_DEPTH - 4;
  localparam int CAPTURE_LATENCY = 2 * WINDOW + 9 + EXTRA_STAGES;
  localparam int FORWARD_LATENCY = 6 + EXTRA_STAGES;
  localparam int BETA_LATENCY    = 5 + EXTRA_STAGES;

  // VECTORS
  logic [31:0]  counts [2];
  logic [31:0]  cycle_plan [MAX_CYCLES];
  logic [15:0]  pass_info [MAX_PASSES];
  logic [139:0] pass_table [MAX_PASSES];
  logic [63:0]  samples [MAX_PASSES * STEPS];
  logic [47:0]  apriori [MAX_PASSES * STEPS];
  logic [47:0]  expect_llr [MAX_PASSES * STEPS];
  logic [79:0]  expect_bnd [MAX_PASSES * WINDOWS * TILES];
  logic [79:0]  expect_fbd [MAX_PASSES * TILES];

  string vectors;
  int    stall_percent;
  int    seed;
  int    plan_cycles;
  int    pass_count;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL no +vectors=DIR given");
      $finish;
    end
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/cycle_plan.hex"}, cycle_plan);
    $readmemh({vectors, "/pass_info.hex"}, pass_info);
    $readmemh({vectors, "/pass_table.hex"}, pass_table);
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/apriori.hex"}, apriori);
    $readmemh({vectors, "/expect_llr.hex"}, expect_llr);
    $readmemh({vectors, "/expect_bnd.hex"}, expect_bnd);
    $readmemh({vectors, "/expect_fbd.hex"}, expect_fbd);
    plan_cycles = counts[0];
    pass_count  = counts[1];
    if (plan_cycles < 1 || plan_cycles > MAX_CYCLES || pass_count < 1 || pass_count > MAX_PASSES) begin
      $display("BENCH FAIL vectors in %s unreadable (%0d cycles, %0d passes)", vectors, plan_cycles, pass_count);
      $finish;
    end
    void'($urandom(seed));
  end

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic run = 1'b1;

  always #0.5 clk = !clk;

  // TILES
  logic               stp_valid;
  logic               stp_first;
  logic               stp_pass1;
  logic [2:0]         stp_scale;
  logic [139:0]       bc_table;
  logic               bnd_in_valid;
  logic [7:0]         stp_sample [TILES];
  logic [5:0]         stp_apriori [TILES];
  logic [79:0]        fbd_in [TILES];
  logic [79:0]        bnd_in [TILES];
  logic [79:0]        bnd_out [TILES];
  logic [TILES-1:0]   bnd_out_valid;
  logic [79:0]        fbd_out [TILES];
  logic [TILES-1:0]   fbd_out_valid;
  logic [TILES-1:0]   llr_valid;
  logic [5:0]         llr_data [TILES];
  logic [4:0]         scan_out [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    siso_tile #(
      .WINDOW (WINDOW)
    ) u_tile (
      .clk           (clk),
      .rst           (rst),
      .run           (run),
      .stp_valid     (stp_valid),
      .stp_first     (stp_first),
      .stp_pass1     (stp_pass1),
      .stp_sample    (stp_sample[t]),
      .stp_apriori   (stp_apriori[t]),
      .stp_scale     (stp_scale),
      .bc_table      (bc_table),
      .fbd_in        (fbd_in[t]),
      .bnd_in        (bnd_in[t]),
      .bnd_in_valid  (bnd_in_valid),
      .bnd_out       (bnd_out[t]),
      .bnd_out_valid (bnd_out_valid[t]),
      .fbd_out       (fbd_out[t]),
      .fbd_out_valid (fbd_out_valid[t]),
      .llr_valid     (llr_valid[t]),
      .llr_data      (llr_data[t]),
      .scan_en       (1'b0),
      .scan_in       (5'd0),
      .scan_out      (scan_out[t])
    );
  end

  // TOP STAND-IN
  // The bench keeps its own registered copy of run, as the top does, and moves
  // the step stream and takes the outputs only at active edges.
  logic run_q = 1'b0;
  logic started = 1'b0;
  int   plan_index = 0;
  int   active_edges = 0;
  int   reset_cycles = 0;
  int   sample_edge [MAX_PASSES * STEPS];
  logic [79:0] fbd_got [MAX_PASSES * TILES];
  logic [79:0] bnd_got [MAX_PASSES * WINDOWS * TILES];
  int   fbd_count [TILES];
  int   bnd_count [TILES];
  int   llr_count [TILES];
  int   errors = 0;
  int   latency_seen = -1;

  function automatic logic [79:0] random_vector();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // The lookups below have no side effects: some simulators evaluate a call
  // also where its result is not used.
  function automatic logic forward_ready(int pass_index, int tile);
    int previous;
    previous = int'(pass_info[pass_index][15:8]);
    return pass_info[pass_index][1:0] == 2'd1 || tile == 0 || (previous != NONE && fbd_count[tile - 1] > previous);
  endfunction

  function automatic logic [79:0] forward_start(int pass_index, int tile);
    int previous;
    previous = int'(pass_info[pass_index][15:8]);
    if (pass_info[pass_index][1:0] == 2'd1)
      return random_vector();
    if (tile == 0 || previous == NONE)
      return 80'd0;
    return fbd_got[previous * TILES + tile - 1];
  endfunction

  function automatic logic backward_ready(int pass_index, int window, int tile);
    int previous;
    previous = int'(pass_info[pass_index][15:8]);
    if (window == WINDOWS - 1 && tile == TILES - 1)
      return 1'b1;
    if (previous == NONE)
      return 1'b0;
    if (window == WINDOWS - 1)
      return bnd_count[tile + 1] > previous * WINDOWS;
    return bnd_count[tile] > previous * WINDOWS + window + 1;
  endfunction

  function automatic logic [79:0] backward_start(int pass_index, int window, int tile);
    int previous;
    previous = int'(pass_info[pass_index][15:8]);
    if ((window == WINDOWS - 1 && tile == TILES - 1) || previous == NONE)
      return 80'd0;
    if (window == WINDOWS - 1)
      return bnd_got[(previous * WINDOWS) * TILES + tile + 1];
    return bnd_got[(previous * WINDOWS + window + 1) * TILES + tile];
  endfunction

  always @(posedge clk) begin
    run_q <= run;
    if (rst) begin
      reset_cycles <= reset_cycles + 1;
      stp_valid    <= 1'b0;
      stp_first    <= 1'b0;
      bnd_in_valid <= 1'b0;
    end else if (!started) begin
      started <= 1'b1;
    end else if (run_q && plan_index < plan_cycles) begin
      logic [31:0] plan;
      int          pass_index;
      int          step;
      int          window;

      plan       = cycle_plan[plan_index];
      pass_index = int'(plan[15:8]);
      step       = int'(plan[24:16]);
      window     = int'(plan[7:3]);
      plan_index <= plan_index + 1;

      stp_valid <= plan[0];
      stp_first <= plan[1];
      if (plan[1]) begin
        stp_pass1 <= pass_info[pass_index][1:0] == 2'd1;
        stp_scale <= pass_info[pass_index][5:3];
        bc_table  <= pass_table[pass_index];
        for (int t = 0; t < TILES; t++) begin
          if (!forward_ready(pass_index, t)) begin
            $display("BENCH FAIL pass %0d tile %0d starts before its forward metrics exist", pass_index, t);
            errors++;
          end
          fbd_in[t] <= forward_start(pass_index, t);
        end
      end else begin
        stp_pass1 <= 1'($urandom());
        stp_scale <= 3'($urandom());
        bc_table  <= {random_vector(), random_vector()};
        for (int t = 0; t < TILES; t++)
          fbd_in[t] <= random_vector();
      end

      for (int t = 0; t < TILES; t++) begin
        if (plan[0]) begin
          stp_sample[t]  <= samples[pass_index * STEPS + step][8*t +: 8];
          stp_apriori[t] <= apriori[pass_index * STEPS + step][6*t +: 6];
        end else begin
          stp_sample[t]  <= 8'($urandom());
          stp_apriori[t] <= 6'($urandom());
        end
      end
      if (plan[0])
        sample_edge[pass_index * STEPS + step] <= active_edges + 1;

      bnd_in_valid <= plan[2];
      for (int t = 0; t < TILES; t++) begin
        if (plan[2]) begin
          if (!backward_ready(pass_index, window, t)) begin
            $display("BENCH FAIL pass %0d window %0d tile %0d starts before its boundary exists",
                     pass_index, window, t);
            errors++;
          end
          bnd_in[t] <= backward_start(pass_index, window, t);
        end else
          bnd_in[t] <= random_vector();
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst && run_q) begin
      active_edges <= active_edges + 1;
      for (int t = 0; t < TILES; t++) begin
        if (llr_valid[t]) begin
          int index;
          index = llr_count[t];
          if (index >= pass_count * STEPS) begin
            $display("BENCH FAIL tile %0d gives LLR %0d beyond the last pass", t, index);
            errors++;
          end else begin
            if ($signed(llr_data[t]) != $signed(expect_llr[index][6*t +: 6])) begin
              if (errors < 20)
                $display("mismatch: pass %0d tile %0d step %0d LLR %0d, model %0d", index / STEPS, t,
                         index % STEPS, $signed(llr_data[t]), $signed(expect_llr[index][6*t +: 6]));
              errors++;
            end
            if (active_edges - sample_edge[index] != CAPTURE_LATENCY) begin
              if (errors < 20)
                $display("mismatch: pass %0d tile %0d step %0d LLR after %0d active edges, expected %0d",
                         index / STEPS, t, index % STEPS, active_edges - sample_edge[index], CAPTURE_LATENCY);
              errors++;
            end
            latency_seen = active_edges - sample_edge[index];
          end
          llr_count[t] <= index + 1;
        end

        if (bnd_out_valid[t]) begin
          int index;
          index = bnd_count[t];
          if (index >= pass_count * WINDOWS) begin
            $display("BENCH FAIL tile %0d gives boundary %0d beyond the last pass", t, index);
            errors++;
          end else begin
            int first_step;
            int length;
            first_step = (index % WINDOWS) * WINDOW;
            length     = (STEPS - first_step < WINDOW) ? STEPS - first_step : WINDOW;
            if (active_edges - sample_edge[(index / WINDOWS) * STEPS + first_step] != WINDOW + length + BETA_LATENCY) begin
              if (errors < 20)
                $display("mismatch: pass %0d tile %0d window %0d beta after %0d active edges, expected %0d",
                         index / WINDOWS, t, index % WINDOWS,
                         active_edges - sample_edge[(index / WINDOWS) * STEPS + first_step], WINDOW + length + BETA_LATENCY);
              errors++;
            end
            bnd_got[index * TILES + t] <= bnd_out[t];
            if (bnd_out[t] !== expect_bnd[index * TILES + t]) begin
              if (errors < 20)
                $display("mismatch: pass %0d tile %0d window %0d beta %h, model %h", index / WINDOWS, t,
                         index % WINDOWS, bnd_out[t], expect_bnd[index * TILES + t]);
              errors++;
            end
          end
          bnd_count[t] <= index + 1;
        end

        if (fbd_out_valid[t]) begin
          int index;
          index = fbd_count[t];
          if (index >= pass_count) begin
            $display("BENCH FAIL tile %0d gives final alpha %0d beyond the last pass", t, index);
            errors++;
          end else begin
            if (active_edges - sample_edge[index * STEPS + STEPS - 1] != FORWARD_LATENCY) begin
              if (errors < 20)
                $display("mismatch: pass %0d tile %0d final alpha after %0d active edges, expected %0d", index, t,
                         active_edges - sample_edge[index * STEPS + STEPS - 1], FORWARD_LATENCY);
              errors++;
            end
            fbd_got[index * TILES + t] <= fbd_out[t];
            if (fbd_out[t] !== expect_fbd[index * TILES + t]) begin
              if (errors < 20)
                $display("mismatch: pass %0d tile %0d final alpha %h, model %h", index, t, fbd_out[t],
                         expect_fbd[index * TILES + t]);
              errors++;
            end
          end
          fbd_count[t] <= index + 1;
        end
      end
    end
  end

  // Outputs may change only at active edges.
  logic [TILES-1:0] held_llr_valid;
  logic [5:0]       held_llr_data [TILES];
  logic [TILES-1:0] held_bnd_out_valid;
  logic [TILES-1:0] held_fbd_out_valid;
  logic             held_run_q = 1'b1;

  always @(posedge clk) begin
    if (!rst && !held_run_q) begin
      for (int t = 0; t < TILES; t++) begin
        if (llr_valid[t] !== held_llr_valid[t] || llr_data[t] !== held_llr_data[t]
            || bnd_out_valid[t] !== held_bnd_out_valid[t] || fbd_out_valid[t] !== held_fbd_out_valid[t]) begin
          if (errors < 20)
            $display("mismatch: tile %0d output changed at an edge without run", t);
          errors++;
        end
      end
    end
    held_run_q         <= run_q;
    held_llr_valid     <= llr_valid;
    held_bnd_out_valid <= bnd_out_valid;
    held_fbd_out_valid <= fbd_out_valid;
    for (int t = 0; t < TILES; t++)
      held_llr_data[t] <= llr_data[t];
  end

  // STALLS
  // run falls at random for one to six cycles at a time.
  int stall_left = 0;

  always @(posedge clk) begin
    if (rst || stall_percent == 0) begin
      run <= 1'b1;
    end else if (stall_left > 0) begin
      run        <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(99) < stall_percent) begin
      run        <= 1'b0;
      stall_left <= $urandom_range(5);
    end else begin
      run <= 1'b1;
    end
  end

  // END
  initial begin
    for (int t = 0; t < TILES; t++) begin
      fbd_count[t] = 0;
      bnd_count[t] = 0;
      llr_count[t] = 0;
    end
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    wait (plan_index == plan_cycles);
    repeat (8) @(posedge clk);
    for (int t = 0; t < TILES; t++) begin
      if (llr_count[t] != pass_count * STEPS || bnd_count[t] != pass_count * WINDOWS || fbd_count[t] != pass_count) begin
        $display("mismatch: tile %0d gave %0d LLRs, %0d boundaries and %0d final alphas, expected %0d, %0d and %0d",
                 t, llr_count[t], bnd_count[t], fbd_count[t], pass_count * STEPS, pass_count * WINDOWS, pass_count);
        errors++;
      end
    end
    $display("FIGURE tile_latency_cycles %0d", latency_seen - 1);
    $display("FIGURE active_edges %0d", active_edges);
    if (errors == 0)
      $display("BENCH PASS window %0d, %0d passes, stall %0d%%", WINDOW, pass_count, stall_percent);
    else
      $display("BENCH FAIL window %0d, %0d errors", WINDOW, errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
