# Fill and hand-off views

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/5_3_eco.odb
read_libraries ss
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]

# Fill the rows
# Fillers only, because decap cells added after routing can break the spacing
# to wires on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Connect every supply pin
# global_connect leaves dont_touch cells alone, so the spares' supply pins have
# stayed on no net since the placement stage made them. Their dont_touch is
# lifted for the connection and set again.
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouched $inst
    }
}
global_connect
foreach inst $untouched {
    $inst setDoNotTouch 1
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "final: $open_supplies supply pins on no net"
}
puts "final: every supply pin connected, [llength $untouched] dont_touch cells among them"
check_placement -verbose

# Check antennas
# The kit's technology LEF states no antenna rules, so this finds nothing to
# repair, and it is run to show that.
check_antennas -report_file $reports/6_antennas.rpt

# Check and list the spares
source [file dirname [info script]]/spares.tcl
spare_check $build/3_place_spares.csv final
spare_write $build/6_final_spares.csv

# Write the database, the DEF and the netlists
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc -no_timestamp $build/6_final.sdc

# Extract the parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/6_final.spef
write_spef $build/6_final.spef
if {![file exists $build/6_final.spef]} {
    error "final: no parasitics were extracted"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $build/6_final.lef
puts "final: database, DEF, netlist, SDC, SPEF and LEF written"
