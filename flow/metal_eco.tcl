# Metal-only change

source [file dirname [info script]]/settings.tcl
set release $::env(BUILD_DIR)
set change $::env(ECO_BUILD)
set reports $change/reports
file mkdir $reports
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Read the release database
read_db $release/6_final.odb
read_libraries {ss ff}
set ::clock_tree_built 1
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set sdc constraints/qpd_$mode.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "metal_eco: read $release/6_final.odb, [llength [$block getInsts]] cells"

# Check the spares against the release list
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/metal_eco_common.tcl
spare_check $release/6_final_spares.csv metal_eco

# Note every cell's master, place, orientation and status
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# Note the net of every signal pin
set release_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set release_nets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [$net getName]
    }
}

# Read the change's moves
source $::env(ECO_EDITS)
foreach list {moves nets joins loads} {
    if {![info exists $list]} {
        set $list {}
    }
}
puts "metal_eco: revision $revision from $::env(ECO_EDITS): [llength $moves] driver moves, [llength $nets] new nets,\
    [llength $joins] nets joined, [llength $loads] loads moved"

# Read the release parasitics
# The constraints are read again on them, so that the port budgets count
# from the same mean clock arrival before and after the reconnect.
read_spef -corner ss $release/6_final.spef
read_spef -corner ff $release/6_final.spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# Time the paths through changed pins at SS and FF
# A register's data pin is timed as an endpoint, its clock pin as a start
# point, and any other pin as a point that the paths pass through. Each
# distinct worst path is printed once.
proc pin_role {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "metal_eco: no pin $name"
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match DLL* $cell]} {
        return [expr {$port eq "CLK" ? "-from" : "-to"}]
    }
    return -through
}

proc time_pins {step names} {
    global mode
    set failing 0
    set seen {}
    foreach name $names {
        set role [pin_role $name]
        foreach {scene side check} {ss max setup ss min hold ff max setup ff min hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene $role [get_pins $name]] 0]
            if {$path eq ""} {
                puts "metal_eco: $step, $mode $check at $scene, $name: no path"
                continue
            }
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            if {$slack < 0} {
                incr failing
            }
            if {[dict exists $seen [list $check $scene $start $end]]} {
                continue
            }
            dict set seen [list $check $scene $start $end] 1
            puts [format "metal_eco: %s, %s %s %.1f ps at %s, %s: %s to %s" $step $mode $check $slack $scene $name \
                $start $end]
        }
    }
    foreach {scene side check} {ss max setup ff min hold} {
        puts [format "metal_eco: %s, %s %s WNS %.1f ps at %s" $step $mode $check \
            [sta::worst_slack -scene $scene -$side] $scene]
    }
    return $failing
}

# Time every changed pin again after routing
proc time_loads {step} {
    global changed_pins
    return [time_pins $step [lsort -unique $changed_pins]]
}

# Pin names as the timer writes them
proc timer_name {inst pin} {
    return "[string map {\\ {}} $inst]/$pin"
}

# Pins whose paths change, as they stand in the release
set release_pins {}
foreach move $moves {
    foreach {name pin} [lindex $move 4] {
        lappend release_pins [timer_name $name $pin]
    }
}
foreach load $loads {
    lappend release_pins [timer_name [lindex $load 0] [lindex $load 1]]
}
time_pins before $release_pins

# Reconnect
# odb refuses to connect or disconnect a pin of a dont_touch cell or net, so
# every cell and net of an edit is released for it and held again after it.
# Used spares stay released, and their tie-low nets are held again.
set touched {}
set used {}
set freed {}
set changed_pins {}
set clock_nets {}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco: cell $name is not in the database"
    }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: net $name is not in the database"
    }
    return $net
}

proc input_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return [lsort $found]
}

proc note_touched {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

proc note_used {name} {
    global used
    if {[string match spare_* $name] && $name ni $used} {
        lappend used $name
    }
}

# Move one pin onto a net, releasing the cell and both nets for it
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        note_touched $old
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    note_touched $net
}

# Check that a spare input is still on its cluster's tie-low net
proc check_tied {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        error "metal_eco: [$inst getName]/$pin is not on a tie-low net"
    }
}

