# bad input of the clock slew check: a clock on a port that case analysis holds
source constraints/calo_core.func.sdc
create_clock -name idle -period 50.0 [get_ports scan_mode]
