# the changed area of the core level's ECO: the routed layout with the cells
# that the stage added and the nets that it routed again highlighted

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# added cells and touched nets, as the change report lists them
set file [open $::env(CHANGE_REPORT)]
set section ""
set cells {}
set nets {}
while {[gets $file line] >= 0} {
    if {[regexp {^(\S.*):$} $line -> title]} { set section $title; continue }
    if {![regexp {^  (\S+)} $line -> name]} continue
    if {[string match "added*" $section]} { lappend cells $name }
    if {[string match "touched nets*" $section]} { lappend nets $name }
}
close $file
if {![llength $cells] || ![llength $nets]} { error "picture: no added cells or touched nets in $::env(CHANGE_REPORT)" }

set x1 ""
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: no cell $name in $::env(PICTURE_DEF)" }
    set box [$inst getBBox]
    if {$x1 eq ""} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2 }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
    expr {double($value) / $dbu}
}]

# a bracket of a bus bit matches as any character, since names keep their escapes
foreach name $nets { select -name [string map {"\\\[" ? "\\\]" ? "[" ? "]" ?} $name] -type Net -highlight 0 }
foreach name $cells { select -name [string map {"\\\[" ? "\\\]" ? "[" ? "]" ?} $name] -type Inst -highlight 1 }
# only the blocks, the cells and what is highlighted are drawn
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
