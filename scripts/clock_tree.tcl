# Clock-tree figures
# Run as: DB=ODB OUT=REPORT [TREE=DUMP] [SPEF_SS=SPEF SPEF_FF=SPEF] openroad -no_init -no_splash -exit scripts/clock_tree.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# Check the inputs
foreach name {DB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "clock_tree: $name is not set"
        exit 1
    }
}
set spef_given [expr {[info exists ::env(SPEF_SS)] || [info exists ::env(SPEF_FF)]}]
set inputs [list $::env(DB)]
if {$spef_given} {
    foreach name {SPEF_SS SPEF_FF} {
        if {![info exists ::env($name)]} {
            puts stderr "clock_tree: SPEF_SS and SPEF_FF must be given together"
            exit 1
        }
        lappend inputs $::env($name)
    }
}
foreach path $inputs {
    if {![file readable $path]} {
        puts stderr "clock_tree: cannot read $path"
        exit 1
    }
}
# Read the spare list, beside the database unless SPARES names it
# A spare that a change has put to use is off the list and counts as a
# design cell.
set spare_path [expr {[info exists ::env(SPARES)] && $::env(SPARES) ne "" ? $::env(SPARES) : "[file dirname $::env(DB)]/6_final_spares.csv"}]
if {![file readable $spare_path]} {
    puts stderr "clock_tree: cannot read the spare list $spare_path"
    exit 1
}
set spare_file [open $spare_path]
set spares {}
if {[gets $spare_file] ne "instance,cell,x_um,y_um,orientation"} {
    puts stderr "clock_tree: $spare_path has no header line"
    exit 1
}
while {[gets $spare_file line] >= 0} {
    dict set spares [lindex [split $line ,] 0] 1
}
close $spare_file

set report_path $::env(OUT)
set tree_path [expr {[info exists ::env(TREE)] ? $::env(TREE) : "[file rootname $report_path].tree"}]

# Read the design and its timing views
set_thread_count 2
read_db $::env(DB)
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc $root/constraints/qpd_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$spef_given} {
    read_spef -corner ss $::env(SPEF_SS)
    read_spef -corner ff $::env(SPEF_FF)
    set parasitics "read from SPEF at each corner"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_tree: read $::env(DB), parasitics $parasitics"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Centre of a box in um
proc box_centre {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Place of a sink: the pin on a macro, the cell centre otherwise
proc sink_location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [box_centre [$iterm getBBox]]
    }
    return [box_centre [$inst getBBox]]
}

# Output pin of a cell
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Kind of a tree driver, as written to the dump
proc driver_kind {inst} {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [expr {[string match clksplit* $name] || [regexp {_[rms][0-9]+$} $name] ? "gate_copy" : "gate"}]
    }
    return [expr {[regexp {^(delaybuf|clkpad)} $name] ? "delay_buffer" : "buffer"}]
}

# Group of a tree driver in the count table
# A macro feed buffer is named by cts.tcl after the macro pin that it drives.
proc driver_group {inst sinks} {
    set name [$inst getName]
    if {[string match clksplit* $name]} {
        return split
    }
    if {[string match delaybuf* $name]} {
        return delay
    }
    if {[string match clkleaf* $name]} {
        return leaf
    }
    if {[string match clkpad* $name]} {
        return pad
    }
    if {[string match portclk* $name]} {
        return port
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [expr {[regexp {_[rms][0-9]+$} $name] ? "gate_copy" : "gate"}]
    }
    if {[string match clknear* $name]} {
        return feed
    }
    foreach iterm $sinks {
        set sink [$iterm getInst]
        if {[[$sink getMaster] isBlock]} {
            set feed clkbuf_[string map {. _ / _ \\ {}} [$sink getName]]_[[$iterm getMTerm] getName]
            if {$name eq $feed} {
                return feed
            }
        }
    }
    return [expr {[string match clkbuf* $name] ? "tree" : "other"}]
}

