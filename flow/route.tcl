# Routing

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/4_cts.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

# Reserve routing resources
# M2 carries the rails' neighbours and most pin escapes, so it is derated
# hardest. The row-macro channels are crossed on M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Route globally and stop on overflow
set start [clock seconds]
pin_access
global_route -congestion_iterations 60 -congestion_report_file $reports/5_1_congestion.rpt -verbose
puts "route: global route took [expr {[clock seconds] - $start}] s"

# Repair with global-route parasitics
set start [clock seconds]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# Repair setup and hold
# The hold margin covers the gap between global-route estimates and the
# extracted wires, which was 16 ps on a scan-port path in R07.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
time_scan_enable
repair_timing -hold -hold_margin 15 -allow_setup_violations -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose
puts "route: repair at global route took [expr {[clock seconds] - $start}] s"

# Report timing at global route
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 > $reports/5_1_hold.rpt
foreach {scene side} {ss max ff min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "route: global route %s WNS %.1f ps, TNS %.1f ps at %s" $check \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side] $scene]
}
write_guides $build/5_1_route.guide
# Check the spares
source [file dirname [info script]]/spares.tcl
spare_check $build/3_place_spares.csv route
write_db $build/5_1_grt.odb
