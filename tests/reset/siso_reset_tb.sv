`timescale 1ns/1ps

module siso_reset_tb;

  localparam real CLK_NS  = 1.176;
  localparam real HCLK_NS = 2.5;

  localparam logic [11:0] STATUS      = 12'h000;
  localparam logic [11:0] ERROR       = 12'h008;
  localparam logic [11:0] TABLE0      = 12'h040;
  localparam logic [31:0] HAVE_TABLES = 32'h0000_0400;

  // The core reset reaches the port registers through the synchronizer and
  // the reset pipeline, so the core ports are judged from this edge of a reset.
  localparam int CORE_RESET_EDGES   = 4;
  localparam int FABRIC_RESET_EDGES = 1;

  // CLOCKS
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(0.7071);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // PORTS
  // Every data input is unknown unless a transfer carries it, so no control
  // output can lean on unqualified data.
  logic        rst_n      = 1'b0;
  logic        hresetn    = 1'b0;
  logic        smp_valid  = 1'b0;
  logic [63:0] smp_data   = 'x;
  logic        apr_valid  = 1'b0;
  logic        apr_slot   = 1'bx;
  logic [47:0] apr_data   = 'x;
  logic        ext_ready  = 1'b1;
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize  = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic [47:0] scan_in    = 'x;

  wire         smp_ready;
  wire         apr_ready;
  wire         ext_valid;
  wire         ext_slot;
  wire  [1:0]  ext_pass;
  wire  [47:0] ext_data;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [47:0] scan_out;

  siso_top dut (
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
    .ext_ready     (ext_ready),
    .ext_slot      (ext_slot),
    .ext_pass      (ext_pass),
    .ext_data      (ext_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAILURES
  int  failures = 0;
  int  checks   = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("error: %t %s", $realtime, message);
  endtask

  // CORE PORTS
  // Checked half a cycle after each edge. In a reset the ports must be idle,
  // and out of it every control output must be known. The extrinsic tags and
  // data count only while ext_valid is high.
  int core_reset_edges = 0;

  always @(posedge clk)
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  always @(negedge clk) begin
    if (!rst_n && core_reset_edges >= CORE_RESET_EDGES) begin
      checks++;
      if (smp_ready !== 1'b0 || apr_ready !== 1'b0 || ext_valid !== 1'b0)
        fail($sformatf("core reset: smp_ready %b apr_ready %b ext_valid %b", smp_ready, apr_ready, ext_valid));
    end else if (rst_n) begin
      checks++;
      if ($isunknown({smp_ready, apr_ready, ext_valid}))
        fail($sformatf("unknown core control: smp_ready %b apr_ready %b ext_valid %b",
                       smp_ready, apr_ready, ext_valid));
      if (ext_valid === 1'b1 && $isunknown({ext_slot, ext_pass, ext_data}))
        fail($sformatf("ext_valid with unknown ext_slot %b ext_pass %b ext_data %h", ext_slot, ext_pass, ext_data));
    end
  end

  // FABRIC PORTS
  // The fabric reset is synchronous to hclk at the register file, so the AHB
  // outputs are judged from the first edge in reset. Outside a read data
  // phase ahb_hrdata reads zero, so it must be known too.
  int fabric_reset_edges = 0;

  always @(posedge hclk)
    fabric_reset_edges <= hresetn ? 0 : fabric_reset_edges + 1;

  always @(negedge hclk) begin
    if (!hresetn && fabric_reset_edges >= FABRIC_RESET_EDGES) begin
      checks++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end else if (hresetn) begin
      checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  // AHB READ
  // One NONSEQ word read, with the address phase driven just after an edge.
  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    @(posedge hclk);
    #(0.1);
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #(0.1);
    ahb_hsel   = 1'b0;
    ahb_haddr  = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    @(negedge hclk);
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1)
      fail($sformatf("read of 0x%03h: hresp %b hreadyout %b", addr, ahb_hresp, ahb_hreadyout));
    data = ahb_hrdata;
  endtask

  // After a core reset the core asks for its tables, and the fabric side
  // answers on its own with a commit of both table registers.
  task automatic wait_tables(input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    data = '0;
    while ((data & HAVE_TABLES) == 0 && tries < 100) begin
      read(STATUS, data);
      tries++;
    end
    if (data !== HAVE_TABLES)
      fail($sformatf("%s: STATUS 0x%08h after %0d reads, expected 0x%08h", what, data, tries, HAVE_TABLES));
  endtask

  // An idle core with empty slots takes sample beats and nothing else.
  task automatic check_idle(input string what);
    repeat (8) @(posedge clk);
    @(negedge clk);
    if (smp_ready !== 1'b1 || apr_ready !== 1'b0 || ext_valid !== 1'b0)
      fail($sformatf("%s: smp_ready %b apr_ready %b ext_valid %b, expected 1 0 0",
                     what, smp_ready, apr_ready, ext_valid));
  endtask

  // SEQUENCE
  // Power-up from unknown state with both resets low, then each reset alone
  // while the other side runs.
  logic [31:0] data;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    repeat (12) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (6) @(posedge clk);
    #(CLK_NS * 0.37);
    rst_n = 1'b1;
    wait_tables("power-up");
    check_idle("power-up");
    read(ERROR, data);
    if (data !== 32'h0)
      fail($sformatf("ERROR reads 0x%08h after power-up", data));

    @(posedge clk);
    #(CLK_NS * 0.41);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(CLK_NS * 0.29);
    rst_n = 1'b1;
    wait_tables("core reset");
    check_idle("core reset");

    @(posedge hclk);
    #(HCLK_NS * 0.45);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    read(TABLE0, data);
    if (data !== 32'h0)
      fail($sformatf("TABLE0_0 reads 0x%08h after the fabric reset", data));
    wait_tables("fabric reset");
    check_idle("fabric reset");

    repeat (20) @(posedge clk);
    if (failures == 0 && checks > 0) begin
      $display("RESET PASS: %0d checks", checks);
      $finish;
    end
    $display("RESET FAIL: %0d of %0d checks failed", failures, checks);
    $fatal(1, "reset bench failed");
  end

  initial begin
    #(20000.0);
    $display("RESET FAIL: watchdog");
    $fatal(1, "reset bench hung");
  end

endmodule
