# Timing view of one corner

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $threads

# Load one corner alone
# With several corners loaded, the fast view takes the slow clock-to-output.
read_db $build/6_final.odb
read_libraries $corner
read_spef $build/6_final.spef
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name qpd_$corner $build/qpd_$corner.lib
puts "views: qpd_$corner.lib written"
