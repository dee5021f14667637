# A further routing pass of the ECO stage, in a session of its own
#
# Routes again the nets that the last pass's rule check named (read from
# 5_3_eco_again.txt), with every other net held, and checks the rules again
# (flow/eco_route.tcl). ECO_PASS gives the pass's number.

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads
set pass $::env(ECO_PASS)
set channel [open $build/5_3_eco_again.txt]
set again [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {[llength $again] == 0} {
    puts "eco: pass $pass, no net to route again"
    exit
}
read_db $build/5_3_eco.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
puts "eco: pass $pass, [llength $again] nets to route again"
source [file dirname [info script]]/eco_route.tcl

# Time the new wires
# The database is written first, because the extraction drops the patches.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner ss $build/5_3_eco.spef
read_spef -corner ff $build/5_3_eco.spef
foreach {scene side} {ss max ff min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "eco: after pass %d, %s WNS %.1f ps at %s" $pass $check \
        [sta::worst_slack -scene $scene -$side] $scene]
}
