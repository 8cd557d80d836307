# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# In functional mode scan_en is held low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every functional input is launched by a spine register of the top and every
# output is captured by one. The delays below are the top's share of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 470
set output_budget 590
# The top holds every input at least 30 ps past the tile's mean clock arrival
# at FF: the spine register's clock to output and the wire to the tile edge.
# Its own hold repair and flat timing see to the rest.
set input_hold_budget 30

# Step stream and stall
set step_inputs [get_ports {rst run stp_*}]
set_input_delay {*}$outside -max $input_budget $step_inputs
set_input_delay {*}$outside -min $input_hold_budget $step_inputs

# Carrier table
set table_inputs [get_ports bc_table*]
set_input_delay {*}$outside -max $input_budget $table_inputs
set_input_delay {*}$outside -min $input_hold_budget $table_inputs

# Boundary metrics
set boundary_inputs [get_ports {fbd_in* bnd_in*}]
set_input_delay {*}$outside -max $input_budget $boundary_inputs
set_input_delay {*}$outside -min $input_hold_budget $boundary_inputs
set boundary_outputs [get_ports {fbd_out* bnd_out*}]
set_output_delay {*}$outside -max $output_budget $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# Extrinsic LLR
set llr_outputs [get_ports llr_*]
set_output_delay {*}$outside -max $output_budget $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# Scan
# The chains carry no functional data here. Their ports take the same split
# as the functional ones, so that they stay constrained.
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
