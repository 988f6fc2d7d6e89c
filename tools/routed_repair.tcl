# the layout tool's own repair of a routed design, and its trials, under the
# names that the core level's routed stage calls

# one round of repair on extracted parasitics: timing, then slew and load limits
# where broken, aiming the given percent under the slew limit, hold; the round
# routes what it changed and extracts again
proc routed_repair_round {setup_margin hold_margin rules route_args {slew_margin 0}} {
    repair_routed_timing -rounds 1 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_args \
        -design_args [list -slew_margin $slew_margin]
}

# a change that can be taken back with its wiring and parasitics
proc layout_trial_begin {} { begin_trial }

proc layout_trial_end {keep} {
    if {$keep} { end_trial -keep } else { end_trial -undo }
}

# opens, dead ends and loose joints in the wiring, by metal alone
proc layout_wiring_faults {} { check_wiring }
