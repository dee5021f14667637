# Clock tree

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/3_2_stitch.odb
read_libraries {ss ff}
read_sdc constraints/qpd_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5
# The tree is routed on M4 to M7 and mostly on M5, whose resistance is less
# than half of the platform's clock estimate.
set_wire_rc -clock -layer M5

# Take the macros on the root clock off the tree
# The tree builder balances macros on a tree of their own. Their clock pins are
# hung on the register tree afterwards at a point chosen for an early arrival.
# The line-buffer macros behind the band's clock gate stay, and get a subtree
# of that gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$pin getMTerm] getName]] && [$pin getNet] eq $root_net} {
            dict set macro_clocks [list [$inst getName] [[$pin getMTerm] getName]] [[$pin getNet] getName]
            $pin disconnect
        }
    }
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off the tree"

# Build the leaf level below the gates
# Each gate copy drives clusters of at most 16 registers within 30 um through
# one BUFx4 each, the size that the trunk's leaves use too.
set leaf_size 16
set leaf_diameter 30
set leaf_buffer BUFx4_ASAP7_75t_L
set gate_master ICGx3_ASAP7_75t_L
set gate_fanout 8
source [file dirname [info script]]/leaf_level.tcl

# Find the trunk's taps
set taps {}
foreach k {0 1 2 3} {
    set tap [$block findInst clktrunk_tap$k]
    if {$tap eq "NULL"} {
        error "cts: no trunk tap clktrunk_tap$k"
    }
    set box [$tap getBBox]
    lappend taps [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$tap findITerm Y] getNet] $tap]
}
proc nearest_tap {x} {
    global taps
    set best ""
    foreach tap $taps {
        set distance [expr {abs([lindex $tap 0] - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $tap]
        }
    }
    return [lindex $best 1]
}

# Free the room beside each tap
set freed 0
foreach inst [$block getInsts] {
    if {[string match clkroom_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr freed
    }
}
puts "cts: $freed filler cells taken out of the rooms beside the taps"

# Gather each unit gate at its taps
# A unit gate drives gates. Its copies, which share its enable, are merged
# into one copy for each tap quarter that holds its loads, placed beside the
# tap, so that everything below it stops with the unit. The tool builds the
# tree of each such copy below.
set unit_groups [dict create]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} {
        continue
    }
    if {[[$gate findITerm CLK] getNet] ne $root_net || [regexp {_m[0-9]+$} [$gate getName]]} {
        continue
    }
    set enable [[$gate findITerm ENA] getNet]
    if {![dict exists $unit_groups $enable]} {
        dict set unit_groups $enable [list 0 {}]
    }
    lassign [dict get $unit_groups $enable] drives_gate gates
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set drives_gate 1
        }
    }
    dict set unit_groups $enable [list $drives_gate [concat $gates [list $gate]]]
}
set unit_nets {}
set unit_tap [dict create]
set unit_copies 0
set removed 0
dict for {enable group} $unit_groups {
    lassign $group drives_gate gates
    if {!$drives_gate} {
        continue
    }
    set quarter_loads [dict create]
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set tap [nearest_tap [expr {([$box xMin] + [$box xMax]) / 2}]]
            dict lappend quarter_loads [[lindex $tap 2] getName] $iterm
        }
    }
    set spare_gates $gates
    dict for {tap_name loads} $quarter_loads {
        if {[llength $spare_gates] == 0} {
            set first [lindex $gates 0]
            set gate [odb::dbInst_create $block [$first getMaster] [$first getName]_t[string index $tap_name end]]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block [$gate getName]_net]
            $copy_net setSigType CLOCK
            [$gate findITerm GCLK] connect $copy_net
            lappend spare_gates $gate
        }
        set gate [lindex $spare_gates 0]
        set spare_gates [lrange $spare_gates 1 end]
        set net [[$gate findITerm GCLK] getNet]
        foreach iterm $loads {
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set box [[$block findInst $tap_name] getBBox]
        $gate setLocation [$box xMin] [expr {[$box yMin] + 2 * [[$gate getMaster] getHeight]}]
        $gate setPlacementStatus PLACED
        dict set unit_tap $gate [[[$block findInst $tap_name] findITerm Y] getNet]
        lappend unit_nets $net
        incr unit_copies
    }
    foreach gate $spare_gates {
        set net [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "cts: [llength $unit_nets] unit gate copies at the taps, $removed copies merged away"

# Stand in for the gates above the ungated leaves
# A grouped register sits below a unit gate, the unit gate's tree, a group
# gate and a leaf buffer. The leaf buffers on a unit gate's own net and the
# ungated registers get a BUFx6f where the group gate would be, and the
# ungated side of each tap a BUFx6f beside the tap where the unit gate would
# be, so that every register of clk sees the same levels without delay
# chains. A BUFx6f matches an ICG's delay on these loads (R44: BUFx4 gave
# 41 to 48 ps against the gates' 27 to 33 ps).
set stand_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set stand_count 0
proc add_driver {master name input_net sinks} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set count [llength $sinks]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}
proc add_stand_ins {net loads} {
    global stand_master stand_count leaf_diameter dbu
    foreach cluster [leaf_clusters [lmap iterm $loads {leaf_sink $iterm}] 8 [expr {int($leaf_diameter * $dbu)}]] {
        incr stand_count
        add_driver $stand_master clkstand_$stand_count $net $cluster
    }
}
foreach net $unit_nets {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkleaf* [[$iterm getInst] getName]]} {
            lappend leaves $iterm
        }
    }
    if {[llength $leaves] > 0} {
        add_stand_ins $net $leaves
    }
}
set ungated {}
foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^(ICG|BUF)} [$master getName]]} {
        lappend ungated [leaf_sink $iterm]
    }
}
set ungated_leaves {}
foreach cluster [leaf_clusters $ungated $leaf_size [expr {int($leaf_diameter * $dbu)}]] {
    incr leaf_count
    lappend ungated_leaves [[add_driver $leaf_master clkleaf_$leaf_count $root_net $cluster] findITerm A]
}
add_stand_ins $root_net $ungated_leaves
puts "cts: [llength $ungated] ungated registers behind [llength $ungated_leaves] leaf buffers, $stand_count stand-in buffers for group gates"

