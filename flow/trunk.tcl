# Clock trunk
#
# Builds the trunk of clk from the outline before placement (the
# specification's Clock tree section). The trunk is an H-tree over the
# corridor between the north and south macro columns:
#
#   clk pin -> root, under the pin in the top row
#           -> hub, at the centre of the corridor
#           -> west and east arms, a quarter of the core width either side
#           -> four taps, an eighth of the core width either side of each arm
#
# Every cell and net is found by query: the core from the block, the pin from
# its terminal, the corridor from the macros' edges. Each trunk cell is placed
# FIXED on the nearest free site to its computed point, so that placement
# keeps its site. The trunk nets carry the trunk's non-default rule and stay
# without loads beyond the trunk; the clock-tree stage moves every sink of the
# clk port's net to the tap of its column.

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The corridor between the macro columns
# Its south edge is the highest top of a macro on the south core edge, its
# north edge the lowest bottom of one on the north edge.
set corridor_south [$core yMin]
set corridor_north [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set corridor_south [expr {max($corridor_south, [$box yMax])}]
    } else {
        set corridor_north [expr {min($corridor_north, [$box yMin])}]
    }
}
if {$corridor_north - $corridor_south < 20 * $dbu} {
    error "trunk: no corridor between the macro columns"
}
set spine_y [expr {($corridor_south + $corridor_north) / 2}]
puts [format "trunk: corridor %.3f to %.3f um, trunk line at y = %.3f um" \
    [expr {double($corridor_south) / $dbu}] [expr {double($corridor_north) / $dbu}] [expr {double($spine_y) / $dbu}]]

# Points of the H-tree, in database units
set x0 [$core xMin]
set width [$core dx]
set clk_pin [$block findBTerm clk]
set clk_net [$clk_pin getNet]
set pin_box [$clk_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set points [dict create \
    root [list $pin_x [expr {[$core yMax] - 1}]] \
    hub [list [expr {$x0 + $width / 2}] $spine_y] \
    w [list [expr {$x0 + $width / 4}] $spine_y] \
    e [list [expr {$x0 + 3 * $width / 4}] $spine_y]]
for {set k 0} {$k < 4} {incr k} {
    dict set points tap$k [list [expr {$x0 + (2 * $k + 1) * $width / 8}] $spine_y]
}
set parents {root clk hub root w hub e hub tap0 w tap1 w tap2 e tap3 e}
set trunk_master [$db findMaster $trunk_buffer]
if {$trunk_master eq "NULL"} {
    error "trunk: no master $trunk_buffer"
}

# Nearest free site to a point
# The cell's centre goes to the point, snapped to the site grid and to the
# row that holds the point; an instance already there moves the site along
# the row, east and west in turn, until the cell fits.
proc overlaps {x y w h} {
    global block
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        if {[$box xMin] < $x + $w && [$box xMax] > $x && [$box yMin] < $y + $h && [$box yMax] > $y} {
            return 1
        }
    }
    return 0
}
proc free_site {x y master} {
    global block
    set w [$master getWidth]
    set h [$master getHeight]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (($x - $w / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set sx [expr {$start + $sign * $step * $site}]
                if {$sx < [$box xMin] || $sx + $w > [$box xMax]} {
                    continue
                }
                if {![overlaps $sx [$box yMin] $w $h]} {
                    return [list $sx [$box yMin] [$row getOrient]]
                }
            }
        }
        error "trunk: no free site near [expr {double($x) / 1000}], [expr {double($y) / 1000}]"
    }
    error "trunk: no row at y = [expr {double($y) / 1000}]"
}

# The trunk's non-default rule: double spacing on M6 and M7
# The deck bars a wire of an even multiple of the minimum width where it runs
# against its layer's direction (M6.W.3 and M7.W.3), and the router jogs the
# trunk at every pin, so a double-width rule failed drc at 14 places (R47).
# The width stays the minimum.
create_ndr -name $trunk_ndr -width {M6 *1 M7 *1} -spacing {M6 *2 M7 *2}
set ndr [$block findNonDefaultRule $trunk_ndr]

