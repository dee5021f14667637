# Floorplan

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads

# Read the kit, the macros and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries ss
read_verilog $build/1_synth.v
link_design qpd_top

# Sum the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Frozen outline
# The die was sized once, at RTL freeze, from the synthesis of the frozen RTL
# (see the specification's floorplan section): a 1.4:1 rectangle whose core, a
# fixed margin inside it, held the synthesized cells and the macros at 56%.
# Later RTL changes keep this outline, and the stage stops if the cells no
# longer fit it at the planned starting utilization.
set die_width $frozen_die_width
set die_height $frozen_die_height
set m $core_margin
set core [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.4f:1, %.1f um2), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: utilization %.1f%% of the core (planned %.0f%%, at most %.1f%%)" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization}] [expr {100.0 * $max_utilization}]]
if {$start_utilization > $max_utilization} {
    error [format "floorplan: utilization %.1f%% is above %.1f%% in the frozen outline" \
        [expr {100.0 * $start_utilization}] [expr {100.0 * $max_utilization}]]
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl

# Find the macros by instance name
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {(?:^|[./\\])u_(row[0-3]|band[0-4]|pair)\\?[./]} [$inst getName] -> role]} {
        dict set macros $role $inst
    }
}
foreach role {pair row0 row1 row2 row3 band0 band1 band2 band3 band4} {
    if {![dict exists $macros $role]} {
        error "floorplan: no macro u_$role in the netlist"
    }
}

# Measure the macro types
set row_master [[dict get $macros row0] getMaster]
set band_master [[dict get $macros band0] getMaster]
set row_width [expr {double([$row_master getWidth]) / $dbu}]
set band_width [expr {double([$band_master getWidth]) / $dbu}]

# Lay out the columns from west to east
# Row macros pair up across an 18 um channel that holds the registers at both
# pin edges. Band macros pair up across a 10 um channel, and u_band2 backs onto
# u_band1 and faces a 12 um strip at the east edge with the depth output. The
# estimator takes what is left in the centre.
set west_width 30.0
set row_channel 18.0
set band_channel 10.0
set east_width 12.0
set row_west [expr {$core_x0 + $west_width}]
set row_east [expr {$row_west + $row_width + $row_channel}]
set band_last [expr {$core_x1 - $east_width - $band_width}]
set band_middle [expr {$band_last - $band_width}]
set band_first [expr {$band_middle - $band_channel - $band_width}]
set centre_x0 [expr {$row_east + $row_width}]
set centre_x1 $band_first
puts [format "floorplan: centre column %.2f to %.2f um (%.2f um)" \
    $centre_x0 $centre_x1 [expr {$centre_x1 - $centre_x0}]]
if {$centre_x1 - $centre_x0 < 10.0} {
    error "floorplan: the centre column is under 10 um, so the core is too narrow for the macro columns"
}

# Place the macros flush with the north and south core edges
# Macro pins are on the west edge in R0. North macros face their channel in R0
# or MY. South macros are mirrored about the x axis (MX or R180), so that their
# read data, in the lower quarter of the macro, sits next to the corridor.
foreach {role x edge orient} [list \
    pair  $core_x0      south R180 \
    row0  $row_west     north MY \
    row1  $row_east     north R0 \
    row2  $row_west     south R180 \
    row3  $row_east     south MX \
    band0 $band_first   north MY \
    band1 $band_middle  north R0 \
    band2 $band_last    north MY \
    band4 $band_first   south R180 \
    band3 $band_middle  south MX] {
    set inst [dict get $macros $role]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$edge eq "north" ? $core_y1 - $height : $core_y0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # Step back inside the core where snapping the pins to the M4 tracks took
    # the macro past the edge
    set box [$inst getBBox]
    set over [expr {$edge eq "north" ? [$box yMax] - $core_y1 * $dbu : $core_y0 * $dbu - [$box yMin]}]
    if {$over > 0} {
        set y [expr {$edge eq "north" ? $y - 0.048 : $y + 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -allow_overlap
        set box [$inst getBBox]
    }
    puts [format "floorplan: u_%-5s %-4s at %8.3f %8.3f" $role $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Cut the rows around the macros and insert taps
# The 2.16 um sides leave the pin edges free for their escapes on M4.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2.16 -halo_width_y 0.54

# Place the pins by side
# The pixel port sits at mid height on the west edge and the depth port on the
# east edge. Clocks, resets and the register port sit above the centre column,
# the scan ports below it.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set_io_pin_constraint -group -order -pin_names [port_names pix_*] \
    -region [format "left:%.3f-%.3f" [expr {$middle - 12.0}] [expr {$middle + 12.0}]]
set_io_pin_constraint -group -order -pin_names [port_names dep_*] \
    -region [format "right:%.3f-%.3f" [expr {$middle - 8.0}] [expr {$middle + 8.0}]]
set split0 [expr {$centre_x0 + 0.45 * ($centre_x1 - $centre_x0)}]
set split1 [expr {$centre_x0 + 0.55 * ($centre_x1 - $centre_x0)}]
set_io_pin_constraint -group -order -pin_names [port_names {reg_req reg_we reg_addr* reg_wdata*}] \
    -region [format "top:%.3f-%.3f" $centre_x0 $split0]
set_io_pin_constraint -group -order -pin_names [port_names {clk rst_n cfg_clk cfg_rst_n}] \
    -region [format "top:%.3f-%.3f" $split0 $split1]
set_io_pin_constraint -group -order -pin_names [port_names {reg_ack reg_rdata*}] \
    -region [format "top:%.3f-%.3f" $split1 $centre_x1]
set_io_pin_constraint -group -order -pin_names [port_names scan_*] \
    -region [format "bottom:%.3f-%.3f" $centre_x0 $centre_x1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.192

report_design_area
write_db $build/2_1_floorplan.odb