# Hang the root clock's sinks on the taps
# The trunk stage built the clk trunk from the pin to four taps, one in each
# quarter of the core's width. The unit gate copies of each quarter hang on
# its tap directly. Every other sink of the clk port's net, the trunk's root
# apart, hangs on a free-branch BUFx6f beside the tap, which stands in for a
# unit gate.
set moves {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clktrunk_* [$inst getName]]} {
        lappend moves $iterm
    }
}
set free_nets [dict create]
set per_tap [dict create]
foreach iterm $moves {
    set box [[$iterm getInst] getBBox]
    lassign [nearest_tap [expr {([$box xMin] + [$box xMax]) / 2}]] tap_x tap_net tap
    if {[dict exists $unit_tap [$iterm getInst]]} {
        set net [dict get $unit_tap [$iterm getInst]]
    } else {
        if {![dict exists $free_nets $tap_net]} {
            set free [odb::dbInst_create $block $stand_master clkfree_[string range [$tap getName] end end]]
            set free_net [odb::dbNet_create $block [$free getName]_net]
            $free_net setSigType CLOCK
            [$free findITerm A] connect $tap_net
            [$free findITerm Y] connect $free_net
            set tap_box [$tap getBBox]
            $free setLocation [$tap_box xMin] [expr {[$tap_box yMin] - [[$free getMaster] getHeight]}]
            $free setPlacementStatus PLACED
            dict set free_nets $tap_net $free_net
        }
        set net [dict get $free_nets $tap_net]
    }
    $iterm disconnect
    $iterm connect $net
    dict incr per_tap [$net getName]
}
dict for {name count} $per_tap {
    puts "cts: $count sinks of the clk pin's net on $name"
}
if {[llength [$root_net getITerms]] != 1} {
    error "cts: the clk pin's net drives [llength [$root_net getITerms]] pins, not the trunk's root alone"
}

