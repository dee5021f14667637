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
detailed_placement

# Build the trunk
# Only the nets of the clock ports are built, so the tool leaves the gated
# nets as the leaf level made them. BUFx12 drives the trunk and BUFx4 to BUFx8
# the branches. Leaf clusters of 16 sinks within 30 um keep the leaf slew low
# at the slow corner.
repair_clock_inverters
set trunk_nets [list $root_net [[$block findBTerm cfg_clk] getNet]]
clock_tree_synthesis -clk_nets [lmap net $trunk_nets {$net getName}] -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
for {set round 1} {$round <= 10} {incr round} {
    set clock_sinks [concat [sta::all_registers -clock_pins] \
        [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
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
    if {[dict size $slow] == 0} {
        break
    }
    foreach name [dict keys $slow] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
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

    # Drive a macro's clock pin from a BUFx12f beside it
    # A macro clock pin at the end of the feed's wire saw up to 164.5 ps of
    # slew at SS (R20).
    if {[[[$load getInst] getMaster] isBlock]} {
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
    set output [output_of $inst]
    set time [arrival [get_pins [$inst getName]/[[$output getMTerm] getName]]]
    lappend candidates [list [$output getNet] $time {*}[centre $output]]
}
# Cost of a tap, ps
# A feed longer than 80 um breaks the clock slew limit at its macro, so a
# farther tap is taken only when no nearer one exists.
proc tap_cost {time wanted distance} {
    expr {abs($time - $wanted) + 0.3 * $distance + ($distance > 80.0 ? 1000.0 : 0.0)}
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
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 40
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
