# bad input of the clock slew check: a clock-path limit that no tree meets
source constraints/calo_core.func.sdc
set_max_transition -clock_path 0.05 [all_clocks]
