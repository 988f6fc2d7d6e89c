# timing reports of a stage: summary, worst paths, the SRAM read paths and the AXI ports

# worst setup path through or at the given objects: slack, start and end
proc worst_path {args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} { return [list "" "" ""] }
    set end [lindex $ends 0]
    list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

proc report_place_timing {prefix} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 > ${prefix}_setup.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > ${prefix}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
    with_output_to_variable summary {
        report_wns -digits 3
        report_tns -digits 3
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_design_area
    }

    # cell count, taps and macros apart
    set cells 0
    set taps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] eq "CORE_WELLTAP"} { incr taps } else { incr cells }
    }
    append summary "cells $cells, taps $taps\n"

    # half-cycle reads: the SRAMs give read data after the falling edge
    set sram_cells [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"]
    append summary "\nSRAM read paths (worst setup slack through the read data)\n"
    foreach cell [lsort [lmap cell $sram_cells { get_full_name $cell }]] {
        foreach port {dout0 dout1} {
            lassign [worst_path -through [get_pins $cell/${port}*]] slack from to
            append summary [format "%-40s %-6s %8s  %s\n" $cell $port $slack $to]
        }
    }
    report_checks -path_delay max -through [get_pins -of_objects $sram_cells -filter "direction == output"] \
        -group_path_count 12 -digits 3 > ${prefix}_sram_reads.txt

    # AXI ports, each way
    set axi_in [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready \
        s_axi_araddr* s_axi_arvalid s_axi_rready}]
    set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* \
        s_axi_rresp* s_axi_rvalid}]
    append summary "\nAXI port paths (worst setup slack)\n"
    lassign [worst_path -from $axi_in] slack from to
    append summary [format "inputs   %8s  %s -> %s\n" $slack $from $to]
    lassign [worst_path -to $axi_out] slack from to
    append summary [format "outputs  %8s  %s -> %s\n" $slack $from $to]
    report_checks -path_delay max -from $axi_in -group_path_count 5 -digits 3 > ${prefix}_axi.txt
    report_checks -path_delay max -to $axi_out -group_path_count 5 -digits 3 >> ${prefix}_axi.txt

    puts $summary
    set file [open ${prefix}_summary.txt w]
    puts $file $summary
    close $file
}

# timing of a stage after the tree, at the slow and fast corners
proc report_stage_timing {prefix} {
    report_checks -path_delay max -scene ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > ${prefix}_setup.txt
    report_checks -path_delay min -scene ff -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > ${prefix}_hold.txt
    report_checks -path_delay min -scene ss -group_path_count 5 -digits 3 >> ${prefix}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt

    set summary ""
    foreach corner {ss ff} {
        append summary [format "%s  setup WNS %.3f TNS %.3f  hold WNS %.3f TNS %.3f\n" $corner \
            [expr {min(0, [worst_slack -max -scene $corner])}] [total_negative_slack -max -scene $corner] \
            [expr {min(0, [worst_slack -min -scene $corner])}] [total_negative_slack -min -scene $corner]]
    }
    foreach corner {ss ff} {
        append summary [format "%s  worst setup slack %.3f, hold slack %.3f\n" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    append summary "limits: [regexp -all -line {VIOLATED} $limits] violations\n"
    with_output_to_variable area { report_design_area }
    append summary [string trim $area] "\n"

    # cell count, taps, fill and macros apart
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} { incr cells }
    }
    append summary "cells $cells\n"

    # clock latency of the registers against the macros' clock pins
    append summary "\nclock latency (ns, mean of the registers, and each macro pin against it)\n"
    foreach corner {ss ff} {
        set clk_mean [register_latency clk $corner]
        append summary [format "%s  clk %.3f  axi_aclk %.3f\n" $corner $clk_mean [register_latency axi_aclk $corner]]
        foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] -filter "name =~ clk*"] {
            append summary [format "%s  %-32s %+.3f\n" $corner [get_full_name $pin] [expr {[pin_latency $pin clk $corner] - $clk_mean}]]
        }
        set liberty [expr {$corner eq "ss" ? $::env(PART_LIB) : $::env(PART_LIB_FAST)}]
        foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(PART_MASTER)"] -filter "name == clk"] {
            set behind [block_latency $pin $corner $liberty]
            append summary [format "%s  %-32s %+.3f (with %.3f inside)\n" $corner [get_full_name $pin] \
                [expr {[pin_latency $pin clk $corner] + $behind - $clk_mean}] $behind]
        }
    }

    # half-cycle reads
    set sram_cells [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"]
    append summary "\nSRAM read paths (worst setup slack through the read data)\n"
    foreach cell [lsort [lmap cell $sram_cells { get_full_name $cell }]] {
        foreach port {dout0 dout1} {
            lassign [worst_path -through [get_pins $cell/${port}*]] slack from to
            append summary [format "%-40s %-6s %8s  %s\n" $cell $port $slack $to]
        }
    }

    puts $summary
    set file [open ${prefix}_summary.txt w]
    puts $file $summary
    close $file
}
