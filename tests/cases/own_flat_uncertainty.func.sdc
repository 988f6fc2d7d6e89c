# the core level's functional constraints with 2 ns of setup uncertainty, more than
# the worst path leaves, so that flat timing must fail on setup
source constraints/calo_core.func.sdc
set_clock_uncertainty -setup 2.0 [all_clocks]
