# Power grid

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/2_1_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M9 straps
# M1 and M2 carry the rails. M9 straps run north to south, 1.6 um wide with a
# pair every 10.8 um, and they are the block's supply pins. A via stack joins
# every rail to each M9 strap of its net. Two cuts a level keep the stacks
# narrow, so that they take few of the vertical tracks on M3, M5 and M7. The
# cuts stand 114 nm apart: V8 wants 57 nm between cuts of 40 nm, and the
# 78 nm pitch that serves V2 to V7 broke that rule 2,440 times (R05).
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# M8 straps
# M8 runs parallel to the rails, so each strap is narrow and centred on a rail
# of its own net. A wide strap would cover rails of the other net and cut them
# off from their stacks. The straps live in a grid of their own, because the
# tool treats M8 as the rails' next layer up within one grid. Each strap
# crosses M9 over a rail stack, so its own array takes the stack's pitch and an
# even number of columns, and the cuts of the two arrays coincide. An array of
# free width overlapped the stack's cuts and made 983 V8 cuts of the wrong
# width (R05), and without an array pdngen kept 35 of the 60 straps and the
# macros dropped 5.4% (R12).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.36 -spacing 2.07 -pitch 5.4 -offset 0.27 -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -max_columns 4 -cut_pitch {0.114 0.114}

# Reach the macro pins from their side edges
# The M4 supply pins cross each macro from edge to edge. A pair of short M5
# straps stands just inside each side edge and meets the M8 straps there, so
# the stacks stay off the tracks that cross the macro on M5 to M7.
foreach master $macro_masters {
    set cell [[ord::get_db] findMaster $master]
    set width [expr {double([$cell getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set grid edges_$master
    define_pdn_grid -macro -name $grid -cells $master -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.24 -offset 0.6 \
        -pitch [expr {$width - 1.2 - 0.672}] -number_of_straps 2
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.078 0.078}
}

pdngen

# Check that each M8 strap sits on a rail of its own net
# VSS rails lie on the row boundaries at even multiples of the row height
# from the core's lower edge, and VDD rails on the odd ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set row [expr {round($row_height * $dbu)}]
set straps 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getDX] < 10 * $dbu} {
                continue
            }
            set centre [expr {([$box yMin] + [$box yMax]) / 2 - $core_y0}]
            set parity [expr {$net eq "VDD" ? 1 : 0}]
            if {$centre % $row != 0 || ($centre / $row) % 2 != $parity} {
                error "pdn: $net M8 strap at y [expr {double([$box yMin]) / $dbu}] is off its rails"
            }
            incr straps
        }
    }
}
puts "pdn: $straps M8 straps on rails of their own net"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_2_pdn.odb
