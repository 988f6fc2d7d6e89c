set scripts [file dirname [info script]]
source $scripts/cone.tcl
source $scripts/../ecal_part/checks.tcl
source $scripts/../ecal_part/reports.tcl
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# frozen routed partition at the slow and fast corners
define_corners ss ff
read_liberty -corner ss $::env(LIB_SLOW)
read_liberty -corner ff $::env(LIB_FAST)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]

# cells of the frozen layout, taps and fill aside
set physical [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS) $::env(DECAP_CELLS)]
proc layout_cells {block physical} {
    set masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $physical} { dict set masters [$inst getName] $master }
    }
    return $masters
}
set start_cells [layout_cells $block $physical]
set dead_before [dead_cells $block "$::env(SCAN_OUT_PORT)*"]

# the new cone, and the old one of the same registers as far as it feeds nothing else
source $::env(ECO_CONE)
set ends {}
foreach name $cone_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "6_eco: no register $name in the frozen layout" }
    lappend ends [$inst findITerm D]
}
lassign [fanin_cone $ends] old_cells old_boundary
set removed [exclusive_cone $old_cells $ends]
puts "6_eco: [llength $old_cells] cells in the frozen cone of [join $cone_registers {, }],\
    [llength $removed] of them feed nothing else"

remove_fillers
global_route -start_incremental

# old cone out: its nets and the registers' inputs are touched
set touched {}
foreach inst $removed {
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
set removed_names [lsort [lmap inst $removed { $inst getName }]]
set removed_boxes [lmap inst $removed {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach inst $removed { odb::dbInst_destroy $inst }
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# new cone in: its inputs are the same registers' outputs in the layout
set nets {}
foreach entry $cone_inputs {
    lassign $entry net kind name pin
    if {$kind eq "register"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "6_eco: no register $name in the frozen layout" }
        set layout_net [[$inst findITerm $pin] getNet]
    } else {
        set layout_net [[$block findBTerm $name] getNet]
    }
    if {$layout_net eq "NULL"} { error "6_eco: $name feeds the cone but is open in the layout" }
    dict set nets $net $layout_net
    dict set touched [$layout_net getName] 1
}
set frozen {}
foreach inst [$block getInsts] { dict set frozen [$inst getName] 1 }
set added {}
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
    [[$block findInst $name] findITerm $pin] connect [dict get $nets $net]
}
global_connect

# new cells start at the mean place of the cells they join, found in a few
# rounds, since some of those are new too
set places {}
set neighbors {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        foreach other_iterm [[$iterm getNet] getITerms] {
            set other [$other_iterm getInst]
            if {$other eq $inst} continue
            dict lappend neighbors [$inst getName] [$other getName]
            if {[dict exists $frozen [$other getName]]} { dict set places [$other getName] [$other getLocation] }
        }
    }
}
set start [list 0 0]
dict for {name place} $places { set start [lmap a $start b $place { expr {$a + $b} }] }
set start [lmap a $start { expr {$a / [dict size $places]} }]
foreach inst $added { dict set places [$inst getName] $start }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum [list 0 0]
        set names [dict get $neighbors [$inst getName]]
        foreach name $names { set sum [lmap a $sum b [dict get $places $name] { expr {$a + $b} }] }
        dict set places [$inst getName] [lmap a $sum { expr {$a / [llength $names]} }]
    }
}
foreach inst $added {
    $inst setLocation {*}[dict get $places [$inst getName]]
    $inst setPlacementStatus PLACED
}

# legal places for new cells alone, with every other cell locked
proc legalize_new_cells {block frozen} {
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $frozen [$inst getName]]} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
    detailed_placement
    dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
}
legalize_new_cells $block $frozen

# drive of the new wires: only new cells and touched nets may change
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch]} { lappend held $inst }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} { lappend held $net }
}
foreach object $held { $object setDoNotTouch 1 }
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
foreach object $held { $object setDoNotTouch 0 }
legalize_new_cells $block $frozen
foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
check_placement -verbose

# decoupling where the old cone stood, ahead of routing
source $scripts/../decap/place.tcl
set decap_report [place_decaps $block {} {} ECO_DECAP_ $removed_boxes]
set file [open $reports/6_eco_decap.txt w]
puts $file [join $decap_report "\n"]
close $file
puts [join $decap_report "\n"]
global_connect
check_placement -verbose

# touched nets routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/6_eco_drc.rpt -verbose 1

# antennas of the new wires
for {set round 1} {[check_antennas] > 0 && $round <= 3} {incr round} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $reports/6_eco_drc.rpt -verbose 1
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect

# final checks
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_antennas -report_file $reports/6_eco_antennas.txt]
if {$antennas > 0} { error "6_eco: $antennas nets break the antenna rules" }
check_constrained

# touched instances: cells added, removed and resized, and cells whose pins were joined anew
set added_names {}
set resized {}
dict for {name master} [layout_cells $block $physical] {
    if {![dict exists $start_cells $name]} {
        lappend added_names $name
    } elseif {[dict get $start_cells $name] ne $master} {
        lappend resized $name
    }
}
set reconnected [lmap iterm $ends { [$iterm getInst] getName }]
set touched_count [expr {[llength $added_names] + [llength $removed_names] + [llength $resized] \
    + [llength $reconnected]}]
set limit [expr {0.03 * [dict size $start_cells]}]
set share [expr {100.0 * $touched_count / [dict size $start_cells]}]
set summary [list \
    "cells in the frozen layout: [dict size $start_cells]" \
    "cells added: [llength $added_names]" \
    "cells removed: [llength $removed_names]" \
    "cells resized: [llength $resized]" \
    "cells joined anew: [llength $reconnected]" \
    [format "touched: %d of %d cells, %.2f%%, limit 3%% (%.0f cells)" $touched_count [dict size $start_cells] \
        $share $limit]]

# logic that no output reads any more stays in place
set before {}
foreach name $dead_before { dict set before $name 1 }
set unread {}
foreach name [dead_cells $block "$::env(SCAN_OUT_PORT)*"] {
    if {![dict exists $before $name]} { lappend unread $name }
}
lappend summary [format "left in place, read by no output since the change: %d cells, %.1f%%" \
    [llength $unread] [expr {100.0 * [llength $unread] / [dict size $start_cells]}]]

set file [open $reports/6_eco_changes.txt w]
puts $file [join $summary "\n"]
foreach {title names} [list added [lsort $added_names] removed $removed_names resized [lsort $resized] \
    "joined anew" $reconnected "read by no output" [lsort $unread]] {
    puts $file "\n$title:"
    foreach name $names { puts $file "  $name" }
}
close $file
puts [join $summary "\n"]
if {$touched_count > $limit} { error "6_eco: $touched_count touched cells, over 3% of the partition" }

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
stage_reports 6_eco

# limits and timing as the frozen layout met them
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
if {[string trim $limits] ne ""} {
    puts $limits
    error "6_eco: slew or capacitance over its limit"
}
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
        error "6_eco: timing missed at [$scene name]"
    }
}

# netlist for the functional comparison with the RTL: scan outputs off
foreach port [$block getBTerms] {
    if {[string match "$::env(SCAN_OUT_PORT)*" [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells $physical $out/6_eco.functional.v