# Place each tap's loads in its room
# The loads go on free sites nearest the tap, row by row, and stay fixed, so
# that the legalizer cannot push them into the quarter (R45: unit gate copies
# up to 68 um from their taps).
proc place_in_room {tap cells} {
    global block dbu
    set box [$tap getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {6 * $dbu}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $cy)}]
        if {[$row_box xMin] <= $cx - $reach && [$row_box xMax] >= $cx + $reach && $distance <= 8 * [$row_box dy]} {
            lappend rows [list $distance $row]
        }
    }
    set taken {}
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst getPlacementStatus] in {LOCKED FIRM} && abs([$inst_box xMin] - $cx) < 2 * $reach
            && abs([$inst_box yMin] - $cy) < 12 * [$inst_box getDY]} {
            lappend taken [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        }
    }
    foreach cell $cells {
        set width [[$cell getMaster] getWidth]
        set placed 0
        foreach entry [lsort -integer -index 0 $rows] {
            set row [lindex $entry 1]
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set y [$row_box yMin]
            for {set x [expr {[$row_box xMin] + ($cx - $reach - [$row_box xMin]) / $site * $site}]} {$x + $width <= $cx + $reach} {incr x $site} {
                set clear 1
                foreach other $taken {
                    lassign $other x0 y0 x1 y1
                    if {$x0 < $x + $width && $x1 > $x && $y0 < [$row_box yMax] && $y1 > $y} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    $cell setOrient [$row getOrient]
                    $cell setLocation $x $y
                    $cell setPlacementStatus LOCKED
                    lappend taken [list $x $y [expr {$x + $width}] [$row_box yMax]]
                    set placed 1
                    break
                }
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            error "cts: no room beside [$tap getName] for [$cell getName]"
        }
    }
}
foreach tap $taps {
    set tap_net [lindex $tap 1]
    set cells {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    place_in_room [lindex $tap 2] $cells
    puts "cts: [llength $cells] loads of [$tap_net getName] fixed in the room beside its tap"
}
detailed_placement

# Build the trees below the unit gates, the free branches and cfg_clk
# Only these nets are built, so the tool leaves the trunk, the taps and the
# gated nets as the earlier stages made them. BUFx12 drives each tree and
# BUFx4 to BUFx8 the branches. Leaf clusters of 16 sinks within 30 um keep
# the leaf slew low at the slow corner.
repair_clock_inverters
set trunk_nets [concat [dict values $free_nets] $unit_nets [list [[$block findBTerm cfg_clk] getNet]]]
clock_tree_synthesis -clk_nets [join [lmap net $trunk_nets {$net getName}]] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the trunk's arrivals
proc trunk_report {label} {
    sta::worst_slack_cmd max
    set taps {}
    foreach name {root hub w e tap0 tap1 tap2 tap3} {
        set pin [get_pins clktrunk_$name/Y]
        set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
        if {![dict exists $edges {clk ss rise}] || ![dict exists $edges {clk ff rise}]} {
            error "cts: no clk arrival at clktrunk_$name/Y"
        }
        set ss [expr {[dict get $edges {clk ss rise}] * 1e12}]
        set ff [expr {[dict get $edges {clk ff rise}] * 1e12}]
        puts [format "cts: %s, trunk %-5s output at %.1f ps at SS, %.1f ps at FF, slew %.1f ps at SS" $label $name $ss $ff \
            [get_property $pin slew_max]]
        if {[string match tap* $name]} {
            lappend taps [list $ss $ff]
        }
    }
    set ss [lsort -real [lmap tap $taps {lindex $tap 0}]]
    set ff [lsort -real [lmap tap $taps {lindex $tap 1}]]
    puts [format "cts: %s, tap match %.1f ps at SS, %.1f ps at FF" $label \
        [expr {[lindex $ss end] - [lindex $ss 0]}] [expr {[lindex $ff end] - [lindex $ff 0]}]]
}
trunk_report "tree built"

# Mend slow clock pins
# The tree builder sizes its buffers for skew, and a buffer or gate that drives
# a leaf net alone left 30 register clock pins above 60 ps of slew at TT (R05).
# A driver whose register or gate clock pins see more than 60 ps at SS takes
# the next size. One that is already the largest is split in two along the
# longer side of its sinks' box, each half driven by a copy placed at the
# centre of its own sinks. Buffer inputs are left out, because splitting the
# upper levels of the tree unbalanced it by 25 ps and cost 50 ps of setup.
# With 70 ps as the bound, 12 cfg_clk pins still reached 67.6 ps at TT on the
# routed wires (limit 60 ps, R12), so the bound is 60 ps.
set larger {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
set splits 0

# Give a cell beside a tap one BUFx12f at the centre of its sinks
# A unit gate copy or free branch that the tool left unbuffered drives its
# sinks across the quarter. Moving it to them, as the split below would, puts
# the long wire between the tap and the gate (R45: 78.1 ps at a unit gate's
# clock pin 86 um from its tap).
set below_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set below_count 0
proc buffer_below {inst} {
    global block below_master below_count
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    incr below_count
    add_driver $below_master clkunit_$below_count $net $sinks
}
proc split_driver {inst} {
    global block splits
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $sinks] == 0} {
        return 0
    }

    # Move a driver of one far sink beside it
    # The wire then hangs on the stronger driver above (R20: a unit gate copy
    # gave 131.9 ps of slew at its one group gate).
    if {[llength $sinks] == 1} {
        lassign [lindex $sinks 0] iterm x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        return 1
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    incr splits
    set copy [odb::dbInst_create $block [$inst getMaster] clksplit_$splits]
    set copy_net [odb::dbNet_create $block clksplit_${splits}_net]
    $copy_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne $output && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin] connect [$iterm getNet]
        }
    }
    [$copy findITerm $output] connect $copy_net
    foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] target [list $inst $copy] {
        set x 0
        set y 0
        foreach sink $part {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
            if {$target eq $copy} {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $copy_net
            }
        }
        set count [llength $part]
        set master [$target getMaster]
        $target setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
        $target setPlacementStatus PLACED
    }
    return 1
}
# Leave out the line-buffer macros' gate copies, which get feeds of their own
# below, and stop once a round after the third gains nothing: a slow edge that
# comes from the driver's own input does not mend by splitting below it (R46:
# 85 drivers split over ten rounds, the worst pin unchanged at 133.8 ps).
# Stopping after the second round left the register port's leaf driver on
# cfg_clk unsplit, and 8 of its pins at 60.9 ps at TT in sign-off (R47).
set fed_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            set leaf [$iterm getInst]
            if {![$iterm isInputSignal] || [[$leaf getMaster] isBlock]} {
                continue
            }
            set leaf_output [$leaf findITerm Y]
            if {$leaf_output ne "NULL" && [$leaf_output getNet] ne "NULL"} {
                foreach load [[$leaf_output getNet] getITerms] {
                    if {[[[$load getInst] getMaster] isBlock]} {
                        dict set fed_gates [$inst getName] 1
                    }
                }
            }
        }
    }
}
puts "cts: [dict size $fed_gates] line-buffer gate copies left to their feeds"
set last_worst ""
for {set round 1} {$round <= 10} {incr round} {
    set clock_sinks [sta::all_registers -clock_pins]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
        if {![dict exists $fed_gates [get_full_name [get_cells -of_objects $pin]]]} {
            lappend clock_sinks $pin
        }
    }
    set slow {}
    set worst 0.0
    foreach pin $clock_sinks {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$slew > 60.0 && $driver ne ""} {
            dict set slow [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    puts [format "cts: round %d, worst clock-pin slew %.1f ps at SS, %d drivers to mend" $round $worst [dict size $slow]]
    if {[dict size $slow] == 0 || ($round > 3 && $worst >= $last_worst)} {
        break
    }
    set last_worst $worst
    foreach name [dict keys $slow] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {[string match clktrunk_* $name]} {
            puts "cts:   $name is a trunk cell and keeps its size and site"
            continue
        }
        set db_inst [sta::sta_to_db_inst $cell]
        if {[dict exists $unit_tap $db_inst] || [string match clkfree_* $name]} {
            buffer_below $db_inst
            puts "cts:   $name keeps its place beside its tap and drives its sinks through a BUFx12f"
            continue
        }
        if {[dict exists $larger $master]} {
            replace_cell $cell [dict get $larger $master]
            puts "cts:   $name resized to [dict get $larger $master]"
        } elseif {[split_driver [sta::sta_to_db_inst $cell]]} {
            puts "cts:   $name ($master) split in two or moved to its sink"
        }
    }
    estimate_parasitics -placement
}

