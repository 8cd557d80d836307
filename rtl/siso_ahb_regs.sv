// AHB-Lite subordinate and register file on hclk.
module siso_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         status_valid,
  input  logic [13:0]  status_word,
  input  logic [1:0]   commit_busy,
  output logic [1:0]   commit,
  output logic [142:0] table0,
  output logic [142:0] table1
);

  // Word addresses, ahb_haddr[11:2].
  localparam logic [9:0] STATUS = 10'h000;
  localparam logic [9:0] COMMIT = 10'h001;
  localparam logic [9:0] ERROR = 10'h002;
  localparam logic [9:0] STALL_MAX = 10'h003;
  localparam logic [9:0] TABLE0 = 10'h010;
  localparam logic [9:0] TABLE1 = 10'h018;

  logic       data_valid_q;
  logic       data_write_q;
  logic [9:0] data_address_q;
  logic [2:0] slot_state0_q;
  logic [2:0] slot_state1_q;
  logic       have_tables_q;
  logic [3:0] stall_max_q;
  logic [1:0] error_q;

  logic       address_phase;
  logic       known;
  logic       legal;
  logic [9:0] word_address;
  logic       write_phase;
  logic [1:0] write_table;
  logic [4:0] write_table_word;

  // ADDRESS PHASE
  always_comb begin
    word_address = ahb_haddr[11:2];
    address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
    known = word_address <= STALL_MAX
         || (word_address >= TABLE0 && word_address <= TABLE0 + 10'd4)
         || (word_address >= TABLE1 && word_address <= TABLE1 + 10'd4);
    legal = known && ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  end

  // An illegal access gets the two-cycle ERROR response. The bus holds
  // ahb_hready low in the first cycle, so no address phase is taken there.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid_q <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      data_valid_q <= address_phase && legal;
      if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (address_phase && !legal) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  logic address_clk;

  siso_clock_gate u_gate_address (
    .clk         (hclk),
    .enable      (address_phase),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    data_write_q <= ahb_hwrite;
    data_address_q <= word_address;
  end

  // DATA PHASE
  always_comb begin
    write_phase = data_valid_q && data_write_q;
    write_table[0] = write_phase && data_address_q >= TABLE0 && data_address_q <= TABLE0 + 10'd4;
    write_table[1] = write_phase && data_address_q >= TABLE1 && data_address_q <= TABLE1 + 10'd4;
    for (int w = 0; w < 5; w++) begin
      write_table_word[w] = data_address_q[2:0] == 3'(w);
    end
  end

  // TABLE REGISTERS
  // Word 4 of a table holds bits [139:128] in [11:0] and the scale in [14:12].
  wire [1:0][159:0] table_words;

  for (genvar s = 0; s < 2; s++) begin : g_table
    for (genvar w = 0; w < 5; w++) begin : g_word
      localparam int BITS = w == 4 ? 15 : 32;

      logic            word_clk;
      logic [BITS-1:0] word_q;

      siso_clock_gate u_gate_word (
        .clk         (hclk),
        .enable      ((write_table[s] && write_table_word[w]) || !hresetn),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!hresetn) begin
          word_q <= '0;
        end else begin
          word_q <= ahb_hwdata[BITS-1:0];
        end
      end

      assign table_words[s][32*w +: 32] = 32'(word_q);
    end
  end

  assign table0 = table_words[0][142:0];
  assign table1 = table_words[1][142:0];

  // STATUS AND ERROR
  // A status word with the need flag set asks for both tables once.
  logic [1:0] error_clear;

  assign error_clear = write_phase && data_address_q == ERROR ? ahb_hwdata[1:0] : 2'b00;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      slot_state0_q <= 3'd0;
      slot_state1_q <= 3'd0;
      have_tables_q <= 1'b0;
      stall_max_q <= 4'd0;
      error_q <= 2'b00;
      commit <= 2'b00;
    end else begin
      if (status_valid) begin
        slot_state0_q <= status_word[2:0];
        slot_state1_q <= status_word[5:3];
        stall_max_q <= status_word[9:6];
        have_tables_q <= status_word[10];
      end
      error_q <= (error_q & ~error_clear) | (status_valid ? status_word[13:12] : 2'b00);
      commit[0] <= (write_phase && data_address_q == COMMIT && ahb_hwdata[0]) || (status_valid && status_word[11]);
      commit[1] <= (write_phase && data_address_q == COMMIT && ahb_hwdata[1]) || (status_valid && status_word[11]);
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    case (data_address_q)
      STATUS: read_data = {21'd0, have_tables_q, commit_busy, 1'b0, slot_state1_q, 1'b0, slot_state0_q};
      ERROR: read_data = {30'd0, error_q};
      STALL_MAX: read_data = {28'd0, stall_max_q};
      TABLE0: read_data = table_words[0][31:0];
      TABLE0 + 10'd1: read_data = table_words[0][63:32];
      TABLE0 + 10'd2: read_data = table_words[0][95:64];
      TABLE0 + 10'd3: read_data = table_words[0][127:96];
      TABLE0 + 10'd4: read_data = table_words[0][159:128];
      TABLE1: read_data = table_words[1][31:0];
      TABLE1 + 10'd1: read_data = table_words[1][63:32];
      TABLE1 + 10'd2: read_data = table_words[1][95:64];
      TABLE1 + 10'd3: read_data = table_words[1][127:96];
      TABLE1 + 10'd4: read_data = table_words[1][159:128];
      default: read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = data_valid_q && !data_write_q ? read_data : 32'd0;

endmodule
