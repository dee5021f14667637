# A further routing pass of the ECO stage, in a session of its own
#
# Routes again the nets that the last pass's rule check named (read from
# 5_3_eco_again.txt) or that a fresh check of the database names, with every
# other net held, and checks the rules again (flow/eco_route.tcl). ECO_PASS
# gives the pass's number. With ECO_CHECK_ONLY set, the pass only checks.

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
read_db $build/5_3_eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Check the rules afresh
# The check in the routing session reads the router's own view, in which the
# held nets were special wiring, and it misses corner spacing against them.
# R14 had five such faults on one rerouted net that sign-off's check found.
# A bare check of the whole die also gives false markers at its tiles' edges
# (957 on R14's ECO database, the five among them), so only markers on a net
# that an ECO pass routed count. The other nets keep the wires of detailed
# routing, whose own check found no marker.
set routed {}
set channel [open $build/5_3_eco_routed.txt]
foreach name [split [read $channel] \n] {
    if {$name ne ""} {
        dict set routed $name 1
    }
}
close $channel
set start [clock seconds]
set check $reports/5_3_eco_fresh_$pass.rpt
drt::check_drc -output_file $check -marker_name eco_fresh_$pass
if {![file exists $check]} {
    error "eco: the fresh rule check wrote no report"
}
set channel [open $check]
set text [read $channel]
close $channel
set total 0
set found 0
foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    incr total
    set names [lmap item [regexp -all -inline {net:\S+} $sources] {string map {\\ {}} [string range $item 4 end]}]
    set mine 0
    foreach name $names {
        if {[dict exists $routed $name]} {
            set mine 1
        }
    }
    if {!$mine} {
        continue
    }
    incr found
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend again $name
        }
    }
}
set again [lsort -unique $again]
puts "eco: pass $pass, fresh rule check found $total markers, $found on the [dict size $routed] nets that the ECO routed, in [expr {[clock seconds] - $start}] s"
if {[info exists ::env(ECO_CHECK_ONLY)]} {
    if {$found > 0} {
        puts "eco: WARNING $found markers on rerouted nets remain after the last pass, on nets [lrange $again 0 19]"
    }
    exit
}
if {[llength $again] == 0} {
    puts "eco: pass $pass, no net to route again"
    exit
}
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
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
