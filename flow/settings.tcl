# Flow settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Standard-cell libraries of one corner (SS, TT or FF) and threshold flavour (L, R or SL)
proc cell_libs {corner vt} {
    global lib_dir
    set libs {}
    foreach group {INVBUF SIMPLE AO OA} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    return $libs
}

# Threshold flavours: the first maps the logic, the flops and the clock gates
set flavours {L}
set cell_lefs {}
foreach vt $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Macros
# These views are characterised at the typical corner only, so every corner
# reads the same Liberty and the SDC derates the macros by 10%.
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the xp/x1p cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Scan twins of the mapped flops
set scan_twin {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Floorplan
# The frozen outline, 232.092 x 165.78 um (4,298 sites by 614 rows), and the
# planned starting utilization with its ceiling
set frozen_die_width 232.092
set frozen_die_height 165.780
set utilization 0.56
set max_utilization 0.565
set aspect 1.4
set core_margin 2.16
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Signal and power layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# OpenROAD threads
set threads 8

# Read the Liberty views of the named corners (ss, tt, ff) into OpenROAD
proc read_libraries {corners} {
    global flavours macro_libs platform
    source $platform/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs {}
        foreach vt $flavours {
            lappend libs {*}[cell_libs [string toupper $corner] $vt]
        }
        foreach lib [concat $libs $macro_libs] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Time scan_en for hold in the repairing sessions
# The shift mode leaves scan_en free, and its paths to the SE pins then need
# hold repair like any other. The functional constraints hold it at 0, so a
# session that repairs hold lifts that, gives scan_en the shift mode's input
# delays and cuts its setup checks, which the functional period would misjudge.
proc time_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 2500 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
