# Metal-only change, timing of one mode

source [file dirname [info script]]/settings.tcl
set change $::env(ECO_BUILD)
set mode $::env(MODE)
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Read the change at SS and FF
# One mode a session, because the port budgets of each mode's constraints are
# set from the clock arrivals and cannot be replaced in the same session.
read_db $change/6_final.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/qpd_$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $change/6_final.spef
read_spef -corner ff $change/6_final.spef

# Report the worst and total slack of each corner
set out [open $change/reports/metal_eco_timing_$mode.txt w]
foreach scene {ss ff} {
    set line [format "metal_eco_timing: %s mode at %s, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
        $mode $scene [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
        [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
    puts $line
    puts $out $line
}
close $out
