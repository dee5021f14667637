# Scan chain stitching

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Driver of a net, or the port that drives it
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

# Clock port behind a clock net, through clock gates and buffers
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
        return [dict get $clock_roots $name]
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
        set root $driver
    } elseif {$kind eq "cell"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[string match BUF* $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            error "stitch: clock net $name is driven by [$inst getName] ($master)"
        }
    } else {
        error "stitch: clock net $name has no driver"
    }
    dict set clock_roots $name $root
    return $root
}

# Centre of an instance in microns
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the scan flops with their place and clock domain
set clock_roots {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk cfg_clk}} {
        error "stitch: [$inst getName] is clocked from port $domain"
    }
    lappend flops [list [$inst getName] {*}[centre $inst] $domain]
    dict set domain_of [$inst getName] $domain
    dict set clock_net_of [$inst getName] [[[$inst findITerm CLK] getNet] getName]
}
set flop_count [llength $flops]
foreach domain {clk cfg_clk} {
    set count [llength [lsearch -all -index 3 $flops $domain]]
    puts "stitch: $count scan flops on $domain"
}

# Pair each synchronizer first stage with its second stage
# The first stage (meta) must shift straight into the second, so that it feeds
# nothing but that flop and never ends a chain on scan_out. The search follows
# the reset gating between the stages, a few cells deep.
set second_of {}
foreach record $flops {
    set name [lindex $record 0]
    if {![regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?\$} $name]} {
        continue
    }
    set nets [list [[[$block findInst $name] findITerm QN] getNet]]
    set seconds {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend seconds [$load getName]
                } elseif {![$master isSequential] && ![$master isBlock] && [$iterm isInputSignal]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $seconds] != 1} {
        error "stitch: synchronizer stage $name feeds [llength $seconds] flops"
    }
    dict set second_of $name [lindex $seconds 0]
}
puts "stitch: [dict size $second_of] synchronizer first stages kept ahead of their second stage"

# Cut the die into strips of equal flop count, west to east
set flops [lsort -dictionary -index 0 $flops]
set flops [lsort -real -index 2 $flops]
set flops [lsort -real -index 1 $flops]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set strip 0
set room [expr {$base + ($extra > 0)}]
foreach record $flops {
    if {$room == 0} {
        incr strip
        set room [expr {$base + ($strip < $extra)}]
    }
    dict set strip_of [lindex $record 0] $strip
    dict set place_of [lindex $record 0] [lrange $record 1 2]
    incr room -1
}

# Keep each synchronizer pair in one strip
# A second stage that fell into another strip trades places with the plain
# flop of the first stage's strip that lies nearest to it.
set paired [concat [dict keys $second_of] [dict values $second_of]]
dict for {meta second} $second_of {
    set home [dict get $strip_of $meta]
    if {[dict get $strip_of $second] == $home} {
        continue
    }
    lassign [dict get $place_of $second] x y
    set best {}
    foreach record $flops {
        lassign $record name fx fy
        if {[dict get $strip_of $name] != $home || $name in $paired} {
            continue
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    set traded [lindex $best 1]
    dict set strip_of $traded [dict get $strip_of $second]
    dict set strip_of $second $home
    puts "stitch: $traded traded strips with $second to keep it beside $meta"
}
set strips {}
foreach record $flops {
    dict lappend strips [dict get $strip_of [lindex $record 0]] $record
}

# Order one leg of a strip as a serpentine in bands
# The band height balances the walk along a band against the steps up and
# down within it, for flops spread evenly over the leg.
proc serpentine {records upward} {
    global row_height
    if {![llength $records]} {
        return {}
    }
    set xs [lmap record $records {lindex $record 1}]
    set ys [lmap record $records {lindex $record 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set height [expr {max($y1 - $y0, $row_height)}]
    set band [expr {sqrt(3.0 * $width * $height / [llength $records])}]
    set band [expr {max(1, round($band / $row_height)) * $row_height}]
    set keyed {}
    foreach record $records {
        set y [lindex $record 2]
        set index [expr {int((($upward ? $y - $y0 : $y1 - $y) + 1e-6) / $band)}]
        set x [lindex $record 1]
        lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $record]
    }
    set keyed [lsort -dictionary -index {2 0} $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# Match the strips to the scan ports from west to east
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    lappend ports [list $i [expr {[[$bterm getBBox] xMin] / double($dbu)}]]
}
set ports [lsort -real -index 1 [lsort -integer -index 0 $ports]]

# Order each chain
# Each chain climbs the west half of its strip and comes back down the east
# half, so that it starts and ends near the scan ports on the south edge.
set chains {}
foreach port $ports number [lsort -integer [dict keys $strips]] {
    set strip [dict get $strips $number]
    set half [expr {([llength $strip] + 1) / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $strip $half end] 0]]
    set order [lmap record $order {lindex $record 0}]

    # Keep the flops of one clock net together
    # Flops behind one clock gate share a branch of the tree, so a shift from
    # one to the next sees little skew and needs no hold buffer. The nets
    # follow each other in the order of their first flop on the walk.
    set groups {}
    foreach name $order {
        dict lappend groups [dict get $clock_net_of $name] $name
    }
    set order [concat {*}[dict values $groups]]

    # Move each second stage right behind its first stage
    dict for {meta second} $second_of {
        if {$meta in $order} {
            set order [lsearch -all -inline -not -exact $order $second]
            set order [linsert $order [expr {[lsearch -exact $order $meta] + 1}] $second]
        }
    }

    # Gather the second clock domain into one run where it first appears
    set lead_domain [dict get $domain_of [lindex $order 0]]
    set lead [lmap name $order {expr {[dict get $domain_of $name] eq $lead_domain ? $name : [continue]}}]
    set other [lmap name $order {expr {[dict get $domain_of $name] ne $lead_domain ? $name : [continue]}}]
    if {[llength $other]} {
        set at 0
        foreach name $order {
            if {$name eq [lindex $other 0]} {
                break
            }
            incr at
        }
        set order [concat [lrange $lead 0 [expr {$at - 1}]] $other [lrange $lead $at end]]
    }
    if {[dict exists $second_of [lindex $order end]]} {
        error "stitch: chain [lindex $port 0] ends on synchronizer stage [lindex $order end]"
    }
    dict set chains [lindex $port 0] $order
}
set chains [lsort -stride 2 -integer -index 0 $chains]

# Connect the chains
# Every SDFH flop inverts, since it has only QN. A lockup latch goes in where
# the chain changes clock domain, clocked like the launching flop and placed
# beside it. It holds the launched value while the clock is high, which gives
# the shift across the domains half a period of hold margin.
set freed {}
set lockups {}
dict for {index order} $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous {}
    set count 0
    foreach name $order {
        set inst [$block findInst $name]
        if {$previous ne "" && [dict get $domain_of $name] ne [dict get $domain_of [$previous getName]]} {
            incr count
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$count]
            set output [odb::dbNet_create $block scan_lockup_${index}_${count}_q]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $output
            $latch setOrient [$previous getOrient]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            dict lappend lockups $index [list [$latch getName] [dict get $domain_of [$previous getName]]]
            set net $output
        }
        set si [$inst findITerm SI]
        lappend freed [[$si getNet] getName]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        set previous $inst
    }

    # Drive scan_out from the last flop through a buffer in place of its constant
    set port [[$block findBTerm "scan_out\[$index\]"] getNet]
    set drivers [$port getITerms]
    set driver [[lindex $drivers 0] getInst]
    if {[llength $drivers] != 1 || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        error "stitch: scan_out\[$index\] has loads or a driver other than a tie or buffer"
    }
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set buffer $driver
        lappend freed [[[$buffer findITerm A] getNet] getName]
        [$buffer findITerm A] disconnect
    } else {
        odb::dbInst_destroy $driver
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        [$buffer findITerm Y] connect $port
    }
    [$buffer findITerm A] connect $net
    $buffer setOrient [$previous getOrient]
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
}