# Balance the leaf nets on the timer's arrivals, then bring the port
# registers within 20 ps of the mean
# Late clock arrival at a pin at SS, in ps
proc arrival {pin} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $times {clk ss rise}]} {
        error "cts: no clk arrival at [get_full_name $pin]"
    }
    return [expr {[dict get $times {clk ss rise}] * 1e12}]
}
source [file dirname [info script]]/leaf_balance.tcl
set flop_mean [clk_register_mean]
source [file dirname [info script]]/port_skew.tcl
estimate_parasitics -placement

# Find the buffers of the ungated tree
# Walk down from the clk port through buffers and inverters, stopping at
# clock gates, flops and macros.
set root_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            continue
        }
        lappend root_buffers $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "cts: [llength $root_buffers] buffers on the ungated tree"

# Mean arrival at the flops of the clk domain
sta::worst_slack_cmd max
set total 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {[dict exists $times {clk ss rise}]} {
        set total [expr {$total + [dict get $times {clk ss rise}] * 1e12}]
        incr count
    }
}
set flop_mean [expr {$total / $count}]
puts [format "cts: mean clock arrival %.1f ps at %d clk registers at SS" $flop_mean $count]

# Hang the macros on the tree
# Each macro clock pin on the root clock gets a feed buffer, and the
# line-buffer macros' gate gets one ahead of its clock input. A feed buffer
# stands beside the tree buffer that it taps and drives the long wire to its
# macro itself, so that a tap high in the tree adds one pin and no wire to the
# trunk. The first tap is the ungated tree buffer whose output arrival, plus
# about 45 ps for the feed and its wire, comes nearest to 85 ps ahead of the
# flops' mean, with distance weighted at 0.3 ps per um.
proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set near_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc place_feed {feed net} {
    global feed_master
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
    } else {
        set box [[$driver getInst] getBBox]
    }
    $feed setLocation [$box xMin] [$box yMin]
    $feed setPlacementStatus PLACED
}
proc add_feed {name net load} {
    global block feed_master near_master
    set feed [odb::dbInst_create $block $feed_master $name]
    set feed_net [odb::dbNet_create $block ${name}_net]
    $feed_net setSigType CLOCK
    $load disconnect
    $load connect $feed_net
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $feed_net
    place_feed $feed $net

    # Drive the clock pin from a BUFx12f beside it
    # A macro clock pin at the end of the feed's wire saw up to 164.5 ps of
    # slew at SS (R20), and a line-buffer gate copy's 96.6 ps (R44).
    if {1} {
        set near [odb::dbInst_create $block $near_master [string map {clkbuf_ clknear_} $name]]
        set near_net [odb::dbNet_create $block [$near getName]_net]
        $near_net setSigType CLOCK
        $load disconnect
        $load connect $near_net
        [$near findITerm A] connect $feed_net
        [$near findITerm Y] connect $near_net
        set box [$load getBBox]
        $near setLocation [$box xMin] [$box yMin]
        $near setPlacementStatus PLACED
    }
    return [$feed findITerm A]
}
set candidates {}
foreach inst $root_buffers {
    if {![string match clktrunk_* [$inst getName]]} {
        continue
    }
    set output [output_of $inst]
    set time [arrival [get_pins [$inst getName]/[[$output getMTerm] getName]]]
    lappend candidates [list [$output getNet] $time {*}[centre $output]]
}
# Cost of a tap, ps
# A feed longer than 80 um breaks the clock slew limit at its macro, so a
# farther tap is taken only when no nearer one exists.
proc tap_cost {time wanted distance} {
    expr {abs($time - $wanted) + 0.3 * $distance + ($distance > 150.0 ? 1000.0 : 0.0)}
}
proc first_tap {x y} {
    global candidates flop_mean dbu
    set target [expr {$flop_mean - 85.0 - 45.0}]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net time bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        set cost [tap_cost $time $target $distance]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    return [lindex $best 1]
}
set entries {}
dict for {key net_name} $macro_clocks {
    lassign $key name pin_name
    set clock_pin [[$block findInst $name] findITerm $pin_name]
    set feed_name clkbuf_[string map {. _ / _ \\ {}} $name]_$pin_name
    dict set entries [add_feed $feed_name [first_tap {*}[centre $clock_pin]] $clock_pin] [list $name/$pin_name]
}

