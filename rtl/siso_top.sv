// Top level of the detector: eight tiles, memories, sequencer, output and registers.
module siso_top #(
  parameter int WINDOW = siso_pkg::WINDOW
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,

  input  logic        apr_valid,
  output logic        apr_ready,
  input  logic        apr_slot,
  input  logic [47:0] apr_data,

  output logic        ext_valid,
  input  logic        ext_ready,
  output logic        ext_slot,
  output logic [1:0]  ext_pass,
  output logic [47:0] ext_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  // RESET AND STALL
  logic [3:0] rst_pair;
  logic       rst_spine;
  logic       rst_south;
  logic       ext_ready_q;
  logic [3:0] run_tile;
  logic [3:0] run_pair_en;
  logic       run_spine_en;
  logic       run_south_en;

  siso_core_reset u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_pair  (rst_pair),
    .rst_spine (rst_spine),
    .rst_south (rst_south)
  );

  siso_stall_chain u_stall_chain (
    .clk          (clk),
    .ext_ready    (ext_ready),
    .ext_ready_q  (ext_ready_q),
    .run_tile     (run_tile),
    .run_pair_en  (run_pair_en),
    .run_spine_en (run_spine_en),
    .run_south_en (run_south_en)
  );

  logic [3:0] stall_max;
  logic       stall_late;

  siso_stall_monitor u_stall_monitor (
    .clk         (clk),
    .rst         (rst_spine),
    .ext_ready_q (ext_ready_q),
    .run_tile    (run_tile),
    .stall_max   (stall_max),
    .stall_late  (stall_late)
  );

  // REGISTERS AND CROSSINGS
  logic [1:0]   commit;
  logic [1:0]   commit_busy;
  logic [142:0] fabric_table0;
  logic [142:0] fabric_table1;
  logic [142:0] pending_table0;
  logic [142:0] pending_table1;
  logic [1:0]   table_arrived;
  logic         status_valid;
  logic [13:0]  status_word;

  siso_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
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
    .status_valid  (status_valid),
    .status_word   (status_word),
    .commit_busy   (commit_busy),
    .commit        (commit),
    .table0        (fabric_table0),
    .table1        (fabric_table1)
  );

  siso_table_crossing u_table0_crossing (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .commit    (commit[0]),
    .table_in  (fabric_table0),
    .busy      (commit_busy[0]),
    .clk       (clk),
    .rst       (rst_spine),
    .table_out (pending_table0),
    .arrived   (table_arrived[0])
  );

  siso_table_crossing u_table1_crossing (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .commit    (commit[1]),
    .table_in  (fabric_table1),
    .busy      (commit_busy[1]),
    .clk       (clk),
    .rst       (rst_spine),
    .table_out (pending_table1),
    .arrived   (table_arrived[1])
  );

  logic [2:0] slot_state0;
  logic [2:0] slot_state1;
  logic       have_tables;
  logic       apriori_slot_error;

  siso_status_crossing u_status_crossing (
    .clk          (clk),
    .rst          (rst_spine),
    .scan_en      (scan_en),
    .status_level ({have_tables, stall_max, slot_state1, slot_state0}),
    .error_event  ({stall_late, apriori_slot_error}),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .word_valid   (status_valid),
    .word         (status_word)
  );

  // SEQUENCER
  logic [1:0]   frame_start;
  logic [1:0]   frame_done;
  logic [1:0]   apriori_done;
  logic [1:0]   slot_empty;
  logic [1:0]   apriori_wait;
  logic         issue_valid;
  logic         issue_first;
  logic         issue_slot;
  logic [1:0]   issue_pass;
  logic [8:0]   issue_step;
  logic [142:0] launch_table;
  logic         boundary_read;
  logic         boundary_release;
  logic         boundary_last;
  logic         boundary_slot;
  logic [4:0]   boundary_word;
  logic         start_pulse;
  logic         start_slot;
  logic [1:0]   start_pass;

  siso_sequencer #(
    .WINDOW (WINDOW)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst_spine),
    .run_en           (run_spine_en),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .apriori_done     (apriori_done),
    .table_arrived    (table_arrived),
    .pending_table0   (pending_table0),
    .pending_table1   (pending_table1),
    .slot_state0      (slot_state0),
    .slot_state1      (slot_state1),
    .slot_empty       (slot_empty),
    .apriori_wait     (apriori_wait),
    .have_tables      (have_tables),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_slot       (issue_slot),
    .issue_pass       (issue_pass),
    .issue_step       (issue_step),
    .launch_table     (launch_table),
    .boundary_read    (boundary_read),
    .boundary_release (boundary_release),
    .boundary_last    (boundary_last),
    .boundary_slot    (boundary_slot),
    .boundary_word    (boundary_word),
    .start_pulse      (start_pulse),
    .start_slot       (start_slot),
    .start_pass       (start_pass)
  );

  // FEEDERS AND STEP STREAM
  logic             read_valid;
  logic             read_slot;
  logic [8:0]       read_step;
  logic             read_pass1;
  logic [63:0]      sample_word;
  logic [47:0]      apriori_word;
  logic             capture_valid;
  logic             capture_first;
  logic             capture_slot;
  logic             capture_pass1;
  wire  [3:0]       pair_valid;
  wire  [3:0]       pair_first;
  wire  [3:0]       pair_pass1;
  wire  [3:0][2:0]  pair_scale;
  wire  [3:0][139:0] pair_table;
  wire  [7:0][7:0]  tile_sample;
  wire  [7:0][5:0]  tile_apriori;

  siso_sample_feeder u_sample_feeder (
    .clk         (clk),
    .rst         (rst_south),
    .run_en      (run_south_en),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .slot_empty  (slot_empty),
    .frame_start (frame_start),
    .frame_done  (frame_done),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_step   (read_step),
    .sample_word (sample_word)
  );

  // Pass 1 reads no a priori, and the feeder then hands the tiles zeros.
  siso_apriori_feeder u_apriori_feeder (
    .clk          (clk),
    .rst          (rst_south),
    .run_en       (run_south_en),
    .scan_en      (scan_en),
    .apr_valid    (apr_valid),
    .apr_ready    (apr_ready),
    .apr_slot     (apr_slot),
    .apr_data     (apr_data),
    .apriori_wait (apriori_wait),
    .apriori_done (apriori_done),
    .slot_error   (apriori_slot_error),
    .read_valid   (read_valid && !read_pass1),
    .read_slot    (read_slot),
    .read_step    (read_step),
    .apriori_word (apriori_word)
  );

  siso_step_stream u_step_stream (
    .clk           (clk),
    .rst_south     (rst_south),
    .rst_spine     (rst_spine),
    .scan_en       (scan_en),
    .run_south_en  (run_south_en),
    .run_pair_en   (run_pair_en),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_slot    (issue_slot),
    .issue_pass    (issue_pass),
    .issue_step    (issue_step),
    .launch_table  (launch_table),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_step     (read_step),
    .read_pass1    (read_pass1),
    .sample_word   (sample_word),
    .apriori_word  (apriori_word),
    .capture_valid (capture_valid),
    .capture_first (capture_first),
    .capture_slot  (capture_slot),
    .capture_pass1 (capture_pass1),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_pass1    (pair_pass1),
    .pair_scale    (pair_scale),
    .pair_table    (pair_table),
    .tile_sample   (tile_sample),
    .tile_apriori  (tile_apriori)
  );

  // BOUNDARY METRICS
  wire [7:0][79:0] tile_bnd_in;
  wire [3:0]       pair_bnd_in_valid;
  wire [7:0][79:0] tile_fbd_in;
  wire [7:0][79:0] tile_bnd_out;
  wire [7:0]       tile_bnd_out_valid;
  wire [7:0][79:0] tile_fbd_out;
  wire [7:0]       tile_fbd_out_valid;

  siso_boundary #(
    .WINDOW (WINDOW)
  ) u_boundary (
    .clk                (clk),
    .rst                (rst_spine),
    .scan_en            (scan_en),
    .run_spine_en       (run_spine_en),
    .run_pair_en        (run_pair_en),
    .boundary_read      (boundary_read),
    .boundary_release   (boundary_release),
    .boundary_last      (boundary_last),
    .boundary_slot      (boundary_slot),
    .boundary_word      (boundary_word),
    .start_pulse        (start_pulse),
    .start_slot         (start_slot),
    .capture_valid      (capture_valid),
    .capture_first      (capture_first),
    .capture_slot       (capture_slot),
    .capture_pass1      (capture_pass1),
    .tile_bnd_out       (tile_bnd_out),
    .tile_bnd_out_valid (tile_bnd_out_valid),
    .tile_fbd_out       (tile_fbd_out),
    .tile_fbd_out_valid (tile_fbd_out_valid),
    .tile_bnd_in        (tile_bnd_in),
    .pair_bnd_in_valid  (pair_bnd_in_valid),
    .tile_fbd_in        (tile_fbd_in)
  );

  // OUTPUT
  wire [7:0]      tile_llr_valid;
  wire [7:0][5:0] tile_llr_data;

  siso_output u_output (
    .clk            (clk),
    .rst_south      (rst_south),
    .rst_spine      (rst_spine),
    .scan_en        (scan_en),
    .run_south_en   (run_south_en),
    .run_pair_en    (run_pair_en),
    .tile_llr_valid (tile_llr_valid),
    .tile_llr_data  (tile_llr_data),
    .start_pulse    (start_pulse),
    .start_slot     (start_slot),
    .start_pass     (start_pass),
    .ext_ready      (ext_ready),
    .ext_valid      (ext_valid),
    .ext_slot       (ext_slot),
    .ext_pass       (ext_pass),
    .ext_data       (ext_data)
  );

  // TILES
  // Tile t sits in pair t mod 4: tiles 0 to 3 in the lower row, 4 to 7 above.
  siso_tile u_tile0 (
    .clk           (clk),
    .rst           (rst_pair[0]),
    .run           (run_tile[0]),
    .stp_valid     (pair_valid[0]),
    .stp_first     (pair_first[0]),
    .stp_pass1     (pair_pass1[0]),
    .stp_sample    (tile_sample[0]),
    .stp_apriori   (tile_apriori[0]),
    .stp_scale     (pair_scale[0]),
    .bc_table      (pair_table[0]),
    .fbd_in        (tile_fbd_in[0]),
    .bnd_in        (tile_bnd_in[0]),
    .bnd_in_valid  (pair_bnd_in_valid[0]),
    .bnd_out       (tile_bnd_out[0]),
    .bnd_out_valid (tile_bnd_out_valid[0]),
    .fbd_out       (tile_fbd_out[0]),
    .fbd_out_valid (tile_fbd_out_valid[0]),
    .llr_valid     (tile_llr_valid[0]),
    .llr_data      (tile_llr_data[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4:0]),
    .scan_out      (scan_out[4:0])
  );

  siso_tile u_tile1 (
    .clk           (clk),
    .rst           (rst_pair[1]),
    .run           (run_tile[1]),
    .stp_valid     (pair_valid[1]),
    .stp_first     (pair_first[1]),
    .stp_pass1     (pair_pass1[1]),
    .stp_sample    (tile_sample[1]),
    .stp_apriori   (tile_apriori[1]),
    .stp_scale     (pair_scale[1]),
    .bc_table      (pair_table[1]),
    .fbd_in        (tile_fbd_in[1]),
    .bnd_in        (tile_bnd_in[1]),
    .bnd_in_valid  (pair_bnd_in_valid[1]),
    .bnd_out       (tile_bnd_out[1]),
    .bnd_out_valid (tile_bnd_out_valid[1]),
    .fbd_out       (tile_fbd_out[1]),
    .fbd_out_valid (tile_fbd_out_valid[1]),
    .llr_valid     (tile_llr_valid[1]),
    .llr_data      (tile_llr_data[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:5]),
    .scan_out      (scan_out[9:5])
  );

  siso_tile u_tile2 (
    .clk           (clk),
    .rst           (rst_pair[2]),
    .run           (run_tile[2]),
    .stp_valid     (pair_valid[2]),
    .stp_first     (pair_first[2]),
    .stp_pass1     (pair_pass1[2]),
    .stp_sample    (tile_sample[2]),
    .stp_apriori   (tile_apriori[2]),
    .stp_scale     (pair_scale[2]),
    .bc_table      (pair_table[2]),
    .fbd_in        (tile_fbd_in[2]),
    .bnd_in        (tile_bnd_in[2]),
    .bnd_in_valid  (pair_bnd_in_valid[2]),
    .bnd_out       (tile_bnd_out[2]),
    .bnd_out_valid (tile_bnd_out_valid[2]),
    .fbd_out       (tile_fbd_out[2]),
    .fbd_out_valid (tile_fbd_out_valid[2]),
    .llr_valid     (tile_llr_valid[2]),
    .llr_data      (tile_llr_data[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[14:10]),
    .scan_out      (scan_out[14:10])
  );

  siso_tile u_tile3 (
    .clk           (clk),
    .rst           (rst_pair[3]),
    .run           (run_tile[3]),
    .stp_valid     (pair_valid[3]),
    .stp_first     (pair_first[3]),
    .stp_pass1     (pair_pass1[3]),
    .stp_sample    (tile_sample[3]),
    .stp_apriori   (tile_apriori[3]),
    .stp_scale     (pair_scale[3]),
    .bc_table      (pair_table[3]),
    .fbd_in        (tile_fbd_in[3]),
    .bnd_in        (tile_bnd_in[3]),
    .bnd_in_valid  (pair_bnd_in_valid[3]),
    .bnd_out       (tile_bnd_out[3]),
    .bnd_out_valid (tile_bnd_out_valid[3]),
    .fbd_out       (tile_fbd_out[3]),
    .fbd_out_valid (tile_fbd_out_valid[3]),
    .llr_valid     (tile_llr_valid[3]),
    .llr_data      (tile_llr_data[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:15]),
    .scan_out      (scan_out[19:15])
  );

  siso_tile u_tile4 (
    .clk           (clk),
    .rst           (rst_pair[0]),
    .run           (run_tile[0]),
    .stp_valid     (pair_valid[0]),
    .stp_first     (pair_first[0]),
    .stp_pass1     (pair_pass1[0]),
    .stp_sample    (tile_sample[4]),
    .stp_apriori   (tile_apriori[4]),
    .stp_scale     (pair_scale[0]),
    .bc_table      (pair_table[0]),
    .fbd_in        (tile_fbd_in[4]),
    .bnd_in        (tile_bnd_in[4]),
    .bnd_in_valid  (pair_bnd_in_valid[0]),
    .bnd_out       (tile_bnd_out[4]),
    .bnd_out_valid (tile_bnd_out_valid[4]),
    .fbd_out       (tile_fbd_out[4]),
    .fbd_out_valid (tile_fbd_out_valid[4]),
    .llr_valid     (tile_llr_valid[4]),
    .llr_data      (tile_llr_data[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24:20]),
    .scan_out      (scan_out[24:20])
  );

  siso_tile u_tile5 (
    .clk           (clk),
    .rst           (rst_pair[1]),
    .run           (run_tile[1]),
    .stp_valid     (pair_valid[1]),
    .stp_first     (pair_first[1]),
    .stp_pass1     (pair_pass1[1]),
    .stp_sample    (tile_sample[5]),
    .stp_apriori   (tile_apriori[5]),
    .stp_scale     (pair_scale[1]),
    .bc_table      (pair_table[1]),
    .fbd_in        (tile_fbd_in[5]),
    .bnd_in        (tile_bnd_in[5]),
    .bnd_in_valid  (pair_bnd_in_valid[1]),
    .bnd_out       (tile_bnd_out[5]),
    .bnd_out_valid (tile_bnd_out_valid[5]),
    .fbd_out       (tile_fbd_out[5]),
    .fbd_out_valid (tile_fbd_out_valid[5]),
    .llr_valid     (tile_llr_valid[5]),
    .llr_data      (tile_llr_data[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[29:25]),
    .scan_out      (scan_out[29:25])
  );

  siso_tile u_tile6 (
    .clk           (clk),
    .rst           (rst_pair[2]),
    .run           (run_tile[2]),
    .stp_valid     (pair_valid[2]),
    .stp_first     (pair_first[2]),
    .stp_pass1     (pair_pass1[2]),
    .stp_sample    (tile_sample[6]),
    .stp_apriori   (tile_apriori[6]),
    .stp_scale     (pair_scale[2]),
    .bc_table      (pair_table[2]),
    .fbd_in        (tile_fbd_in[6]),
    .bnd_in        (tile_bnd_in[6]),
    .bnd_in_valid  (pair_bnd_in_valid[2]),
    .bnd_out       (tile_bnd_out[6]),
    .bnd_out_valid (tile_bnd_out_valid[6]),
    .fbd_out       (tile_fbd_out[6]),
    .fbd_out_valid (tile_fbd_out_valid[6]),
    .llr_valid     (tile_llr_valid[6]),
    .llr_data      (tile_llr_data[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[34:30]),
    .scan_out      (scan_out[34:30])
  );

  siso_tile u_tile7 (
    .clk           (clk),
    .rst           (rst_pair[3]),
    .run           (run_tile[3]),
    .stp_valid     (pair_valid[3]),
    .stp_first     (pair_first[3]),
    .stp_pass1     (pair_pass1[3]),
    .stp_sample    (tile_sample[7]),
    .stp_apriori   (tile_apriori[7]),
    .stp_scale     (pair_scale[3]),
    .bc_table      (pair_table[3]),
    .fbd_in        (tile_fbd_in[7]),
    .bnd_in        (tile_bnd_in[7]),
    .bnd_in_valid  (pair_bnd_in_valid[3]),
    .bnd_out       (tile_bnd_out[7]),
    .bnd_out_valid (tile_bnd_out_valid[7]),
    .fbd_out       (tile_fbd_out[7]),
    .fbd_out_valid (tile_fbd_out_valid[7]),
    .llr_valid     (tile_llr_valid[7]),
    .llr_data      (tile_llr_data[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:35]),
    .scan_out      (scan_out[39:35])
  );

  // SCAN
  // Chains 40 to 47 belong to the top's own flops, which are stitched after
  // synthesis. Until then these outputs are tied low and the inputs unread.
  assign scan_out[47:40] = 8'd0;

endmodule
