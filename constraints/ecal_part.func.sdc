# core clock
create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# shift paths are off in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
# Each output is loaded with the worst extracted load of the core level's net in
# the four placements (wire and sink pins at ss), plus 20%, so that its slew limit
# and its delay hold where the partition is placed.
set_load 0.050 [get_ports {top_row_out[*]}]
set_load 0.055 [get_ports {right_col_out[*]}]
set_load 0.065 [get_ports eg_card_b]
set_load 0.070 [get_ports eg_electron]
set_load 0.085 [get_ports {eg_position[*]}]
set_load 0.090 [get_ports {eg_sum[*]}]
set_load 0.075 [get_ports {pi0_sum[*]}]
set_load 0.135 [get_ports {scan_out[*]}]
# the core level's slew limit inside, and a tighter one at the outputs for the
# wires that the core level adds
set_max_transition 0.75 [current_design]
set_max_transition 0.25 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# card
# early: the core level's card data reaches the pins up to 0.03 ns before the mean clock arrival
set card [get_ports {card_data[*] card_first card_valid}]
set_input_delay {*}$outside -max 8.0 $card
set_input_delay {*}$outside -min -0.1 $card

# neighbor exchange
# early: the row below and the corner of u_part0 arrive up to 0.03 ns before the mean clock arrival
set neighbor_in [get_ports {row_below_in[*] corner_in[*] left_col_in[*]}]
set_input_delay {*}$outside -max 8.0 $neighbor_in
set_input_delay {*}$outside -min -0.1 $neighbor_in
# late: u_part3 drives nbr_north_data through the core level with up to 8.36 ns
# outside; 8.6 ns leaves the partition room for the hold delay that the early
# budget below needs at ff, which takes three times as long at ss
set neighbor_out [get_ports {top_row_out[*] right_col_out[*]}]
set_output_delay {*}$outside -max 8.6 $neighbor_out
# early: u_part3 drives nbr_north_data, which the core level holds 0.5 ns past its
# clock for the next chip, and uses up to 0.44 ns of that here; 0.1 ns kept in hand
set_output_delay {*}$outside -min -0.55 $neighbor_out

# candidates
set eg_candidate [get_ports {eg_sum[*] eg_position[*] eg_electron eg_card_b}]
set_output_delay {*}$outside -max 8.0 $eg_candidate
# early: the core level reads eg_sum and eg_position into a table address up to
# 0.24 ns before the mean clock arrival at ss; that share moved by 0.27 ns between
# two builds of the core level, so 0.16 ns is kept in hand
set_output_delay {*}$outside -min -0.4 $eg_candidate
# late: the core level's sorter takes up to 9.12 ns outside from these pins
set_output_delay {*}$outside -max 10.0 [get_ports {pi0_sum[*]}]
# early: the sorter's registers take pi0_sum up to 0.07 ns before the mean clock arrival
set_output_delay {*}$outside -min -0.2 [get_ports {pi0_sum[*]}]

# reset, synchronized in the core level
# early: the minimum of every data input
set_input_delay {*}$outside -max 8.0 [get_ports rst_n]
set_input_delay {*}$outside -min -0.1 [get_ports rst_n]

# test ports, idle in this mode
set test_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 8.0 $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
