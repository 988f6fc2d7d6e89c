set top ""
set sdc ""
set out ""
set resets {}
set blackboxes {}
set macro_libs {}
set macro_lefs {}
set threads 4
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -top      { set top [lindex $argv [incr i]] }
        -sdc      { set sdc [lindex $argv [incr i]] }
        -out      { set out [lindex $argv [incr i]] }
        -reset    { lappend resets [lindex $argv [incr i]] }
        -blackbox { lappend blackboxes [lindex $argv [incr i]] }
        -lib      { lappend macro_libs [lindex $argv [incr i]] }
        -lef      { lappend macro_lefs [lindex $argv [incr i]] }
        -threads  { set threads [lindex $argv [incr i]] }
        default   { lappend sources $word }
    }
}
foreach {name value} [list -top $top -sdc $sdc -out $out sources $sources] {
    if {$value eq ""} { error "synth.tcl: $name is missing" }
}
file mkdir $out

# libraries: the kit's slow corner first, since it sets the units, then the views of black boxes
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty -dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*} \
    $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $macro_libs { read_liberty $lib }
read_lef $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef {*}$macro_lefs
set_thread_count $threads

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets] > 0} { set_reset_inputs $resets }

set rtl_options [list -top $top]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
