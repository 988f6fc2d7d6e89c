# The partition's timing view allows each output about 1 pF, so repair would
# leave long nets on the partition's pins. Each output pin of every placement
# is held instead to a share of the load that the partition's constraints give
# that port, the rest kept for the step from estimates to extraction.
proc limit_partition_loads {} {
    set parts [get_cells -filter "ref_name == $::env(PART_MASTER)" *]
    set file [open $::env(PART_LOAD_SDC)]
    set count 0
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*set_load\s+([0-9.]+)\s+\[get_ports\s+\{?([^\}\]]+)\}?\]} $line -> load ports]} continue
        set limit [expr {$load * $::env(PART_LOAD_SHARE)}]
        foreach part $parts {
            foreach port $ports {
                set pins [get_pins -quiet [get_full_name $part]/$port]
                if {$pins eq ""} { error "limit_partition_loads: no pin $port on [get_full_name $part]" }
                set_max_capacitance $limit $pins
                incr count [llength $pins]
            }
        }
    }
    close $file
    if {$count == 0} { error "limit_partition_loads: no set_load in $::env(PART_LOAD_SDC)" }
    puts "loads: $count partition output pins held to [expr {100 * $::env(PART_LOAD_SHARE)}]% of their constraint"
}