# Move the drivers
# Each move names the old driver pin, the new one and every load of the net.
foreach move $moves {
    lassign $move old_name old_pin new_name new_pin listed
    set old [find_inst $old_name]
    set new [find_inst $new_name]
    set net [[$old findITerm $old_pin] getNet]
    if {$net eq "NULL"} {
        error "metal_eco: $old_name/$old_pin drives no net"
    }
    if {[[$new findITerm $new_pin] getNet] ne "NULL"} {
        error "metal_eco: $new_name/$new_pin already drives [[[$new findITerm $new_pin] getNet] getName]"
    }
    set listed [lsort [lmap {name pin} $listed {string cat $name / $pin}]]
    if {[input_loads $net] ne $listed} {
        error "metal_eco: [$net getName] has loads [input_loads $net], the change lists $listed"
    }
    foreach object [list $old $new $net] {
        $object setDoNotTouch 0
    }
    [$old findITerm $old_pin] disconnect
    [$new findITerm $new_pin] connect $net
    foreach object [list $old $new $net] {
        $object setDoNotTouch 1
    }
    note_touched $net
    note_used $new_name
    if {[string match *u_rev_tie_* $old_name]} {
        lappend freed $old_name
    }
    foreach {name pin} [lindex $move 4] {
        lappend changed_pins [timer_name $name $pin]
    }
    puts "metal_eco: net [$net getName] moved from $old_name/$old_pin to $new_name/$new_pin, loads $listed"
}

# Work out the loads that each reached net must end with
set expected {}
proc expect {name} {
    global expected
    if {![dict exists $expected $name]} {
        set net [find_net $name]
        dict set expected $name [input_loads $net]
    }
}
foreach entry $nets {
    lassign $entry name driver pin spare_pins
    if {[[find_inst $driver] findITerm $pin] eq "NULL" || [[[find_inst $driver] findITerm $pin] getNet] ne "NULL"} {
        error "metal_eco: $driver/$pin is not a free output"
    }
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: net $name already exists"
    }
    dict set expected $name [lmap {inst load_pin} $spare_pins {string cat $inst / $load_pin}]
}
foreach entry $joins {
    lassign $entry name spare_pins
    expect $name
    foreach {inst pin} $spare_pins {
        dict lappend expected $name $inst/$pin
    }
}
foreach entry $loads {
    lassign $entry inst pin old_name new_name
    expect $old_name
    if {"$inst/$pin" ni [dict get $expected $old_name]} {
        error "metal_eco: $inst/$pin is not a load of $old_name"
    }
    dict set expected $old_name [lsearch -all -inline -not -exact [dict get $expected $old_name] $inst/$pin]
    if {![dict exists $expected $new_name]} {
        expect $new_name
    }
    dict lappend expected $new_name $inst/$pin
}

# Create the nets between spares
foreach entry $nets {
    lassign $entry name driver pin spare_pins
    set net [odb::dbNet_create $block $name]
    move_pin [find_inst $driver] $pin $net
    note_used $driver
    foreach {inst load_pin} $spare_pins {
        check_tied [find_inst $inst] $load_pin
        move_pin [find_inst $inst] $load_pin $net
        note_used $inst
        lappend changed_pins [timer_name $inst $load_pin]
    }
    puts "metal_eco: net $name created, driver $driver/$pin, loads [lmap {inst load_pin} $spare_pins {string cat $inst / $load_pin}]"
}

# Join spare inputs to existing nets
foreach entry $joins {
    lassign $entry name spare_pins
    set net [find_net $name]
    foreach {inst pin} $spare_pins {
        check_tied [find_inst $inst] $pin
        move_pin [find_inst $inst] $pin $net
        note_used $inst
        lappend changed_pins [timer_name $inst $pin]
        if {$pin eq "CLK" && [lsearch -exact $clock_nets $net] < 0} {
            lappend clock_nets $net
        }
    }
    puts "metal_eco: net $name joined by [lmap {inst pin} $spare_pins {string cat $inst / $pin}]"
}

