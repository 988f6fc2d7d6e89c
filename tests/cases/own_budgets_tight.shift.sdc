# the partition's shift budgets with 4 ns outside for the card inputs
source constraints/ecal_part.shift.sdc
set_input_delay {*}$outside -max 4.0 [get_ports {card_data[*] card_first card_valid}]
