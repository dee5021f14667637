# ECO on the routed database

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/5_2_route.odb
read_guides $build/5_1_route.guide
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef -corner ss $build/5_2_route.spef
read_spef -corner ff $build/5_2_route.spef
foreach {scene side} {ss max ff min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "eco: before, %s WNS %.1f ps at %s" $check \
        [sta::worst_slack -scene $scene -$side] $scene]
}

# Note each instance's place and cell, so that changed ones can be found
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Buffer the ports and repair slew, then hold
# Each port gets its own buffer beside its pin. The slew repair works on the
# routed parasitics, and hold repair keeps 5 ps of margin.
global_route -start_incremental
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement -verbose

# Rip up the wires of every net on a new, moved or resized instance
set ripped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [lsearch -exact $ripped [$net getName]] < 0} {
            odb::dbWire_destroy $wire
            lappend ripped [$net getName]
        }
    }
}
puts "eco: [llength $ripped] nets ripped up"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
    set channel [open $reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $markers routing markers after detailed route"
write_db $build/5_3_eco.odb
if {$markers > 0} {
    error "eco: $markers routing markers remain, see $reports/5_3_eco_drc.rpt"
}
