source [file dirname [info script]]/cone.tcl

# the new netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty $::env(LIB_SLOW)
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# cones of the registers whose next state the change alters
set registers [register_instances $::env(ECO_RECORD) $::env(ECO_REGISTERS)]
set ends {}
foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "extract: no register $name in the new netlist" }
    lappend ends [$inst findITerm D]
}
lassign [fanin_cone $ends] cells boundary

# the cone as data for the layout side: cells with their connections, the
# nets that enter it, and the register pins it drives
set file [open $::env(ECO_CONE) w]
puts $file "set cone_registers [list $registers]"
set entries {}
foreach inst $cells {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    lappend entries [list [$inst getName] [[$inst getMaster] getName] $pins]
}
puts $file "set cone_cells [list $entries]"
puts $file "set cone_inputs [list $boundary]"
set outputs {}
foreach iterm $ends {
    lappend outputs [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}
puts $file "set cone_outputs [list $outputs]"
close $file

puts "extract: [llength $cells] cells in the cone of [join $registers {, }], fed by [llength $boundary] nets"
foreach entry $entries { puts "  [lindex $entry 1] [lindex $entry 0]" }
