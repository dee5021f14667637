# Spare cells and revision ties

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Cells of one cluster, in placement order
set spare_cluster {
    INVx1_ASAP7_75t_L 4
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 2
    OAI21x1_ASAP7_75t_L 2
    XOR2x2_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 2
    SDFHx1_ASAP7_75t_L 1
    ICGx3_ASAP7_75t_L 1
    TIEHIx1_ASAP7_75t_L 1
    TIELOx1_ASAP7_75t_L 1
}

# Row segments at each row height, and the fixed cells on them
proc spare_rows {} {
    global spare_block spare_rows spare_taken
    set spare_rows {}
    set spare_taken {}
    foreach row [$spare_block getRows] {
        lassign [$row getOrigin] x y
        set width [expr {[$row getSiteCount] * [$row getSpacing]}]
        dict lappend spare_rows $y [list $x [expr {$x + $width}] [$row getSpacing] [$row getOrient]]
    }
    foreach inst [$spare_block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            continue
        }
        spare_take $inst
    }
}

# Mark a fixed cell's rows as taken
proc spare_take {inst} {
    global spare_rows spare_taken
    set box [$inst getBBox]
    dict for {y segments} $spare_rows {
        if {$y >= [$box yMin] - 1 && $y < [$box yMax]} {
            dict lappend spare_taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# Place cells side by side on one row from x onwards, skipping taken sites
# Returns the places, or an empty list where the row has no room.
proc spare_run {masters y x} {
    global spare_rows spare_taken
    if {![dict exists $spare_rows $y]} {
        return {}
    }
    set segment {}
    foreach candidate [dict get $spare_rows $y] {
        lassign $candidate start end
        if {$x >= $start && $x < $end} {
            set segment $candidate
        }
    }
    if {$segment eq {}} {
        return {}
    }
    lassign $segment start end site orient
    set taken [expr {[dict exists $spare_taken $y] ? [dict get $spare_taken $y] : {}}]
    set cursor [expr {$start + int(ceil(double($x - $start) / $site)) * $site}]
    set places {}
    foreach master $masters {
        set width [$master getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span $taken {
                lassign $span low high
                if {$cursor < $high && $cursor + $width > $low} {
                    set cursor [expr {$start + int(ceil(double($high - $start) / $site)) * $site}]
                    set moved 1
                }
            }
        }
        if {$cursor + $width > $end} {
            return {}
        }
        lappend places [list $cursor $y $orient]
        lappend taken [list $cursor [expr {$cursor + $width}]]
        set cursor [expr {$cursor + $width}]
    }
    return $places
}

# Fix cells at their places
proc spare_fix {insts places} {
    foreach inst $insts place $places {
        lassign $place x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        spare_take $inst
    }
}

# Areas that keep clusters out
# Macros with a halo, the strip in front of each macro's pin edge and the
# clock trunk's corridor from the clock pins to the middle of the core, in um.
proc spare_keepouts {halo pin_zone trunk_half} {
    global spare_block spare_dbu
    set keepouts {}
    foreach inst [$spare_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {double($value) / $spare_dbu}}] x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        if {[$inst getOrient] in {R0 MX}} {
            lappend keepouts [list [expr {$x0 - $pin_zone}] [expr {$y0 - 2.0}] $x0 [expr {$y1 + 2.0}]]
        } else {
            lappend keepouts [list $x1 [expr {$y0 - 2.0}] [expr {$x1 + $pin_zone}] [expr {$y1 + 2.0}]]
        }
    }
    set pins {}
    foreach port {clk cfg_clk} {
        set box [[lindex [[$spare_block findBTerm $port] getBPins] 0] getBBox]
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}]
    }
    set pin_x [expr {([lindex $pins 0] + [lindex $pins 1]) / 2.0}]
    set core [$spare_block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $spare_dbu}]
    lappend keepouts [list [expr {$pin_x - $trunk_half}] $middle [expr {$pin_x + $trunk_half}] \
        [expr {double([$core yMax]) / $spare_dbu}]]
    return $keepouts
}

proc spare_clear {box keepouts} {
    lassign $box x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout k0 l0 k1 l1
        if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
            return 0
        }
    }
    return 1
}

