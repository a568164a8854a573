# Relaxation tile, scan shift, with test_mode held at 1 (the constraints before the shift clocking was mended)

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
# 100 MHz in shift, with the same uncertainty as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan and test on
# scan_en is held high so that every scan flop shifts, and test_mode is held high so that every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
# Each input is driven by a BUFx4 and each output drives 5 fF, as the specification's limits give.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
# Cells and nets are 5% slower on late paths and 5% faster on early ones.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

set outside [at_mean_arrival clk]

# Every port
# The tester drives and samples the chains with 4.0 ns of its own on each side of the 10 ns cycle, and every
# other port gets the same budget, because nothing but the chains moves data in shift.
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