# Remove the buffers and ties left without loads
set removed 0
foreach name [lsort -unique $freed] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set input [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "stitch: $removed cells removed that fed only a loop-back or a constant scan_out"

# Legalize the lockup latches and port buffers
set start [clock seconds]
detailed_placement
global_connect
check_placement -verbose
puts "stitch: detailed placement took [expr {[clock seconds] - $start}] s"

# Report each chain and its SI wiring
set lengths {}
set report [open $reports/scan_chains.txt w]
puts $report "# Scan chains of 3_2_stitch.odb, generated by flow/stitch.tcl"
puts $report "# chain position kind domain instance"
dict for {index order} $chains {
    set elements [list [list in - "scan_in\[$index\]"]]
    set lockup_list [expr {[dict exists $lockups $index] ? [dict get $lockups $index] : {}}]
    set changes 0
    set previous {}
    foreach name $order {
        set domain [dict get $domain_of $name]
        if {$previous ne "" && $domain ne [dict get $domain_of $previous]} {
            set lockup_list [lassign $lockup_list lockup]
            lappend elements [list lockup [lindex $lockup 1] [lindex $lockup 0]]
            incr changes
        }
        lappend elements [list flop $domain $name]
        set previous $name
    }
    lappend elements [list out - "scan_out\[$index\]"]

    set wire 0.0
    set from {}
    set position 0
    foreach element $elements {
        lassign $element kind domain name
        puts $report "$index $position $kind $domain $name"
        incr position
        if {$kind in {in out}} {
            set box [[$block findBTerm $name] getBBox]
            set at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        } else {
            set at [centre [$block findInst $name]]
        }
        if {$from ne ""} {
            set wire [expr {$wire + abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])}]
        }
        set from $at
    }
    set length [llength $order]
    lappend lengths $length
    puts [format "stitch: chain %d, %d flops, %d clock domain changes, %d lockup latches, %.0f um of SI wiring, ends on %s" \
        $index $length $changes [llength [expr {[dict exists $lockups $index] ? [dict get $lockups $index] : {}}]] \
        $wire [lindex $order end]]
}
close $report

# Fail on an imbalance or a flop left out
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "stitch: $flop_count scan flops in $chain_count chains of $shortest to $longest"
if {$longest - $shortest > 1} {
    error "stitch: chains differ by [expr {$longest - $shortest}] flops"
}
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    error "stitch: [tcl::mathop::+ {*}$lengths] flops in chains, $flop_count scan flops"
}

# Check the spares
source [file dirname [info script]]/spares.tcl
spare_check $build/3_place_spares.csv stitch
write_db $build/3_2_stitch.odb
write_def $build/3_2_stitch.def
