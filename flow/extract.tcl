# Parasitics of the routed database

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/5_2_route.odb

# Extract in a session of its own
# Extraction rewrites the wire of every net and drops the router's patches,
# so this session writes no database.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/5_2_route.spef
write_spef $build/5_2_route.spef
if {![file exists $build/5_2_route.spef]} {
    error "extract: no parasitics were extracted"
}
puts "extract: $build/5_2_route.spef written"
