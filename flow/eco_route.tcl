# One routing pass of the ECO stage
#
# Sourced with pass set, the nets to route again in again, and, in the first
# pass, the footprints of the new and moved cells (proc on_footprint). The
# pass holds every routed net but those to be routed as fixed special wiring,
# routes the rest, releases the held nets, writes 5_3_eco.odb, and runs the
# router's own rule check over the die. Every net that a marker names is
# written to 5_3_eco_again.txt for the next pass, which runs in a session of
# its own (flow/eco_pass.tcl): a second detailed_route in one session stopped
# with "pin not visited" on port nets it had not been asked to route.
#
# The router does not check every rule against the held wires: R12 had 8
# corner-spacing faults on M3 between rerouted and held nets. On R12's layout
# with this stage the check found 4 markers on the die, one of them between
# two nets that the pass had not routed, at a place where the sign-off command
# had found a corner-spacing fault.

set rerouted {}
foreach name $again {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted $name 1
    }
}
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
    if {[$net isSpecial]} {
        continue
    }
    if {$wire eq "NULL"} {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set rerouted [$net getName] 1
        }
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
            if {$pass == 1 && $level <= 2 && [on_footprint {*}$rect]} {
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
                if {$pass == 1 && [$layer getRoutingLevel] <= 2 && [on_footprint {*}$rect]} {
                    set crosses 1
                }
            }
        }
    }

    # Rip up a net that crosses a new cell, and hold the others
    if {$crosses} {
        odb::dbWire_destroy $wire
        lappend crossing [$net getName]
        dict set rerouted [$net getName] 1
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
detailed_route -output_drc $reports/5_3_eco_drc_$pass.rpt -drc_report_iter_step 1 \
    -droute_end_iter 64 -or_seed 42 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# Remove the fault places' blockages of the first pass
if {[info exists site_blockages]} {
    foreach blockage $site_blockages {
        odb::dbObstruction_destroy $blockage
    }
    set site_blockages {}
}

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
if {[file exists $reports/5_3_eco_drc_$pass.rpt]} {
    set channel [open $reports/5_3_eco_drc_$pass.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: pass $pass, $markers routing markers after detailed route"
write_db $build/5_3_eco.odb
if {$changed > 0} {
    error "eco: the router changed the wires of $changed held nets"
}
if {$markers > 0} {
    error "eco: $markers routing markers remain, see $reports/5_3_eco_drc_$pass.rpt"
}

# Check the rules around the nets routed in this pass
set start [clock seconds]
set check $reports/5_3_eco_check_$pass.rpt
drt::check_drc -output_file $check -marker_name eco_check_$pass
if {![file exists $check]} {
    error "eco: the rule check wrote no report"
}
set channel [open $check]
set text [read $channel]
close $channel
set again {}
set found 0
set total 0
foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    incr total
    set names [lmap item [regexp -all -inline {net:\S+} $sources] {string map {\\ {}} [string range $item 4 end]}]
    set mine 0
    foreach name $names {
        if {[dict exists $rerouted $name]} {
            set mine 1
        }
    }
    incr found $mine
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend again $name
        }
    }
}
set again [lsort -unique $again]
puts "eco: pass $pass, rule check found $total markers, $found on the [dict size $rerouted] nets routed in this pass, in [expr {[clock seconds] - $start}] s"

# Note the nets routed so far for the fresh checks of later passes
set channel [open $build/5_3_eco_routed.txt [expr {$pass == 1 ? "w" : "a"}]]
puts $channel [join [dict keys $rerouted] \n]
close $channel
set channel [open $build/5_3_eco_again.txt w]
puts $channel [join $again \n]
close $channel
if {[llength $again] > 0} {
    puts "eco: pass $pass, [llength $again] nets to route again: [lrange $again 0 19]"
}
