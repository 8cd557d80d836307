// Global stall chain from the ext_ready port register to the tiles and the top.
module siso_stall_chain (
  input  logic       clk,
  input  logic       ext_ready,
  output logic       ext_ready_q,    // edge 0, south edge
  output logic [3:0] run_tile,       // edge 2, tile run pins
  output logic [3:0] run_pair_en,    // edge 3, beside each tile pair
  output logic       run_spine_en,   // edge 3, spine centre
  output logic       run_south_en    // edge 3, south band
);

  logic       run_sequencer_q;
  logic [3:0] run_pair_q;
  logic       run_south_q;

  // Edge 0 is the first edge at which ext_ready_q samples a low. The tiles
  // register run_tile at edge 3 and hold from edge 4. The top copies are
  // registered at edge 3 as well, so top and tiles stop at the same edge.
  always_ff @(posedge clk) begin
    ext_ready_q <= ext_ready;
    run_sequencer_q <= ext_ready_q;
    run_pair_q <= {4{run_sequencer_q}};
    run_south_q <= run_sequencer_q;
    run_pair_en <= run_pair_q;
    run_spine_en <= run_pair_q[1];
    run_south_en <= run_south_q;
  end

  assign run_tile = run_pair_q;

endmodule
