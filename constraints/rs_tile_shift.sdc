# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Chains shift at 100 MHz with the scan enable held high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The wires are those of the functional mode, and so are the budgets. They
# count from the mean clock arrival at the tile's registers. A top
# register's clock-to-output is about 65 ps at SS and 30 ps at FF, and a
# repeated M4 and M6 wire about 50 ps per 100 um at SS with the derate. The
# earliest input is a top register's output with no wire to speak of.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Codeword from the top's feeder registers through up to 900 um of the south
# band: 65 + 450 ps.
set codeword_in [get_ports {cw_data[*] cw_valid}]
set_input_delay {*}$outside -max 520 $codeword_in

# The feeder rows lie at least 40 um of band below the tile, and that wire
# adds about 10 ps at FF to their 30 ps clock-to-output, so the earliest bit
# comes 40 ps after the mean. The input register's hold is read against the
# early, derated arrival of a register at the mean and its own late arrival,
# which costs about 20 ps at SS. With 30 ps here every codeword input missed
# the flow's 10 ps hold margin after the clock tree, at SS and at FF.
set_input_delay {*}$outside -min 40 $codeword_in

# Configuration and reset from the west end, up to 900 um away: 65 + 450 ps.
# The scan inputs come from the neighboring tile or the west end and take
# the same budget.
set control_in [get_ports {cfg_correct_en reset_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 520 $control_in
set_input_delay {*}$outside -min 30 $control_in

# Event ready from the update unit at the west end: its holding register
# (65 ps), the ready logic (65 ps) and up to 900 um (450 ps).
set_input_delay {*}$outside -max 580 [get_ports event_ready]
set_input_delay {*}$outside -min 30 [get_ports event_ready]

# Events and their flags run up to 900 um west (450 ps) into the update unit's
# holding register, behind its input mux (50 ps).
set event_out [get_ports {event_valid event_data[*] event_dropped out_corrected}]
set_output_delay {*}$outside -max 500 $event_out
set_output_delay {*}$outside -min 0 $event_out

# Corrected data go about 20 um north to the top's l2 pins, whose own budget
# is 500 ps, through the top's port buffer: 500 + 10 + 20 ps.
set data_out [get_ports {out_data[*] out_valid out_uncorrectable}]
set_output_delay {*}$outside -max 530 $data_out
set_output_delay {*}$outside -min 0 $data_out

# Scan outputs feed the next tile across its 10 um channel, or the west end.
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
