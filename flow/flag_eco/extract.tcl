source [file dirname [info script]]/cone.tcl

# the new netlist, the partitions and the tables as black boxes
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(PART_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(PART_LIB)
read_verilog $::env(FLAG_ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set ::named_cells_bound 1
set sources [register_sources $::env(FLAG_ECO_RECORD)]
proc source_of {name} {
    expr {[dict exists $::sources $name] ? [dict get $::sources $name] : ""}
}

# cones of the registers whose next state the change alters, new ones included
set registers [register_instances $::env(FLAG_ECO_RECORD) $::env(FLAG_ECO_REGISTERS)]
set ends {}
set register_entries {}
foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "extract: no register $name in the new netlist" }
    lappend ends [$inst findITerm D]
    lassign [clock_source $inst] clock gate
    if {$clock eq ""} { error "extract: no clock port behind $name" }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    lappend register_entries [list $name [[$inst getMaster] getName] $clock $gate $pins [source_of $name]]
}
lassign [fanin_cone $ends] cells boundary

# the cone as data for the layout side: the registers with their clocks and
# source names, the cells with their connections, the nets that enter it with
# the source names of their registers, and the register pins it drives
set file [open $::env(FLAG_ECO_CONE) w]
puts $file "set cone_registers [list $registers]"
puts $file "set cone_register_entries [list $register_entries]"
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
puts $file "set cone_inputs [list [lmap entry $boundary { linsert $entry end [source_of [lindex $entry 2]] }]]"
set outputs {}
foreach iterm $ends name $registers {
    lappend outputs [list $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}
puts $file "set cone_outputs [list $outputs]"
close $file

puts "extract: [llength $cells] cells in the cones of [join $registers {, }], fed by [llength $boundary] nets"
foreach entry $register_entries { puts "  register [lindex $entry 0] ([lindex $entry 1]), clock [lindex $entry 2][expr {[lindex $entry 3] ne {} ? " through [lindex $entry 3]" : ""}]" }
foreach entry $entries { puts "  [lindex $entry 1] [lindex $entry 0]" }
foreach entry $boundary { puts "  input [lindex $entry 0] from [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]" }
