// Stall probes on every clock gate and register group of the tile.

// GATED CLOCKS
// Every clock gate of the design gets a probe, and the report counts those
// inside the tiles.
bind siso_clock_gate siso_stall_probe #(.KIND("clock")) u_stall_clock (.clk(clk), .value(gated_clk));

// TILE
// run_q and rst_q sit behind the always-enabled u_gate_pins, so run_q gives
// the edge at which the tile sees the stall rather than a hold.
bind siso_tile siso_stall_probe #(.KIND("run"), .GROUP("u_gate_pins")) u_stall_run (.clk(clk), .value(run_q));

bind siso_tile siso_stall_probe #(.GROUP("u_gate_control"), .WIDTH($bits({step_valid, step_first})))
  u_stall_control (.clk(clk), .value({step_valid, step_first}));

bind siso_tile siso_stall_probe #(.GROUP("u_gate_step"), .WIDTH($bits({step_sample, step_apriori})))
  u_stall_step (.clk(clk), .value({step_sample, step_apriori}));

bind siso_tile siso_stall_probe #(.GROUP("u_gate_pass"),
                                  .WIDTH($bits({pass_one, pass_scale, pass_table, forward_start})))
  u_stall_pass (.clk(clk), .value({pass_one, pass_scale, pass_table, forward_start}));

bind siso_tile siso_stall_probe #(.GROUP("u_gate_boundary_in"), .WIDTH($bits(boundary_in)))
  u_stall_boundary_in (.clk(clk), .value(boundary_in));

bind siso_tile siso_stall_probe #(.GROUP("u_gate_boundary_start"), .WIDTH($bits(boundary_start)))
  u_stall_boundary_start (.clk(clk), .value(boundary_start));

bind siso_tile siso_stall_probe #(.GROUP("u_gate_output"), .WIDTH($bits({bnd_out_valid, fbd_out_valid})))
  u_stall_output (.clk(clk), .value({bnd_out_valid, fbd_out_valid}));

bind siso_tile siso_stall_probe #(.GROUP("u_gate_bnd_out"), .WIDTH($bits(bnd_out)))
  u_stall_bnd_out (.clk(clk), .value(bnd_out));

bind siso_tile siso_stall_probe #(.GROUP("u_gate_fbd_out"), .WIDTH($bits(fbd_out)))
  u_stall_fbd_out (.clk(clk), .value(fbd_out));

bind siso_tile siso_stall_probe #(.GROUP("checks"), .WIDTH($bits({boundary_pin, boundary_seen, period_busy})))
  u_stall_checks (.clk(clk), .value({boundary_pin, boundary_seen, period_busy}));

// TILE CONTROL
bind siso_tile_control siso_stall_probe #(.GROUP("u_gate_control"),
    .WIDTH($bits({phase_count, direction, written_count, window_first, step_count, backward_length,
                  backward_first, backward_pass1, backward_scale, reverse_phase, reverse_direction,
                  reverse_count, reverse_length, synced})))
  u_stall_control (.clk(clk), .value({phase_count, direction, written_count, window_first, step_count,
                                      backward_length, backward_first, backward_pass1, backward_scale,
                                      reverse_phase, reverse_direction, reverse_count, reverse_length, synced}));

// BRANCH METRIC UNITS
bind siso_bmu siso_stall_probe #(.GROUP("u_gate_control"),
    .WIDTH($bits({input_valid, input_load, product_valid, maximum_valid, out_valid})))
  u_stall_control (.clk(clk), .value({input_valid, input_load, product_valid, maximum_valid, out_valid}));

bind siso_bmu siso_stall_probe #(.GROUP("u_gate_sums"), .WIDTH($bits(sums)))
  u_stall_sums (.clk(clk), .value(sums));

bind siso_bmu siso_stall_probe #(.GROUP("u_gate_energy"), .WIDTH($bits(energy)))
  u_stall_energy (.clk(clk), .value(energy));

bind siso_bmu siso_stall_probe #(.GROUP("u_gate_input"), .WIDTH($bits({input_sample, input_apriori, input_side})))
  u_stall_input (.clk(clk), .value({input_sample, input_apriori, input_side}));

bind siso_bmu siso_stall_probe #(.GROUP("u_gate_product"),
                                 .WIDTH($bits({product, product_apriori, product_side})))
  u_stall_product (.clk(clk), .value({product, product_apriori, product_side}));

bind siso_bmu siso_stall_probe #(.GROUP("u_gate_maximum"),
    .WIDTH($bits({maximum_value, maximum_high, maximum_spread, maximum_negative, maximum_apriori, maximum_side})))
  u_stall_maximum (.clk(clk), .value({maximum_value, maximum_high, maximum_spread, maximum_negative,
                                      maximum_apriori, maximum_side}));

bind siso_bmu siso_stall_probe #(.GROUP("u_gate_gamma"), .WIDTH($bits({out_gamma, out_apriori, out_side})))
  u_stall_gamma (.clk(clk), .value({out_gamma, out_apriori, out_side}));

bind siso_bmu siso_stall_probe #(.GROUP("checks"), .WIDTH($bits(valid_history)))
  u_stall_checks (.clk(clk), .value(valid_history));

// RECURSIONS
bind siso_acs siso_stall_probe #(.GROUP("u_gate"), .WIDTH($bits(metric)))
  u_stall_metric (.clk(clk), .value(metric));

// EXTRINSIC
bind siso_extrinsic siso_stall_probe #(.GROUP("u_gate_control"),
                                       .WIDTH($bits({sum_valid, maximum_valid, out_valid})))
  u_stall_control (.clk(clk), .value({sum_valid, maximum_valid, out_valid}));

bind siso_extrinsic siso_stall_probe #(.GROUP("u_gate_sum"), .WIDTH($bits({branch_sum, sum_apriori, sum_scale})))
  u_stall_sum (.clk(clk), .value({branch_sum, sum_apriori, sum_scale}));

bind siso_extrinsic siso_stall_probe #(.GROUP("u_gate_maximum"),
    .WIDTH($bits({maximum_zero, maximum_one, maximum_apriori, maximum_scale})))
  u_stall_maximum (.clk(clk), .value({maximum_zero, maximum_one, maximum_apriori, maximum_scale}));

bind siso_extrinsic siso_stall_probe #(.GROUP("u_gate_extrinsic"), .WIDTH($bits({extrinsic, extrinsic_scale})))
  u_stall_extrinsic (.clk(clk), .value({extrinsic, extrinsic_scale}));

bind siso_extrinsic siso_stall_probe #(.GROUP("checks"), .WIDTH($bits(valid_history)))
  u_stall_checks (.clk(clk), .value(valid_history));

// REVERSAL BUFFER
bind siso_llr_reverse siso_stall_probe #(.GROUP("u_gate_control"), .WIDTH($bits(llr_valid)))
  u_stall_control (.clk(clk), .value(llr_valid));

bind siso_llr_reverse siso_stall_probe #(.GROUP("u_gate_data"), .WIDTH($bits(llr_data)))
  u_stall_data (.clk(clk), .value(llr_data));

// WINDOW BUFFERS
// One probe takes the words of every entry, each behind its own gate.
bind siso_window_buffer siso_stall_probe #(.GROUP("g_entry"), .WIDTH($bits(words)))
  u_stall_words (.clk(clk), .value(words));

bind siso_window_buffer siso_stall_probe #(.GROUP("checks"), .WIDTH($bits(unread)))
  u_stall_checks (.clk(clk), .value(unread));
