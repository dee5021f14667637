# Placement

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/2_3_scan.odb
read_libraries {ss ff}
read_sdc constraints/qpd_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give every constant load its own tie cell
source [file dirname [info script]]/spares.tcl
revision_hold
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]

# Buffer the ports
# Every input and output gets its own buffer beside the pin, so that the
# parent's driver and load see one cell and no port wire reaches logic. The
# case analysis on the test inputs is lifted here too, because the resizer
# skips a constant port.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "place: [llength [get_cells -quiet input*]] input and [llength [get_cells -quiet output*]] output buffers"

# Place the spare clusters
# Clusters on an even grid of at most 20 um, centred in the core, keep every
# row position within 25 um of one. A cluster is moved by up to 10 um off a
# macro with a 2.5 um halo, the 2.5 um strip in front of a macro's pin edge
# and the clock trunk's corridor, and dropped if no place is found. The
# channels between macros are closed by the core edge and run 42 to 47 um
# deep, so clusters stand in them, clear of the pins.
spare_rows
set dropped [spare_clusters 20.0 10.0 2.5 2.5 8.0]
lassign [spare_reach] reach reach_x reach_y
puts [format "place: %d spare clusters, %d grid points dropped, every row position within %.1f um of one (worst at %.1f %.1f)" \
    [llength $spare_clusters] $dropped $reach $reach_x $reach_y]
if {$reach > 25.0} {
    error "place: a row position lies [format %.1f $reach] um from the nearest spare cluster, over 25 um"
}

# Spread the cells with timing weights
set start [clock seconds]
global_placement -timing_driven -density 0.60
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Fix the revision ties at their loads
spare_rows
revision_place

# Split the clock gates by region
# A gate whose registers spread over the block needs a deep subtree of its own,
# and the tree builder then pads every other branch with delay buffers. Each
# gate is copied into every tile of about 23 x 20 um that holds at least eight
# of its sinks, and each copy is placed at the centre of its own sinks, so that
# every register sits behind short gated nets. Gates that clock a macro stay
# whole.
set split_columns 10
set split_rows 8
set split_min_sinks 8
source [file dirname [info script]]/split_gates.tcl
global_connect

# Repair slew, capacitance and fanout
# Lift the case analysis on scan_en while repairing, because the resizer
# leaves a constant net alone and scan_en reaches every flop. The margins
# cover the gap between placement estimates and the extracted wires.
set start [clock seconds]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
puts "place: repair_design took [expr {[clock seconds] - $start}] s"

# Legalize
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"
spare_write $build/3_place_spares.csv
spare_check $build/3_place_spares.csv place
write_db $build/3_place.odb
write_def $build/3_place.def

# Report timing at SS for setup and at FF for hold
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -scenes ss -group_path_count 100 -sort_by_slack -format summary -digits 1 \
    > $reports/3_place_setup_ends.rpt
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 > $reports/3_place_hold.rpt
report_checks -path_delay min -scenes ff -group_path_count 100 -sort_by_slack -format summary -digits 1 \
    > $reports/3_place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
foreach {scene side} {ss max ff min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "place: %s WNS %.1f ps, TNS %.1f ps at %s" $check \
        [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side] $scene]
}

# Report the area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: %d cells, %.1f um2 of cells and taps, utilization %.1f%%" \
    $cells $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr spares
    }
}
puts [format "place: %d spare cells, %.1f um2, %.2f%% of the other cells' area" \
    $spares $spare_area [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]]
