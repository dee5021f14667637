# Balance the tree's subtrees on the timer's arrivals
#
# Sourced by the clock-tree stage after the tree is built and its slow clock
# pins mended, before the macros are hung. The tree builder balances gated
# and free branches with chains of BUFx12f delay buffers (delaybuf_*), sized
# by its own delay model. On R12's tree the free registers sat behind fifteen
# of them and a whole unit gate's registers behind thirteen, and the subtrees
# below the chains came out up to 90 ps apart at SS on placement estimates:
# the port-register skew and much of the hold repair followed from that.
#
# Every cell fed from a delay chain heads a subtree. Each round takes the
# subtrees whose registers' mean arrival at SS lies more than $balance_aim ps
# from the mean of all clk registers, largest first and none inside another
# that moves in the same round. A late subtree's head is moved up its chain to
# the net whose arrival comes nearest to its own input's arrival less the
# offset times $balance_gain, which damps the swing that the new wire adds.
# An early one gets one more BUFx12f ahead of its head, placed beside
# it. The delay buffers left without load are removed at the end.
#
# Expects: block, and the proc arrival {pin} of the clock-tree stage.

set balance_aim 12.0
set balance_rounds 8
set balance_gain 0.7

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}]
}

# The register clock pins below a head cell, through buffers and clock gates
proc subtree_registers {head} {
    set found {}
    set insts [list $head]
    while {[llength $insts]} {
        set inst [lindex $insts 0]
        set insts [lrange $insts 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                set name [[$sink getMaster] getName]
                if {[is_register_clock $iterm]} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|ICG)} $name] && [[$iterm getMTerm] getName] in {A CLK}} {
                    lappend insts $sink
                }
            }
        }
    }
    return $found
}

proc clock_input {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# The chain above a head: its input net, then up through delay buffers to the
# first net that a delay buffer does not drive
proc chain_nets {head} {
    set net [[clock_input $head] getNet]
    set nets [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

proc clk_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {![catch {arrival $pin} time]} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

set balance_moves 0
set balance_buffers 0
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taken_pins {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [clk_register_mean]
    # Heads: cells whose clock input a delay buffer drives
    set heads {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        set input [clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
            lappend heads $inst
        }
    }
    set entries {}
    set worst 0.0
    foreach head $heads {
        set pins [subtree_registers $head]
        if {[llength $pins] == 0} {
            continue
        }
        set total 0.0
        set count 0
        foreach iterm $pins {
            if {![catch {arrival [get_pins [[$iterm getInst] getName]/CLK]} time]} {
                set total [expr {$total + $time}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set offset [expr {$total / $count - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $balance_aim} {
            lappend entries [list $count $offset $head $pins]
        }
    }
    puts [format "cts: balance round %d, mean %.1f ps, %d heads, %d off by more than %.0f ps, worst %+.1f ps" \
        $round $mean [llength $heads] [llength $entries] $balance_aim $worst]
    if {[llength $entries] == 0 || $round == $balance_rounds} {
        break
    }
    set moved 0
    foreach entry [lsort -integer -decreasing -index 0 $entries] {
        lassign $entry count offset head pins
        set clash 0
        foreach iterm $pins {
            if {[dict exists $taken_pins $iterm]} {
                set clash 1
                break
            }
        }
        if {$clash} {
            continue
        }
        set input [clock_input $head]
        if {$offset > 0} {
            set now [arrival [driver_pin [$input getNet]]]
            set best ""
            foreach net [lrange [chain_nets $head] 1 end] {
                set pin [driver_pin $net]
                if {$pin eq "" || [catch {arrival $pin} time]} {
                    continue
                }
                set cost [expr {abs($time - ($now - $balance_gain * $offset))}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net $time]
                }
            }
            if {$best eq "" || [lindex $best 2] >= $now} {
                continue
            }
            $input disconnect
            $input connect [lindex $best 1]
            incr balance_moves
        } else {
            incr balance_buffers
            set buffer [odb::dbInst_create $block $delay_master delaybuf_balance_$balance_buffers]
            set net [odb::dbNet_create $block delaybuf_balance_${balance_buffers}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$input getNet]
            [$buffer findITerm Y] connect $net
            $input disconnect
            $input connect $net
            set box [$head getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
        }
        incr moved
        foreach iterm $pins {
            dict set taken_pins $iterm 1
        }
    }
    set taken_pins {}
    if {$moved == 0} {
        break
    }
    detailed_placement
}

# Remove the delay buffers left without load
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "cts: balance moved %d subtrees, added %d delay buffers, removed %d, clk register mean %.1f ps" \
    $balance_moves $balance_buffers $removed [clk_register_mean]]
