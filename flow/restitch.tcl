# Scan chain order on the clock tree

# Read the clocked database when run alone
if {![info exists block]} {
    source [file dirname [info script]]/settings.tcl
    if {[info exists ::env(THREADS)]} {
        set threads $::env(THREADS)
    }
    set build $::env(BUILD_DIR)
    set reports $build/reports
    file mkdir $reports
    set_thread_count $threads
    read_db $build/4_1_tree.odb
    read_libraries {ss ff}
    set ::clock_tree_built 1
    read_sdc constraints/qpd_func.sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer M5
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set restitch_alone 1
}
set restitch_start [clock seconds]
set chain_count 8
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# Time the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Clock latency of a pin for the rising clock edge, {clock corner} to ps
proc rising_latency {pin side} {
    set found {}
    foreach transition {rise fall} {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $transition $side] {
            lassign $key clock corner edge
            if {$edge eq "rise"} {
                dict set found [list $clock $corner] [expr {$time * 1e12}]
            }
        }
    }
    return $found
}

# Net feeding the clock input of the cell that drives a clock net, {} at a port
proc clock_parent {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return {}
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "restitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        return [[$inst findITerm A] getNet]
    }
    error "restitch: clock net [$net getName] is driven by [$inst getName] ($master)"
}

# Place a clock net in the tree with its depth and the latency spread at its driver
# The spread (late less early) is the pessimism that the timer removes for
# two flops whose clocks part below this net.
proc tree_node {net} {
    global tree
    set name [$net getName]
    if {[dict exists $tree $name]} {
        return $name
    }
    set parent [clock_parent $net]
    set credit {ss 0.0 ff 0.0}
    if {$parent eq ""} {
        dict set tree $name [dict create parent {} depth 0 credit $credit]
        return $name
    }
    set parent_name [tree_node $parent]
    set depth [expr {[dict get $tree $parent_name depth] + 1}]
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set late [rising_latency $pin max]
    set early [rising_latency $pin min]
    dict for {key time} $late {
        if {[dict exists $early $key]} {
            dict set credit [lindex $key 1] [expr {$time - [dict get $early $key]}]
        }
    }
    dict set tree $name [dict create parent $parent_name depth $depth credit $credit]
    return $name
}

# Deepest clock net shared by two leaf nets
proc common_node {first second} {
    global tree
    while {$first ne $second} {
        if {[dict get $tree $first depth] >= [dict get $tree $second depth]} {
            set first [dict get $tree $first parent]
        } else {
            set second [dict get $tree $second parent]
        }
        if {$first eq "" || $second eq ""} {
            return {}
        }
    }
    return $first
}

# Clock step of a shift at a corner: capture late less launch early, less the common pessimism
proc shift_step {launch capture corner} {
    global flop tree
    set common [common_node [dict get $flop $launch leaf] [dict get $flop $capture leaf]]
    if {$common eq ""} {
        return Inf
    }
    return [expr {[dict get $flop $capture late $corner] - [dict get $flop $launch early $corner] \
        - [dict get $tree $common credit $corner]}]
}

# Collect the scan flops with their place, leaf net and clock latencies
set tree {}
set flop {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set leaf_net [[$inst findITerm CLK] getNet]
    set pin [get_pins $name/CLK]
    set late [rising_latency $pin max]
    set early [rising_latency $pin min]
    set domains [lsort -unique [lmap key [dict keys $late] {lindex $key 0}]]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk cfg_clk}} {
        error "restitch: $name is clocked by {$domains}"
    }
    set domain [lindex $domains 0]
    set box [$inst getBBox]
    set record [dict create inst $inst domain $domain leaf [tree_node $leaf_net] \
        x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    foreach corner {ss ff} {
        foreach side {late early} {
            set times [set $side]
            if {![dict exists $times [list $domain $corner]]} {
                error "restitch: no $side $domain latency at $name/CLK at $corner"
            }
            dict set record $side $corner [dict get $times [list $domain $corner]]
        }
    }
    dict set flop $name $record
}
puts "restitch: [dict size $flop] scan flops on [dict size $tree] clock nets"

