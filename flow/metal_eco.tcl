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
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
set block [ord::get_db_block]
puts "metal_eco: read $release/6_final.odb, [llength [$block getInsts]] cells"

# Check the spares against the release list
source [file dirname [info script]]/spares.tcl
spare_check $release/6_final_spares.csv metal_eco

# Note every cell's master, place, orientation and status
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

proc compare_cells {step} {
    global block cells
    set faults {}
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        if {![dict exists $cells $name]} {
            lappend faults "$name created"
            continue
        }
        incr kept
        if {[dict get $cells $name] ne $now} {
            lappend faults "$name was {[dict get $cells $name]}, now {$now}"
        }
    }
    set removed [expr {[dict size $cells] - $kept}]
    if {$removed > 0} {
        lappend faults "$removed cells removed"
    }
    if {[llength $faults] > 0} {
        error "metal_eco: $step, cells created, removed, resized or moved: [lrange $faults 0 9]"
    }
    puts "metal_eco: $step, $kept cells, none created, removed, resized or moved"
}

# Read the change's moves
source $::env(ECO_EDITS)
puts "metal_eco: revision $revision, [llength $moves] moves from $::env(ECO_EDITS)"

# Read the release parasitics
read_spef -corner ss $release/6_final.spef
read_spef -corner ff $release/6_final.spef

# Time the paths through each moved load at SS and FF
# A tie has no timing arc, so the moved net carries no edge. What changes is
# which inputs of the load the constant leaves sensitized.
proc time_loads {step} {
    global moves
    set failing 0
    foreach move $moves {
        foreach {name pin} [lindex $move 4] {
            set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
            foreach {scene side check} {ss max setup ff min hold} {
                set paths [find_timing_paths -path_delay $side -scenes $scene -through $outputs]
                if {[llength $paths] == 0} {
                    puts "metal_eco: $step, $name: no $check path at $scene"
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                puts [format "metal_eco: %s, %s: %s slack %.1f ps at %s, %s to %s" $step $name $check $slack \
                    $scene [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
                if {$slack < 0} {
                    incr failing
                }
            }
        }
    }
    foreach {scene side check} {ss max setup ff min hold} {
        puts [format "metal_eco: %s, %s WNS %.1f ps at %s" $step $check [sta::worst_slack -scene $scene -$side] $scene]
    }
    return $failing
}
time_loads before

# Reconnect
# odb refuses to connect or disconnect a pin of a dont_touch cell or net, so
# both drivers and the net are released for the move and held again after it.
# The net keeps its name and its loads, and only its driver changes.
global_route -start_incremental
set touched {}
set used {}
set freed {}
foreach move $moves {
    lassign $move old_name old_pin new_name new_pin loads
    set old [$block findInst $old_name]
    set new [$block findInst $new_name]
    if {$old eq "NULL" || $new eq "NULL"} {
        error "metal_eco: $old_name or $new_name is not in the database"
    }
    set old_term [$old findITerm $old_pin]
    set new_term [$new findITerm $new_pin]
    set net [$old_term getNet]
    if {$net eq "NULL"} {
        error "metal_eco: $old_name/$old_pin drives no net"
    }
    if {[$new_term getNet] ne "NULL"} {
        error "metal_eco: $new_name/$new_pin already drives [[$new_term getNet] getName]"
    }
    set listed [lsort [lmap {load load_pin} $loads {string cat $load / $load_pin}]]
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[lsort $found] ne $listed} {
        error "metal_eco: [$net getName] has loads [lsort $found], the change lists $listed"
    }
    foreach object [list $old $new $net] {
        $object setDoNotTouch 0
    }
    $old_term disconnect
    $new_term connect $net
    foreach object [list $old $new $net] {
        $object setDoNotTouch 1
    }
    lappend touched $net
    if {[string match spare_* $new_name]} {
        lappend used $new_name
    }
    if {[string match *u_rev_tie_* $old_name]} {
        lappend freed $old_name
    }
    puts "metal_eco: net [$net getName] moved from $old_name/$old_pin to $new_name/$new_pin, loads $listed"
}

# Hold freed pins on nets of their own
if {[info exists held_pins]} {
    foreach {name pin net_name} $held_pins {
        set inst [$block findInst $name]
        set net [odb::dbNet_create $block $net_name]
        $inst setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        lappend touched $net
        puts "metal_eco: $name/$pin held on net $net_name"
    }
}
compare_cells "after reconnect"

# Stop before routing on a negative slack
set failing [time_loads "after reconnect"]
if {$failing > 0} {
    error "metal_eco: $failing changed paths fail before routing"
}
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "time"} {
    puts "metal_eco: stopped after timing, nothing written"
    exit
}

# Route the touched nets
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal_eco: wires of [llength $touched] nets destroyed: [lmap net $touched {$net getName}]"
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt

# Draw the wiring that the change lists
# detailed_route routes every net again in its first pass, which needs about
# 30 GB on this block (R30's ECO stage), so a change of a few short nets may
# list its wiring instead: a layer, then points, tech vias and patches (RECT
# and four offsets from the last point) in order. The router checks none of
# it, and sign-off's routing and deck checks judge it.
set start [clock seconds]
set tech [[ord::get_db] getTech]
if {[info exists drawn_wires]} {
    foreach {name steps} $drawn_wires {
        set net [$block findNet $name]
        if {$net eq "NULL" || [lsearch -exact $touched $net] < 0} {
            error "metal_eco: drawn net $name is not a touched net"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer [lindex $steps 0]] ROUTED
        set steps [lrange $steps 1 end]
        while {[llength $steps] > 0} {
            set step [lindex $steps 0]
            if {[string is integer -strict $step]} {
                $encoder addPoint $step [lindex $steps 1]
                set steps [lrange $steps 2 end]
            } elseif {$step eq "RECT"} {
                $encoder addRect {*}[lrange $steps 1 4]
                set steps [lrange $steps 5 end]
            } else {
                set via [$tech findVia $step]
                if {$via eq "NULL"} {
                    error "metal_eco: no tech via $step"
                }
                $encoder addTechVia $via
                set steps [lrange $steps 1 end]
            }
        }
        $encoder end
        puts "metal_eco: wiring of $name drawn, not checked by the router"
    }
}

# Route in detail with the flow's settings
# The router can stop with DRT-1231 on a pin of a net that the change did not
# touch. The wires of the nets named in the message are then destroyed as
# well, and the route is run once more.
set route_args [list -output_drc $reports/metal_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
if {[info exists drawn_wires]} {
    puts "metal_eco: detailed route skipped, the change lists its wiring"
} elseif {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set access_nets {}
    foreach token [regexp -all -inline {[^\s()]+/[^\s()]+} $message] {
        set slash [string last / $token]
        set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                lappend access_nets [$iterm getNet]
            }
        }
    }
    if {[llength $access_nets] == 0} {
        error "metal_eco: DRT-1231 names no routed net: $message"
    }
    foreach net [lsort -unique $access_nets] {
        odb::dbWire_destroy [$net getWire]
        lappend touched $net
    }
    puts "metal_eco: DRT-1231, wires of [llength $access_nets] more nets destroyed, routing again"
    detailed_route {*}$route_args
}
puts "metal_eco: routing took [expr {[clock seconds] - $start}] s"