# Move the named loads
foreach entry $loads {
    lassign $entry inst pin old_name new_name
    move_pin [find_inst $inst] $pin [find_net $new_name]
    lappend changed_pins [timer_name $inst $pin]
    puts "metal_eco: load $inst/$pin moved from $old_name to $new_name"
}

# Hold the tie-low nets of the used clusters again
foreach net $touched {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Check every reached net against the loads that the change lists
set faults {}
dict for {name listed} $expected {
    set found [input_loads [find_net $name]]
    if {$found ne [lsort $listed]} {
        lappend faults "$name has loads $found, the change lists [lsort $listed]"
    }
}
if {[llength $faults] > 0} {
    error "metal_eco: [llength $faults] nets differ from the change: [lrange $faults 0 4]"
}
puts "metal_eco: [dict size $expected] nets hold exactly the loads that the change lists"

# Find the pins that the change moved
set now_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set now_nets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [$net getName]
    }
}
set changed {}
foreach pin [lsort -unique [concat [dict keys $release_nets] [dict keys $now_nets]]] {
    set before [expr {[dict exists $release_nets $pin] ? [dict get $release_nets $pin] : ""}]
    set after [expr {[dict exists $now_nets $pin] ? [dict get $now_nets $pin] : ""}]
    if {$before ne $after} {
        lappend changed [list {*}$pin $before $after]
    }
}
set touched_names [lsort -unique [lmap net $touched {$net getName}]]
foreach item $changed {
    lassign $item name pin before after
    foreach net_name [list $before $after] {
        if {$net_name ne "" && [$block findNet $net_name] ne "NULL" && $net_name ni $touched_names} {
            lappend touched_names $net_name
        }
    }
    if {[string match spare_* $name] && $after ne "" && $name ni $used} {
        lappend used $name
    }
    puts "metal_eco: pin $name/$pin moved from net {$before} to net {$after}"
}
set touched [lmap name [lsort $touched_names] {$block findNet $name}]

