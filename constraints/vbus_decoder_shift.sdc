# CLOCKS

# The tester shifts both domains at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE

# Shift holds every clock gate open and takes the resets straight from the
# pins, past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros have a typical view only, so their cell delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT ENVIRONMENT

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# CORE DOMAIN PORTS (core_clk)

# Scan chains 0 to 7 run on core_clk and chain 8 on mgmt_clk.
set core_inputs [get_ports {bond_data[*] bond_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 2000 $core_inputs

set core_outputs [get_ports {l2_data[*] l2_uncorrectable[*] l2_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 2000 $core_outputs

# MANAGEMENT DOMAIN PORTS (mgmt_clk)

set mgmt_inputs [get_ports {mgmt_req_valid mgmt_req_data[*] mgmt_rsp_ready scan_in[8]}]
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_input_delay {*}$mgmt_outside -max 2000 $mgmt_inputs

set mgmt_outputs [get_ports {mgmt_req_ready mgmt_rsp_valid mgmt_rsp_data[*] scan_out[8]}]
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs
set_output_delay {*}$mgmt_outside -max 2000 $mgmt_outputs

# RESETS

# The resets stay asynchronous to both clocks in test mode, where they reach
# the registers past the synchronizers. The bound keeps each within one fifth
# of the shift period of every register it resets. It ends at the registers,
# since a reset that passes a register's clear arc on to an output port meets
# that port's full output budget and would have no time left.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}] -to [all_registers]

# CLOCK DOMAIN CROSSINGS

# The chains keep to one clock each, so only the functional crossings run
# between the clocks, with the same bound as in functional operation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# The tester's clocks have no phase relation, so a hold check between them has
# no edge to measure against.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