# Walk each clock tree from its port
# Buffers, inverters and clock gates are drivers of the tree. Every other
# input pin on a tree net is a sink and ends the walk.
set dump {}
set spares_reached {}
set on_tree {}
set sink_level {}
set group_count {tree 0 delay 0 split 0 feed 0 gate 0 gate_copy 0 leaf 0 pad 0 port 0 other 0}
set group_area {tree 0.0 delay 0.0 split 0.0 feed 0.0 gate 0.0 gate_copy 0.0 leaf 0.0 pad 0.0 port 0.0 other 0.0}
foreach clock {clk cfg_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts stderr "clock_tree: no $clock port in the design"
        exit 1
    }
    set queue [list [list $clock root 0 [box_centre [$port getBBox]] [$port getNet] NULL]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] name kind level place net inst
        set queue [lrange $queue 1 end]
        set sinks {}
        set places {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend sinks $iterm
            lappend places {*}[sink_location $iterm]
            set sink [$iterm getInst]
            if {[dict exists $spares [$sink getName]]} {
                lappend spares_reached "[$sink getName]/[[$iterm getMTerm] getName] on $clock"
            }
            set master [[$sink getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set output ""
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [output_pin $sink]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set output [$sink findITerm GCLK]
            }
            if {$output eq "" || [$output getNet] eq "NULL"} {
                dict set sink_level $iterm [list $clock $level]
                continue
            }
            lappend queue [list [$sink getName] [driver_kind $sink] [expr {$level + 1}] \
                [box_centre [$sink getBBox]] [$output getNet] $sink]
        }
        lappend dump [list $name $kind $level {*}$place {*}$places]
        if {$inst ne "NULL"} {
            dict set on_tree $inst 1
            set group [driver_group $inst $sinks]
            set master [$inst getMaster]
            dict incr group_count $group
            dict set group_area $group [expr {[dict get $group_area $group] \
                + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        }
    }
    puts "clock_tree: walked the $clock tree"
}
if {[llength $spares_reached] > 0} {
    puts stderr "clock_tree: [llength $spares_reached] spare pins on a clock tree: [join [lrange $spares_reached 0 4] {, }]"
    exit 1
}

# Count the spare gates and flops, which have no clock
set spare_count {gate 0 flop 0}
set spare_area {gate 0.0 flop 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $spares [$inst getName]] || ![regexp {^(ICG|SDF|DFF)} [$master getName] -> kind]} {
        continue
    }
    set kind [expr {$kind eq "ICG" ? "gate" : "flop"}]
    dict incr spare_count $kind
    dict set spare_area $kind [expr {[dict get $spare_area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Count clock cells by name that no tree reaches, spares apart
set stray 0
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]]} {
        continue
    }
    if {[regexp {^(clkbuf|clknear|delaybuf|clksplit|clkleaf|clkpad|portclk)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        if {![dict exists $on_tree $inst]} {
            incr stray
        }
    }
}

# Write the tree dump
set file [open $tree_path w]
puts $file "# driver kind level x y, then x y of each sink, in um"
foreach line $dump {
    lassign $line name kind level x y
    set text [format "%s %s %d %.3f %.3f" $name $kind $level $x $y]
    foreach {sink_x sink_y} [lrange $line 5 end] {
        append text [format " %.3f %.3f" $sink_x $sink_y]
    }
    puts $file $text
}
close $file
puts "clock_tree: wrote [llength $dump] drivers to $tree_path"

# Count, minimum, mean and maximum of a list, formatted
proc spread {values style {mean_style ""}} {
    if {[llength $values] == 0} {
        return [list 0 - - -]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    if {$mean_style eq ""} {
        set mean_style $style
    }
    return [list [llength $values] [format $style [lindex $values 0]] [format $mean_style $mean] \
        [format $style [lindex $values end]]]
}

# Collect the late clock arrival at each register clock pin, spares apart
sta::worst_slack_cmd max
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {![dict exists $spares [get_full_name [$pin instance]]]} {
        lappend register_pins $pin
    }
}
set arrivals {}
set flop_arrivals {}
set register_levels {}
foreach pin $register_pins {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    foreach clock {clk cfg_clk} {
        foreach corner {ss ff} {
            if {[dict exists $times [list $clock $corner rise]]} {
                dict lappend arrivals "$clock $corner" [expr {[dict get $times [list $clock $corner rise]] * 1e12}]
            }
        }
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        foreach clock {clk cfg_clk} {
            foreach corner {ss ff} {
                if {[dict exists $times [list $clock $corner rise]]} {
                    dict lappend flop_arrivals "$clock $corner" [expr {[dict get $times [list $clock $corner rise]] * 1e12}]
                }
            }
        }
    }
    if {[dict exists $sink_level $iterm] && [lindex [dict get $sink_level $iterm] 0] eq "clk"} {
        lappend register_levels [lindex [dict get $sink_level $iterm] 1]
    }
}
foreach key {"clk ss" "clk ff"} {
    if {![dict exists $arrivals $key]} {
        puts stderr "clock_tree: no register clock pin has a $key arrival"
        exit 1
    }
}
puts "clock_tree: arrivals at [llength $register_pins] register clock pins, spares apart"

# Levels above the macro clock pins on clk
set macro_levels {}
dict for {iterm entry} $sink_level {
    if {[[[$iterm getInst] getMaster] isBlock] && [lindex $entry 0] eq "clk"} {
        lappend macro_levels [lindex $entry 1]
    }
}

# Find the worst clock-pin slew
set clock_pins $register_pins
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
    if {![dict exists $spares [get_full_name [$pin instance]]]} {
        lappend clock_pins $pin
    }
}
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 70.0} {
        incr slow_pins
    }
}

