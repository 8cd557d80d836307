// Pass sequencer: slot states, periods, windows, step issue and table launch.
module siso_sequencer #(
  parameter int WINDOW = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run_en,
  input  logic         scan_en,

  input  logic [1:0]   frame_start,
  input  logic [1:0]   frame_done,
  input  logic [1:0]   apriori_done,
  input  logic [1:0]   table_arrived,
  input  logic [142:0] pending_table0,
  input  logic [142:0] pending_table1,

  output logic [2:0]   slot_state0,
  output logic [2:0]   slot_state1,
  output logic [1:0]   slot_empty,
  output logic [1:0]   apriori_wait,
  output logic         have_tables,

  output logic         issue_valid,
  output logic         issue_first,
  output logic         issue_slot,
  output logic [1:0]   issue_pass,
  output logic [8:0]   issue_step,
  output logic [142:0] launch_table,

  output logic         boundary_read,
  output logic         boundary_release,
  output logic         boundary_last,
  output logic         boundary_slot,
  output logic [4:0]   boundary_word,

  output logic         start_pulse,
  output logic         start_slot,
  output logic [1:0]   start_pass
);

  localparam int WINDOWS = (512 + WINDOW - 1) / WINDOW;

  // Active edges from the issue register or the boundary strobe to the edge at
  // which a tile samples it, and to the capture of a step's word in the
  // feeders. The macros of a finished pass are free from the capture on.
  localparam int ISSUE_TO_TILE = 5;
  localparam int STROBE_TO_TILE = 3;
  localparam int ISSUE_TO_CAPTURE = 3;

  // Periods are counted from the core reset. The tiles leave reset at the same
  // edge as this counter and sample a step ISSUE_TO_TILE edges after its issue,
  // so the phase starts at ISSUE_TO_TILE - 1.
  localparam logic [4:0] PHASE_AT_RESET = 5'((ISSUE_TO_TILE - 1) % WINDOW);
  localparam logic [4:0] LAST_PHASE = 5'(WINDOW - 1);
  localparam logic [4:0] LAST_WINDOW = 5'(WINDOWS - 1);

  // The tiles see bnd_in_valid in cycle WINDOW/2 of the forward period,
  // away from both backward window starts.
  localparam logic [4:0] STROBE_PHASE = 5'(WINDOW / 2 + ISSUE_TO_TILE - STROBE_TO_TILE - 1);

  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] RUNNING = 3'd3;
  localparam logic [2:0] APRIORI = 3'd4;

  logic [4:0] phase_q;
  logic       pass_on_q;
  logic       pass_slot_q;
  logic [1:0] pass_number_q;
  logic [4:0] window_q;
  logic [8:0] step_q;
  logic       step_done_q;
  logic       last_slot_q;
  logic [ISSUE_TO_CAPTURE-1:0] finish_q;
  logic       finish_slot_q;
  logic       finish_pass3_q;

  logic [1:0][2:0] state_q;
  logic [1:0][1:0] next_pass_q;
  logic [1:0]      have_table_q;
  logic            plan_valid_q;
  logic            plan_slot_q;
  logic [1:0]      plan_pass_q;
  logic [142:0]    active_table0_q;
  logic [142:0]    active_table1_q;

  logic       new_period;
  logic       final_window;
  logic       forward_free;
  logic [1:0] ready;
  logic       pick_valid;
  logic       pick_slot;
  logic [1:0] pick_pass;
  logic       plan_pass1;
  logic       begin_pass;
  logic       keep_pass;
  logic       issue;
  logic [8:0] step_now;
  logic       last_issue;
  logic       strobe;
  logic       finish;

  // PASS DECISION
  // The choice is registered one edge ahead, because its select fans out to
  // the 143-bit launch register. It cannot go stale, since a slot leaves READY
  // only by starting.
  always_comb begin
    new_period = phase_q == LAST_PHASE;
    final_window = window_q == LAST_WINDOW;
    forward_free = !pass_on_q || final_window;
    ready[0] = state_q[0] == READY;
    ready[1] = state_q[1] == READY;
    pick_valid = ready != 2'b00 && have_table_q == 2'b11;
    pick_slot = ready == 2'b11 ? !last_slot_q : ready[1];
    pick_pass = next_pass_q[pick_slot];
    plan_pass1 = plan_pass_q == 2'd1;
    begin_pass = new_period && forward_free && plan_valid_q;
    keep_pass = pass_on_q && !(new_period && final_window);
    issue = begin_pass || (keep_pass && !step_done_q);
    step_now = begin_pass ? 9'd0 : step_q;
    last_issue = issue && step_now == 9'd511;
    strobe = pass_on_q && phase_q == STROBE_PHASE;
    finish = run_en && finish_q[ISSUE_TO_CAPTURE-1];
  end

  // PERIOD AND ISSUE
  logic issue_clk;

  siso_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (run_en || rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      phase_q <= PHASE_AT_RESET;
      pass_on_q <= 1'b0;
      window_q <= 5'd0;
      step_q <= 9'd0;
      step_done_q <= 1'b0;
      last_slot_q <= 1'b1;
      plan_valid_q <= 1'b0;
      finish_q <= '0;
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      boundary_read <= 1'b0;
      boundary_release <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      phase_q <= new_period ? 5'd0 : phase_q + 5'd1;
      pass_on_q <= begin_pass || keep_pass;
      if (begin_pass) begin
        window_q <= 5'd0;
      end else if (keep_pass && new_period) begin
        window_q <= window_q + 5'd1;
      end
      if (issue) begin
        step_q <= step_now + 9'd1;
      end
      if (begin_pass) begin
        step_done_q <= 1'b0;
      end else if (last_issue) begin
        step_done_q <= 1'b1;
      end
      if (begin_pass) begin
        last_slot_q <= plan_slot_q;
      end
      plan_valid_q <= pick_valid;
      finish_q <= {finish_q[ISSUE_TO_CAPTURE-2:0], last_issue};
      issue_valid <= issue;
      issue_first <= begin_pass;
      boundary_read <= strobe && pass_number_q != 2'd1;
      boundary_release <= strobe && final_window;
      start_pulse <= begin_pass;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (begin_pass) begin
      pass_slot_q <= plan_slot_q;
      pass_number_q <= plan_pass_q;
    end
    if (last_issue) begin
      finish_slot_q <= pass_slot_q;
      finish_pass3_q <= pass_number_q == 2'd3;
    end
    issue_slot <= begin_pass ? plan_slot_q : pass_slot_q;
    issue_pass <= begin_pass ? plan_pass_q : pass_number_q;
    issue_step <= step_now;
    boundary_last <= final_window;
    boundary_slot <= pass_slot_q;
    boundary_word <= final_window ? 5'd0 : window_q + 5'd1;
    start_slot <= plan_slot_q;
    start_pass <= plan_pass_q;
    plan_slot_q <= pick_slot;
    plan_pass_q <= pick_pass;
  end

  // SLOT STATES
  // Port events arrive at any edge. Sequencer events are taken at active
  // edges only, since their registers hold through a stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= {EMPTY, EMPTY};
      next_pass_q <= {2'd1, 2'd1};
      have_table_q <= 2'b00;
      apriori_wait <= 2'b00;
      slot_empty <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (state_q[s])
          EMPTY: begin
            if (frame_start[s]) begin
              state_q[s] <= LOADING;
            end
          end
          LOADING: begin
            if (frame_done[s]) begin
              state_q[s] <= READY;
            end
          end
          READY: begin
            if (run_en && begin_pass && plan_slot_q == 1'(s)) begin
              state_q[s] <= RUNNING;
              next_pass_q[s] <= plan_pass_q == 2'd3 ? 2'd1 : plan_pass_q + 2'd1;
            end
          end
          RUNNING: begin
            if (finish && finish_slot_q == 1'(s)) begin
              state_q[s] <= finish_pass3_q ? EMPTY : APRIORI;
            end
          end
          APRIORI: begin
            if (apriori_done[s]) begin
              state_q[s] <= READY;
            end
          end
          default: begin
            state_q[s] <= EMPTY;
          end
        endcase
        apriori_wait[s] <= finish && finish_slot_q == 1'(s) && !finish_pass3_q;
        slot_empty[s] <= state_q[s] == EMPTY;
        if (table_arrived[s]) begin
          have_table_q[s] <= 1'b1;
        end
      end
    end
  end

  assign slot_state0 = state_q[0];
  assign slot_state1 = state_q[1];
  assign have_tables = have_table_q == 2'b11;

  // TABLE ACTIVATION
  logic active0_clk;
  logic active1_clk;
  logic launch_clk;

  siso_clock_gate u_gate_active0 (
    .clk         (clk),
    .enable      (run_en && begin_pass && !plan_slot_q && plan_pass1),
    .test_enable (scan_en),
    .gated_clk   (active0_clk)
  );

  siso_clock_gate u_gate_active1 (
    .clk         (clk),
    .enable      (run_en && begin_pass && plan_slot_q && plan_pass1),
    .test_enable (scan_en),
    .gated_clk   (active1_clk)
  );

  siso_clock_gate u_gate_launch (
    .clk         (clk),
    .enable      (run_en && begin_pass),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge active0_clk) begin
    active_table0_q <= pending_table0;
  end

  always_ff @(posedge active1_clk) begin
    active_table1_q <= pending_table1;
  end

  always_ff @(posedge launch_clk) begin
    case ({plan_slot_q, plan_pass1})
      2'b01: launch_table <= pending_table0;
      2'b11: launch_table <= pending_table1;
      2'b00: launch_table <= active_table0_q;
      default: launch_table <= active_table1_q;
    endcase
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
    if (checks_armed && !rst && run_en) begin
      if (issue_first) begin
        assert (issue_step == 9'd0 && phase_q == 5'd0)
          else $error("siso_sequencer: pass start off a period boundary");
      end
      if (begin_pass) begin
        assert (state_q[plan_slot_q] == READY)
          else $error("siso_sequencer: pass start on a slot that is not ready");
      end
    end
  end

endmodule
