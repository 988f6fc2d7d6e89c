# core-level instances whose bursts are placed apart: the registers that take
# the tables' read data, the neighbor network and the card corridor
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

# cells reached forward from the given pins or ports through wires and logic,
# up to the first register, partition, table or output port
proc walk {sources} {
    set seen [dict create]
    set front [get_nets -of_objects $sources]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {![string match sky130_fd_sc_hd__* [get_property $cell ref_name]]} continue
                if {[dict exists $::registers $name]} continue
                # outputs left open have no net, so the cell's nets are taken and
                # those that it drives are followed
                foreach output [get_nets -quiet -of_objects $cell] {
                    foreach driver [get_pins -quiet -of_objects $output -filter "direction == output"] {
                        if {[get_full_name [get_cells -of_objects $driver]] eq $name} { lappend next $output }
                    }
                }
            }
        }
        set front $next
    }
    dict keys $seen
}

proc put_cells {table group names} {
    foreach name $names {
        if {[string match sky130_fd_sc_hd__* [get_property [get_cells $name] ref_name]]} { puts $table "$group\t$name" }
    }
}

set table [open $::env(DECAP_GROUPS_OUT) w]
puts $table "group\tinstance"

# read registers and what lies between them and the tables
set tables [get_cells -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8" *]
put_cells $table read_registers [walk [get_pins -of_objects $tables -filter "direction == output"]]

# neighbor network, from partition to partition and to the board edges
put_cells $table neighbor [walk [concat [get_pins {u_part*/top_row_out* u_part*/right_col_out*}] [get_ports nbr_south_data*]]]

# card corridor, from the south notch edge to partitions 0 and 1
put_cells $table card_corridor [walk [get_ports {card_data_p0* card_data_p1*}]]

close $table
