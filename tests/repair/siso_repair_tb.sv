// Top-level testbench of the AHB reset response, the window length, table commits and table requests.
`timescale 1ns/1ps

module siso_repair_tb;

  localparam int BEATS    = 512;
  localparam int MAX_SENT = 64;

  // REGISTER MAP
  localparam logic [11:0] STATUS   = 12'h000;
  localparam logic [11:0] COMMIT   = 12'h004;
  localparam logic [11:0] UNMAPPED = 12'h014;
  localparam logic [11:0] TABLE0   = 12'h040;
  localparam logic [11:0] TABLE1   = 12'h060;

  localparam logic [1:0]  IDLE   = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;

  localparam logic [31:0] HAVE_TABLES = 32'h0000_0400;
  localparam logic [31:0] COMMIT_BUSY = 32'h0000_0300;

  // Bound on the time from the last reset to STATUS[10] reading 1.
  localparam int TABLE_BOUND_CYCLES = 2000;

  // PLUSARGS
  string test_name = "";
  string case_root = "";
  int    window    = siso_pkg::WINDOW;

  // CLOCKS
  // clk at 1.000 ns and hclk at 2.5 ns. Their edges repeat every 5 ns, so a
  // sweep that starts each trial at the same point of that pattern sees the
  // same phases in every run.
  logic   clk   = 1'b0;
  logic   hclk  = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  initial forever #0.5 clk = ~clk;

  initial begin
    #0.7071;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // FABRIC RESET PIN
  // The manager's hresetn starts at 0 without an edge, so hresetn first
  // comes up unknown and falls at 0.2 ns, before the first hclk edge at
  // 0.707 ns. The pin then follows the manager.
  wire  manager_hresetn;
  logic power_up         = 1'b1;
  logic power_up_hresetn = 1'bx;
  wire  hresetn          = power_up ? power_up_hresetn : manager_hresetn;

  initial begin
    #0.2;
    power_up_hresetn = 1'b0;
    #0.2;
    power_up = 1'b0;
  end

  // DUT
  logic        smp_valid = 1'b0;
  wire         smp_ready;
  logic [63:0] smp_data  = '0;
  logic        apr_valid = 1'b0;
  wire         apr_ready;
  logic        apr_slot  = 1'b0;
  logic [47:0] apr_data  = '0;
  wire         ext_valid;
  wire         ext_slot;
  wire  [1:0]  ext_pass;
  wire  [47:0] ext_data;
  wire         ahb_hsel;
  wire  [11:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [47:0] scan_out;

  // TOP_WINDOW builds the top with its WINDOW set from outside.
  siso_top
`ifdef TOP_WINDOW
    #(.WINDOW (`TOP_WINDOW))
