# Leaf level below the clock gates
#
# Sourced by the clock-tree stage before the tree is built. Every gate copy
# drives its registers through one level of leaf buffers, and a unit gate
# copy drives the clock pins of its group gate copies directly, so that a
# grouped register sits exactly two gates and one leaf buffer below the
# trunk. The tree builder then builds only the trunk from the clock ports to
# the unit gates, the gates on the root clock and the ungated registers.
#
# Expects: block, dbu, leaf_size, leaf_diameter, leaf_buffer, gate_master, gate_fanout.

# Clock pin of a sink with its centre in database units
proc leaf_sink {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a set of sinks in halves along its longer side until each part is small
proc leaf_clusters {sinks size diameter} {
    set done {}
    set work [list $sinks]
    while {[llength $work] > 0} {
        set part [lindex $work end]
        set work [lrange $work 0 end-1]
        set xs [lsort -integer [lmap sink $part {lindex $sink 1}]]
        set ys [lsort -integer [lmap sink $part {lindex $sink 2}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {[llength $part] <= $size && max($width, $height) <= $diameter} {
            lappend done $part
            continue
        }
        set axis [expr {$width >= $height ? 1 : 2}]
        set part [lsort -integer -index $axis $part]
        set half [expr {[llength $part] / 2}]
        lappend work [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]
    }
    return $done
}

# Insert the leaf buffers of every gate
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set macro_leaf [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_count 0
set gate_count 0
set macro_copies 0
set largest 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        error "leaf: [$gate getName] drives no net"
    }
    set sinks {}
    set macros {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lappend macros $iterm
        } elseif {![string match ICG* [$master getName]]} {
            lappend sinks [leaf_sink $iterm]
        }
    }

    # Give each macro a copy of its gate beside its clock pin
    # Each copy then gets a clock feed of its own, which sets that macro's lead.
    foreach iterm $macros {
        if {[llength $sinks] == 0 && $iterm eq [lindex $macros end]} {
            set copy $gate
        } else {
            incr macro_copies
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_m$macro_copies]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block [$net getName]_m$macro_copies]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            $iterm disconnect
            $iterm connect $copy_net
        }
        set box [$iterm getBBox]
        $copy setLocation [$box xMin] [$box yMin]
        $copy setPlacementStatus PLACED
        $copy swapMaster [[ord::get_db] findMaster $gate_master]

        # Drive the macro's clock pin through a BUFx12f, as its pin is large
        incr leaf_count
        set buffer [odb::dbInst_create $block $macro_leaf clkleaf_$leaf_count]
        set leaf_net [odb::dbNet_create $block clkleaf_${leaf_count}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $leaf_net
        $iterm disconnect
        $iterm connect $leaf_net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    if {[llength $sinks] == 0} {
        if {[llength $macros] == 0 && [llength [$net getITerms]] < 2} {
            error "leaf: [$gate getName] drives no sink"
        }
        continue
    }
    set clusters [leaf_clusters $sinks $leaf_size [expr {int($leaf_diameter * $dbu)}]]
    foreach cluster $clusters {
        incr leaf_count
        set buffer [odb::dbInst_create $block $leaf_master clkleaf_$leaf_count]
        set leaf_net [odb::dbNet_create $block clkleaf_${leaf_count}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf_net
        set x 0
        set y 0
        foreach sink $cluster {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $leaf_net
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set count [llength $cluster]
        $buffer setLocation [expr {$x / $count - [$leaf_master getWidth] / 2}] \
            [expr {$y / $count - [$leaf_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
    }
    set largest [expr {max($largest, [llength $clusters])}]

    # Size the gate for its leaf buffers
    # Every ICG size has the same clock pin, so the larger sizes cost area and
    # leakage only.
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    incr gate_count
}

# Copy a gate that drives more than $gate_fanout clock pins
# A unit gate copy drives the clock pins of its group gate copies (2.27 fF
# each) and its own leaf buffers. Each further cluster of at most
# $gate_fanout of them within $leaf_diameter um gets a copy of the gate at its
# centre, so that no gate drives a net of its own.
set gate_splits 0
set lower {}
set upper {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} {
        continue
    }
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend lower $gate
    } else {
        lappend upper $gate
    }
}

# Split the group gates first, since their copies load the unit gates
foreach gate [concat $lower $upper] {
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [leaf_sink $iterm]
        }
    }
    if {[llength $loads] <= $gate_fanout} {
        continue
    }
    set clusters [leaf_clusters $loads $gate_fanout [expr {int($leaf_diameter * $dbu)}]]
    foreach cluster [lrange $clusters 1 end] {
        incr gate_splits
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_s$gate_splits]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block [$net getName]_s$gate_splits]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        set x 0
        set y 0
        foreach sink $cluster {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set count [llength $cluster]
        $copy setLocation [expr {$x / $count - [[$copy getMaster] getWidth] / 2}] \
            [expr {$y / $count - [[$copy getMaster] getHeight] / 2}]
        $copy setPlacementStatus PLACED
    }
}

# Size every gate that drives gates to ICGx5
set upsized 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} {
        continue
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
            incr upsized
            break
        }
    }
}
puts "leaf: $leaf_count leaf buffers ($leaf_buffer) below $gate_count gates, at most $largest below one gate, $macro_copies gate copies beside macros"
puts "leaf: $gate_splits gate copies added for gates with more than $gate_fanout clock loads, $upsized gates that drive gates made ICGx5"
