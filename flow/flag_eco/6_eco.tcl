set scripts [file dirname [info script]]
source $scripts/cone.tcl
source $scripts/../calo_core/checks.tcl
source $scripts/../calo_core/reports.tcl
source $scripts/../calo_core/clocks.tcl
source $scripts/../calo_core/clock_plan.tcl
source $scripts/../calo_core/routed.tcl
source $scripts/../calo_core/scan.tcl
source $scripts/changes.tcl
source /opt/signoff/sdc.tcl
source $::env(ROUTED_REPAIR)
set out $::env(FLAG_ECO_OUT)
set reports $out/reports
file mkdir $reports
file delete -force $reports/6_eco_routed_limits.txt

# routed core level at the slow and fast corners, with the ECO partition's views
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_liberty -corner ss $::env(PART_LIB)
read_liberty -corner ff $::env(PART_LIB_FAST)
read_db $::env(FLAG_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/6_eco_drc.rpt -verbose 1]
set plan [read_clock_plan $::env(CLOCK_PLAN)]
set budgets [read_budget_table $::env(BUDGET_TABLE)]

# timing on the flow's extraction, maximum RC at the slow corner and minimum at the fast
proc extract_corners {out} {
    extract_parasitics -ext_model_file $::env(RCX_RULES_SLOW)
    write_spef $out/6_eco.ss.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES_FAST)
    write_spef $out/6_eco.ff.spef
    read_spef -corner ss $out/6_eco.ss.spef
    read_spef -corner ff $out/6_eco.ff.spef
}

# the routed stage's limits, with the scan enable free so that shift paths count
proc routed_limits {} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
    set_max_transition $::env(ROUTED_MAX_SLEW) [current_design]
}

# The budgets are measured with the scan enable held, as the routed stage and
# flat timing measure them. Free, it has no input delay, so its arrivals at the
# partitions belong to no clock.
proc budget_rows {budgets} {
    held_budget_rows $budgets $::env(PART_MASTER) $::env(PART_LIB) $::env(PART_LIB_FAST) $::env(SCAN_ENABLE_PORT)
}

proc figures {} {
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    list [worst_slack -max -scene ss] [worst_slack -min -scene ff] [regexp -all -line {VIOLATED} $limits]
}

# the base layout as it stands
extract_corners $out
routed_limits
lassign [figures] base_setup base_hold base_limits
set base_rows [budget_rows $budgets]
set base_budget [worst_budget $base_rows]
puts [format "6_eco: base layout setup %.3f, hold %.3f, %d limits broken, worst partition budget margin %.3f ns" \
    $base_setup $base_hold $base_limits $base_budget]
set physical [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS) $::env(DECAP_CELLS)]
set start_cells [layout_cells $block $physical]
set frozen {}
foreach inst [$block getInsts] { dict set frozen [$inst getName] 1 }

# Every cell of the base layout is locked for the whole stage, so that no
# legalization of repair, antenna diodes or new cells moves one of them; the
# statuses come back before the database is written.
set statuses [lock_cells $block]

# Gates that drive nothing in the base layout (the antenna repair's loads with
# an open output among them) stay where they are.
set unloaded_before {}
foreach name [unloaded_gates $block $frozen] { dict set unloaded_before $name 1 }

# the new cones, and the old ones of the registers that the layout has, as far
# as they feed nothing else
# Registers go by their source names: synthesis names a register's instance
# after the kind of flop that it inferred, which the change can alter.
source $::env(FLAG_ECO_CONE)
set base_registers [register_sources $::env(FLAG_ECO_BASE_RECORD) source]
proc layout_name {name source} {
    if {$source ne "" && [dict exists $::base_registers $source]} { return [dict get $::base_registers $source] }
    return $name
}
set ends {}
set new_registers {}
set layout_registers {}
foreach entry $cone_register_entries {
    set name [layout_name [lindex $entry 0] [lindex $entry 5]]
    dict set layout_registers [lindex $entry 0] $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend new_registers $entry
    } else {
        lappend ends [$inst findITerm D]
    }
}
lassign [fanin_cone $ends] old_cells old_boundary
set removed [exclusive_cone $old_cells $ends]
puts "6_eco: [llength $old_cells] cells in the base layout's cones of [llength $ends] registers,\
    [llength $removed] of them feed nothing else; [llength $new_registers] new registers"