# Find the clock gates, clones included, that drive the line-buffer macros
foreach band {0 1 2 3} {
    set net [[[$block findInst u_field_band.u_band$band.u_macro] findITerm clk] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set gate_clock [$inst findITerm CLK]
    set feed_name clkbuf_[string map {. _ / _ \\ {}} [$inst getName]]
    if {[$block findInst $feed_name] eq "NULL"} {
        set entry [add_feed $feed_name [first_tap {*}[centre $gate_clock]] $gate_clock]
    } else {
        set entry [[$block findInst $feed_name] findITerm A]
    }
    dict lappend entries $entry u_field_band.u_band$band.u_macro/clk
}
global_connect
detailed_placement

# Move each feed until its macros lead the flops by 70 to 110 ps
# A feed whose macros lead by the wrong amount moves to the tree buffer whose
# output arrival is nearer by the error to the one it taps, with distance to
# its macro weighted at 0.3 ps per um. The feed buffer moves with its tap.
proc macro_lead {pins} {
    global flop_mean
    set lead ""
    foreach name $pins {
        set this [expr {$flop_mean - [arrival [get_pins $name]]}]
        if {$lead eq "" || $this < $lead} {
            set lead $this
        }
    }
    return $lead
}
proc tap_time {net} {
    global candidates
    foreach candidate $candidates {
        if {[lindex $candidate 0] eq $net} {
            return [lindex $candidate 1]
        }
    }
    return 0.0
}
set settled {}
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    dict for {entry pins} $entries {
        set lead [macro_lead $pins]
        puts [format "cts: round %d, %s leads by %.1f ps" $round [lindex $pins 0] $lead]
        if {$lead >= 70.0 && $lead <= 110.0} {
            continue
        }
        set net [$entry getNet]
        set wanted [expr {[tap_time $net] - (90.0 - $lead)}]
        foreach iterm [[[[$entry getInst] findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [centre $iterm] x y
            }
        }
        set best ""
        foreach candidate $candidates {
            lassign $candidate tap time bx by
            set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
            set cost [tap_cost $time $wanted $distance]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $tap]
            }
        }
        set next [lindex $best 1]
        if {$next eq $net || ([dict exists $settled $entry] && [lsearch -exact [dict get $settled $entry] $next] >= 0)} {
            continue
        }
        dict lappend settled $entry $net
        $entry disconnect
        $entry connect $next
        place_feed [$entry getInst] $next
        incr moved
    }
    if {$moved == 0} {
        break
    }
    detailed_placement
}

