# Port registers near the flops' mean clock arrival
#
# Sourced by the clock-tree stage once the leaf nets are balanced
# (leaf_balance.tcl), before the macros are hung.
# The port budgets count from the mean arrival at the clk flops, and each
# register on a pixel, depth or register port must sit within 5% of the period
# of that mean at SS and TT (specification, clocking section). Until R15 the
# tree builder padded each gate copy on its own, and port groups came out up
# to 88 ps late (R11); this step takes what the leaf balance leaves.
#
# A port register more than $port_skew_aim ps late at SS on placement
# estimates is hung on a leaf buffer of its own: the registers of one leaf net
# that are late together get one BUFx4 at their centre, fed from the net up
# the same branch (below the same clock gate, so the gating does not change)
# whose arrival plus about 30 ps for the new buffer comes nearest to the mean.
# A port register more than $port_skew_aim ps early gets a BUFx2 of its own
# between its leaf net and its clock pin. Rounds repeat with fresh estimates,
# moving a late leaf one net further up the branch, until each group
# is within the aim or has no net left to move to.
#
# Expects: block, dbu, flop_mean (mean SS arrival at the clk flops, ps) and
# the proc arrival {pin} of the clock-tree stage.

# A pad moves a register by about 25 ps at SS, so an aim below half of that
# swings from early to late (R20 B9: 35 ps after five rounds at a 10 ps aim).
set port_skew_aim 20.0

# The registers that launch to or capture from a pixel, depth or register port
proc port_registers {} {
    set found {}
    set inputs [get_ports {pix_* dep_* reg_*} -filter "direction == input"]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell ne ""} {
            dict set found [get_full_name $cell] 1
        }
    }
    set outputs [get_ports {pix_* dep_* reg_*} -filter "direction == output"]
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 5000 -endpoint_path_count 200] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} {
            dict set found [get_full_name $cell] 1
        }
    }
    set pins {}
    foreach name [dict keys $found] {
        set pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock == 1"]
        if {$pin ne "" && ![catch {arrival $pin}]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The nets from a leaf net up to the nearest clock gate or the clk port,
# through buffers only, leaf first
proc branch_nets {net} {
    set nets [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend nets $net
    }
    return $nets
}

proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [arrival [get_ports clk]]
    }
    return [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set port_pins [port_registers]
puts "cts: [llength $port_pins] port registers on clk"
set port_leaf 0
set late_groups {}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set late 0
    set early 0
    set worst 0.0
    set new_late {}
    foreach pin $port_pins {
        set offset [expr {[arrival $pin] - $flop_mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$offset > $port_skew_aim} {
            incr late
            dict lappend new_late $net $iterm
        } elseif {$offset < -$port_skew_aim} {
            incr early
            # A delay buffer of its own between the leaf and the clock pin
            incr port_leaf
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] portclk_$port_leaf]
            set leaf [odb::dbNet_create $block portclk_${port_leaf}_net]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf
            $iterm disconnect
            $iterm connect $leaf
            set box [[$iterm getInst] getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
        }
    }
    puts [format "cts: port round %d, %d late and %d early beyond %.0f ps of the mean %.1f ps, worst %+.1f ps" \
        $round $late $early $port_skew_aim $flop_mean $worst]
    if {$late == 0 && $early == 0} {
        break
    }
    set moved 0
    dict for {net iterms} $new_late {
        # A leaf made here already: move its buffer one net up the branch
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match portclk_* [[$driver getInst] getName]]} {
            set buffer [$driver getInst]
            set source [[$buffer findITerm A] getNet]
            set up [lrange [branch_nets $source] 1 end]
            if {[llength $up] == 0} {
                continue
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [lindex $up 0]
            incr moved
            continue
        }
        # Otherwise a new leaf buffer fed from the branch net that comes
        # nearest to the mean
        set best ""
        foreach candidate [lrange [branch_nets $net] 1 end] {
            if {[catch {net_arrival $candidate} time]} {
                continue
            }
            set cost [expr {abs($time + 30.0 - $flop_mean)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $candidate]
            }
        }
        if {$best eq ""} {
            continue
        }
        incr port_leaf
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] portclk_$port_leaf]
        set leaf [odb::dbNet_create $block portclk_${port_leaf}_net]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [lindex $best 1]
        [$buffer findITerm Y] connect $leaf
        set x 0
        set y 0
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            $iterm disconnect
            $iterm connect $leaf
        }
        set count [llength $iterms]
        $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
        $buffer setPlacementStatus PLACED
        incr moved
    }
    if {$moved == 0 && $early == 0} {
        break
    }
    detailed_placement
}
puts "cts: $port_leaf port-register clock buffers added"
