# the partition's functional budgets with 4 ns outside for the card inputs, less than
# the route from the core level's pins takes in every placement
source constraints/ecal_part.func.sdc
set_input_delay {*}$outside -max 4.0 [get_ports {card_data[*] card_first card_valid}]
