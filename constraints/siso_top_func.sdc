# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only. Their delays get 10% each way to cover the
# slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# In functional mode scan_en is held low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Samples
set_input_delay {*}$core -max 530 [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core -min 0 [get_ports {smp_valid smp_data*}]
set_output_delay {*}$core -max 590 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# A priori
set_input_delay {*}$core -max 470 [get_ports {apr_valid apr_slot apr_data*}]
set_input_delay {*}$core -min 0 [get_ports {apr_valid apr_slot apr_data*}]
set_output_delay {*}$core -max 590 [get_ports apr_ready]
set_output_delay {*}$core -min 0 [get_ports apr_ready]

# Extrinsic output
set_output_delay {*}$core -max 590 [get_ports {ext_valid ext_slot ext_pass* ext_data*}]
set_output_delay {*}$core -min 0 [get_ports {ext_valid ext_slot ext_pass* ext_data*}]
set_input_delay {*}$core -max 530 [get_ports ext_ready]
set_input_delay {*}$core -min 0 [get_ports ext_ready]

# Core reset
set_input_delay {*}$core 0 [get_ports rst_n]
# rst_n is asserted asynchronously and only reaches the reset synchronizer, so
# its path is bounded to one core period instead of a recovery check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# No hold or removal relation exists to an asynchronous assertion.
set_false_path -hold -from [get_ports rst_n]

# Scan chains 0 to 46
# The chains carry no functional data here. Their ports take the streaming
# budgets, so that they stay constrained.
set core_chains {}
for {set chain 0} {$chain < 47} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 530 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 590 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]

# AHB-Lite and fabric reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max 1375 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -max 1375 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chain 47
set_input_delay {*}$fabric -max 530 [get_ports {scan_in[47]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric -max 590 [get_ports {scan_out[47]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[47]}]

# CLOCK CROSSINGS
# Tables and status cross as held data behind a four-phase handshake with
# two-stage synchronizers. Data and request must arrive within one core period
# so that the data settle before the synchronized request is seen.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists across them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
