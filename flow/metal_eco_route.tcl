# Metal-only change, routing of the touched nets

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metal_eco_common.tcl
set change $::env(ECO_BUILD)
set reports $change/reports
file mkdir $reports
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Read the kit and the edited design
# The session reads the DEF, not the database, because the router is known to
# crash on held wiring made in a session read from the database.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $change/6_eco_edit.def
source $change/6_eco_edit.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "metal_eco_route: read $change/6_eco_edit.def, [llength $touched_nets] touched nets"

# Hold every other net as special wiring
# The router then neither moves nor routes these nets, and keeps its own
# wires clear of their shapes.
set start [clock seconds]
set touched {}
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "metal_eco_route: touched net $name is missing or still has a wire"
    }
    lappend touched $net
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_paths [odb::dbWirePathItr]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $touched} {
        continue
    }
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net FIXED]

    # Copy the segments and vias
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $path]} {
        while {[$wire_paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }

    # Copy the patches, which the path iterator skips
    set layer ""
    foreach step [wire_steps $wire] {
        switch [lindex $step 0] {
            PATH {
                set layer [lindex $step 1]
            }
            JUNCTION {
                set layer [lindex $step 2]
            }
            POINT - POINT_EXT {
                lassign [lrange $step 1 2] x y
            }
            RECT {
                lassign [lrange $step 1 4] x0 y0 x1 y1
                odb::dbSBox_create $special [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
                    [expr {$x + $x1}] [expr {$y + $y1}] NONE
                incr shapes
            }
        }
    }
    odb::dbWire_destroy $wire
}
puts "metal_eco_route: $held nets held as $shapes special shapes in [expr {[clock seconds] - $start}] s"

# Choose the access points of each touched pin
# A V1 via may stand wherever its whole pad lies on the pin: at the centre of
# an upright M1 strip and on an M2 track. A pin whose release via has a pad
# past its M1 may also be reached there, and its release pad is kept as an M1
# patch of the pin's net, so that the M1 mask stays. Holding such a pin to its
# release via alone left no access pattern for a spare ICGx3 whose ENA and SE
# vias stand 54 nm apart on one tie-low net (DRT-0087, R36). The router
# picks one of the points, clear of the held wiring. A pin with an M2 shape of
# its own (the flop's D, SI, SE and CLK, for example) carries its own V1 in the
# cell and is reached on M2 alone. Where the release reached it with a V1 via,
# that via's pad stays as an M1 patch (R36: the spare ICGx3 clock pins).
set via12 [$tech findVia VIA12]
foreach box [$via12 getBoxes] {
    if {[[$box getTechLayer] getName] eq "M1"} {
        set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
set m2_tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
set points {}
set kept_pads {}

# Read the cut places that earlier rounds barred
set barred {}
if {[file exists $change/6_eco_barred.tcl]} {
    source $change/6_eco_barred.tcl
    puts "metal_eco_route: [llength $barred] cut places barred by earlier rounds"
}
foreach item $release_access {
    lassign $item name pin via
    set iterm [[$block findInst $name] findITerm $pin]
    set boxes [pin_boxes $iterm]
    if {[llength $boxes] == 0} {
        continue
    }
    if {"M2" in [pin_layers $iterm]} {
        dict set points $name $pin M2
        if {$via ne ""} {
            dict set kept_pads $name $pin [lrange $via 0 1]
            puts "metal_eco_route: $name/$pin reached on its M2 shape, release pad kept on M1"
        } else {
            puts "metal_eco_route: $name/$pin reached on its M2 shape"
        }
        continue
    }

    # Find the points whose pad lies on the pin
    set inside {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < $pad_x1 - $pad_x0} {
            continue
        }
        set x [expr {($x0 + $x1) / 2}]
        foreach y $m2_tracks {
            if {$y + $pad_y0 >= $y0 && $y + $pad_y1 <= $y1} {
                lappend inside [list $x $y]
            }
        }
    }

    if {$via eq ""} {
        if {[llength $inside] == 0} {
            error "metal_eco_route: $name/$pin has no point where a V1 pad lies inside its M1"
        }
        dict set points $name $pin $inside
        puts "metal_eco_route: $name/$pin reached for the first time, at one of $inside"
        continue
    }
    set release_point [lrange $via 0 1]
    set pad_inside 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lassign $release_point x y
        if {$x + $pad_x0 >= $x0 && $x + $pad_x1 <= $x1 && $y + $pad_y0 >= $y0 && $y + $pad_y1 <= $y1} {
            set pad_inside 1
        }
    }
    if {$pad_inside} {
        dict set points $name $pin [lsort -unique [concat [list $release_point] $inside]]
        puts "metal_eco_route: $name/$pin, release pad inside the pin, reached at one of [dict get $points $name $pin]"
    } else {
        dict set points $name $pin [lsort -unique [concat [list $release_point] $inside]]
        dict set kept_pads $name $pin $release_point
        puts "metal_eco_route: $name/$pin, release pad past the pin kept on M1, reached at one of [dict get $points $name $pin]"
    }
}

# Give each instance with a touched pin a master of its own
# The copy keeps every shape of the cell, so that the router judges the pin's
# surroundings as they are. Each touched pin with M1 alone gets a V1 blockage
# over the pin with a hole at each access point, so that a V1 cut fits only
# at the point. A pin with an
# M2 shape loses its M1 here and is reached on M2. The copies are written as a
# LEF in the change's build folder and read in this session alone, because
# swapMaster crashes on a master made in odb alone.
set units [$block getDbUnitsPerMicron]
proc microns {args} {
    global units
    return [join [lmap value $args {format %.3f [expr {double($value) / $units}]}]]
}

# Parts of a rectangle outside a set of holes
proc outside_holes {rect holes} {
    lassign $rect x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        foreach value [list $hx0 $hx1] {
            if {$value > $x0 && $value < $x1} {
                lappend xs $value
            }
        }
        foreach value [list $hy0 $hy1] {
            if {$value > $y0 && $value < $y1} {
                lappend ys $value
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set parts {}
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
            set inside 0
            foreach hole $holes {
                lassign $hole hx0 hy0 hx1 hy1
                if {$xa >= $hx0 && $xb <= $hx1 && $ya >= $hy0 && $yb <= $hy1} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend parts [list $xa $ya $xb $yb]
            }
        }
    }
    return $parts
}

foreach box [$via12 getBoxes] {
    if {[[$box getTechLayer] getName] eq "V1"} {
        set cut_half [expr {([$box xMax] - [$box xMin]) / 2}]
    }
}
# Leave the cut spacing round the cut in each hole
# A hole the size of the cut, or with half the spacing, left the flops' clock
# pins with no access point (DRT-0073, R36). With the full spacing the router
# can place a cut off its point, which the check after routing bars.
set hole_half [expr {$cut_half + [[$tech findLayer V1] getSpacing]}]

set lef_file $change/6_eco_access.lef
set channel [open $lef_file w]
puts $channel "# Written by flow/metal_eco_route.tcl: masters for the touched pins of this change"
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set copies {}
dict for {name pins} $points {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set copy_name [$master getName]_eco[dict size $copies]
    dict set copies $name $copy_name
    puts $channel "MACRO $copy_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE [microns $width] BY [microns $height] ;"
    puts $channel "  SYMMETRY X Y ;\n  SITE [[$master getSite] getName] ;"
    set blockages {}
    foreach mterm [$master getMTerms] {
        puts $channel "  PIN [$mterm getName]\n    DIRECTION [$mterm getIoType] ;\n    USE [$mterm getSigType] ;"
        if {[$mterm getShape] eq "ABUTMENT"} {
            puts $channel "    SHAPE ABUTMENT ;"
        }
        set access [expr {[dict exists $pins [$mterm getName]] ? [dict get $pins [$mterm getName]] : ""}]
        foreach mpin [$mterm getMPins] {
            puts $channel "    PORT"
            set m1_boxes {}
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$access eq "M2" && $layer eq "M1"} {
                    continue
                }
                if {$layer eq "M1"} {
                    lappend m1_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                puts $channel "      LAYER $layer ;\n        RECT [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ;"
            }
            puts $channel "    END"
            if {$access eq "" || $access eq "M2"} {
                continue
            }

            # Block V1 over the pin, but for a hole at each access point
            set holes {}
            foreach point $access {
                lassign $point px py
                set px [expr {$px - $x}]
                set py [expr {$py - $y}]
                if {$orient in {MX R180}} {
                    set py [expr {$height - $py}]
                }
                if {$orient in {MY R180}} {
                    set px [expr {$width - $px}]
                }
                lappend holes [list [expr {$px - $hole_half}] [expr {$py - $hole_half}] \
                    [expr {$px + $hole_half}] [expr {$py + $hole_half}]]
            }
            foreach item $barred {
                lassign $item barred_name barred_pin bx by
                if {$barred_name ne $name || $barred_pin ne [$mterm getName]} {
                    continue
                }
                set bx [expr {$bx - $x}]
                set by [expr {$by - $y}]
                if {$orient in {MX R180}} {
                    set by [expr {$height - $by}]
                }
                if {$orient in {MY R180}} {
                    set bx [expr {$width - $bx}]
                }
                lappend blockages [list [expr {$bx - $cut_half}] [expr {$by - $cut_half}] \
                    [expr {$bx + $cut_half}] [expr {$by + $cut_half}]]
            }
            foreach m1_box $m1_boxes {
                lassign $m1_box bx0 by0 bx1 by1
                set cover [list [expr {$bx0 - $cut_half}] [expr {$by0 - $cut_half}] [expr {$bx1 + $cut_half}] \
                    [expr {$by1 + $cut_half}]]
                lappend blockages {*}[outside_holes $cover $holes]
            }
        }
        puts $channel "  END [$mterm getName]"
    }
    puts $channel "  OBS"
    foreach box [$master getObstructions] {
        puts $channel "    LAYER [[$box getTechLayer] getName] ;\n      RECT [microns [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax]] ;"
    }
    foreach box $blockages {
        puts $channel "    LAYER V1 ;\n      RECT [microns {*}$box] ;"
    }
    puts $channel "  END\nEND $copy_name"
}
puts $channel "END LIBRARY"
close $channel
read_lef $lef_file
dict for {name copy_name} $copies {
    set inst [$block findInst $name]
    set copy [[ord::get_db] findMaster $copy_name]
    if {$copy eq "NULL" || ![$inst swapMaster $copy]} {
        error "metal_eco_route: $name takes no copy of [[$inst getMaster] getName]"
    }
}
puts "metal_eco_route: [dict size $copies] instances given a master whose touched pins take V1 only at their access points, from $lef_file"

# Keep the touched nets off the listed spots
# The router judges no corner spacing against held special wiring, so a
# change lists each corner-spacing fault that sign-off's routing check found
# between a touched and a held net, and the route session blocks a square
# there on that layer. Squares of 80 nm on M2 left end-of-line faults that
# the router could not clear (R36), so M2 takes 40 nm.
source $::env(ECO_EDITS)
if {[info exists route_keepouts]} {
    foreach {layer_name x y} $route_keepouts {
        set keepout_half [expr {round(($layer_name eq "M2" ? 0.020 : 0.040) * $units)}]
        set cx [expr {round($x * $units)}]
        set cy [expr {round($y * $units)}]
        odb::dbObstruction_create $block [$tech findLayer $layer_name] [expr {$cx - $keepout_half}] \
            [expr {$cy - $keepout_half}] [expr {$cx + $keepout_half}] [expr {$cy + $keepout_half}]
    }
    puts "metal_eco_route: [expr {[llength $route_keepouts] / 3}] spots kept out of the touched nets' routing"
}

# Route the touched nets with the flow's layers and settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
set start [clock seconds]
global_route -congestion_report_file $reports/metal_eco_route_congestion.rpt -verbose
detailed_route -output_drc $reports/metal_eco_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
puts "metal_eco_route: routing took [expr {[clock seconds] - $start}] s"

# Stop on any marker
set markers 0
if {[file exists $reports/metal_eco_route_drc.rpt]} {
    set channel [open $reports/metal_eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "metal_eco_route: $markers routing markers"
if {$markers > 0} {
    error "metal_eco_route: $markers routing markers remain, see $reports/metal_eco_route_drc.rpt"
}

# Check that every touched net reaches each of its pins
set open_nets {}
foreach net $touched {
    lappend open_nets {*}[open_pins $net]
}
if {[llength $open_nets] > 0} {
    error "metal_eco_route: touched nets left open: $open_nets"
}
puts "metal_eco_route: [llength $touched] touched nets reach every pin"

# Check that each touched pin has its vias at its access points
# A via off the listed points passes where its whole pad still lies on one M1
# shape of the pin.
proc pad_on_pin {point boxes} {
    global pad_x0 pad_y0 pad_x1 pad_y1
    lassign $point x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $pad_x0 >= $x0 && $x + $pad_x1 <= $x1 && $y + $pad_y0 >= $y0 && $y + $pad_y1 <= $y1} {
            return 1
        }
    }
    return 0
}
set missed {}
foreach net $touched {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $points $name $pin] || [dict get $points $name $pin] eq "M2"} {
            continue
        }
        set found [lmap via [pin_vias [$net getWire] [pin_boxes $iterm]] {lrange $via 0 1}]
        set on_point 0
        foreach point $found {
            if {$point in [dict get $points $name $pin] || [pad_on_pin $point [pin_boxes $iterm]]} {
                incr on_point
            } else {
                lappend barred [list $name $pin {*}$point]
            }
        }
        if {$on_point == 0 || $on_point != [llength $found]} {
            lappend missed "$name/$pin (vias at {$found})"
        }
    }
}
# Bar each cut whose pad lies past its pin for the next round
if {[llength $missed] > 0} {
    set channel [open $change/6_eco_barred.tcl w]
    puts $channel "# Written by flow/metal_eco_route.tcl: cut places with a pad past the pin"
    puts $channel [list set barred $barred]
    close $channel
    error "metal_eco_route: [llength $missed] touched pins miss their access point, barred for the next round: $missed"
}
puts "metal_eco_route: every touched pin has its vias at its access points"

# Write the touched nets' wiring
set channel [open $change/6_eco_wires.tcl w]
puts $channel "# Written by flow/metal_eco_route.tcl from the router's wiring"
puts $channel "set routed_wires \{"
foreach net $touched {
    set steps [wire_steps [$net getWire]]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $kept_pads $name $pin]} {
            lassign [dict get $kept_pads $name $pin] x y
            lappend steps [list PATH M1 ROUTED {}] [list POINT $x $y pad_$name/$pin] \
                [list RECT $pad_x0 $pad_y0 $pad_x1 $pad_y1]
        }
    }
    puts $channel "    [list [$net getName] $steps]"
}
puts $channel "\}"
close $channel
puts "metal_eco_route: wiring of [llength $touched] nets written to $change/6_eco_wires.tcl"