# Count the markers
set markers 0
if {[file exists $reports/metal_eco_drc.rpt]} {
    set channel [open $reports/metal_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "metal_eco: $markers routing markers"

# Check that every touched net reaches each of its pins
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_paths [odb::dbWirePathItr]
set open_nets {}
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend open_nets [$net getName]
        continue
    }
    set vias {}
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $path]} {
        while {[$wire_paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set reached 0
        foreach via $vias {
            lassign $via x0 y0 x1 y1
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend open_nets "[$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_nets] > 0} {
    error "metal_eco: touched nets left unrouted: $open_nets"
}
puts "metal_eco: [llength $touched] touched nets routed to every pin"
compare_cells "after route"

# Write the spare list
# The used spares leave the list. A freed revision tie joins it, so that a
# later change can move its bit back.
set units [$block getDbUnitsPerMicron]
set channel [open $release/6_final_spares.csv]
set lines [split [string trim [read $channel]] \n]
close $channel
set spares {}
foreach line [lrange $lines 1 end] {
    set name [lindex [split $line ,] 0]
    if {$name ni $used} {
        dict set spares $name $line
    }
}
foreach name $freed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    dict set spares $name [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
}
set channel [open $change/6_final_spares.csv w]
puts $channel [lindex $lines 0]
foreach name [lsort [dict keys $spares]] {
    puts $channel [dict get $spares $name]
}
close $channel

# Check every listed spare
# Each stays fixed where it was, with its inputs on a tie-low net and no load
# on its output other than its own cluster's spares.
set faults {}
dict for {name line} $spares {
    lassign [split $line ,] name master x y orient
    set inst [$block findInst $name]
    lassign [$inst getLocation] ix iy
    set place [format "%.3f,%.3f" [expr {double($ix) / $units}] [expr {double($iy) / $units}]]
    if {[[$inst getMaster] getName] ne $master || $place ne "$x,$y" || [$inst getOrient] ne $orient
        || [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name changed"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
                || ![string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
                lappend faults "$name/[[$iterm getMTerm] getName] not tied low"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![string match spare_*_low [$net getName]]} {
                    lappend faults "$name drives [[$load getInst] getName]"
                }
            }
        }
    }
}
if {[llength $faults] > 0} {
    error "metal_eco: [llength $faults] spare faults: [lrange $faults 0 9]"
}
puts "metal_eco: [dict size $spares] spares listed and checked, used $used, freed $freed"

# Write the database, the DEF and the netlists
# The database is written before extraction, which drops the router's
# patches, and before the marker stop, so that the markers can be seen.
write_db $change/6_final.odb
write_def $change/6_final.def
write_verilog $change/6_final.v
write_verilog -include_pwr_gnd $change/6_final_pg.v
write_sdc -no_timestamp $change/6_final.sdc
if {$markers > 0} {
    error "metal_eco: $markers routing markers remain, see $reports/metal_eco_drc.rpt"
}

# Extract the parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $change/6_final.spef
write_spef $change/6_final.spef
if {![file exists $change/6_final.spef]} {
    error "metal_eco: no parasitics were extracted"
}
write_abstract_lef -bloat_occupied_layers $change/6_final.lef
puts "metal_eco: database, DEF, netlists, SDC, SPEF and LEF written to $change"

# Time the routed change
read_spef -corner ss $change/6_final.spef
read_spef -corner ff $change/6_final.spef
set failing [time_loads "after route"]
if {$failing > 0} {
    error "metal_eco: $failing changed paths fail after routing"
}