`endif
  dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .apr_valid     (apr_valid),
    .apr_ready     (apr_ready),
    .apr_slot      (apr_slot),
    .apr_data      (apr_data),
    .ext_valid     (ext_valid),
    .ext_ready     (1'b1),
    .ext_slot      (ext_slot),
    .ext_pass      (ext_pass),
    .ext_data      (ext_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (48'b0),
    .scan_out      (scan_out)
  );

  tb_ahb_manager ahb (
    .hclk      (hclk),
    .hresetn   (manager_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR: %t %s", $realtime, message);
  endtask

  task automatic finish_bench();
    int total;
    total = errors + ahb.errors;
    if (total == 0) begin
      $display("BENCH PASS test=%s", test_name);
      $finish;
    end
    $display("BENCH FAIL test=%s: %0d errors", test_name, total);
    $fatal(1, "bench failed");
  endtask

  task automatic abort_bench(input string message);
    fail(message);
    finish_bench();
  endtask

  // CASE FILES
  // One case of the model: two tables and two frames, frame f computed with
  // table f.
  logic [159:0] case_table [2];
  logic [63:0]  case_smp [2 * BEATS];
  logic [47:0]  case_apr [2 * 2 * BEATS];     // passes 2 and 3
  logic [47:0]  case_ext [2 * 3 * BEATS];     // passes 1 to 3
  logic [63:0]  hex_buffer [BEATS];

  task automatic read_hex(input string path, input int lines);
    int          fd;
    int          count;
    string       line;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0)
      abort_bench($sformatf("cannot open %s", path));
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        if (count < BEATS)
          hex_buffer[count] = value;
        count++;
      end
    end
    $fclose(fd);
    if (count != lines)
      abort_bench($sformatf("%s holds %0d words, expected %0d", path, count, lines));
  endtask

  task automatic load_case(input string case_name);
    string folder;
    string base;
    if (case_root == "")
      abort_bench("no +case_root=FOLDER given");
    folder = $sformatf("%s/w%0d/%s", case_root, window, case_name);
    for (int t = 0; t < 2; t++) begin
      read_hex($sformatf("%s/table%0d.hex", folder, t), 5);
      for (int w = 0; w < 5; w++)
        case_table[t][32 * w +: 32] = hex_buffer[w][31:0];
    end
    for (int f = 0; f < 2; f++) begin
      base = $sformatf("%s/f%0d", folder, f);
      read_hex({base, "_smp.hex"}, BEATS);
      for (int k = 0; k < BEATS; k++)
        case_smp[f * BEATS + k] = hex_buffer[k];
      for (int p = 2; p <= 3; p++) begin
        read_hex($sformatf("%s_apr%0d.hex", base, p), BEATS);
        for (int k = 0; k < BEATS; k++)
          case_apr[(f * 2 + p - 2) * BEATS + k] = hex_buffer[k][47:0];
      end
      for (int p = 1; p <= 3; p++) begin
        read_hex($sformatf("%s_ext%0d.hex", base, p), BEATS);
        for (int k = 0; k < BEATS; k++)
          case_ext[(f * 3 + p - 1) * BEATS + k] = hex_buffer[k][47:0];
      end
    end
    $display("case %s: table 0 scale %0d, table 1 scale %0d", folder, case_table[0][140 +: 3],
             case_table[1][140 +: 3]);
  endtask

  // FRAMES
  // Every frame sent keeps its case frame, its slot and its progress.
  int   sent_case   [MAX_SENT];
  int   sent_slot   [MAX_SENT];
  int   sent_beats  [MAX_SENT];
  int   sent_output [MAX_SENT];
  logic sent_done   [MAX_SENT];
  int   sent_count = 0;

  int   front_queue [MAX_SENT];
  int   front_head = 0;
  int   front_tail = 0;
  int   front_beat = 0;
  int   frames_since_reset = 0;

  int   slot_queue [2][MAX_SENT];
  int   slot_head [2] = '{0, 0};
  int   slot_tail [2] = '{0, 0};
  int   output_pass [2] = '{1, 1};
  int   output_beat [2] = '{0, 0};

  int   job_frame [MAX_SENT];
  int   job_pass  [MAX_SENT];
  int   job_head = 0;
  int   job_tail = 0;
  int   apriori_beat = 0;

  int   mismatches = 0;

  task automatic flush_streams();
    for (int frame = 0; frame < sent_count; frame++)
      sent_done[frame] = 1'b1;
    front_head = front_tail;
    front_beat = 0;
    frames_since_reset = 0;
    for (int s = 0; s < 2; s++) begin
      slot_head[s] = slot_tail[s];
      output_pass[s] = 1;
      output_beat[s] = 0;
    end
    job_head = job_tail;
    apriori_beat = 0;
  endtask

  task automatic take_extrinsic();
    int s;
    int frame;
    int p;
    int k;
    logic [47:0] expected;
    s = ext_slot;
    if (slot_head[s] == slot_tail[s]) begin
      fail($sformatf("extrinsic beat for slot %0d with no frame in that slot", s));
      return;
    end
    frame = slot_queue[s][slot_head[s] % MAX_SENT];
    p = output_pass[s];
    k = output_beat[s];
    expected = case_ext[(sent_case[frame] * 3 + p - 1) * BEATS + k];
    if (ext_pass !== 2'(p) || ext_data !== expected) begin
      mismatches++;
      if (mismatches <= 8)
        fail($sformatf("frame %0d slot %0d pass %0d beat %0d: pass tag %0d, ext_data %012h, expected %012h",
                       frame, s, p, k, ext_pass, ext_data, expected));
    end
    sent_output[frame]++;
    output_beat[s]++;
    if (output_beat[s] == BEATS) begin
      output_beat[s] = 0;
      if (p < 3) begin
        job_frame[job_tail % MAX_SENT] = frame;
        job_pass[job_tail % MAX_SENT] = p + 1;
        job_tail++;
        output_pass[s] = p + 1;
      end else begin
        sent_done[frame] = 1'b1;
        slot_head[s]++;
        output_pass[s] = 1;
      end
    end
  endtask

  task automatic take_sample();
    int frame;
    frame = front_queue[front_head % MAX_SENT];
    if (front_beat == 0) begin
      sent_slot[frame] = frames_since_reset % 2;
      slot_queue[sent_slot[frame]][slot_tail[sent_slot[frame]] % MAX_SENT] = frame;
      slot_tail[sent_slot[frame]]++;
      frames_since_reset++;
    end
    sent_beats[frame]++;
    front_beat++;
    if (front_beat == BEATS) begin
      front_beat = 0;
      front_head++;
    end
  endtask

  task automatic take_apriori();
    apriori_beat++;
    if (apriori_beat == BEATS) begin
      apriori_beat = 0;
      job_head++;
    end
  endtask

  // The decoder returns the a priori of a pass once the pass before it has
  // left the block, and ext_ready stays high.
  always @(posedge clk) begin
    if (!rst_n) begin
      flush_streams();
      smp_valid <= 1'b0;
      apr_valid <= 1'b0;
    end else begin
      if (ext_valid === 1'b1)
        take_extrinsic();
      if (smp_valid && smp_ready === 1'b1)
        take_sample();
      if (apr_valid && apr_ready === 1'b1)
        take_apriori();

      if (front_head != front_tail) begin
        smp_valid <= 1'b1;
        smp_data  <= case_smp[sent_case[front_queue[front_head % MAX_SENT]] * BEATS + front_beat];
      end else begin
        smp_valid <= 1'b0;
      end
      if (job_head != job_tail) begin
        apr_valid <= 1'b1;
        apr_slot  <= sent_slot[job_frame[job_head % MAX_SENT]][0];
        apr_data  <= case_apr[(sent_case[job_frame[job_head % MAX_SENT]] * 2 + job_pass[job_head % MAX_SENT] - 2)
                              * BEATS + apriori_beat];
      end else begin
        apr_valid <= 1'b0;
      end
    end
  end

  // HELPERS
  task automatic tick();
    @(posedge clk);
    #0.01;
  endtask

  task automatic send_frame(input int case_frame, output int frame);
    if (sent_count >= MAX_SENT)
      abort_bench("too many frames");
    frame = sent_count;
    sent_count++;
    sent_case[frame] = case_frame;
    sent_slot[frame] = -1;
    sent_beats[frame] = 0;
    sent_output[frame] = 0;
    sent_done[frame] = 1'b0;
    front_queue[front_tail % MAX_SENT] = frame;
    front_tail++;
  endtask

  // A frame of three passes takes about 4,000 cycles alone.
  task automatic wait_frames(input int limit_cycles);
    longint start;
    logic   busy;
    start = cycle;
    busy = 1'b1;
    while (busy) begin
      tick();
      busy = 1'b0;
      for (int frame = 0; frame < sent_count; frame++)
        if (!sent_done[frame])
          busy = 1'b1;
      if (busy && cycle - start > limit_cycles)
        abort_bench($sformatf("frames not done after %0d cycles", limit_cycles));
    end
    for (int frame = 0; frame < sent_count; frame++)
      if (sent_output[frame] != 0 && sent_output[frame] != 3 * BEATS)
        fail($sformatf("frame %0d gave %0d extrinsic beats, expected %0d", frame, sent_output[frame], 3 * BEATS));
  endtask

  task automatic write_table(input int table_index, input logic [159:0] words);
    for (int w = 0; w < 5; w++)
      ahb.write((table_index == 0 ? TABLE0 : TABLE1) + 12'(4 * w), words[32 * w +: 32]);
  endtask

  // Status fields lag the core, so they are read until they match.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_cycles,
                             input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    data = ~value;
    while ((data & mask) !== (value & mask)) begin
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS reads 0x%08h after %0d cycles, expected 0x%08h under mask 0x%08h",
                       what, data, limit_cycles, value, mask));
        return;
      end
      ahb.read(STATUS, data);
    end
  endtask

  task automatic bring_up();
    ahb.reset_release(4);
    repeat (6) tick();
    #0.37;
    rst_n = 1'b1;
  endtask

  task automatic program_tables();
    write_table(0, case_table[0]);
    write_table(1, case_table[1]);
    ahb.write(COMMIT, 32'h3);
    wait_status(HAVE_TABLES | COMMIT_BUSY, HAVE_TABLES, TABLE_BOUND_CYCLES, "tables after a commit of both");
  endtask

  // Trials start at an hclk edge at the same point of the 5 ns pattern.
  task automatic align_clocks();
    do
      @(posedge hclk);
    while (int'(($realtime - 0.707) / 2.5) % 2 != 0);
    #0.01;
  endtask

  // STATUS WORDS
  // The fabric keeps the last status word through a core reset, so STATUS
  // can read a stale 1 right after one. Words are counted from a mark, and
  // only a read made after the second word from the mark counts: that word
  // was loaded by the core after the mark.
  int status_words = 0;

  always @(posedge hclk)
    if (hresetn === 1'b1 && dut.status_valid === 1'b1)
      status_words++;

  // Returns the cycles from the mark to the read that showed STATUS[10]
  // high, or -1 if it did not within the bound.
  task automatic wait_have_tables(input longint mark, input int words_at_mark, output int latency);
    logic [31:0] data;
    latency = -1;
    while (cycle - mark <= TABLE_BOUND_CYCLES) begin
      if (status_words - words_at_mark >= 2) begin
        ahb.read(STATUS, data);
        if (data[10] === 1'b1) begin
          latency = int'(cycle - mark);
          return;
        end
      end else begin
        tick();
      end
    end
  endtask

  // FRAMES AGAINST THE MODEL
  // Both frames of the case, each in the slot of its own table.
  task automatic test_frames();
    int frame [2];
    load_case("workload");
    bring_up();
    program_tables();
    send_frame(0, frame[0]);
    send_frame(1, frame[1]);
    wait_frames(20000);
    $display("frames: 2 frames of 3 passes at W = %0d, %0d beats differ from the model", window, mismatches);
    if (sent_output[frame[0]] != 3 * BEATS || sent_output[frame[1]] != 3 * BEATS)
      fail("a frame did not give all its beats");
  endtask

  // AHB RESET RESPONSE
  int response_checks = 0;
  int response_misses = 0;

  task automatic check_reset_response(input string when);
    response_checks++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      response_misses++;
      fail($sformatf("%s: hreadyout %b hresp %b, expected 1 and 0", when, ahb_hreadyout, ahb_hresp));
    end
  endtask

  // hresetn falls at an offset into the first or the second cycle of the
  // ERROR response to an access of 0x014. The response must turn to OKAY
  // with hreadyout high from the fall, before the next hclk edge.
  task automatic reset_in_error(input logic write, input int error_cycle, input real offset_ns);
    int      id;
    int      edges;
    realtime start;
    string   access;
    access = $sformatf("%s of 0x014, hresetn low from %.2f ns into ERROR cycle %0d", write ? "write" : "read",
                       offset_ns, error_cycle);
    ahb.post(UNMAPPED, write, 32'hFFFF_FFFF, 3'd2, NONSEQ, 1'b1, id);
    edges = 0;
    do begin
      @(posedge hclk);
      start = $realtime;
      #0.05;
      edges++;
      if (edges > 8)
        abort_bench("no ERROR response to an access of 0x014");
    end while (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1));
    if (error_cycle == 2) begin
      @(posedge hclk);
      start = $realtime;
      #0.05;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        abort_bench($sformatf("second ERROR cycle shows hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    #(offset_ns - 0.05);
    ahb.hresetn = 1'b0;
    ahb.hsel    = 1'b0;
    ahb.htrans  = IDLE;
    #0.1;
    check_reset_response({access, ", 0.1 ns after the fall"});
    #(start + 2.45 - $realtime);
    check_reset_response({access, ", just before the next hclk edge"});
    ahb.reset_release(2);
  endtask

  task automatic test_ahb_reset();
    real         offsets [5];
    logic [31:0] data;
    int          id;
    int          resp;
    offsets = '{0.3, 0.7, 1.2, 1.7, 2.2};

    // power-up, before the first hclk edge
    #0.5;
    if ($realtime >= 0.707)
      abort_bench("the power-up check comes after the first hclk edge");
    check_reset_response("power-up with hresetn low, before any hclk edge");

    bring_up();
    foreach (offsets[i])
      for (int error_cycle = 1; error_cycle <= 2; error_cycle++) begin
        reset_in_error(1'b0, error_cycle, offsets[i]);
        reset_in_error(1'b1, error_cycle, offsets[i]);

        // the bus works after the release
        ahb.write(TABLE0, 32'h1234_5678 + i);
        ahb.expect_read(TABLE0, 32'h1234_5678 + i, "TABLE0 after the fabric reset");
        ahb.post(UNMAPPED, 1'b0, '0, 3'd2, NONSEQ, 1'b1, id);
        ahb.wait_done(id);
        ahb.result(id, data, resp);
        if (resp != 1)
          fail($sformatf("read of 0x014 after the fabric reset: response %0d, expected ERROR", resp));
      end
    $display("ahb reset: %0d checks of hreadyout and hresp in reset, %0d not high and low", response_checks,
             response_misses);
  endtask

  // REMEMBERED COMMIT
  // TABLE s holds t1 (the case's table 0) and COMMIT[s] is written twice in
  // a row, the second while the first is busy. From delay hclk cycles
  // after the second COMMIT's address phase, TABLE s is written with t3 (the
  // case's table 1), one word a cycle. The core must end with t1, and a
  // frame in slot s must run on it (the case's frame 0).
  int torn = 0;
  int arrivals [2] = '{0, 0};

  always @(posedge clk)
    for (int s = 0; s < 2; s++)
      if (rst_n && dut.table_arrived[s] === 1'b1)
        arrivals[s]++;

  function automatic logic [31:0] register_word(input logic [142:0] value, input int w);
    return w == 4 ? {17'd0, value[128 +: 15]} : value[32 * w +: 32];
  endfunction

  task automatic commit_trial(input int s, input int delay);
    logic [159:0] t1;
    logic [159:0] t3;
    logic [142:0] pending;
    logic [11:0]  base;
    string        words;
    int           id;
    int           frame;
    int           arrivals_before;
    t1 = case_table[0];
    t3 = case_table[1];
    base = s == 0 ? TABLE0 : TABLE1;

    wait_status(32'(1) << (8 + s), 32'h0, 400, $sformatf("crossing %0d idle before the trial", s));
    write_table(s, t1);
    arrivals_before = arrivals[s];
    ahb.post(COMMIT, 1'b1, 32'(1) << s, 3'd2, NONSEQ, 1'b1, id);
    ahb.post(COMMIT, 1'b1, 32'(1) << s, 3'd2, NONSEQ, 1'b1, id);
    // The manager drives a posted transfer at the edge after the caller's,
    // so the first write's address phase comes delay cycles after the
    // second COMMIT's.
    ahb.idle(delay + 1);
    for (int w = 0; w < 5; w++)
      ahb.post(base + 12'(4 * w), 1'b1, t3[32 * w +: 32], 3'd2, NONSEQ, 1'b1, id);
    ahb.wait_done(id);
    wait_status(32'(1) << (8 + s), 32'h0, 400, $sformatf("crossing %0d idle after the commits", s));
    repeat (4) tick();

    pending = s == 0 ? dut.pending_table0 : dut.pending_table1;
    words = "";
    for (int w = 0; w < 5; w++)
      if (register_word(pending, w) === register_word(t1[142:0], w))
        words = {words, " t1"};
      else if (register_word(pending, w) === register_word(t3[142:0], w))
        words = {words, " t3"};
      else
        words = {words, " ??"};
    if (pending !== t1[142:0]) begin
      torn++;
      fail($sformatf("slot %0d, table writes %0d cycles after the second COMMIT: the core holds words%s, expected t1",
                     s, delay, words));
    end

    // both commits reach the core, and the register keeps the later writes
    if (arrivals[s] - arrivals_before != 2)
      fail($sformatf("slot %0d, delay %0d: %0d tables arrived at the core for two commits", s, delay,
                     arrivals[s] - arrivals_before));
    for (int w = 0; w < 5; w++)
      ahb.expect_read(base + 12'(4 * w), t3[32 * w +: 32], "TABLE register written after its commit");

    send_frame(0, frame);
    wait_frames(8000);
    if (sent_slot[frame] != s)
      fail($sformatf("the trial's frame went to slot %0d, expected %0d", sent_slot[frame], s));
  endtask

  task automatic test_commit();
    int mismatches_before;
    int trials;
    load_case("workload");
    bring_up();
    program_tables();
    trials = 0;
    for (int delay = 2; delay <= 11; delay++)
      for (int s = 0; s < 2; s++) begin
        mismatches_before = mismatches;
        commit_trial(s, delay);
        trials++;
        if (mismatches != mismatches_before)
          $display("commit: slot %0d delay %0d: the frame differs from the model with t1 in %0d beats",
                   s, delay, mismatches - mismatches_before);
      end
    $display("commit: %0d trials, %0d with a table other than t1 at the core, %0d beats differ from the model",
             trials, torn, mismatches);
  endtask

  // TABLE REQUEST AFTER RESETS
  int missed = 0;
  int longest = 0;

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #0.41;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.41;
    rst_n = 1'b1;
  endtask

  task automatic judge_trial(input longint mark, input int words_at_mark, input string what);
    int latency;
    wait_have_tables(mark, words_at_mark, latency);
    if (latency < 0) begin
      missed++;
      $display("missed: %s", what);
      fail($sformatf("%s: STATUS[10] not 1 within %0d cycles of the last reset", what, TABLE_BOUND_CYCLES));
    end else if (latency > longest) begin
      longest = latency;
    end
  endtask

  // Two core resets of 2 to 7 cycles without a fabric reset, the second d
  // cycles after the first release. Then a frame in slot 0 must run on the
  // programmed table.
  task automatic test_core_resets();
    int     trials;
    int     frame;
    longint mark;
    int     words;
    load_case("workload");
    bring_up();
    program_tables();
    trials = 0;
    for (int first = 2; first <= 7; first++)
      for (int second = 2; second <= 7; second++)
        for (int d = 1; d <= 70; d++) begin
          align_clocks();
          core_reset_pulse(first);
          repeat (d - 1) @(posedge clk);
          core_reset_pulse(second);
          mark = cycle;
          words = status_words;
          judge_trial(mark, words, $sformatf("core resets of %0d and %0d cycles, %0d cycles apart",
                                             first, second, d));
          trials++;
        end
    $display("core resets: %0d trials, %0d without tables, STATUS[10] at most %0d cycles after the last reset",
             trials, missed, longest);
    if (missed == 0) begin
      send_frame(0, frame);
      wait_frames(8000);
      $display("core resets: the frame after the last reset gave %0d beats, %0d differ from the model",
               sent_output[frame], mismatches);
    end
  endtask

  // A core reset of 4 cycles, then a fabric reset of 2 hclk cycles
  // asserted 4 to 8 hclk cycles after the core's release at one of four
  // points in the hclk cycle. The core reset starts at either phase of clk
  // against hclk.
  task automatic test_fabric_resets();
    real    phases [4];
    int     trials;
    longint mark;
    int     words;
    phases = '{0.15, 0.75, 1.35, 1.95};
    load_case("workload");
    bring_up();
    trials = 0;
    for (int shift = 0; shift < 2; shift++)
      for (int offset = 4; offset <= 8; offset++)
        foreach (phases[i]) begin
          program_tables();
          align_clocks();
          repeat (shift) @(posedge hclk);
          core_reset_pulse(4);
          repeat (offset - 1) @(posedge hclk);
          ahb.reset_assert(phases[i]);
          ahb.reset_release(2);
          mark = cycle;
          words = status_words;
          judge_trial(mark, words,
                      $sformatf("fabric reset %0d hclk cycles after the core reset, %.2f ns into the cycle, clock phase %0d",
                                offset, phases[i], shift));
          trials++;
        end
    $display("fabric resets: %0d trials, %0d without tables, STATUS[10] at most %0d cycles after the last reset",
             trials, missed, longest);
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    abort_bench("watchdog: 2 ms of simulated time");
  end

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("window=%d", window));
    $display("siso_repair_tb: test=%s window=%0d siso_pkg::WINDOW=%0d", test_name, window, siso_pkg::WINDOW);

    if (test_name == "ahb_reset")
      test_ahb_reset();
    else if (test_name == "frames")
      test_frames();
    else if (test_name == "commit")
      test_commit();
    else if (test_name == "core_resets")
      test_core_resets();
    else if (test_name == "fabric_resets")
      test_fabric_resets();
    else
      abort_bench($sformatf("unknown test '%s'", test_name));
    repeat (4) tick();
    finish_bench();
  end

endmodule