# Create, tie and place the spare clusters
proc spare_clusters {pitch search halo pin_zone trunk_half} {
    global spare_block spare_dbu spare_cluster spare_clusters
    set db [ord::get_db]
    set core [$spare_block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        {expr {double($value) / $spare_dbu}}] core_x0 core_y0 core_x1 core_y1
    set row_height [expr {double([[[lindex [$spare_block getRows] 0] getSite] getHeight]) / $spare_dbu}]

    # Split the cluster's cells over three rows of about equal width
    set masters {}
    dict for {name count} $spare_cluster {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name in the libraries"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend masters $master
        }
    }
    set total 0
    foreach master $masters {
        incr total [$master getWidth]
    }
    set rows {{} {} {}}
    set filled 0
    foreach master $masters {
        set row [expr {min(2, int(3 * $filled / $total))}]
        lset rows $row [concat [lindex $rows $row] [list $master]]
        incr filled [$master getWidth]
    }
    set row_width 0
    foreach row $rows {
        set width 0
        foreach master $row {
            incr width [$master getWidth]
        }
        set row_width [expr {max($row_width, $width)}]
    }
    set row_width [expr {double($row_width) / $spare_dbu}]

    # Try each grid point and the places near it, nearest first
    set keepouts [spare_keepouts $halo $pin_zone $trunk_half]
    set offsets {}
    for {set dx -$search} {$dx <= $search} {set dx [expr {$dx + 1.0}]} {
        for {set dy -$search} {$dy <= $search} {set dy [expr {$dy + 4 * $row_height}]} {
            lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
        }
    }
    set offsets [lsort -real -index 0 $offsets]
    set spare_clusters {}
    set dropped 0
    set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
    set lines [expr {int(ceil(($core_y1 - $core_y0) / $pitch))}]
    set step_x [expr {($core_x1 - $core_x0) / $columns}]
    set step_y [expr {($core_y1 - $core_y0) / $lines}]
    for {set column 0} {$column < $columns} {incr column} {
        set gx [expr {$core_x0 + ($column + 0.5) * $step_x}]
        for {set row_index 0} {$row_index < $lines} {incr row_index} {
            set gy [expr {$core_y0 + ($row_index + 0.5) * $step_y}]
            set placed 0
            foreach entry $offsets {
                lassign $entry distance dx dy
                set x [expr {$gx + $dx}]
                set row [expr {int(floor(($gy + $dy - $core_y0) / $row_height))}]
                set y0 [expr {$core_y0 + $row * $row_height}]
                set box [list [expr {$x - $row_width / 2.0 - 0.2}] $y0 [expr {$x + $row_width / 2.0 + 0.2}] \
                    [expr {$y0 + 3 * $row_height}]]
                if {[lindex $box 0] < $core_x0 || [lindex $box 2] > $core_x1 || [lindex $box 3] > $core_y1
                    || ![spare_clear $box $keepouts]} {
                    continue
                }
                set start [expr {round(($x - $row_width / 2.0) * $spare_dbu)}]
                set places {}
                foreach row $rows level {0 1 2} {
                    set run [spare_run $row [expr {round(($y0 + $level * $row_height) * $spare_dbu)}] $start]
                    if {$run eq {}} {
                        set places {}
                        break
                    }
                    lappend places {*}$run
                }
                if {$places eq {}} {
                    continue
                }
                set placed 1
                break
            }
            if {!$placed} {
                incr dropped
                continue
            }

            # Create the cluster's cells and its tie-low net
            set prefix [format spare_%02d_%02d $column $row_index]
            set insts {}
            set counts {}
            foreach master [concat {*}$rows] {
                set kind [regsub {_ASAP7_75t_L$} [$master getName] {}]
                dict incr counts $kind
                lappend insts [odb::dbInst_create $spare_block $master ${prefix}_${kind}_[dict get $counts $kind]]
            }
            spare_fix $insts $places
            set low_net [odb::dbNet_create $spare_block ${prefix}_low]
            foreach inst $insts {
                set master [[$inst getMaster] getName]
                if {[string match TIELO* $master]} {
                    [$inst findITerm L] connect $low_net
                }
            }
            foreach inst $insts {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low_net
                    }
                }
                if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
                    $inst setDoNotTouch 1
                }
            }
            $low_net setDoNotTouch 1
            lappend spare_clusters [list $prefix $x [expr {$y0 + 1.5 * $row_height}]]
        }
    }
    return $dropped
}

# Largest distance from a row position to the nearest cluster, in um
# Every row segment is sampled each um.
proc spare_reach {} {
    global spare_block spare_dbu spare_clusters
    set worst 0.0
    set worst_place {}
    foreach row [$spare_block getRows] {
        lassign [$row getOrigin] x0 y0
        set y [expr {double($y0) / $spare_dbu}]
        set x1 [expr {double($x0 + [$row getSiteCount] * [$row getSpacing]) / $spare_dbu}]
        set near {}
        foreach cluster $spare_clusters {
            lassign $cluster name cx cy
            if {abs($cy - $y) < 60.0} {
                lappend near [list $cx [expr {($cy - $y) * ($cy - $y)}]]
            }
        }
        for {set x [expr {double($x0) / $spare_dbu}]} {$x <= $x1} {set x [expr {$x + 1.0}]} {
            set best 1e9
            foreach entry $near {
                lassign $entry cx dy2
                set distance [expr {($cx - $x) * ($cx - $x) + $dy2}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            set best [expr {sqrt($best)}]
            if {$best > $worst} {
                set worst $best
                set worst_place [list $x $y]
            }
        }
    }
    return [list $worst {*}$worst_place]
}

# Keep the revision ties whole
# Each bit of the revision has its own tie cell in the register port. They
# stay out of the tie splitting that gives every other constant load its own
# tie.
proc revision_ties {} {
    global spare_block
    set ties {}
    foreach inst [$spare_block getInsts] {
        if {[regexp {u_rev_tie_(\d+)$} [$inst getName] -> bit]} {
            dict set ties $bit $inst
        }
    }
    if {[dict size $ties] != 8} {
        error "spares: [dict size $ties] revision ties found, 8 expected"
    }
    return $ties
}

proc revision_hold {} {
    foreach {bit inst} [revision_ties] {
        $inst setDoNotTouch 1
        set net [[lindex [$inst getITerms] [revision_output $inst]] getNet]
        $net setDoNotTouch 1
    }
}

proc revision_output {inst} {
    set index 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $index
        }
        incr index
    }
    error "spares: [$inst getName] has no output"
}