global_route -start_incremental

# old cones out: their nets and the registers' inputs are touched
set touched {}
set reasons {}
foreach inst $removed {
    dict set reasons [$inst getName] "the old cone of a changed register, replaced by the new one"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach iterm $ends {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
}
set removed_boxes {}
foreach inst $removed {
    lappend removed_boxes [box_of $inst]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
drop_empty_nets $block touched

# new registers: the scan twin of synthesis' cell, under synthesis' name
set added {}
foreach entry $new_registers {
    lassign $entry name master clock gate pins
    set twin [$db findMaster [scan_twin $master]]
    if {$twin eq "NULL"} { error "6_eco: no scan twin for $name ($master)" }
    set inst [odb::dbInst_create $block $twin $name]
    lappend added $inst
}

# new cones in: their inputs are the same registers' outputs in the layout, or the new registers'
set nets {}
foreach entry $cone_inputs {
    lassign $entry net kind name pin source
    set name [layout_name $name $source]
    if {$kind eq "register"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "6_eco: no register $name in the base layout" }
        set iterm [$inst findITerm $pin]
        set layout_net [$iterm getNet]
        if {$layout_net eq "NULL" && ![dict exists $frozen $name]} {
            set layout_net [odb::dbNet_create $block [free_net_name $block $net]]
            $iterm connect $layout_net
        }
    } else {
        set layout_net [[$block findBTerm $name] getNet]
    }
    if {$layout_net eq "NULL"} { error "6_eco: $name feeds the cone but is open in the layout" }
    dict set nets $net $layout_net
    dict set touched [$layout_net getName] 1
}
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell[string trim $name _]"]
    lappend added $inst
    foreach {pin net} $pins {
        if {![dict exists $nets $net]} {
            dict set nets $net [odb::dbNet_create $block "eco_net[string trim $net _]"]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
        dict set touched [[dict get $nets $net] getName] 1
    }
}
foreach entry $cone_outputs {
    lassign $entry name pin net
    [[$block findInst [dict get $layout_registers $name]] findITerm $pin] connect [dict get $nets $net]
}
global_connect

# gates that the change left driving nothing are swept, registers aside, since
# synthesis keeps every register
set swept {}
foreach name [unloaded_gates $block $frozen] {
    if {[dict exists $unloaded_before $name]} continue
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    lappend removed_boxes [box_of $inst]
    dict set reasons $name "drove nothing once the new cones were in"
    lappend swept $name
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
drop_empty_nets $block touched
puts "6_eco: [llength $swept] gates swept"

# New cells start at the mean place of the cells they join, found in a few
# rounds, since some of those are new too; a new register then stands at the
# mean place of its loads.
place_by_neighbors $block $added $frozen
foreach entry $new_registers {
    set inst [$block findInst [lindex $entry 0]]
    set place [loads_center [[$inst findITerm Q] getNet] $inst]
    if {$place ne ""} { $inst setLocation {*}$place }
}
detailed_placement

# clocks of the new registers: the leaf net nearest to each among those of the
# branch end whose area holds it, or below its clock gate
set clocked {}
foreach entry $new_registers {
    lassign $entry name master clock gate pins
    set inst [$block findInst $name]
    if {$gate ne ""} {
        set gate_inst [$block findInst $gate]
        if {$gate_inst eq "NULL"} { error "6_eco: no clock gate $gate in the base layout" }
        set root [output_net $gate_inst]
        set branch $gate
    } else {
        set ends_of_clock [lmap row [plan_ends $plan $clock] {
            expr {[dict get $row levels] eq "block" || [string match "inst:*" [dict get $row area]] ? [continue] : $row}
        }]
        set branch [nearest_area $ends_of_clock $inst $dbu]
        set root [$block findNet [plan_net $branch]]
    }
    lassign [nearest_leaf $root $inst] leaf sink
    if {$leaf eq ""} { error "6_eco: no leaf net below [$root getName] for $name" }
    [$inst findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    lappend clocked [list $name $branch [$leaf getName] $sink]
}

# each new register enters the scan chain of its clock at the nearest link
# between two registers of that clock, and shifts with their enable
set stitched {}
foreach entry $new_registers {
    set inst [$block findInst [lindex $entry 0]]
    if {[[$inst findITerm Q] getNet] eq "NULL"} {
        [$inst findITerm Q] connect [odb::dbNet_create $block [free_net_name $block [$inst getName]_q]]
    }
    lassign [nearest_scan_link $block $inst] previous next
    if {$next eq ""} { error "6_eco: no scan link of its clock near [$inst getName]" }
    set next_inst [$block findInst $next]
    set link [[$next_inst findITerm SCD] getNet]
    [$next_inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $link
    [$next_inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$next_inst findITerm SCE] getNet]
    foreach net [list $link [[$inst findITerm Q] getNet] [[$inst findITerm SCE] getNet]] { dict set touched [$net getName] 1 }
    lappend stitched [list [$inst getName] $previous $next [scan_chain_port $inst]]
}

# drive of the new wires: only new cells and touched nets may change, and the
# tables' port nets stay as they are
set held [hold_base $block $frozen $touched]
estimate_parasitics -placement
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
release_base $held
detailed_placement
touch_new_cell_nets $block $frozen touched
check_placement -verbose

# touched nets routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
detailed_route {*}$route_args
set_thread_count $::env(STAGE_THREADS)

# antennas of the new wires
for {set round 1} {[check_antennas] > 0 && $round <= 3} {incr round} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    global_connect
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route {*}$route_args
    set_thread_count $::env(STAGE_THREADS)
}
touch_new_cell_nets $block $frozen touched

# Repair rounds on the extraction, with the base layout held: a round that
# costs a partition budget, or setup where it mended a limit, is taken back.
# The router can take a base net that met the routed limit round the new wires
# and tip it over, so each round may also change the nets that break a limit
# and size their drivers in place; a round that leaves cells overlapping is
# taken back too.
extract_corners $out
routed_limits
set file [open $reports/6_eco_rounds.txt w]
puts $file [format "%-6s %-38s %8s %8s %6s %8s  %s" round changes setup hold limits budget verdict]
set rows [budget_rows $budgets]
lassign [figures] setup hold limits
set budget [worst_budget $rows]
puts $file [format "%-6s %-38s %8.3f %8.3f %6d %8.3f" base - $base_setup $base_hold $base_limits $base_budget]
puts $file [format "%-6s %-38s %8.3f %8.3f %6d %8.3f" routed - $setup $hold $limits $budget]
for {set round 1} {$round <= $::env(ROUTED_REPAIR_ROUNDS)} {incr round} {
    if {$setup >= 0 && $hold >= 0 && $limits == 0} break
    set released {}
    foreach name [limit_nets] {
        dict set touched $name 1
        set driver [net_driver [$block findNet $name]]
        if {$driver ne "NULL"} { dict set released [[$driver getInst] getName] 1 }
    }
    set before [cell_snapshot $block]
    set held [hold_base $block $frozen $touched $released]
    layout_trial_begin
    routed_repair_round $::env(SETUP_SLACK_MARGIN) $::env(ROUTED_HOLD_MARGIN) $::env(RCX_RULES_SLOW) $route_args \
        $::env(ROUTED_SLEW_MARGIN)
    release_base $held
    extract_corners $out
    routed_limits
    set new_rows [budget_rows $budgets]
    lassign [figures] new_setup new_hold new_limits
    set new_budget [worst_budget $new_rows]
    set keep [expr {![catch { check_placement }]}]
    if {$new_budget < min($budget, $::env(ROUTED_BUDGET_FLOOR))} { set keep 0 }
    if {$new_setup < min($setup, 0)} { set keep 0 }
    if {$new_limits >= $limits && $new_setup <= $setup && $new_hold <= $hold} { set keep 0 }
    set changes [cell_changes $before [cell_snapshot $block]]
    puts $file [format "%-6d %-38s %8.3f %8.3f %6d %8.3f  %s" $round \
        [join [dict values [dict map {kind count} $changes { format "%s %d" $kind $count }]] ", "] \
        $new_setup $new_hold $new_limits $new_budget [expr {$keep ? "kept" : "taken back"}]]
    layout_trial_end $keep
    if {!$keep} {
        extract_corners $out
        routed_limits

        # nets that the repair could not mend are routed once more instead,
        # now that every new wire stands
        set nets [limit_nets]
        if {![llength $nets]} break
        reroute_nets $block $nets $route_args
        foreach name $nets { dict set touched $name 1 }
        extract_corners $out
        routed_limits
        set rows [budget_rows $budgets]
        lassign [figures] setup hold limits
        set budget [worst_budget $rows]
        puts $file [format "%-6d %-38s %8.3f %8.3f %6d %8.3f  %s" $round "[llength $nets] nets routed again" \
            $setup $hold $limits $budget kept]
        continue
    }
    touch_new_cell_nets $block $frozen touched
    lassign [list $new_rows $new_setup $new_hold $new_limits $new_budget] rows setup hold limits budget
}
close $file

# hold cells stand by the pins that need them
set long [delay_cells_on_long_nets $block $::env(DELAY_CELL_PATTERN) $::env(DELAY_NET_LENGTH)]
set long [lmap entry $long { expr {[dict exists $frozen [lindex $entry 0]] ? [continue] : $entry} }]
if {[llength $long]} {
    global_route -start_incremental
    set changed [move_delays_to_loads $block $long $::env(DELAY_NET_DRIVER)]
    route_changed_cells $block $changed $::env(DECAP_CELLS) $route_args
    touch_new_cell_nets $block $frozen touched
    extract_corners $out
    routed_limits
}

# fill
unlock_cells $block $statuses
filler_placement $::env(FILL_CELLS)
global_connect

# final checks, in the constraints as they stand
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_placement -verbose
check_supplies
check_macros $block [expr {round($::env(RECEIVER_X) * $dbu)}] [expr {[[$block getDieArea] yMax] / 2}]
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $reports/6_eco_antennas.txt]
if {$antennas > 0} { error "6_eco: $antennas nets break the antenna rules" }
if {[set faults [layout_wiring_faults]] > 0} { error "6_eco: $faults wiring faults" }
check_constrained
set violations [router_violations $reports/6_eco_drc.rpt $block $dbu $::env(RECEIVER_X)]
if {$violations > 0} { error "6_eco: $violations router violations" }

# what the change touched
set summary [write_changes $block $reports $start_cells $physical $reasons $ends $clocked $stitched [dict keys $touched]]
puts [join $summary "\n"]

# the database and netlist first, since extraction drops the router's patches
write_db $out/6_eco.odb
write_def $out/6_eco.def
write_verilog -remove_cells $physical $out/6_eco.v

# parasitics at each corner: maximum RC slow, minimum fast, nominal typical
foreach {corner rules} [list ss $::env(RCX_RULES_SLOW) ff $::env(RCX_RULES_FAST) tt $::env(RCX_RULES_TYPICAL)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out/6_eco.$corner.spef
}
read_spef -corner ss $out/6_eco.ss.spef
read_spef -corner ff $out/6_eco.ff.spef
report_stage_timing $reports/6_eco

# limits, timing and budgets as the routed stage met them
routed_limits
lassign [figures] setup hold limits
set rows [budget_rows $budgets]
set budget [worst_budget $rows]
set file [open $reports/6_eco_budgets.txt w]
puts $file "(ns at this level with the partition's views: worst margin of each partition's ports, late at ss and early at ff)"
dict for {key value} [budget_summary $rows] { puts $file [format "%-20s %8.3f  %s" $key {*}$value] }
close $file
puts [format "6_eco: setup %.3f, hold %.3f, %d limits broken, worst partition budget margin %.3f ns" $setup $hold $limits $budget]
if {$limits > 0} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set file [open $reports/6_eco_routed_limits.txt w]
    puts $file $text
    close $file
    error "6_eco: slew, capacitance or fanout over the routed stage's limits ($reports/6_eco_routed_limits.txt)"
}
if {$setup < 0 || $hold < 0} { error "6_eco: timing missed" }
hold_budgets $rows [expr {min($base_budget, $::env(ROUTED_BUDGET_FLOOR))}] 6_eco