# Class of a pin that a hold buffer drives
proc end_class {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return macro
    }
    switch [[$iterm getMTerm] getName] {
        SI {return scan}
        D {return data}
    }
    return other
}

# Pins that a hold buffer drives, hold buffers left out
proc hold_loads {inst} {
    set loads {}
    set chained {}
    set output [output_pin $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match hold* [[$iterm getInst] getName]]} {
                lappend chained [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $chained]
}

# Classes of the pins at the end of a hold-buffer chain
proc hold_ends {inst} {
    global hold_classes
    if {[dict exists $hold_classes $inst]} {
        return [dict get $hold_classes $inst]
    }
    lassign [hold_loads $inst] loads chained
    set classes [lsort -unique [lmap iterm $loads {end_class $iterm}]]
    foreach next $chained {
        set classes [lsort -unique [concat $classes [hold_ends $next]]]
    }
    dict set hold_classes $inst $classes
    return $classes
}

# Sort the hold buffers by the pins that their chains end on
# A buffer whose chain fans out to pins of more than one class counts as other.
set hold_classes {}
set mixed 0
set hold_count {macro 0 scan 0 data 0 other 0}
set hold_area {macro 0.0 scan 0.0 data 0.0 other 0.0}
set end_pins {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set classes [hold_ends $inst]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "other"}]
    if {[llength $classes] > 1} {
        incr mixed
    }
    set master [$inst getMaster]
    dict incr hold_count $class
    dict set hold_area $class [expr {[dict get $hold_area $class] \
        + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    foreach iterm [lindex [hold_loads $inst] 0] {
        dict set end_pins $iterm 1
    }
}
set end_count {macro 0 scan 0 data 0 other 0}
set other_pins {}
foreach iterm [dict keys $end_pins] {
    set class [end_class $iterm]
    dict incr end_count $class
    if {$class eq "other"} {
        regsub {x[0-9p][0-9a-z]*_ASAP7.*$} [[[$iterm getInst] getMaster] getName] {} cell
        dict incr other_pins $cell/[[$iterm getMTerm] getName]
    }
}
puts "clock_tree: [tcl::mathop::+ 0 {*}[dict values $hold_count]] hold buffers sorted"

# Write the report
set file [open $report_path w]
puts $file "Clock tree of $::env(DB)"
puts $file "Parasitics $parasitics, clock wires estimated on M5"
puts $file ""
puts $file "Insertion delay, late arrival at the register clock pins, macros included (ps)"
puts $file [format "%-8s %-6s %9s %8s %8s %8s" clock corner registers minimum mean maximum]
foreach clock {clk cfg_clk} {
    foreach corner {ss ff} {
        set times [expr {[dict exists $arrivals "$clock $corner"] ? [dict get $arrivals "$clock $corner"] : {}}]
        lassign [spread $times %.1f] count early mean late
        puts $file [format "%-8s %-6s %9d %8s %8s %8s" $clock $corner $count $early $mean $late]
    }
}
puts $file ""
puts $file "Insertion delay at the flop and latch clock pins, macros apart (ps)"
puts $file [format "%-8s %-6s %9s %8s %8s %8s %8s" clock corner registers minimum mean maximum spread]
foreach clock {clk cfg_clk} {
    foreach corner {ss ff} {
        set times [expr {[dict exists $flop_arrivals "$clock $corner"] ? [dict get $flop_arrivals "$clock $corner"] : {}}]
        lassign [spread $times %.1f] count early mean late
        set width [expr {$count > 0 ? [format %.1f [expr {$late - $early}]] : "-"}]
        puts $file [format "%-8s %-6s %9d %8s %8s %8s %8s" $clock $corner $count $early $mean $late $width]
    }
}
puts $file ""
puts $file "Clock buffers and gates on the trees of clk and cfg_clk"
puts $file [format "%-32s %7s %12s" kind count "area (um2)"]
set total_count 0
set total_area 0.0
foreach {group label} {
    tree "tree buffers (clkbuf*)"
    delay "delay buffers (delaybuf*)"
    split "split copies (clksplit*)"
    feed "macro feed buffers (clkbuf_*)"
    gate "clock gates (ICG*)"
    gate_copy "clock gate copies (*_r, *_m, *_s<n>)"
    leaf "leaf buffers (clkleaf*)"
    pad "leaf pads (clkpad*)"
    port "port-register buffers (portclk*)"
    other "other buffers"
} {
    set count [dict get $group_count $group]
    set area [dict get $group_area $group]
    puts $file [format "%-32s %7d %12.2f" $label $count $area]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
}
puts $file [format "%-32s %7d %12.2f" total $total_count $total_area]
puts $file "Clock cells by name that no tree reaches, spares apart: $stray"
puts $file [format "Spare cells of the spare list on no clock: %d clock gates, %d flops, %.2f um2" \
    [dict get $spare_count gate] [dict get $spare_count flop] \
    [expr {[dict get $spare_area gate] + [dict get $spare_area flop]}]]
puts $file ""
puts $file [format "Worst clock-pin slew at SS %.1f ps at %s" $worst_slew $worst_pin]
puts $file "Register, macro and gate clock pins above 70 ps: $slow_pins of [llength $clock_pins]"
puts $file ""
puts $file "Levels of buffers and gates from the clk port, macros included in the register pins"
puts $file [format "%-18s %7s %8s %8s %8s" sinks count minimum mean maximum]
lassign [spread $register_levels %d %.2f] count low mean high
puts $file [format "%-18s %7d %8s %8s %8s" "register pins" $count $low $mean $high]
lassign [spread $macro_levels %d %.2f] count low mean high
puts $file [format "%-18s %7d %8s %8s %8s" "macro pins" $count $low $mean $high]
puts $file ""
puts $file "Hold buffers (hold*) by the pins at the end of their chains"
puts $file [format "%-22s %8s %9s %12s" class buffers "end pins" "area (um2)"]
foreach {class label} {macro "macro input pins" scan "scan-in (SI) pins" data "functional D pins" other "other"} {
    puts $file [format "%-22s %8d %9d %12.2f" $label [dict get $hold_count $class] \
        [dict get $end_count $class] [dict get $hold_area $class]]
}
puts $file "Buffers whose chains end on pins of more than one class, counted as other: $mixed"
set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $other_pins] 0 9]
if {[llength $common] > 0} {
    puts $file "Most common other end pins: [join [lmap {name count} $common {format "%s %d" $name $count}] {, }]"
}
close $file
puts "clock_tree: wrote $report_path"
