# Small lane chain, functional mode, with port budgets at the mean clock arrival

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Chain ends, against the register nearest the mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [get_ports lane_in]
set_input_delay {*}$outside -min 100 [get_ports lane_in]
set_output_delay {*}$outside -max 500 [get_ports lane_out]
set_output_delay {*}$outside -min 0 [get_ports lane_out]
