# Block abstract

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set output $::env(ABSTRACT_LEF)
read_db $build/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set supply_layers {M8 M9}
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_line {x0 y0 x1 y1} {
    return "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Collect the supply straps and the other supply metal on M8 and M9
# A strap is a supply pin, and its whole track across the die stays open, so
# that the parent can reach it from above or run its own strap along it. The
# via pads and fill patches off the straps become obstructions.
set straps {}
set strap_sets {}
set lanes {}
set other {}
foreach layer $supply_layers {
    dict set strap_sets $layer {}
    dict set lanes $layer {}
    dict set other $layer {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set dx [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
                set dy [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
                foreach shape [$via getBoxes] {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in $supply_layers} {
                        dict lappend other $layer [odb::newSetFromRect [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
                            [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
                    }
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni $supply_layers} {
                continue
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox getWireShapeType] ne "STRIPE"} {
                dict lappend other $layer [odb::newSetFromRect {*}$box]
                continue
            }
            dict lappend straps $name $layer $box
            dict lappend strap_sets $layer [odb::newSetFromRect {*}$box]
            lassign $box x0 y0 x1 y1
            if {$x1 - $x0 > $y1 - $y0} {
                set lane [odb::newSetFromRect [$die xMin] $y0 [$die xMax] $y1]
            } else {
                set lane [odb::newSetFromRect $x0 [$die yMin] $x1 [$die yMax]]
            }
            dict lappend lanes $layer $lane
        }
    }
}
foreach net {VDD VSS} {
    if {![dict exists $straps $net]} {
        error "abstract: no M8 or M9 straps on $net"
    }
    foreach layer $supply_layers {
        set count [llength [lsearch -all -exact [dict get $straps $net] $layer]]
        if {$count == 0} {
            error "abstract: no $layer straps on $net"
        }
        puts "abstract: $net has $count straps on $layer"
    }
}

# Write the header
set lef [open $output w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
set top [$block getName]
puts $lef "MACRO $top"
puts $lef "    CLASS BLOCK ;"
puts $lef "    ORIGIN 0 0 ;"
puts $lef "    FOREIGN $top 0 0 ;"
puts $lef "    SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# Write the signal pins
set signal_pins 0
set pin_sets {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    puts $lef "    PIN [$bterm getName]"
    puts $lef "        DIRECTION [$bterm getIoType] ;"
    puts $lef "        USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "        PORT"
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict lappend pin_sets $layer [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            puts $lef "        LAYER $layer ;"
            puts $lef "    [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
        puts $lef "        END"
    }
    puts $lef "    END [$bterm getName]"
    incr signal_pins
}
puts "abstract: $signal_pins signal pins"

# Write the supply pins
foreach {net use} {VDD POWER VSS GROUND} {
    puts $lef "    PIN $net"
    puts $lef "        DIRECTION INOUT ;"
    puts $lef "        USE $use ;"
    puts $lef "        PORT"
    foreach layer $supply_layers {
        puts $lef "        LAYER $layer ;"
        foreach {strap_layer box} [dict get $straps $net] {
            if {$strap_layer eq $layer} {
                puts $lef "    [rect_line {*}$box]"
            }
        }
    }
    puts $lef "        END"
    puts $lef "    END $net"
}

# Write the obstructions
# M1 to M7 are taken over the whole die but for the signal pins. On M8 and M9
# everything off the strap tracks is taken, and so is any supply metal that is
# not a strap.
puts $lef "    OBS"
foreach layer $obstructed_layers {
    set taken $die_set
    if {[dict exists $pin_sets $layer]} {
        set taken [odb::subtractSet $die_set [odb::orSets [dict get $pin_sets $layer]]]
    }
    puts $lef "        LAYER $layer ;"
    foreach rect [odb::getRectangles $taken] {
        puts $lef "    [rect_line [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]"
    }
}
foreach layer $supply_layers {
    set open_set [odb::orSets [dict get $lanes $layer]]
    set taken [odb::subtractSet $die_set $open_set]
    if {[llength [dict get $other $layer]] > 0} {
        set loose [odb::subtractSet [odb::orSets [dict get $other $layer]] [odb::orSets [dict get $strap_sets $layer]]]
        set taken [odb::orSet $taken $loose]
    }
    set rects [odb::getRectangles $taken]
    puts $lef "        LAYER $layer ;"
    foreach rect $rects {
        puts $lef "    [rect_line [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]"
    }
    puts "abstract: $layer obstructed by [llength $rects] rectangles"
}
puts $lef "    END"
puts $lef "END $top\n\nEND LIBRARY"
close $lef
puts "abstract: $output written"