# Report the macro clock lead
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock == 1"] {
    puts [format "cts: %s clock arrives %.1f ps ahead of the flops' mean" [get_full_name $pin] \
        [expr {$flop_mean - [arrival $pin]}]]
}
trunk_report "macros hung"
report_clock_skew -setup -scenes ss > $reports/4_cts_skew.rpt
report_clock_latency -scenes ss > $reports/4_cts_latency.rpt
write_db $build/4_1_tree.odb

# Report the clock spread at the registers and the worst gating checks
proc clock_spread {pins} {
    set times {}
    foreach pin $pins {
        set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
        if {[dict exists $edges {clk ss rise}]} {
            lappend times [expr {[dict get $edges {clk ss rise}] * 1e12}]
        }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [lindex $times 0] $mean [lindex $times end] [llength $times]]
}
lassign [clock_spread [sta::all_registers -clock_pins]] early mean late count
puts [format "cts: clk arrival at %d register pins at SS, minimum %.1f, mean %.1f, maximum %.1f ps" \
    $count $early $mean $late]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set gating [open $reports/4_1_tree_gating.rpt w]
puts $gating "Worst 20 gating checks at SS (ps): slack, enable flop clock, gate clock, skew"
foreach path [find_timing_paths -path_delay max -scenes ss -to $enables -group_path_count 20 -sort_by_slack] {
    set launch [get_property $path startpoint]
    if {[get_property $launch direction] eq "output"} {
        set launch [get_pins -of_objects [get_cells -of_objects $launch] -filter "is_clock == 1"]
    }
    set gate_clock [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "lib_pin_name == CLK"]
    if {[catch {arrival $launch} launch_time] || [catch {arrival $gate_clock} gate_time]} {
        puts $gating [format "%8.1f  %s -> %s, not on clk" [get_property $path slack] \
            [get_full_name $launch] [get_full_name $gate_clock]]
        continue
    }
    puts $gating [format "%8.1f %8.1f %8.1f %8.1f  %s -> %s" [get_property $path slack] $launch_time $gate_time \
        [expr {$launch_time - $gate_time}] [get_full_name $launch] [get_full_name $gate_clock]]
}
close $gating

# Order the scan chains on the built tree
source [file dirname [info script]]/restitch.tcl

# Report hold before repair
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 > $reports/4_1_tree_hold.rpt
report_checks -path_delay min -scenes ff -group_path_count 400 -sort_by_slack -format end -digits 1 \
    > $reports/4_1_tree_hold_ends.rpt
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 > $reports/4_1_tree_setup.rpt
foreach {scene side} {ss max ff min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "cts: before repair %s WNS %.1f ps, TNS %.1f ps at %s" $check \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side] $scene]
}

# Repair timing with the tree in place
# The port budgets follow the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100
time_scan_enable
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
detailed_placement
check_placement -verbose
puts "cts: timing repair took [expr {[clock seconds] - $start}] s"
# Check the spares
source [file dirname [info script]]/spares.tcl
spare_check $build/3_place_spares.csv cts
write_db $build/4_cts.odb

# Report timing at SS for setup and at FF for hold
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 > $reports/4_cts_hold.rpt
foreach {scene side} {ss max ff min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "cts: %s WNS %.1f ps, TNS %.1f ps at %s" $check \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side] $scene]
}
