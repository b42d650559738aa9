# CLOCKS

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mgmt_clk -period 2000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE

# Functional operation holds both test controls low, so the clock gates follow
# their enables and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# BOND SIDE (core_clk)

set bond_inputs [get_ports {bond_data[*] bond_valid}]
set_input_delay {*}$core_outside -min 0 $bond_inputs
set_input_delay {*}$core_outside -max 400 $bond_inputs

# L2 FABRIC (core_clk)

set l2_outputs [get_ports {l2_data[*] l2_uncorrectable[*] l2_valid}]
set_output_delay {*}$core_outside -min 0 $l2_outputs
set_output_delay {*}$core_outside -max 500 $l2_outputs

# MANAGEMENT LINK (mgmt_clk)

set mgmt_inputs [get_ports {mgmt_req_valid mgmt_req_data[*] mgmt_rsp_ready}]
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_input_delay {*}$mgmt_outside -max 1000 $mgmt_inputs

set mgmt_outputs [get_ports {mgmt_req_ready mgmt_rsp_valid mgmt_rsp_data[*]}]
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs
set_output_delay {*}$mgmt_outside -max 1000 $mgmt_outputs

# SCAN PORTS

# The chains carry no data in functional operation, where the scan inputs are
# tied low outside the block.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The scan outputs are read only in shift, and chains 0 to 3 leave tile 7 at
# the east end for ports at the west end. In functional operation they keep
# all but 50 ps of the cycle from their last register, and chain 8 the
# management link's budget.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$core_outside -max 50 $core_scan_out
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[8]}]
set_output_delay {*}$mgmt_outside -max 1000 [get_ports {scan_out[8]}]

# RESETS

# Both resets are asserted asynchronously and reach only the clear pins of
# their own two-flop synchronizer here, which also times the release. The bound
# keeps the pin's wire to the synchronizer within one core clock period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]

# CLOCK DOMAIN CROSSINGS

# Everything that passes between the clocks is a Gray-coded FIFO pointer, a
# carried reset, a stopped flag of the reset handshake or a FIFO word, each
# caught by a synchronizer or selected by one. Their delay is held below one core clock period, so that the Gray code
# changes one bit at a time at the synchronizer and a word has settled before
# its pointer is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]

# The clocks have no phase relation, so a hold check between them has no edge
# to measure against. The setup bounds above stay in force.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
