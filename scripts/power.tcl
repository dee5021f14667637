# Power of one run at TT

source [file dirname [info script]]/../flow/settings.tcl
source $platform/liberty_suppressions.tcl
set_thread_count 1

# Read the typical views of the flavours and of the macros
foreach vt $flavours {
    foreach lib [cell_libs TT $vt] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# Read the design
if {$::env(POWER_ODB) ne ""} {
    read_db $::env(POWER_ODB)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(POWER_NETLIST)
    link_design qpd_top
}
read_sdc $::env(POWER_SDC)

# Load the extracted parasitics, or estimate them from placement for a trial
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power: parasitics from $::env(POWER_SPEF)"
} else {
    # Propagate the clocks first, because the estimate leaves out the nets of
    # an ideal clock
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "power: parasitics estimated from placement, no SPEF"
}
puts "power: [llength [get_nets -hierarchical *]] nets"
report_parasitic_annotation

# Annotate the activity of the window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Report the cells apart from the macros
report_power -digits 6
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
puts "power: [llength $macros] macros"
report_power -instances $macros -digits 6

# Report every cell for the breakdown by unit
set cells [get_cells *]
report_power -instances $cells -digits 6 > $::env(POWER_INSTANCES)
puts "power: [llength $cells] instances reported"
