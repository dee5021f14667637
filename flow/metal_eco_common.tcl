# Metal-only change, shared steps

# Compare every cell with the release's
proc compare_cells {step} {
    global block cells
    set faults {}
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        if {![dict exists $cells $name]} {
            lappend faults "$name created"
            continue
        }
        incr kept
        if {[dict get $cells $name] ne $now} {
            lappend faults "$name was {[dict get $cells $name]}, now {$now}"
        }
    }
    set removed [expr {[dict size $cells] - $kept}]
    if {$removed > 0} {
        lappend faults "$removed cells removed"
    }
    if {[llength $faults] > 0} {
        error "metal_eco: $step, cells created, removed, resized or moved: [lrange $faults 0 9]"
    }
    puts "metal_eco: $step, $kept cells, none created, removed, resized or moved"
}

# Time the paths through each moved load at SS and FF
# A tie has no timing arc, so the moved net carries no edge. What changes is
# which inputs of the load the constant leaves sensitized.
proc time_loads {step} {
    global moves
    set failing 0
    foreach move $moves {
        foreach {name pin} [lindex $move 4] {
            set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            foreach {scene side check} {ss max setup ff min hold} {
                set paths [find_timing_paths -path_delay $side -scenes $scene -through $outputs]
                if {[llength $paths] == 0} {
                    puts "metal_eco: $step, $name: no $check path at $scene"
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                puts [format "metal_eco: %s, %s: %s slack %.1f ps at %s, %s to %s" $step $name $check $slack \
                    $scene [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
                if {$slack < 0} {
                    incr failing
                }
            }
        }
    }
    foreach {scene side check} {ss max setup ff min hold} {
        puts [format "metal_eco: %s, %s WNS %.1f ps at %s" $step $check [sta::worst_slack -scene $scene -$side] $scene]
    }
    return $failing
}
# Shapes of a pin on one layer, on the die
# Cells and macros stand in R0, MX, MY or R180, with their location at the
# lower left corner of the placed cell.
proc pin_boxes {iterm {layer_name M1}} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient ni {R0 MX MY R180}} {
                error "metal_eco: [$inst getName] stands in $orient"
            }
            lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $boxes
}

# V1 vias of a wire whose cut centre lies on a pin, as {x y via}
proc pin_vias {wire boxes} {
    set vias {}
    if {$wire eq "NULL"} {
        return $vias
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set wire_paths [odb::dbWirePathItr]
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $path]} {
        while {[$wire_paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
                continue
            }
            set via [$shape getTechVia]
            if {[[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            set point [$path_shape cget -point]
            set x [$point getX]
            set y [$point getY]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    lappend vias [list $x $y [$via getName]]
                    break
                }
            }
        }
    }
    return [lsort -unique $vias]
}

# Steps of a wire as the encoder takes them
# Each point and via keeps the decoder's id, which junctions name. A RECT is a
# patch given by its offsets from the last point.
proc wire_steps {wire} {
    set steps {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        if {$op == $odb::dbWireDecoder_PATH} {
            lappend steps [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            lappend steps [list JUNCTION [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set last [lindex $steps end]
            lset steps end [list {*}$last [[[$decoder getRule] getNonDefaultRule] getName]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend steps [list POINT {*}[$decoder getPoint] $id]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend steps [list POINT_EXT {*}[$decoder getPoint_ext] $id]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend steps [list TECH_VIA [[$decoder getTechVia] getName] $id]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend steps [list VIA [[$decoder getVia] getName] $id]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend steps [list RECT {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
        } elseif {$op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            error "metal_eco: [[$wire getNet] getName] has a short or virtual wire"
        }
    }
    return $steps
}

# Patches on a layer at a point of a wire, as offsets
proc wire_patches {wire layer x y} {
    set patches {}
    set path_layer ""
    set point {}
    foreach step [wire_steps $wire] {
        switch [lindex $step 0] {
            PATH {
                set path_layer [lindex $step 1]
            }
            JUNCTION {
                set path_layer [lindex $step 2]
            }
            POINT - POINT_EXT {
                set point [lrange $step 1 2]
            }
            RECT {
                if {$path_layer eq [$layer getName] && $point eq [list $x $y]} {
                    lappend patches [lrange $step 1 4]
                }
            }
        }
    }
    return $patches
}

# Draw a wire from its steps
proc draw_wire {net steps} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    foreach step $steps {
        switch [lindex $step 0] {
            PATH - JUNCTION {
                if {[lindex $step 0] eq "PATH"} {
                    lassign $step kind layer_name type rule_name
                    set start {}
                } else {
                    lassign $step kind junction layer_name type rule_name
                    set start [list [dict get $ids $junction]]
                }
                set layer [$tech findLayer $layer_name]
                set rule {}
                if {$rule_name ne ""} {
                    set rule [list [[$block findNonDefaultRule $rule_name] getLayerRule $layer]]
                }
                if {$kind eq "PATH"} {
                    $encoder newPath $layer $type {*}$rule
                } else {
                    $encoder newPathJunction {*}$start $layer $type {*}$rule
                }
            }
            POINT {
                dict set ids [lindex $step 3] [$encoder addPoint [lindex $step 1] [lindex $step 2]]
            }
            POINT_EXT {
                dict set ids [lindex $step 4] [$encoder addPoint {*}[lrange $step 1 3]]
            }
            TECH_VIA {
                dict set ids [lindex $step 2] [$encoder addTechVia [$tech findVia [lindex $step 1]]]
            }
            VIA {
                set via [$block findVia [lindex $step 1]]
                if {$via eq "NULL"} {
                    error "metal_eco: [$net getName] uses via [lindex $step 1], which the block lacks"
                }
                dict set ids [lindex $step 2] [$encoder addVia $via]
            }
            RECT {
                $encoder addRect {*}[lrange $step 1 4]
            }
        }
    }
    $encoder end
}

# Layers of a pin's shapes
proc pin_layers {iterm} {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    return [lsort -unique $layers]
}

# Shapes of a wire by layer, a via on both of its metal layers
proc wire_boxes {wire} {
    set boxes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set wire_paths [odb::dbWirePathItr]
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $path]} {
        while {[$wire_paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lappend boxes [list [[$via getBottomLayer] getName] {*}$rect]
                lappend boxes [list [[$via getTopLayer] getName] {*}$rect]
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] {*}$rect]
            }
        }
    }
    return $boxes
}

# Cell pins of a net that its wire does not reach
# A pin with M1 alone is reached by a V1 via whose cut centre lies on its M1.
# Any other pin is reached by a wire or via that meets one of its shapes above
# M1, such as the M2 shape of a flop's D pin.
proc open_pins {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list "[$net getName] without a wire"]
    }
    set shapes [wire_boxes $wire]
    set open {}
    foreach iterm [$net getITerms] {
        set layers [pin_layers $iterm]
        if {$layers eq "M1"} {
            set reached [expr {[llength [pin_vias $wire [pin_boxes $iterm]]] > 0}]
        } else {
            set reached 0
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                if {$layer eq "M1" || $layer ni $layers} {
                    continue
                }
                foreach box [pin_boxes $iterm $layer] {
                    lassign $box px0 py0 px1 py1
                    if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
                        set reached 1
                    }
                }
            }
        }
        if {!$reached} {
            lappend open "[$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $open
}
