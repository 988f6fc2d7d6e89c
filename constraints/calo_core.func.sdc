source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 12.475 [get_ports clk]
create_clock -name axi_aclk -period 24.95 [get_ports axi_aclk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls held off: scan_en keeps every scan flop on its functional input,
# scan_mode keeps clock gates enabled by logic and resets behind their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive, load and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# the SRAM address and mask pins carry a 0.04 ns limit that no cell meets; the flow
# reads a copy of the view without it, and this bound covers those pins instead
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their instances get 10%
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# card and HCAL inputs
set outside [at_mean_arrival clk]
set card_inputs [get_ports {card_data_p* card_first card_valid hcal_data* hcal_first hcal_valid}]
set_input_delay {*}$outside -max 5.0 $card_inputs
set_input_delay {*}$outside -min 0.0 $card_inputs

# board neighbor exchange
set_input_delay {*}$outside -max 6.8 [get_ports nbr_south_data*]
set_input_delay {*}$outside -min 0.0 [get_ports nbr_south_data*]
set_output_delay {*}$outside -max 6.8 [get_ports nbr_north_data*]
# early: the next chip's clock may lag this one's by up to 0.5 ns, so the data is
# held 0.5 ns past the mean clock arrival and reaches the next chip no earlier
# than its own edge, which its input minimum of 0.0 ns allows for
set_output_delay {*}$outside -min -0.5 [get_ports nbr_north_data*]

# results
set_output_delay {*}$outside -max 5.6 [get_ports res_*]
set_output_delay {*}$outside -min 0.0 [get_ports res_*]

# AXI4-Lite slave
set outside_axi [at_mean_arrival axi_aclk]
set axi_address {}
foreach bus {s_axi_awaddr s_axi_araddr} {
    for {set bit 2} {$bit < 16} {incr bit} { lappend axi_address "$bus\[$bit\]" }
}
set axi_inputs [get_ports [concat $axi_address {s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready}]]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$outside_axi -max 11.2 $axi_inputs
set_input_delay {*}$outside_axi -min 0.0 $axi_inputs
# Address bits 1:0 are read by nothing, since the register map ignores them. A
# delay against a register's clock pin makes such a port an endpoint of its own,
# so theirs counts from the clock itself.
set axi_unread [get_ports {s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]}]
set_input_delay -clock axi_aclk -max 11.2 $axi_unread
set_input_delay -clock axi_aclk -min 0.0 $axi_unread
set_output_delay {*}$outside_axi -max 11.2 $axi_outputs
set_output_delay {*}$outside_axi -min 0.0 $axi_outputs

# resets
# rst_n and axi_aresetn are asynchronous at the pins and reach only the first stage of
# their synchronizers: each carries its clock for the record, its wire is bounded to
# one period of that clock regardless of the tree, and it has no hold check
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$outside_axi 0.0 [get_ports axi_aresetn]
set_max_delay 12.475 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 24.95 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]

# scan ports
# idle in this mode, they keep the budgets of the card inputs and the results
# Chain 6 begins with the AXI registers, so its input counts from axi_aclk.
set scan_inputs {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain != 6} { lappend scan_inputs "scan_in\[$chain\]" }
}
set_input_delay {*}$outside -max 5.0 [get_ports $scan_inputs]
set_input_delay {*}$outside -min 0.0 [get_ports $scan_inputs]
set_input_delay {*}[at_mean_arrival axi_aclk] -max 5.0 [get_ports {scan_in[6]}]
set_input_delay {*}[at_mean_arrival axi_aclk] -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 5.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
