# the partition's constraints with the candidate outputs left without a budget
# says: the constraints leave paths untimed
source constraints/ecal_part.func.sdc
unset_output_delay -clock clk [get_ports {eg_sum[*] eg_position[*] eg_electron eg_card_b}]
