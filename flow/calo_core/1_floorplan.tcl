set scripts [file dirname [info script]]
source $scripts/checks.tcl
source $scripts/scan.tcl
set out $::env(RESULTS_DIR)

# design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(PART_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
if {[file exists $::env(PART_LIB)]} { read_liberty $::env(PART_LIB) }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# grid steps in database units
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_step [$site getWidth]
set row_step [$site getHeight]
set met4_step [expr {round(0.92 * $dbu)}]
proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc floor_to {value step} { expr {($value / $step) * $step} }
proc round_to {value step} { expr {round(double($value) / $step) * $step} }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# block instances of one master whose names match, in the order of the number in the name
proc macros_by_name {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> number]} { lappend found [list $number $inst] }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc soft_blockage {block x1 y1 x2 y2} {
    if {$x2 <= $x1 || $y2 <= $y1} return
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}

# the registers that take one read port of a table, in a region along the macro
# edge that carries that port's data
proc read_register_region {block inst port halo depth} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set registers {}
    set above 0
    foreach iterm [$inst getITerms] {
        if {![string match "${port}\\\[*" [[$iterm getMTerm] getName]]} continue
        set pin_box [$iterm getBBox]
        set above [expr {[$pin_box yMin] > $middle}]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach reader [$net getITerms] {
            set register [$reader getInst]
            if {[[$reader getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} { lappend registers $register }
        }
    }
    if {$above} {
        set y1 [expr {[$box yMax] + $halo}]
        set y2 [expr {$y1 + $depth}]
    } else {
        set y2 [expr {[$box yMin] - $halo}]
        set y1 [expr {$y2 - $depth}]
    }
    set region [odb::dbRegion_create $block "[$inst getName]_$port"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
    foreach register $registers { $region addInst $register }
    puts "floorplan: [llength $registers] registers of [$inst getName] $port in ([um [$box xMin]], [um $y1]) - ([um [$box xMax]], [um $y2])"
}

# partitions, ECAL and HCAL tables, found by master and name
set partitions [macros_by_name $block $::env(PART_MASTER) {u_part([0-9]+)}]
set ecal_tables [macros_by_name $block $::env(SRAM_MASTER) {ecal_table([0-9]+)}]
set hcal_tables [macros_by_name $block $::env(SRAM_MASTER) {hcal_table([0-9]+)}]
if {[llength $partitions] != 4 || [llength $ecal_tables] != 4 || [llength $hcal_tables] != 2} {
    error "floorplan: found [llength $partitions] partitions, [llength $ecal_tables] ECAL and [llength $hcal_tables] HCAL tables"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set sram_master [[lindex $ecal_tables 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# partition column
# The column stands just west of the receiver's corner with the channels at most
# PART_CHANNEL wide, so the pitch is rounded down to whole rows.
set receiver_x [to_dbu $::env(RECEIVER_X)]
set part_x [floor_to [expr {$receiver_x - [to_dbu $::env(PART_NOTCH_MARGIN)] - $part_width}] $met4_step]
set part_pitch [floor_to [expr {$part_height + [to_dbu $::env(PART_CHANNEL)]}] $row_step]
set part_y0 [expr {int(ceil(double([to_dbu $::env(PART_EDGE_MARGIN)]) / $row_step)) * $row_step}]

# outline
# The die is as tall as the column with its margins, rounded up to an even number
# of rows so that the receiver's corner lies on a row edge, and twice as wide as
# the receiver's corner.
set die_height [expr {2 * $part_y0 + 3 * $part_pitch + $part_height}]
set die_height [expr {int(ceil(double($die_height) / (2 * $row_step))) * 2 * $row_step}]
set die_width [expr {2 * $receiver_x}]
set receiver_y [expr {$die_height / 2}]

# The receiver's quarter is cut out of the die itself (an odb polygon die), so it
# holds no rows, straps, pins or cells of this level.
set margin_x [expr {[to_dbu $::env(CORE_MARGIN)] / $site_step * $site_step}]
set margin_y [expr {[to_dbu $::env(CORE_MARGIN)] / $row_step * $row_step}]
set die_points [list 0 0 $die_width 0 $die_width $receiver_y $receiver_x $receiver_y $receiver_x $die_height 0 $die_height]
set core_points [list $margin_x $margin_y [expr {$die_width - $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] [expr {$receiver_y - $margin_y}] [expr {$receiver_x - $margin_x}] [expr {$receiver_y - $margin_y}] \
    [expr {$receiver_x - $margin_x}] [expr {$die_height - $margin_y}] $margin_x [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area [lmap value $die_points { um $value }] -core_area [lmap value $core_points { um $value }] \
    -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "floorplan: die [um $die_width] x [um $die_height], receiver corner at ([um $receiver_x], [um $receiver_y])"

# scan flops
scan_swap $block $::env(SCAN_ENABLE_PORT)

# partitions, partition 0 at the south edge, all R0
set part_places {}
foreach inst $partitions {
    set index [lsearch -exact $partitions $inst]
    set y [expr {$part_y0 + $index * $part_pitch}]
    place_macro -macro_name [$inst getName] -location [list [um $part_x] [um $y]] -orientation R0 -exact
    lappend part_places [list $part_x $y]
    puts "floorplan: [$inst getName] at ([um $part_x], [um $y]) R0"
}
puts "floorplan: partition channels [um [expr {$part_pitch - $part_height}]], east margin [um [expr {$receiver_x - $part_x - $part_width}]]"

# ECAL tables, each west of its partition
# Port 1's read data is on the macro's top edge, port 0's data and clock on its
# bottom edge: tables 0 and 2 stand in R0 and tables 1 and 3 in MX, so the read
# data of 0 and 1 and of 2 and 3 face each other across the read gaps, and port 0
# of tables 0 and 3 faces the band at the die edge.
set sram_x [floor_to [expr {$part_x - [to_dbu $::env(SRAM_PART_CHANNEL)] - $sram_width}] $site_step]
set band [to_dbu $::env(SRAM_BAND)]
set gap [to_dbu $::env(SRAM_READ_GAP)]
set sram_y0 [round_to $band $row_step]
set sram_y1 [round_to [expr {$sram_y0 + $sram_height + $gap}] $row_step]
set sram_y3 [floor_to [expr {$die_height - $band - $sram_height}] $row_step]
set sram_y2 [round_to [expr {$sram_y3 - $gap - $sram_height}] $row_step]
set sram_places [list [list $sram_y0 R0] [list $sram_y1 MX] [list $sram_y2 R0] [list $sram_y3 MX]]
foreach inst $ecal_tables place $sram_places {
    lassign $place y orient
    place_macro -macro_name [$inst getName] -location [list [um $sram_x] [um $y]] -orientation $orient -exact
    puts "floorplan: [$inst getName] at ([um $sram_x], [um $y]) $orient"
}
puts "floorplan: south band [um $sram_y0], read gaps [um [expr {$sram_y1 - $sram_y0 - $sram_height}]] and\
    [um [expr {$sram_y3 - $sram_y2 - $sram_height}]], control strip [um [expr {$sram_y2 - $sram_y1 - $sram_height}]],\
    north band [um [expr {$die_height - $sram_y3 - $sram_height}]]"

# HCAL tables, stacked at the east edge below the receiver, read data facing
set hcal_x [floor_to [expr {$die_width - [to_dbu $::env(HCAL_STRIP)] - $sram_width}] $site_step]
foreach inst $hcal_tables place [lrange $sram_places 0 1] {
    lassign $place y orient
    place_macro -macro_name [$inst getName] -location [list [um $hcal_x] [um $y]] -orientation $orient -exact
    puts "floorplan: [$inst getName] at ([um $hcal_x], [um $y]) $orient"
}

# channels kept for wires and repeaters
# Global placement would fill the channels between partitions and beside the
# tables with logic of the control strip, and the neighbor and card wires then
# crowd at their mouths; soft blockages leave them to repair buffers. The
# blockages reach past the channels' mouths, where the strip's logic would crowd
# against the partitions' west pins.
set halo [to_dbu $::env(MACRO_HALO)]
set mouth [to_dbu $::env(CHANNEL_MOUTH)]
for {set index 0} {$index < 3} {incr index} {
    set y [expr {$part_y0 + $index * $part_pitch + $part_height}]
    soft_blockage $block [expr {$part_x - $mouth}] $y [expr {$part_x + $part_width}] [expr {$y + $part_pitch - $part_height}]
}
set sram_east [expr {$sram_x + $sram_width + $halo}]
set core_box [$block getCoreArea]
foreach place $sram_places {
    set y [lindex $place 0]
    soft_blockage $block $sram_east [expr {max($y - $mouth, [$core_box yMin])}] [expr {$part_x - $halo}] \
        [expr {min($y + $sram_height + $mouth, [$core_box yMax])}]
}
soft_blockage $block [expr {$part_x + $part_width + $halo}] [expr {$receiver_y - $margin_y}] \
    [expr {$receiver_x - $margin_x}] [expr {$die_height - $margin_y}]

# read registers beside the read data
# Both ports give their read data after the falling edge, so the registers that
# take it see half a period and must stand within a few rows of the data pins.
foreach inst [concat $ecal_tables $hcal_tables] {
    foreach port {dout0 dout1} {
        read_register_region $block $inst $port $halo [to_dbu $::env(READ_REGISTER_DEPTH)]
    }
}

# pins
source $scripts/pins.tcl

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect

# power grid
# Rails on met1 and straps on met4 and met5 over the core; the met5 straps run
# over the partitions and tables and join their met4 supply pins, and they reach
# the die edge, where the chip's ring feeds them.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_MET4_PITCH) \
    -offset $::env(PDN_MET4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
    -offset $::env(PDN_MET5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {met4 met5}
pdngen

# table supply vias
# A table draws its current through the few via4 where the met5 straps cross its
# two met4 pins of each net, and the one over the middle of an ECAL table's west
# pin takes about a third of it, more than a single cut may carry at the sign-off
# corner's 100 C. Over every table the straps are widened on their own centre
# line, and each via4 on a table pin gets cuts stacked along the pin, where the
# wider strap holds them with the met5 enclosure.
set tech [[ord::get_db] getTech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set via4 [$tech findLayer via4]
set via_rule [$tech findViaGenerateRule M4M5_PR]
set table_strap [to_dbu $::env(PDN_TABLE_STRAP_WIDTH)]
set table_cuts $::env(PDN_TABLE_VIA_CUTS)
set cut [$via4 getWidth]
set cut_spacing [$via4 getSpacing]
set met4_enclosure [to_dbu 0.19]
set met5_enclosure [to_dbu 0.31]
set cut_stack [expr {$table_cuts * $cut + ($table_cuts - 1) * $cut_spacing}]
if {$cut_stack + 2 * $met5_enclosure > $table_strap} {
    error "floorplan: $table_cuts cuts of via4 need a met5 strap of [um [expr {$cut_stack + 2 * $met5_enclosure}]] um"
}

# supply pin shapes of one table on one layer, in the die's frame
proc supply_pins {inst net layer} {
    set shapes {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes $rect
            }
        }
    }
    return $shapes
}

foreach inst [concat $ecal_tables $hcal_tables] {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set pins [supply_pins $inst $net $met4]
        set pin_width [[lindex $pins 0] dx]
        set via [$block findVia "table_via4_${pin_width}_$table_cuts"]
        if {$via eq "NULL"} {
            set params [odb::dbViaParams]
            $params setBottomLayer $met4
            $params setCutLayer $via4
            $params setTopLayer $met5
            $params setXCutSize $cut
            $params setYCutSize $cut
            $params setXCutSpacing $cut_spacing
            $params setYCutSpacing $cut_spacing
            $params setNumCutRows $table_cuts
            $params setNumCutCols 1
            $params setXBottomEnclosure [expr {($pin_width - $cut) / 2}]
            $params setYBottomEnclosure $met4_enclosure
            $params setXTopEnclosure $met5_enclosure
            $params setYTopEnclosure [expr {($table_strap - $cut_stack) / 2}]
            set via [odb::dbVia_create $block "table_via4_${pin_width}_$table_cuts"]
            $via setViaGenerateRule $via_rule
            $via setViaParams $params
        }
        set reach [expr {($cut_stack + 2 * $met4_enclosure) / 2}]
        set straps 0
        set crossings 0
        set single 0
        foreach swire [$net getSWires] {
            set pin_vias {}
            set met5_straps {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    if {[$sbox getTechLayer] eq $met5 && [$sbox getDX] > [$sbox getDY]} { lappend met5_straps $sbox }
                    continue
                }
                set block_via [$sbox getBlockVia]
                if {$block_via eq "NULL" || [$block_via getBottomLayer] ne $met4 || [$block_via getTopLayer] ne $met5} continue
                lassign [$sbox getViaXY] x y
                foreach pin $pins {
                    if {$x == ([$pin xMin] + [$pin xMax]) / 2 && $y >= [$pin yMin] && $y <= [$pin yMax]} {
                        lappend pin_vias [list $sbox $x $y $pin]
                    }
                }
            }
            # A via at a pin's end is clipped to the pin and stands off its strap's centre
            # line, so the wide strap takes the centre line of the strap that holds the via.
            set widened {}
            foreach entry $pin_vias {
                lassign $entry sbox x y pin
                set centre ""
                foreach strap $met5_straps {
                    if {[$strap xMin] <= $x && $x <= [$strap xMax] && [$strap yMin] <= $y && $y <= [$strap yMax]} {
                        set centre [expr {([$strap yMin] + [$strap yMax]) / 2}]
                    }
                }
                if {$centre eq ""} { error "floorplan: via4 at ([um $x], [um $y]) on a table pin has no met5 strap" }
                if {$centre ni $widened} {
                    odb::dbSBox_create $swire $met5 [$box xMin] [expr {$centre - $table_strap / 2}] [$box xMax] \
                        [expr {$centre + $table_strap / 2}] STRIPE
                    lappend widened $centre
                }
                if {$y - $reach < [$pin yMin] || $y + $reach > [$pin yMax]} {
                    incr single
                    continue
                }
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr crossings
            }
            incr straps [llength $widened]
        }
        puts "floorplan: [$inst getName] $net_name $straps straps widened, $crossings crossings of $table_cuts cuts,\
            $single left single"
        if {$crossings == 0} { error "floorplan: [$inst getName] has no via4 on its $net_name pins" }
    }
}

# checks
check_supplies
check_macros $block $receiver_x $receiver_y
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