# Place each revision tie at its loads, with a tie of the other value beside it
proc revision_place {} {
    global spare_block
    set db [ord::get_db]
    foreach {bit inst} [revision_ties] {
        set net [[lindex [$inst getITerms] [revision_output $inst]] getNet]
        set x 0
        set y 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] lx ly
                incr x $lx
                incr y $ly
                incr loads
            }
        }
        if {$loads == 0} {
            error "spares: revision bit $bit has no load"
        }
        set other [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "TIELOx1_ASAP7_75t_L" : "TIEHIx1_ASAP7_75t_L"}]
        set spare [odb::dbInst_create $spare_block [$db findMaster $other] spare_rev_$bit]
        $spare setDoNotTouch 1
        set pair [list [$inst getMaster] [$spare getMaster]]
        set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
        set core [$spare_block getCoreArea]
        set want_x [expr {$x / $loads}]
        set want_y [expr {[$core yMin] + round(double($y / $loads - [$core yMin]) / $row_height) * $row_height}]
        set places {}
        set site [[[lindex [$spare_block getRows] 0] getSite] getWidth]
        for {set step 0} {$step < 100 && $places eq {}} {incr step} {
            foreach {dx dy} [list 0 [expr {$step * $row_height}] 0 [expr {-$step * $row_height}] \
                [expr {$step * 10 * $site}] 0 [expr {-$step * 10 * $site}] 0] {
                set places [spare_run $pair [expr {$want_y + $dy}] [expr {$want_x + $dx}]]
                if {$places ne {}} {
                    break
                }
            }
        }
        if {$places eq {}} {
            error "spares: no room for revision bit $bit"
        }
        spare_fix [list $inst $spare] $places
    }
}

# Write the spare list, one line a cell
proc spare_write {path} {
    global spare_block spare_dbu
    set channel [open $path w]
    puts $channel "instance,cell,x_um,y_um,orientation"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$spare_block getInsts]] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        puts $channel [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] [$inst getOrient]]
    }
    close $channel
}

# Check every spare against the placement stage's list
# Each spare keeps its cell, place and orientation, stays fixed, has every
# input on a tie-low net and no output load, and no other spare appears.
proc spare_check {path stage} {
    global spare_block spare_dbu
    if {![file readable $path]} {
        error "$stage: spare list $path is missing"
    }
    set channel [open $path]
    set lines [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    if {[llength $lines] == 0} {
        error "$stage: spare list $path is empty"
    }
    set faults {}
    set listed {}
    foreach line $lines {
        lassign [split $line ,] name cell x y orient
        dict set listed $name 1
        set inst [$spare_block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name removed"
            continue
        }
        lassign [$inst getLocation] ix iy
        set place [format "%.3f,%.3f" [expr {double($ix) / $spare_dbu}] [expr {double($iy) / $spare_dbu}]]
        if {[[$inst getMaster] getName] ne $cell} {
            lappend faults "$name resized to [[$inst getMaster] getName]"
        }
        if {$place ne "$x,$y" || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name moved to $place [$inst getOrient] [$inst getPlacementStatus]"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]
                    || [llength [$net getITerms]] < 2} {
                    lappend faults "$name/[[$iterm getMTerm] getName] not tied low"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set own_tie [expr {[string match TIELO* $cell] && [string match spare_*_low [$net getName]]}]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && (!$own_tie || ![string match spare_* [[$load getInst] getName]])} {
                        lappend faults "$name/[[$iterm getMTerm] getName] drives [[$load getInst] getName]"
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    lappend faults "$name/[[$iterm getMTerm] getName] drives a port"
                }
            }
        }
    }
    foreach inst [$spare_block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            lappend faults "[$inst getName] is not in the list"
        }
    }
    foreach {bit inst} [revision_ties] {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "revision tie [$inst getName] is not fixed"
        }
    }
    if {[llength $faults] > 0} {
        error "$stage: [llength $faults] spare faults: [lrange $faults 0 9]"
    }
    puts "$stage: [llength $lines] spares checked against the placement list, none changed"
}