# Follow a chain from its scan_in port
# Only the port side may pass through a buffer. Every later link runs from a
# QN straight to the next SI, to a lockup latch or to the scan_out buffer.
proc chain_successor {net index} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
            lappend found [list lockup $inst]
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && "scan_out\[$index\]" in [lmap bterm [$output getBTerms] {$bterm getName}]} {
                lappend found [list out $iterm]
            }
        }
    }
    if {[llength $found] != 1} {
        error "restitch: chain $index has [llength $found] links from net [$net getName]"
    }
    return [lindex $found 0]
}
proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set buffers [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
        }]
        if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
            break
        }
        set net [[[lindex $buffers 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    set head $net
    set elements {}
    while {1} {
        lassign [chain_successor $net $index] kind object
        if {$kind eq "out"} {
            return [list $head $elements $object]
        }
        lappend elements [list $kind [$object getName]]
        set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        if {[llength $elements] > 100000} {
            error "restitch: chain $index does not end"
        }
    }
}

# Read the stitched chains from the database
set stitched {}
for {set index 0} {$index < $chain_count} {incr index} {
    dict set stitched $index [trace_chain $index]
}

# Hold them to the chain list of the stitch stage
# The membership, ports and balance of every chain stay as stitched, so a
# database that no longer matches its chain list stops the reorder.
set listed {}
set list_file $reports/scan_chains.txt
if {![file exists $list_file]} {
    error "restitch: chain list $list_file not found"
}
set text [open $list_file]
while {[gets $text line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 5} {
        error "restitch: cannot read '$line' in $list_file"
    }
    lassign $words index position kind domain name
    if {$kind eq "flop"} {
        dict lappend listed $index $name
    }
}
close $text
set flop_total 0
dict for {index chain} $stitched {
    set names [lmap element [lindex $chain 1] {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]
    set expected [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]
    if {[llength $names] != [llength $expected]} {
        error "restitch: chain $index holds [llength $names] flops in the database and [llength $expected] in $list_file"
    }
    if {[lsort $names] ne [lsort $expected]} {
        error "restitch: chain $index holds other flops in the database than in $list_file"
    }
    incr flop_total [llength $names]
}
if {$flop_total != [dict size $flop]} {
    error "restitch: $flop_total flops in chains, [dict size $flop] scan flops"
}
puts "restitch: $chain_count chains read, $flop_total flops as in $list_file"

# Find how late a capture clock may come
# A shift between two flops of one leaf net sees no skew, so its hold slack
# at FF is the SDFH's clock-to-Q less its SI hold and the 8 ps uncertainty, at
# the slews and loads of this design. The repair in the clock-tree stage adds
# hold buffers up to 15 ps of slack. A step 5 ps beyond that gets a lockup
# latch: at 12 ps beyond, R20 kept 77 latches but left 880 hold buffers on
# scan inputs, and the aim is at most 600. Each latch is a clock pin on a leaf
# net, so the bound is not lower.
set buffer_delay 5.0
set repair_margin 15.0
set slacks {}
dict for {index chain} $stitched {
    set previous {}
    foreach element [lindex $chain 1] {
        lassign $element kind name
        if {$kind ne "flop"} {
            set previous {}
            continue
        }
        if {$previous ne "" && [dict get $flop $name leaf] eq [dict get $flop $previous leaf]} {
            set slack [get_property [get_pins $name/SI] slack_min]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend slacks [expr {$slack + [shift_step $previous $name ff]}]
            }
        }
        set previous $name
    }
}
if {[llength $slacks] < 100} {
    error "restitch: only [llength $slacks] shifts within one leaf net to measure the hold slack on"
}
set shift_slack [lindex [lsort -real $slacks] [expr {[llength $slacks] / 2}]]
set step_bound [expr {$shift_slack - $repair_margin + $buffer_delay}]
puts [format "restitch: %.1f ps of FF hold slack on a shift within one leaf net (median of %d), lockup latches above a %.1f ps step" \
    $shift_slack [llength $slacks] $step_bound]

# Pair each synchronizer first stage with the flop that follows it
# The first stage (meta) shifts straight into its second stage, as stitched,
# and the two move as one.
set second_of {}
dict for {index chain} $stitched {
    set elements [lindex $chain 1]
    foreach element $elements next [lrange $elements 1 end] {
        lassign $element kind name
        if {$kind eq "flop" && [regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?\$} $name]} {
            if {[lindex $next 0] ne "flop"} {
                error "restitch: synchronizer stage $name is not followed by its second stage in chain $index"
            }
            dict set second_of $name [lindex $next 1]
        }
    }
}
puts "restitch: [dict size $second_of] synchronizer first stages kept ahead of their second stage"

# Distance between two flops or from a point, in um
proc distance {from name} {
    global flop
    return [expr {abs([lindex $from 0] - [dict get $flop $name x]) + abs([lindex $from 1] - [dict get $flop $name y])}]
}
proc place_of {name} {
    global flop
    return [list [dict get $flop $name x] [dict get $flop $name y]]
}

# Steps to a later clock cost wire in the walk
# One ps above zero weighs like 4 um of SI wire, and a step that needs a
# lockup latch like 60 um.
set step_weight 4.0
set lockup_weight 60.0

# Cost of a step from the last flop walked to a flop
proc step_cost {name} {
    global walk_place walk_last flop step_weight lockup_weight step_bound
    set cost [distance $walk_place $name]
    if {$walk_last ne "" && [dict get $flop $walk_last domain] eq [dict get $flop $name domain]} {
        set step [shift_step $walk_last $name ff]
        if {$step > $step_bound} {
            set cost [expr {$cost + $lockup_weight}]
        } elseif {$step > 0} {
            set cost [expr {$cost + $step_weight * $step}]
        }
    }
    return $cost
}

# Append a flop, and the second stage behind a first stage, to the walk
proc walk_to {name} {
    global walk_order walk_place walk_last second_of
    foreach stage [expr {[dict exists $second_of $name] ? [list $name [dict get $second_of $name]] : [list $name]}] {
        lappend walk_order $stage
        set walk_place [place_of $stage]
        set walk_last $stage
    }
}

# Walk the tree below a clock net
# The flops on the net itself form one group, walked nearest first. Child nets
# and that group are taken in turn, each time the one whose nearest flop is
# cheapest to reach, so that the chain finishes a branch before it leaves it.
proc walk_node {node} {
    global children members subtree
    set pending [dict get $children $node]
    if {[dict exists $members $node]} {
        lappend pending [list group $node]
    }
    while {[llength $pending]} {
        set best {}
        foreach item $pending {
            set names [expr {[lindex $item 0] eq "group" ? [dict get $members [lindex $item 1]] : [dict get $subtree $item]}]
            foreach name $names {
                set cost [step_cost $name]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $item]
                }
            }
        }
        set item [lindex $best 1]
        set pending [lsearch -all -inline -not -exact $pending $item]
        if {[lindex $item 0] ne "group"} {
            walk_node $item
            continue
        }
        set left [dict get $members [lindex $item 1]]
        while {[llength $left]} {
            set nearest {}
            foreach name $left {
                set cost [step_cost $name]
                if {$nearest eq "" || $cost < [lindex $nearest 0]} {
                    set nearest [list $cost $name]
                }
            }
            set left [lsearch -all -inline -not -exact $left [lindex $nearest 1]]
            walk_to [lindex $nearest 1]
        }
    }
}

