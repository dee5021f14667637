# Leaf balance
#
# Sourced by the clock-tree stage after the trunk is built and its slow pins
# mended. The tree builder balances the trunk to the gates' clock pins and to
# the ungated registers, and does not see the gate and the leaf buffer below
# each gate, so the leaf nets come out apart by the spread of the gates' and
# leaf buffers' loads. Each round takes every leaf net whose registers' mean
# arrival at SS lies more than $balance_aim ps from the mean of all clk
# registers. An early net gets one more buffer between its driver and its
# registers, and the gate above a late one its next size. The aim is a little
# over a third of the spread that the specification's tree plan allows.
#
# Expects: block, larger (the next size of each clock cell), and the proc
# arrival {pin} of the clock-tree stage.

set balance_aim 25.0
set balance_rounds 4
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Register clock pins of one net, flops and latches only
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Mean arrival at SS of a list of clock pins
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival [dict get $::balance_pins $iterm]]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Leaf nets on clk: nets that drive register clock pins
proc leaf_nets {} {
    set nets [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
        if {![dict exists $edges {clk ss rise}]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        dict set ::balance_pins $iterm $pin
        dict set nets [$iterm getNet] 1
    }
    return [dict keys $nets]
}

# Mean arrival at SS of every register clock pin on clk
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

set padded 0
set upsized 0
set balance_pins [dict create]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set nets [leaf_nets]
    set all {}
    foreach net $nets {
        lappend all {*}[register_pins $net]
    }
    set mean [mean_arrival $all]
    set early {}
    set late {}
    foreach net $nets {
        set offset [expr {[mean_arrival [register_pins $net]] - $mean}]
        if {$offset < -$balance_aim} {
            lappend early $net
        } elseif {$offset > $balance_aim} {
            lappend late $net
        }
    }
    puts [format "balance: round %d, mean %.1f ps at %d registers on %d leaf nets, %d early, %d late" \
        $round $mean [llength $all] [llength $nets] [llength $early] [llength $late]]
    if {[llength $early] == 0 && [llength $late] == 0} {
        break
    }

    # Speed up the gate above each late net by one size
    # Every ICG size has the same clock pin, so the trunk above does not slow.
    set gates [dict create]
    foreach net $late {
        set leaf [[$net getFirstOutput] getInst]
        set input [$leaf findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            continue
        }
        set gate [[[$input getNet] getFirstOutput] getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            dict set gates $gate 1
        }
    }
    foreach gate [dict keys $gates] {
        set master [[$gate getMaster] getName]
        if {[dict exists $larger $master]} {
            $gate swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            incr upsized
        }
    }

    # Pad the registers of each early net with one buffer beside its driver
# Gates and macros on the same net keep their place.
    foreach net $early {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "balance: leaf net [$net getName] has no driver"
        }
        incr padded
        set pad [odb::dbInst_create $block $pad_master clkpad_$padded]
        set pad_net [odb::dbNet_create $block clkpad_${padded}_net]
        $pad_net setSigType CLOCK
        foreach iterm [register_pins $net] {
            $iterm disconnect
            $iterm connect $pad_net
        }
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $pad_net
        set box [[$driver getInst] getBBox]
        $pad setLocation [$box xMax] [$box yMin]
        $pad setPlacementStatus PLACED
    }
    detailed_placement
}
puts "balance: $padded buffers added ahead of early leaf nets, $upsized gates upsized above late ones"