# Create the cells and nets, root first
set cells [dict create]
foreach name {root hub w e tap0 tap1 tap2 tap3} {
    lassign [dict get $points $name] x y
    set inst [odb::dbInst_create $block $trunk_master clktrunk_$name]
    lassign [free_site $x $y $trunk_master] sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus LOCKED
    dict set cells $name $inst
    set out_net [odb::dbNet_create $block [expr {[string match tap* $name] ? "clktap_[string range $name 3 end]" : "clktrunk_${name}_net"}]]
    $out_net setSigType CLOCK
    [$inst findITerm Y] connect $out_net
    if {![string match tap* $name]} {
        $out_net setNonDefaultRule $ndr
    }
    puts [format "trunk: %-14s %s at %.3f, %.3f um (computed %.3f, %.3f)" [$inst getName] $trunk_buffer \
        [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {name parent} $parents {
    set input [[dict get $cells $name] findITerm A]
    if {$parent eq "clk"} {
        $input connect $clk_net
    } else {
        $input connect [[[dict get $cells $parent] findITerm Y] getNet]
    }
}
global_connect

# Keep room beside each tap
# The clock-tree stage puts the unit gate copies, the free-branch buffer and
# the macro feeds of each tap beside it. Placement fills the corridor, and
# the legalizer then pushed them up to 50 um away (R44). Fixed filler cells
# therefore hold 16 rows by 12 um around each tap until that stage removes
# them. A placement blockage would leave the tap and tap cells inside it off
# the rows for the legalizer's check.
set room_width [expr {12 * $dbu}]
set room_height [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set fillers {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers [$db findMaster ${name}_ASAP7_75t_L]
}
set room_cells 0
foreach k {0 1 2 3} {
    set box [[dict get $cells tap$k] getBBox]
    set room_x0 [expr {([$box xMin] + [$box xMax]) / 2 - $room_width / 2}]
    set room_x1 [expr {$room_x0 + $room_width}]
    set room_y0 [expr {([$box yMin] + [$box yMax]) / 2 - $room_height / 2}]
    set room_y1 [expr {$room_y0 + $room_height}]
    set taken {}
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [$inst_box xMin] < $room_x1 && [$inst_box xMax] > $room_x0
            && [$inst_box yMin] < $room_y1 && [$inst_box yMax] > $room_y0} {
            lappend taken [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $room_y0 || [$row_box yMax] > $room_y1 || [$row_box xMax] <= $room_x0 || [$row_box xMin] >= $room_x1} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {[$row_box xMin] + (max($room_x0, [$row_box xMin]) - [$row_box xMin] + $site - 1) / $site * $site}]
        set end [expr {min($room_x1, [$row_box xMax])}]
        while {$x < $end} {
            set placed 0
            foreach master $fillers {
                set width [$master getWidth]
                set y [$row_box yMin]
                set clear 1
                foreach other $taken {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$ox0 < $x + $width && $ox1 > $x && $oy0 < $y + [$master getHeight] && $oy1 > $y} {
                        set clear 0
                        break
                    }
                }
                if {$x + $width <= $end && $clear} {
                    set filler [odb::dbInst_create $block $master clkroom_${k}_[incr room_cells]]
                    $filler setOrient [$row getOrient]
                    $filler setLocation $x [$row_box yMin]
                    $filler setPlacementStatus LOCKED
                    incr x $width
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                incr x $site
            }
        }
    }
    puts [format "trunk: room of %.1f x %.2f um held beside clktrunk_tap%d" \
        [expr {double($room_width) / $dbu}] [expr {double($room_height) / $dbu}] $k]
}
puts "trunk: $room_cells filler cells hold the rooms"

# Wire lengths from the hub to each tap, Manhattan between cell centres
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    global dbu
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}
foreach k {0 1 2 3} {
    set arm [expr {$k < 2 ? "w" : "e"}]
    puts [format "trunk: hub to tap%d %.3f um (hub to %s %.3f, %s to tap %.3f)" $k \
        [expr {[distance [dict get $cells hub] [dict get $cells $arm]] + [distance [dict get $cells $arm] [dict get $cells tap$k]]}] \
        $arm [distance [dict get $cells hub] [dict get $cells $arm]] $arm [distance [dict get $cells $arm] [dict get $cells tap$k]]]
}
puts [format "trunk: root to hub %.3f um, pin to root %.3f um" [distance [dict get $cells root] [dict get $cells hub]] \
    [expr {double(abs($pin_x - [lindex [centre [dict get $cells root]] 0]) + abs([$pin_box yMin] - [lindex [centre [dict get $cells root]] 1])) / $dbu}]]

write_db $build/2_2_trunk.odb