# Order each chain by its walk of the clock tree
set seconds [dict values $second_of]
set orders {}
dict for {index chain} $stitched {
    set names [lmap element [lindex $chain 1] {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]

    # Group the flops by leaf net and gather every net above them
    set children {}
    set members {}
    set subtree {}
    set roots {}
    foreach name $names {
        if {$name in $seconds} {
            continue
        }
        set node [dict get $flop $name leaf]
        dict lappend members $node $name
        while {1} {
            dict lappend subtree $node $name
            set parent [dict get $tree $node parent]
            if {![dict exists $children $node]} {
                dict set children $node {}
            }
            if {$parent eq ""} {
                if {$node ni $roots} {
                    lappend roots $node
                }
                break
            }
            if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
                dict lappend children $parent $node
            }
            set node $parent
        }
    }

    # Start at the scan_in port and walk each clock domain in turn
    # The clk tree goes first
    # scan_in and scan_out are both timed on clk in func mode, and a chain that
    # starts or ends on a cfg_clk flop makes a crossing at its port (R21 ended
    # two chains so, R22 started them so).
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set walk_place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set walk_last {}
    set walk_order {}
    set other_roots {}
    set clk_roots {}
    foreach root $roots {
        if {[dict get $flop [lindex [dict get $subtree $root] 0] domain] eq "clk"} {
            lappend clk_roots $root
        } else {
            lappend other_roots $root
        }
    }
    foreach root [concat $clk_roots $other_roots] {
        walk_node $root
    }
    if {[lsort $walk_order] ne [lsort $names]} {
        error "restitch: the walk of chain $index covers [llength $walk_order] of [llength $names] flops"
    }

    # Close the chain in the clk domain
    # The last leaf group of clk flops ahead of the cfg_clk flops moves to the
    # end, so that the cfg_clk flops sit in the middle of the chain. A group
    # never starts on a synchronizer's second stage, which stays behind its
    # first.
    set cut [lsearch -exact [lmap name $walk_order {dict get $flop $name domain}] cfg_clk]
    if {$cut > 1} {
        set start [expr {$cut - 1}]
        set leaf [dict get $flop [lindex $walk_order $start] leaf]
        while {$start > 1 && [dict get $flop [lindex $walk_order [expr {$start - 1}]] leaf] eq $leaf} {
            incr start -1
        }
        while {$start > 1 && [lindex $walk_order $start] in $seconds} {
            incr start -1
        }
        set walk_order [concat [lrange $walk_order 0 [expr {$start - 1}]] [lrange $walk_order $cut end] \
            [lrange $walk_order $start [expr {$cut - 1}]]]
    }
    if {[dict exists $second_of [lindex $walk_order end]]} {
        error "restitch: chain $index ends on synchronizer stage [lindex $walk_order end]"
    }
    if {[llength $clk_roots] > 0 && ([dict get $flop [lindex $walk_order end] domain] ne "clk"
            || [dict get $flop [lindex $walk_order 0] domain] ne "clk")} {
        error "restitch: chain $index starts on [lindex $walk_order 0] or ends on [lindex $walk_order end], off the clk domain"
    }
    dict set orders $index $walk_order
    puts "restitch: chain $index ordered, [llength $walk_order] flops"
}

