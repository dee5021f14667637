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

# Split the nets whose far sinks see slow edges
# Placement estimates count no via resistance, so a repair buffer that drove
# 74 sinks read 119 ps at its output and 333 ps at its far sinks on the routed
# wires: 32 pins over the 320 ps Liberty limit at SS in R12. A fanout limit in
# placement chained its buffers in series and cost 214 ps of setup (release3
# trial), so the routed nets are mended here instead. Each signal net with a
# sink above $slew_aim ps at SS on the extracted wires is cut into groups of at
# most $slew_group sinks by halving along the longer side of their box, and
# each group gets a BUFx4 at its centre, driven by the old net.
set slew_aim 290.0
set slew_group 20
set split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slew_nets {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_aim} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        dict set slew_nets [$net getName] $net
    }
}
proc halves {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [halves [lrange $sinks 0 [expr {$half - 1}]] $limit] [halves [lrange $sinks $half end] $limit]]
}
set slew_buffers 0
dict for {name net} $slew_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [halves $sinks $slew_group]
    foreach group $groups {
        incr slew_buffers
        set buffer [odb::dbInst_create $block $split_master slew_buffer_$slew_buffers]
        set part [odb::dbNet_create $block slew_buffer_${slew_buffers}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $part
        set x 0
        set y 0
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $part
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
    puts "eco: net $name split into [llength $groups] groups of its [llength $sinks] sinks"
}
puts "eco: [dict size $slew_nets] nets above $slew_aim ps at SS, $slew_buffers split buffers"

# Delay the early captures of failing setup paths
# The tree's balance can clock two neighbouring register groups of one lane
# 190 ps apart, more than resizing can win back. The clock pins of each leaf
# net that miss setup by the margin move behind one BUFx4 of their own at
# their centre, for up to three rounds. The margin covers the gap between
# this stage's parasitics and sign-off's: R28's worst path, from pix_valid to
# a port register, read +2.9 ps here and -3.6 ps at sign-off.
set skew_margin 10.0
set skew_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set skew_buffers 0
for {set round 1} {$round <= 3 && [sta::worst_slack -scene ss -max] < $skew_margin} {incr round} {
    set groups {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -sort_by_slack \
        -slack_max $skew_margin] {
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
# The margin leaves room for the full route below, which changes every wire:
# the sign-off command's closing notes give slack within 7 ps after such a
# route on another block.
time_scan_enable
repair_timing -hold -hold_margin 12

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

# Count the new, moved and resized instances
# Every wire is routed again below, so none is ripped up here.
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
        incr changed_insts
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
puts "eco: $added cells added, $changed_insts instances new, moved or resized"

# Block sign-off's deck faults
# The detailed router does not know the deck's corner-to-corner rules (M3.S.6
# and the like), so it reports no marker where sign-off finds one. Each place
# in flow/eco_sites.txt gets a small blockage for the route below only, so
# that the corner pair cannot form there again. The nets with a wire on the
# fault's layer within 30 nm of a place are named, to show whether the list
# belongs to this layout.
set units [$block getDbUnitsPerMicron]
set sites {}
set channel [open flow/eco_sites.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^\s*(M(\d))\.\S+\s+(\S+)\s+(\S+)\s*$} $line -> layer level x y]} {
        error "eco: unreadable line in flow/eco_sites.txt: $line"
    }
    lappend sites [list $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
}
close $channel
set site_nets {}
set site_hits {}
if {[llength $sites] > 0} {
    set reach [expr {round(0.03 * $units)}]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set wire_paths [odb::dbWirePathItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set near 0
        $wire_paths begin $wire
        while {!$near && [$wire_paths getNextPath $path]} {
            while {[$wire_paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set name [[$shape getTechLayer] getName]
                set box [$shape getBox]
                foreach site $sites {
                    lassign $site layer x y
                    if {$name eq $layer && [$box xMin] - $reach <= $x && $x <= [$box xMax] + $reach
                        && [$box yMin] - $reach <= $y && $y <= [$box yMax] + $reach} {
                        set near 1
                        dict lappend site_hits $site [$net getName]
                    }
                }
            }
        }
        if {$near} {
            lappend site_nets [$net getName]
        }
    }
}

# Warn of places that match no wire
# The list belongs to one layout. On another the places fall elsewhere, and
# sign-off judges the result without this mending.
foreach site $sites {
    lassign $site layer x y
    set place [format "%s at %.3f %.3f um" $layer [expr {double($x) / $units}] [expr {double($y) / $units}]]
    if {[dict exists $site_hits $site]} {
        puts "eco: deck fault $place, nets [lsort -unique [dict get $site_hits $site]]"
    } else {
        puts "eco: WARNING deck fault $place matches no wire, so the list does not belong to this layout"
    }
}
puts "eco: [llength $sites] deck faults, [llength $site_nets] nets there: $site_nets"

# Block each fault's place for this route
set site_blockages {}
set tech [[ord::get_db] getTech]
foreach site $sites {
    lassign $site layer x y
    set half [expr {round(0.02 * $units)}]
    lappend site_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
global_route -end_incremental

# Route every net again
# The stage first routed only the changed nets, with every other net held as
# fixed special wiring, and checked the result in passes of their own. The
# router does not check corner spacing against special wiring, so each pass
# left faults against held wires: sign-off found 14 corner-spacing faults on
# M2 and M3 after three passes in R21 and 18 in R23, with 5 corner-to-corner
# deck faults, all on nets that those passes had routed, while the fresh
# checks between passes rose from 25 markers to 34 (R23). Every wire is now
# destroyed and the detailed router routes the whole block again from the
# guides, which global routing kept for the unchanged nets and made for the
# changed ones, with the settings of the detailed routing stage. It then sees
# every wire as its own and checks every rule that it knows against all of
# them, as in that stage, whose nets sign-off's routing check has passed.
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed"
set start [clock seconds]
detailed_route -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 -or_seed 42 -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
foreach blockage $site_blockages {
    odb::dbObstruction_destroy $blockage
}
global_connect

# Stop on any marker left
set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
    set channel [open $reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers routing markers after detailed route"
# Check the spares
source [file dirname [info script]]/spares.tcl
spare_check $build/3_place_spares.csv eco
write_db $build/5_3_eco.odb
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
