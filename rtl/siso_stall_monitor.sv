// Stall latency monitor for STALL_MAX and ERROR.STALL_LATE.
module siso_stall_monitor (
  input  logic       clk,
  input  logic       rst,
  input  logic       ext_ready_q,
  input  logic [3:0] run_tile,
  output logic [3:0] stall_max,
  output logic       stall_late
);

  localparam logic [3:0] STALL_LIMIT = 4'd4;

  // Each fall of the port register is matched with the next fall of the tile
  // run pins. A short high pulse inside a stall still finds the pins low from
  // the stall before, so the pins alone cannot mark the end of a measurement.
  logic       ready_before_q;
  logic       run_before_q;
  logic [1:0] pending_q;
  logic [3:0] oldest_age_q;
  logic [3:0] newest_age_q;

  logic       port_fall;
  logic       tile_fall;
  logic       finish;
  logic       overflow;
  logic [3:0] latency;
  logic [3:0] oldest_next;
  logic [3:0] newest_next;

  always_comb begin
    port_fall = ready_before_q && !ext_ready_q;
    tile_fall = run_before_q && run_tile == 4'd0;
    finish = tile_fall && pending_q != 2'd0;
    overflow = port_fall && !finish && pending_q == 2'd2;
    latency = oldest_age_q > 4'd13 ? 4'd15 : oldest_age_q + 4'd2;
    oldest_next = oldest_age_q == 4'd15 ? 4'd15 : oldest_age_q + 4'd1;
    newest_next = newest_age_q == 4'd15 ? 4'd15 : newest_age_q + 4'd1;
  end

  // MEASUREMENT
  // The tiles register their run pin one edge after we see it and hold one
  // edge later, hence age plus two. The edge detectors follow their inputs
  // through reset, so a stall under way at the end of reset is no new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_before_q <= ext_ready_q;
      run_before_q <= run_tile != 4'd0;
      pending_q <= 2'd0;
      oldest_age_q <= 4'd0;
      newest_age_q <= 4'd0;
      stall_max <= 4'd0;
      stall_late <= 1'b0;
    end else begin
      ready_before_q <= ext_ready_q;
      run_before_q <= run_tile != 4'd0;
      stall_late <= (finish && latency > STALL_LIMIT) || overflow;
      if (overflow) begin
        stall_max <= 4'd15;
      end else if (finish && latency > stall_max) begin
        stall_max <= latency;
      end
      case ({finish, port_fall})
        2'b10: begin
          pending_q <= pending_q - 2'd1;
          oldest_age_q <= newest_next;
        end
        2'b01: begin
          if (pending_q == 2'd0) begin
            pending_q <= 2'd1;
            oldest_age_q <= 4'd1;
          end else begin
            pending_q <= 2'd2;
            oldest_age_q <= oldest_next;
            newest_age_q <= 4'd1;
          end
        end
        2'b11: begin
          if (pending_q == 2'd1) begin
            oldest_age_q <= 4'd1;
          end else begin
            oldest_age_q <= newest_next;
            newest_age_q <= 4'd1;
          end
        end
        default: begin
          oldest_age_q <= oldest_next;
          newest_age_q <= newest_next;
        end
      endcase
    end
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
  // Late and early halves of the bound. The skid FIFO depth rests on both.
  always @(posedge clk) begin
    if (checks_armed && !rst) begin
      if (finish) begin
        assert (latency <= STALL_LIMIT)
          else $error("siso_stall_monitor: tiles held %0d edges after edge 0", latency);
        assert (latency >= STALL_LIMIT)
          else $error("siso_stall_monitor: tiles held early, %0d edges after edge 0", latency);
      end
      assert (!(pending_q != 2'd0 && oldest_age_q > STALL_LIMIT - 4'd2 && !finish))
        else $error("siso_stall_monitor: tiles still run %0d edges after edge 0", oldest_age_q + 4'd2);
      assert (!overflow)
        else $error("siso_stall_monitor: more stalls in flight than the chain holds");
    end
  end

endmodule