# Take out the stitched lockup latches
set removed 0
dict for {index chain} $stitched {
    foreach element [lindex $chain 1] {
        lassign $element kind name
        if {$kind ne "lockup"} {
            continue
        }
        set latch [$block findInst $name]
        set output [[$latch findITerm Q] getNet]
        foreach iterm [$output getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $output
        odb::dbInst_destroy $latch
        incr removed
    }
}
puts "restitch: $removed stitched lockup latches removed"

# Connect the chains
# A lockup latch goes in where the chain changes clock domain, and where the
# capture clock comes later than the bound above. It is clocked like the
# launching flop and placed beside it, so that it holds the launched value
# while that clock is high.
set lockups {}
dict for {index order} $orders {
    lassign [dict get $stitched $index] net elements tail
    set previous {}
    set count 0
    foreach name $order {
        set inst [dict get $flop $name inst]
        if {$previous ne ""} {
            set domain_change [expr {[dict get $flop $name domain] ne [dict get $flop $previous domain]}]
            if {$domain_change || [shift_step $previous $name ff] > $step_bound} {
                incr count
                set launch [dict get $flop $previous inst]
                set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$count]
                set output [odb::dbNet_create $block scan_lockup_${index}_${count}_q]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                [$latch findITerm Q] connect $output
                $latch setOrient [$launch getOrient]
                $latch setLocation {*}[$launch getLocation]
                $latch setPlacementStatus PLACED
                dict lappend lockups $index [list $previous $name [$latch getName] [dict get $flop $previous domain]]
                set net $output
            }
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        set previous $name
    }

    # Move the scan_out buffer to the new last flop
    set buffer [$tail getInst]
    $tail disconnect
    $tail connect $net
    set last [dict get $flop $previous inst]
    $buffer setOrient [$last getOrient]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

# Legalize the lockup latches and the moved buffers
set start [clock seconds]
global_connect
detailed_placement
check_placement -verbose
puts "restitch: detailed placement took [expr {[clock seconds] - $start}] s"

# Check the rewired chains against the walk
dict for {index order} $orders {
    set expected {}
    set latches [expr {[dict exists $lockups $index] ? [dict get $lockups $index] : {}}]
    foreach name $order {
        if {[llength $latches] && [lindex $latches 0 1] eq $name} {
            lappend expected [list lockup [lindex $latches 0 2]]
            set latches [lrange $latches 1 end]
        }
        lappend expected [list flop $name]
    }
    if {[lindex [trace_chain $index] 1] ne $expected} {
        error "restitch: chain $index in the database differs from its walk"
    }
}

# Report each chain and write its list
proc port_place {name} {
    global block dbu
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set lengths {}
set chain_file $reports/scan_chains_cts.txt
set report [open $chain_file w]
puts $report "# Scan chains of 4_1_tree.odb reordered on the clock tree, generated by flow/restitch.tcl"
puts $report "# chain position kind domain instance"
set summary [open $reports/4_1_restitch.rpt w]
puts $summary "Scan chains reordered on the clock tree (arrivals before the rewire, steps in ps)"
puts $summary [format "%5s %6s %8s %12s %14s %12s %10s %10s" chain flops "SI um" "leaf changes" "domain lockups" "skew lockups" "worst FF" "worst SS"]
set total_lockups 0
dict for {index order} $orders {
    set latches [expr {[dict exists $lockups $index] ? [dict get $lockups $index] : {}}]
    set position 0
    puts $report "$index $position in - scan_in\[$index\]"
    set from [port_place "scan_in\[$index\]"]
    set wire 0.0
    set leaf_changes 0
    set worst_ff -Inf
    set worst_ss -Inf
    set previous {}
    foreach name $order {
        if {[llength $latches] && [lindex $latches 0 1] eq $name} {
            lassign [lindex $latches 0] launch capture latch domain
            puts $report "$index [incr position] lockup $domain $latch"
            set latches [lrange $latches 1 end]
        } elseif {$previous ne ""} {
            set worst_ff [expr {max($worst_ff, [shift_step $previous $name ff])}]
            set worst_ss [expr {max($worst_ss, [shift_step $previous $name ss])}]
        }
        if {$previous ne "" && [dict get $flop $name leaf] ne [dict get $flop $previous leaf]} {
            incr leaf_changes
        }
        puts $report "$index [incr position] flop [dict get $flop $name domain] $name"
        set wire [expr {$wire + [distance $from $name]}]
        set from [place_of $name]
        set previous $name
    }
    puts $report "$index [incr position] out - scan_out\[$index\]"
    set to [port_place "scan_out\[$index\]"]
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]

    set chain_lockups [expr {[dict exists $lockups $index] ? [llength [dict get $lockups $index]] : 0}]
    set domain_lockups 0
    if {$chain_lockups} {
        foreach latch [dict get $lockups $index] {
            lassign $latch launch capture
            incr domain_lockups [expr {[dict get $flop $launch domain] ne [dict get $flop $capture domain]}]
        }
    }
    incr total_lockups $chain_lockups
    lappend lengths [llength $order]
    set line [format "%5d %6d %8.0f %12d %14d %12d %10.1f %10.1f" $index [llength $order] $wire $leaf_changes \
        $domain_lockups [expr {$chain_lockups - $domain_lockups}] $worst_ff $worst_ss]
    puts $summary $line
    puts [format "restitch: chain %d, %d flops, %.0f um of SI wiring, %d leaf-net changes, %d lockup latches (%d for skew), worst unlatched step %.1f ps at FF, %.1f ps at SS" \
        $index [llength $order] $wire $leaf_changes $chain_lockups [expr {$chain_lockups - $domain_lockups}] $worst_ff $worst_ss]
}
puts $summary [format "Skew lockups are placed where the capture clock comes more than %.1f ps late. The worst steps are those without a lockup." $step_bound]
close $summary
close $report

# Fail on an imbalance or a flop left out
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "restitch: $flop_total scan flops in $chain_count chains of $shortest to $longest, $total_lockups lockup latches"
if {$longest - $shortest > 1} {
    error "restitch: chains differ by [expr {$longest - $shortest}] flops"
}
if {[tcl::mathop::+ {*}$lengths] != [dict size $flop]} {
    error "restitch: [tcl::mathop::+ {*}$lengths] flops in chains, [dict size $flop] scan flops"
}
estimate_parasitics -placement
puts "restitch: took [expr {[clock seconds] - $restitch_start}] s"

if {[info exists restitch_alone]} {
    write_db $build/4_1_restitch.odb
}
