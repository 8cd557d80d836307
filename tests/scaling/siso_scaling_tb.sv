// Testbench of the extrinsic unit's scaling, rounding and clip at every X and scale.
`timescale 1ns/1ps

module siso_scaling_tb;

  localparam int LIMIT  = 1651;           // largest extrinsic value in size
  localparam int VALUES = 2 * LIMIT + 1;
  localparam int SCALES = 8;

  logic [5:0]         expected [SCALES * VALUES];
  logic [5:0]         out_llr;
  logic signed [13:0] value = '0;
  logic [2:0]         scale = '0;
  string              table_path;
  int                 mismatches = 0;

  // The unit's clocks stay low, so its output registers hold what is forced.
  siso_extrinsic dut (
    .clk        (1'b0),
    .rst        (1'b0),
    .run        (1'b0),
    .scan_en    (1'b0),
    .in_valid   (1'b0),
    .in_alpha   (70'b0),
    .in_gamma   (112'b0),
    .in_beta    (80'b0),
    .in_apriori (6'b0),
    .in_scale   (3'b0),
    .out_valid  (),
    .out_llr    (out_llr)
  );

  task automatic stop(input string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, "bench failed");
  endtask

  // TABLE
  task automatic read_table();
    int          fd;
    int          count;
    string       line;
    logic [31:0] word;
    fd = $fopen(table_path, "r");
    if (fd == 0)
      stop($sformatf("cannot open %s", table_path));
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) == 1) begin
        if (count < SCALES * VALUES)
          expected[count] = word[5:0];
        count++;
      end
    end
    $fclose(fd);
    if (count != SCALES * VALUES)
      stop($sformatf("%s holds %0d outputs, expected %0d", table_path, count, SCALES * VALUES));
  endtask

  // SWEEP
  initial begin
    if (!$value$plusargs("table=%s", table_path))
      stop("no +table=FILE given");
    read_table();

    force dut.extrinsic = value;
    force dut.extrinsic_scale = scale;
    for (int n = 0; n < SCALES; n++)
      for (int x = -LIMIT; x <= LIMIT; x++) begin
        value = 14'(x);
        scale = 3'(n);
        #1;
        if (out_llr !== expected[n * VALUES + x + LIMIT]) begin
          mismatches++;
          $display("mismatch n = %0d X = %0d: out_llr %0d, expected %0d", n, x, $signed(out_llr),
                   $signed(expected[n * VALUES + x + LIMIT]));
        end
      end

    $display("scaling: %0d outputs checked, %0d differ", SCALES * VALUES, mismatches);
    if (mismatches != 0)
      stop($sformatf("%0d outputs differ from the table", mismatches));
    $display("BENCH PASS");
    $finish;
  end

endmodule
