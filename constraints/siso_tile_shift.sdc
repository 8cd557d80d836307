# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# In shift mode scan_en is held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 4000
set output_budget 5000
# Spine registers launch the functional inputs in this mode too.
set input_hold_budget 30

# Scan chains
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
set functional_inputs [get_ports {rst run stp_* bc_table* fbd_in* bnd_in*}]
set_input_delay {*}$outside -max $input_budget $functional_inputs
set_input_delay {*}$outside -min $input_hold_budget $functional_inputs
set functional_outputs [get_ports {fbd_out* bnd_out* llr_*}]
set_output_delay {*}$outside -max $output_budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
