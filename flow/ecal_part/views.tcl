# abstract views for the level above, one corner a session so that each view
# keeps its own clock-to-output
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$::env(VIEW_LIB_CORNER).lib
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# routed views take the built tree and the extracted wires, earlier ones ideal clocks and estimates
if {$::env(VIEW_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(VIEW_SDC)
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# the block owns met1 to met4 over its whole outline
if {$::env(VIEW_LEF)} {
    set lef $views/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef

    # antenna figures of the pins where the abstract has none: the gate area
    # behind each input and the diffusion of the driver of each output, so that
    # the router of the level above protects the nets that reach them
    set block [ord::get_db_block]
    set areas {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diffusion 0.0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$iterm isInputSignal]} {
                set model [$mterm getDefaultAntennaModel]
                if {$model ne "NULL"} {
                    foreach entry [$model getGateArea] { set gate [expr {$gate + [lindex $entry 0]}] }
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach entry [$mterm getDiffArea] { set diffusion [expr {$diffusion + [lindex $entry 0]}] }
            }
        }
        dict set areas [$port getName] [list $gate $diffusion]
    }

    set file [open $lef]
    set lines [split [read $file] "\n"]
    close $file
    set text {}
    set pin ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin [string map {\\ {}} $name]
            set body {}
        }
        if {$pin eq ""} {
            lappend text $line
            continue
        }
        lappend body $line
        if {![regexp {^\s*END\s+(\S+)} $line]} continue

        # a finished pin block: add what it lacks after its direction
        set joined [join $body "\n"]
        set extra ""
        if {[dict exists $areas $pin]} {
            lassign [dict get $areas $pin] gate diffusion
            if {[regexp {DIRECTION INPUT} $joined] && $gate > 0 && ![regexp {ANTENNAGATEAREA} $joined]} {
                set extra [format "    ANTENNAGATEAREA %.4f ;" $gate]
            } elseif {[regexp {DIRECTION OUTPUT} $joined] && $diffusion > 0 && ![regexp {ANTENNADIFFAREA} $joined]} {
                set extra [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
            }
        }
        foreach entry $body {
            lappend text $entry
            if {$extra ne "" && [regexp {^\s*DIRECTION\s} $entry]} { lappend text $extra }
        }
        set pin ""
    }
    set file [open $lef w]
    puts -nonewline $file [join $text "\n"]
    close $file

    # every signal input must carry a gate area
    set bare {}
    set pin ""
    foreach line $text {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set input 0; set area 0 }
        if {[regexp {DIRECTION INPUT} $line]} { set input 1 }
        if {[regexp {ANTENNAGATEAREA} $line]} { set area 1 }
        if {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            if {$input && !$area && [dict exists $areas [string map {\\ {}} $pin]]} { lappend bare $pin }
            set pin ""
        }
    }
    if {[llength $bare] > 0} { error "views: inputs without a gate area: [lrange $bare 0 9]" }
}
