# Detailed routing

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/5_1_grt.odb
read_guides $build/5_1_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route with a fixed seed, so that a run at this thread count repeats
set start [clock seconds]
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 -or_seed 42 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

# Stop on any marker left
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set channel [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers routing markers after detailed route"
# Check the spares
source [file dirname [info script]]/spares.tcl
spare_check $build/3_place_spares.csv route
write_db $build/5_2_route.odb
if {$markers > 0} {
    error "route: $markers routing markers remain, see $reports/5_2_route_drc.rpt"
}
