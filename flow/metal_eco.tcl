# Metal-only change

source [file dirname [info script]]/settings.tcl
set release $::env(BUILD_DIR)
set change $::env(ECO_BUILD)
set reports $change/reports
file mkdir $reports
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads

# Read the release database
read_db $release/6_final.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "metal_eco: read $release/6_final.odb, [llength [$block getInsts]] cells"

# Check the spares against the release list
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/metal_eco_common.tcl
spare_check $release/6_final_spares.csv metal_eco

# Note every cell's master, place, orientation and status
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# Note the net of every signal pin
set release_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set release_nets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [$net getName]
    }
}

# Read the change's moves
source $::env(ECO_EDITS)
puts "metal_eco: revision $revision, [llength $moves] moves from $::env(ECO_EDITS)"

# Read the release parasitics
read_spef -corner ss $release/6_final.spef
read_spef -corner ff $release/6_final.spef
time_loads before

# Reconnect
# odb refuses to connect or disconnect a pin of a dont_touch cell or net, so
# both drivers and the net are released for the move and held again after it.
# The net keeps its name and its loads, and only its driver changes.
set touched {}
set used {}
set freed {}
foreach move $moves {
    lassign $move old_name old_pin new_name new_pin loads
    set old [$block findInst $old_name]
    set new [$block findInst $new_name]
    if {$old eq "NULL" || $new eq "NULL"} {
        error "metal_eco: $old_name or $new_name is not in the database"
    }
    set old_term [$old findITerm $old_pin]
    set new_term [$new findITerm $new_pin]
    set net [$old_term getNet]
    if {$net eq "NULL"} {
        error "metal_eco: $old_name/$old_pin drives no net"
    }
    if {[$new_term getNet] ne "NULL"} {
        error "metal_eco: $new_name/$new_pin already drives [[$new_term getNet] getName]"
    }
    set listed [lsort [lmap {load load_pin} $loads {string cat $load / $load_pin}]]
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[lsort $found] ne $listed} {
        error "metal_eco: [$net getName] has loads [lsort $found], the change lists $listed"
    }
    foreach object [list $old $new $net] {
        $object setDoNotTouch 0
    }
    $old_term disconnect
    $new_term connect $net
    foreach object [list $old $new $net] {
        $object setDoNotTouch 1
    }
    lappend touched $net
    if {[string match spare_* $new_name]} {
        lappend used $new_name
    }
    if {[string match *u_rev_tie_* $old_name]} {
        lappend freed $old_name
    }
    puts "metal_eco: net [$net getName] moved from $old_name/$old_pin to $new_name/$new_pin, loads $listed"
}

# Find the pins that the change moved
set now_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set now_nets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [$net getName]
    }
}
set changed {}
foreach pin [lsort -unique [concat [dict keys $release_nets] [dict keys $now_nets]]] {
    set before [expr {[dict exists $release_nets $pin] ? [dict get $release_nets $pin] : ""}]
    set after [expr {[dict exists $now_nets $pin] ? [dict get $now_nets $pin] : ""}]
    if {$before ne $after} {
        lappend changed [list {*}$pin $before $after]
    }
}
set touched_names [lsort -unique [lmap net $touched {$net getName}]]
foreach item $changed {
    lassign $item name pin before after
    foreach net_name [list $before $after] {
        if {$net_name ne "" && [$block findNet $net_name] ne "NULL" && $net_name ni $touched_names} {
            lappend touched_names $net_name
        }
    }
    if {[string match spare_* $name] && $after ne "" && $name ni $used} {
        lappend used $name
    }
    puts "metal_eco: pin $name/$pin moved from net {$before} to net {$after}"
}
set touched [lmap name [lsort $touched_names] {$block findNet $name}]

# Hold freed pins on nets of their own
# About half of the release's V1 pads reach past the M1 of their pin, so
# removing the via on a freed pin could change the M1 mask. The freed pin
# keeps the release's vias and M2 patches on a net of its own.
foreach item $changed {
    lassign $item name pin before after
    if {$after ne ""} {
        continue
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set release_wire [[$block findNet $before] getWire]
    set vias [pin_vias $release_wire [pin_boxes $iterm]]
    if {[llength $vias] == 0} {
        puts "metal_eco: $name/$pin freed, no via to hold"
        continue
    }
    set net [odb::dbNet_create $block ${name}_${pin}_held]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $dont_touch
    $net setDoNotTouch 1
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach via $vias {
        lassign $via x y via_name
        set tech_via [$tech findVia $via_name]
        $encoder newPath [$tech_via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $tech_via
        foreach patch [wire_patches $release_wire [$tech_via getTopLayer] $x $y] {
            $encoder newPath [$tech_via getTopLayer] ROUTED
            $encoder addPoint $x $y
            $encoder addRect {*}$patch
        }
    }
    $encoder end
    puts "metal_eco: $name/$pin held on net [$net getName] with [llength $vias] vias of the release: $vias"
}
compare_cells "after reconnect"

# Stop before routing on a negative slack
set failing [time_loads "after reconnect"]
if {$failing > 0} {
    error "metal_eco: $failing changed paths fail before routing"
}
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "time"} {
    puts "metal_eco: stopped after timing, nothing written"
    exit
}

# Note where the release's vias land on the touched nets' pins
# The routing session decides from these where the router may reach each pin.
set access {}
foreach net $touched {
    foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set vias {}
        if {[dict exists $release_nets $key]} {
            set vias [pin_vias [[$block findNet [dict get $release_nets $key]] getWire] [pin_boxes $iterm]]
        }
        lappend access [list {*}$key [lindex $vias 0]]
    }
}

# Destroy the touched nets' wires
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal_eco: wires of [llength $touched] nets destroyed: [lmap net $touched {$net getName}]"

# Write the edited database and what the next sessions need
write_db $change/6_eco_edit.odb
write_def $change/6_eco_edit.def
set channel [open $change/6_eco_edit.tcl w]
puts $channel "# Written by flow/metal_eco.tcl from $::env(ECO_EDITS)"
puts $channel [list set touched_nets [lmap net $touched {$net getName}]]
puts $channel [list set release_access $access]
puts $channel [list set used_spares $used]
puts $channel [list set freed_spares $freed]
puts $channel [list set release_cells $cells]
close $channel
puts "metal_eco: edited database, DEF and [llength $touched] touched nets written to $change"
