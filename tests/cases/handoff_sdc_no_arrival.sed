# bad input of the stand-alone constraints: the late delay of card_data[0] as
# the bare budget, the clock arrival left out
/^set_input_delay .* -max .*\[get_ports {card_data\[0\]}\]$/s/^set_input_delay [-0-9.]*/set_input_delay 8.000000/