# Hold freed pins on nets of their own
# About half of the release's V1 pads reach past the M1 of their pin, so
# removing the via on a freed pin could change the M1 mask. The freed pin
# keeps the release's vias and M2 patches on a net of its own.
foreach item $changed {
    lassign $item name pin before after
    if {$after ne ""} {
        continue
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set release_wire [[$block findNet $before] getWire]
    set vias [pin_vias $release_wire [pin_boxes $iterm]]
    if {[llength $vias] == 0} {
        puts "metal_eco: $name/$pin freed, no via to hold"
        continue
    }
    set net [odb::dbNet_create $block ${name}_${pin}_held]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $dont_touch
    $net setDoNotTouch 1
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach via $vias {
        lassign $via x y via_name
        set tech_via [$tech findVia $via_name]
        $encoder newPath [$tech_via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $tech_via
        foreach patch [wire_patches $release_wire [$tech_via getTopLayer] $x $y] {
            $encoder newPath [$tech_via getTopLayer] ROUTED
            $encoder addPoint $x $y
            $encoder addRect {*}$patch
        }
    }
    $encoder end
    puts "metal_eco: $name/$pin held on net [$net getName] with [llength $vias] vias of the release: $vias"
}
compare_cells "after reconnect"
puts "metal_eco: [llength $touched] nets touched, [llength $used] spares used: $used"

# Read the constraints again
# The added registers had no clock when they were first read, and the shift
# mode lists the data pins of each clock's registers as it reads them.
read_sdc $sdc
set_propagated_clock [all_clocks]

# Time every changed path
set failing [time_pins "after reconnect" [lsort -unique $changed_pins]]

# Check each clock net that a spare flop joined
# Its slew at SS must stay within 60 ps at every clock pin, and in the
# functional mode each port register on it within 5% of the cfg_clk period
# of the mean cfg_clk register arrival at SS.
set slew_limit 60.0
foreach net $clock_nets {
    set worst 0.0
    set worst_pin ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        set name [timer_name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    puts [format "metal_eco: after reconnect, %s slew %.1f ps at ss of %.0f ps, %d clock pins, worst %s" \
        [$net getName] $worst $slew_limit $sinks $worst_pin]
    if {$worst > $slew_limit} {
        incr failing
    }
}
if {$mode eq "func" && [llength $clock_nets] > 0} {
    set arrivals {}
    foreach pin [all_registers -clock cfg_clk -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew_limit [expr {0.05 * [get_property [get_clocks cfg_clk] period]}]
    set register_ports [get_ports {reg_*}]
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [string map {\\ {}} [[$iterm getInst] getName]]
            set launch [find_timing_paths -from [get_pins $cell/[[$iterm getMTerm] getName]] \
                -to [get_ports -filter "direction == output" reg_*]]
            set capture [find_timing_paths -from [get_ports -filter "direction == input" reg_*] \
                -to [get_cells $cell]]
            if {[llength $launch] == 0 && [llength $capture] == 0} {
                continue
            }
            set offset [expr {[get_property [get_pins $cell/[[$iterm getMTerm] getName]] arrival_max_rise] - $mean}]
            puts [format "metal_eco: after reconnect, port register %s on %s, %+.1f ps from the cfg_clk mean %.1f ps at ss, limit %.0f ps" \
                $cell [$net getName] $offset $mean $skew_limit]
            if {abs($offset) > $skew_limit} {
                incr failing
            }
        }
    }
}

# Count the flops of each scan chain
# Each chain is followed from its scan input through SI pins, buffers and
# lockup latches. The chains must stay within one flop of each other.
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            }
            if {[string match DLL* $master] && $pin eq "D"} {
                return [list latch $inst]
            }
            if {[string match BUF* $master] || [string match INV* $master] || [string match XOR* $master]
                || [string match NOR2* $master] || [string match AOI21* $master]} {
                if {[string match spare_* [$inst getName]] || [string match BUF* $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list end $bterm]
            }
        }
    }
    return {}
}
if {$mode eq "shift"} {
    set lengths {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set flops 0
        while {1} {
            set next [next_in_chain $net]
            if {[llength $next] == 0} {
                error "metal_eco: chain from [$bterm getName] breaks after $flops flops at [$net getName]"
            }
            lassign $next kind object
            if {$kind eq "end"} {
                break
            }
            if {$kind eq "flop"} {
                incr flops
                set net [[$object findITerm QN] getNet]
            } else {
                set net [[$object findITerm Q] getNet]
            }
        }
        dict set lengths [$bterm getName] $flops
    }
    set counts [dict values $lengths]
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    puts "metal_eco: after reconnect, scan chains of [join [lsort -integer $counts] {, }] flops, spread $spread"
    if {$spread > 1} {
        incr failing
    }
}

# Stop before routing on a negative slack or a failed check
if {$failing > 0} {
    error "metal_eco: $failing changed paths or checks fail before routing"
}
puts "metal_eco: every changed path and check passes in $mode mode"
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "time"} {
    puts "metal_eco: stopped after timing, nothing written"
    exit
}

# Note where the release's vias land on the touched nets' pins
# The routing session decides from these where the router may reach each pin.
set access {}
foreach net $touched {
    foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set vias {}
        if {[dict exists $release_nets $key]} {
            set vias [pin_vias [[$block findNet [dict get $release_nets $key]] getWire] [pin_boxes $iterm]]
        }
        lappend access [list {*}$key [lindex $vias 0]]
    }
}

# Destroy the touched nets' wires
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal_eco: wires of [llength $touched] nets destroyed: [lmap net $touched {$net getName}]"

# Write the edited database and what the next sessions need
write_db $change/6_eco_edit.odb
write_def $change/6_eco_edit.def
set channel [open $change/6_eco_edit.tcl w]
puts $channel "# Written by flow/metal_eco.tcl from $::env(ECO_EDITS)"
puts $channel [list set touched_nets [lmap net $touched {$net getName}]]
puts $channel [list set release_access $access]
puts $channel [list set used_spares $used]
puts $channel [list set freed_spares $freed]
puts $channel [list set release_cells $cells]
close $channel
puts "metal_eco: edited database, DEF and [llength $touched] touched nets written to $change"
