// Core reset synchronizer and the registered reset pipeline.
module siso_core_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] rst_pair,   // tile pairs, spine
  output logic       rst_spine,
  output logic       rst_south
);

  logic rst_sync_n;
  logic root_q;

  siso_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // PIPELINE
  // Every copy sits at the same depth, so the tiles and the top leave reset
  // at the same edge. The period count of both starts there.
  always_ff @(posedge clk) begin
    root_q <= !rst_sync_n;
    rst_pair <= {4{root_q}};
    rst_spine <= root_q;
    rst_south <= root_q;
  end

endmodule
