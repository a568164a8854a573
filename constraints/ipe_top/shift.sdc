# Implied spread-price engine top, scan shift

source /opt/signoff/sdc.tcl

# Both clocks at the shift rate
# 100 MHz in shift, with the same uncertainty as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan on
# scan_en is held high so that every scan flop shifts. test_mode opens every clock gate in shift, but OpenSTA passes
# no clock edge through an ICG whose SE is held at 1, which would leave every register behind a gate untimed. It is
# left free instead, so the gates pass the clock and its path to their SE pins is timed with the tester's budget.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
# Each input is driven by a BUFx4 and each output drives 5 fF, as the specification's limits give.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
# Cells and nets are 5% slower on late paths and 5% faster on early ones.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have only a typical view, so their own delays get 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Ports of the register clock
# The register port and the top's own register chain (bit 114) belong to reg_clk. The tester drives and samples
# every port with 4.0 ns of its own on each side of the 10 ns cycle.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[114]}]
set register_outputs [get_ports {reg_ack scan_out[114]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# reg_rdata comes straight from the core's held read data and is bounded with the register crossing below,
# so its delay outside is taken as nothing.
set_output_delay {*}$register_outside -max 0 [get_ports {reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_rdata[*]}]

# Ports of the core clock
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 114} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat {scan_en test_mode md_valid md_data[*] ib_ready} $core_scan_in]]
set core_outputs [get_ports [concat {md_ready ib_valid ib_data[*]} $core_scan_out]]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Resets
# rst_n and reg_rst_n are asynchronous at the pins and reach only the first stage of their reset synchronizers,
# which may go metastable. As in func, each gets no input delay and is held within one core period instead,
# and a hold check there has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register crossing
set request_sync [get_cells -hierarchical {*u_request_sync*meta_q*}]
set acknowledge_sync [get_cells -hierarchical {*u_acknowledge_sync*meta_q*}]
set held_fields [get_cells -hierarchical {*u_register_port*held_*}]
set held_read_data [get_cells -hierarchical {*u_register_handshake*read_data_held*}]

# The two clocks stay asynchronous in shift, and the crossing keeps its functional bounds. The request level
# enters the core through its synchronizer, whose first stage may go metastable, so a hold check there has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# The acknowledge level returns to the register side through its own synchronizer, bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# The held write, address and write data are stable from before the request level rises until the core has
# copied them, so they are held within one core period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $held_fields -to [get_clocks clk]
set_false_path -hold -from $held_fields -to [get_clocks clk]

# The held read data loads before the acknowledge level rises, and the host samples reg_rdata only once reg_ack
# is high, at least two register clock cycles later. The path to the port is held within one core period, with
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from $held_read_data -to [get_ports {reg_rdata[*]}]
set_false_path -hold -from $held_read_data -to [get_ports {reg_rdata[*]}]
