# load of the core level on every output pin of each partition placement, from
# the extracted wires of the slow corner and the pin capacitance of the sinks
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(PART_LIB)
read_verilog $::env(CORE_NETLIST)
link_design calo_core
read_spef $::env(CORE_SPEF)

set parts [lsort [lmap cell [get_cells -filter "ref_name == ecal_part" *] { get_full_name $cell }]]
if {[llength $parts] != 4} { error "partition_loads: [llength $parts] partition instances, not 4" }

set table [open $::env(LOADS_OUT) w]
puts $table "instance\tpin\twire_pf\tpins_pf\ttotal_pf"
foreach part $parts {
    foreach pin [get_pins -of_objects [get_cells $part] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            puts $table "$part\t[get_property $pin lib_pin_name]\t0\t0\t0"
            continue
        }
        with_output_to_variable text { report_net -digits 5 $net }
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] ||
            ![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> pins_min pins_max] ||
            ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> total_min total_max]} {
            error "partition_loads: unparsed report of [get_full_name $net]"
        }
        if {$pins_max eq ""} { set pins_max $pins_min }
        if {$total_max eq ""} { set total_max $total_min }
        puts $table "$part\t[get_property $pin lib_pin_name]\t$wire\t$pins_max\t$total_max"
    }
}
close $table
