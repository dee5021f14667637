# Clock-gate split

# Sink position in database units
proc sink_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean position of a group of sinks
proc group_centre {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
    }
    set count [llength $members]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Levels of gates below a gate
proc gate_height {gate} {
    global gate_heights
    if {[dict exists $gate_heights $gate]} {
        return [dict get $gate_heights $gate]
    }
    set height 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $gate && [string match ICG* [[$inst getMaster] getName]]} {
            set height [expr {max($height, 1 + [gate_height $inst])}]
        }
    }
    dict set gate_heights $gate $height
    return $height
}

# Place an instance centred on a point
proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Split one gate over the tiles that hold its sinks
proc split_gate {gate} {
    global block core split_tile_x split_tile_y split_min_sinks
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
        lassign [sink_centre $iterm] x y
        set key [expr {int(($x - [$core xMin]) / $split_tile_x)}],[expr {int(($y - [$core yMin]) / $split_tile_y)}]
        dict lappend groups $key [list $iterm $x $y]
    }

    # Join each small group to the nearest other group
    while {[dict size $groups] > 1} {
        set smallest ""
        dict for {key members} $groups {
            if {[llength $members] < $split_min_sinks && ($smallest eq "" || [llength $members] < [llength [dict get $groups $smallest]])} {
                set smallest $key
            }
        }
        if {$smallest eq ""} {
            break
        }
        lassign [group_centre [dict get $groups $smallest]] x y
        set nearest ""
        dict for {key members} $groups {
            if {$key eq $smallest} {
                continue
            }
            lassign [group_centre $members] gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $key]
            }
        }
        set target [lindex $nearest 1]
        dict set groups $target [concat [dict get $groups $target] [dict get $groups $smallest]]
        dict unset groups $smallest
    }

    # Keep the largest group on the gate and give each other group a copy
    set ordered [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $groups]]
    set copy 0
    foreach members $ordered {
        lassign [group_centre $members] x y
        if {$copy == 0} {
            place_at $gate $x $y
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_r$copy]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set clone_net [odb::dbNet_create $block [$net getName]_r$copy]
            $clone_net setSigType CLOCK
            [$clone findITerm GCLK] connect $clone_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
            place_at $clone $x $y
        }
        incr copy
    }
    return [expr {$copy - 1}]
}

# Split every gate, the lowest in the tree first
set block [ord::get_db_block]
set core [$block getCoreArea]
set split_tile_x [expr {[$core dx] / double($split_columns)}]
set split_tile_y [expr {[$core dy] / double($split_rows)}]
set gate_heights {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend gates [list $inst [gate_height $inst]]
    }
}
set copies 0
foreach entry [lsort -integer -index 1 $gates] {
    incr copies [split_gate [lindex $entry 0]]
}
puts "split: [llength $gates] clock gates, $copies copies added over tiles of [format %.1f [expr {$split_tile_x / [$block getDbUnitsPerMicron]}]] x [format %.1f [expr {$split_tile_y / [$block getDbUnitsPerMicron]}]] um"
