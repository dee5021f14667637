# Metal-only change, wiring and products

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metal_eco_common.tcl
set release $::env(BUILD_DIR)
set change $::env(ECO_BUILD)
set reports $change/reports
file mkdir $reports
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Read the edited database and what the earlier sessions wrote
read_db $change/6_eco_edit.odb
set block [ord::get_db_block]
source $change/6_eco_edit.tcl
source $change/6_eco_wires.tcl
source $::env(ECO_EDITS)
set cells $release_cells
puts "metal_eco_write: read $change/6_eco_edit.odb, [llength $touched_nets] touched nets"

# Splice the routed wiring into the touched nets
set touched {}
foreach {name steps} $routed_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name ni $touched_nets} {
        error "metal_eco_write: routed net $name is not a touched net"
    }
    if {[$net getWire] ne "NULL"} {
        error "metal_eco_write: touched net $name already has a wire"
    }
    draw_wire $net $steps
    lappend touched $net
}
if {[llength $touched] != [llength $touched_nets]} {
    error "metal_eco_write: [llength $touched] of [llength $touched_nets] touched nets have routed wiring"
}
puts "metal_eco_write: wiring of [llength $touched] nets spliced from $change/6_eco_wires.tcl"

# Check that every touched net reaches each of its pins
set open_nets {}
foreach net $touched {
    lappend open_nets {*}[open_pins $net]
}
if {[llength $open_nets] > 0} {
    error "metal_eco_write: touched nets left open: $open_nets"
}
puts "metal_eco_write: [llength $touched] touched nets reach every pin"
compare_cells "after route"

# Write the spare list
# The used spares leave the list. A freed revision tie joins it, so that a
# later change can move its bit back.
set units [$block getDbUnitsPerMicron]
set channel [open $release/6_final_spares.csv]
set lines [split [string trim [read $channel]] \n]
close $channel
set spares {}
foreach line [lrange $lines 1 end] {
    set name [lindex [split $line ,] 0]
    if {$name ni $used_spares} {
        dict set spares $name $line
    }
}
foreach name $freed_spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    dict set spares $name [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
}
set channel [open $change/6_final_spares.csv w]
puts $channel [lindex $lines 0]
foreach name [lsort [dict keys $spares]] {
    puts $channel [dict get $spares $name]
}
close $channel

# Check every listed spare
# Each stays fixed where it was, with its inputs on a tie-low net and no load
# on its output other than its own cluster's spares.
set faults {}
dict for {name line} $spares {
    lassign [split $line ,] name master x y orient
    set inst [$block findInst $name]
    lassign [$inst getLocation] ix iy
    set place [format "%.3f,%.3f" [expr {double($ix) / $units}] [expr {double($iy) / $units}]]
    if {[[$inst getMaster] getName] ne $master || $place ne "$x,$y" || [$inst getOrient] ne $orient
        || [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name changed"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
                || ![string match TIELO* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
                lappend faults "$name/[[$iterm getMTerm] getName] not tied low"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![string match spare_*_low [$net getName]]} {
                    lappend faults "$name drives [[$load getInst] getName]"
                }
            }
        }
    }
}
if {[llength $faults] > 0} {
    error "metal_eco_write: [llength $faults] spare faults: [lrange $faults 0 9]"
}
puts "metal_eco_write: [dict size $spares] spares listed and checked, used $used_spares, freed $freed_spares"

# Write the database, the DEF and the netlists
# The database is written before extraction, which drops the router's patches.
write_db $change/6_final.odb
write_def $change/6_final.def
write_verilog $change/6_final.v
write_verilog -include_pwr_gnd $change/6_final_pg.v
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $change/6_final.sdc

# Extract the parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $change/6_final.spef
write_spef $change/6_final.spef
if {![file exists $change/6_final.spef]} {
    error "metal_eco_write: no parasitics were extracted"
}
write_abstract_lef -bloat_occupied_layers $change/6_final.lef
puts "metal_eco_write: database, DEF, netlists, SDC, SPEF and LEF written to $change"

# Time the routed change
read_spef -corner ss $change/6_final.spef
read_spef -corner ff $change/6_final.spef
set failing [time_loads "after route"]
if {$failing > 0} {
    error "metal_eco_write: $failing changed paths fail after routing"
}
