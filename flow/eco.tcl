# ECO on the routed database

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads
read_db $build/5_2_route.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Read the routed parasitics
# Never extract in this session before routing. extract_parasitics rewrites
# the wire of every net in the database and drops the router's patches, so
# the detailed router then finds markers on every net.
read_spef -corner ss $build/5_2_route.spef
read_spef -corner ff $build/5_2_route.spef
foreach {scene side} {ss max ff min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "eco: before, %s WNS %.1f ps at %s" $check \
        [sta::worst_slack -scene $scene -$side] $scene]
}

# Note each instance's place and cell
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Buffer the inputs
# buffer_ports skips the clocks and every input that already drives a single
# buffer, so only the ports that reach logic get one.
remove_fillers
global_route -start_incremental
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# Delay the early captures of failing setup paths
# The tree's balance can clock two neighbouring register groups of one lane
# 190 ps apart, more than resizing can win back. The failing clock pins of
# each leaf net move behind one BUFx4 of their own at their centre, for up to
# three rounds while setup fails.
set skew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set skew_buffers 0
for {set round 1} {$round <= 3 && [sta::worst_slack -scene ss -max] < 0} {incr round} {
    set groups {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -sort_by_slack -slack_max 0] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $path endpoint]] \
            -filter "is_clock == 1"]
        if {[llength $clock_pin] == 1} {
            dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
        }
    }
    dict for {net pins} $groups {
        incr skew_buffers
        set buffer [odb::dbInst_create $block $skew_master skew_buffer_$skew_buffers]
        set leaf [odb::dbNet_create $block skew_buffer_${skew_buffers}_net]
        $leaf setSigType CLOCK
        set iterms [lsort -unique [lmap pin $pins {sta::sta_to_db_pin $pin}]]
        [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
        [$buffer findITerm Y] connect $leaf
        set x 0
        set y 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $leaf
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "eco: round %d, %d clock pins behind %d skew buffers, setup WNS %.1f ps at ss" $round \
        [llength [concat {*}[dict values $groups]]] [dict size $groups] [sta::worst_slack -scene ss -max]]
}

# Repair hold
# Hold repair may not cost setup. With -allow_setup_violations it put two
# buffers on pix_valid, whose path then missed setup by 55 ps once routed.
repair_timing -hold -hold_margin 8

# Legalize the new cells around the locked old ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Note the outlines of new and moved cells, in buckets of 5 um
# Wires on M1 and M2 may run over a site that was free when they were routed,
# and then short the pins of a cell placed there.
set bucket 5000
set footprints [dict create]
proc note_footprint {x1 y1 x2 y2} {
    global bucket footprints
    set margin 100
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    for {set i [expr {[lindex $box 0] / $bucket}]} {$i <= [lindex $box 2] / $bucket} {incr i} {
        for {set j [expr {[lindex $box 1] / $bucket}]} {$j <= [lindex $box 3] / $bucket} {incr j} {
            dict lappend footprints $i,$j $box
        }
    }
}
proc on_footprint {x1 y1 x2 y2} {
    global bucket footprints
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
            if {![dict exists $footprints $i,$j]} {
                continue
            }
            foreach box [dict get $footprints $i,$j] {
                lassign $box a b c d
                if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Rip up the wires of every net on a new, moved or resized instance
set ripped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
        continue
    }
    set box [$inst getBBox]
    note_footprint [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            lappend ripped [$net getName]
        }
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
puts "eco: $added cells added, [llength $ripped] nets ripped up"
global_route -end_incremental

# Hold every other routed net as fixed special wiring
# Started on a routed database, the detailed router routes every net that has
# guides again, which needs as long and as much memory as the first route. It
# keeps special nets fixed, but reads only their special wires and stops on
# their guides. Each held net therefore gets its segments, vias and patches
# copied to special wires, while its own wire, guides and pins are set aside.
# The wire is detached because the router does not keep the wires of special
# nets, and the pins are disconnected because the router crashes writing back
# their access points (dbITerm::setAccessPoint).
set start [clock seconds]
set tech [[ord::get_db] getTech]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_paths [odb::dbWirePathItr]
set held {}
set boxes 0
set crossing {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }

    # Collect the segments and vias, and note any on M1 or M2 over a new cell
    set shapes {}
    set crosses 0
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $path]} {
        while {[$wire_paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
                set point [$path_shape cget -point]
                lappend shapes [list $via [$point x] [$point y]]
            } else {
                set layer [$shape getTechLayer]
                set level [$layer getRoutingLevel]
                lappend shapes [list $layer {*}$rect]
            }
            if {$level <= 2 && [on_footprint {*}$rect]} {
                set crosses 1
            }
        }
    }

    # Collect the patches, which the path iterator skips
    # A patch is its own path: the layer, a point, then four offsets.
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        switch [expr {[$wire getOpcode $i] & 0x1f}] {
            0 {set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $i]]}
            4 {set x [$wire getData $i]}
            5 {set y [$wire getData $i]}
            14 {
                set rect [list [expr {$x + [$wire getData $i]}] \
                    [expr {$y + [$wire getData [expr {$i + 1}]]}] \
                    [expr {$x + [$wire getData [expr {$i + 2}]]}] \
                    [expr {$y + [$wire getData [expr {$i + 3}]]}]]
                lappend shapes [list $layer {*}$rect]
                if {[$layer getRoutingLevel] <= 2 && [on_footprint {*}$rect]} {
                    set crosses 1
                }
            }
        }
    }

    # Rip up a net that crosses a new cell, and hold the others
    if {$crosses} {
        odb::dbWire_destroy $wire
        lappend crossing [$net getName]
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        odb::dbSBox_create $swire {*}$item NONE
    }
    incr boxes [llength $shapes]

    # Set the guides, the wire and the pins aside
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
    $net setSpecial
    $wire detach
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    lappend held [list $net $wire $count $guides $iterms]
}
puts "eco: [llength $crossing] nets over new cells ripped up: [lrange $crossing 0 19]"
puts "eco: [llength $held] nets held as $boxes special shapes in [expr {[clock seconds] - $start}] s"

# Route the changed nets
set start [clock seconds]
detailed_route -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 64 -or_seed 42 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Release the held nets and check that their wires are unchanged
set changed 0
foreach item $held {
    lassign $item net wire count guides iterms
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
    $wire attach $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
    if {[$wire length] != $count} {
        incr changed
    }
}
global_connect
set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
    set channel [open $reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers routing markers after detailed route"
write_db $build/5_3_eco.odb
if {$changed > 0} {
    error "eco: the router changed the wires of $changed held nets"
}
if {$markers > 0} {
    error "eco: $markers routing markers remain, see $reports/5_3_eco_drc.rpt"
}

# Time the new wires
# The database is written first, because the extraction drops the patches.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
foreach {scene side} {ss max ff min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "eco: after, %s WNS %.1f ps at %s" $check \
        [sta::worst_slack -scene $scene -$side] $scene]
}
