# Fresh rule check of the ECO database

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
# routing, whose own check found no marker. The check needs a session of its
# own: ahead of detailed_route in one session, it left the router a view in
# which no net was held, and the route of six nets reached 312,943 markers at
# 30% of its first pass (R15).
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
set channel [open $build/5_3_eco_again.txt w]
puts $channel [join $again \n]
close $channel
