# Clock-tree power and insertion by part
# Run as: DB=ODB SPEF=SPEF ACTIVITY="name=SAIF ..." OUT=REPORT [SCOPE=power_bench/bench/dut]
#   [REGISTERS="cell ..."] openroad -no_init -no_splash -exit scripts/clock_breakdown.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc fail {message} {
    puts stderr "clock_breakdown: ERROR $message"
    exit 1
}

# Check the inputs
foreach name {DB SPEF ACTIVITY OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set activities {}
foreach item $::env(ACTIVITY) {
    if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $item -> label path]} {
        fail "ACTIVITY item '$item' is not name=file"
    }
    dict set activities $label $path
}
foreach path [concat $::env(DB) $::env(SPEF) [dict values $activities] $root/constraints/qpd_func.sdc] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "power_bench/bench/dut"}]
set report_path $::env(OUT)

# Read the design with the SS and TT views
set_thread_count 4
read_db $::env(DB)
read_libraries {ss tt}
set ::clock_tree_built 1
read_sdc $root/constraints/qpd_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEF)
read_spef -corner tt $::env(SPEF)
set block [ord::get_db_block]

# Check the annotation, spare outputs on no net apart
# Every unconnected spare output counts as an unannotated driver.
set open_outputs 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            incr open_outputs
        }
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated - $open_outputs > 1000} {
    fail "parasitics of $::env(SPEF) not annotated ($open_outputs spare outputs on no net): $annotation"
}
puts "clock_breakdown: read $::env(DB) and $::env(SPEF), $unannotated unannotated drivers, $open_outputs of them spare outputs on no net"

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Name of the feed buffer that cts.tcl hangs for a macro clock pin
proc feed_name {iterm} {
    return clkbuf_[string map {. _ / _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
}

# Walk each tree from its port
# A buffer, inverter or clock gate (through its CLK pin) on a tree net is a
# cell of the tree; every other input pin ends the walk as a sink. For each
# cell: clock, gates above it, driver cell, output net.
set cells {}
set children {}
set sinks {}
foreach clock {clk cfg_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no $clock port in the design"
    }
    set queue [list [list [$port getNet] 0 port_$clock]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gates parent
        set queue [lrange $queue 1 end]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match spare_* [$inst getName]]} {
                fail "spare [$inst getName]/[[$iterm getMTerm] getName] is on the $clock tree"
            }
            set output ""
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [output_pin $inst]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output eq "" || [$output getNet] eq "NULL"} {
                dict lappend sinks $parent [list $iterm $gates $clock]
                continue
            }
            if {[dict exists $cells $inst]} {
                fail "[$inst getName] is reached twice"
            }
            dict set cells $inst [dict create clock $clock gates $gates parent $parent input $iterm output $output]
            dict lappend children $parent $inst
            lappend queue [list [$output getNet] [expr {$gates + [is_gate $inst]}] $inst]
        }
    }
}
puts "clock_breakdown: [dict size $cells] cells on the clk and cfg_clk trees"

# Spare clock gates, which no tree reaches
set spare_gates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [is_gate $inst]} {
        lappend spare_gates $inst
    }
}
puts "clock_breakdown: [llength $spare_gates] spare clock gates, on no tree"

# Whether a cell's subtree, down to the next clock gate, holds a gate, a macro
# feed or a macro pin
set reaches {}
proc reaches_gate {inst} {
    global reaches children sinks
    if {[dict exists $reaches $inst]} {
        return [dict get $reaches $inst]
    }
    set found 0
    if {[dict exists $sinks $inst]} {
        foreach sink [dict get $sinks $inst] {
            if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
                set found 1
            }
        }
    }
    if {[dict exists $children $inst]} {
        foreach child [dict get $children $inst] {
            if {[is_gate $child] || [reaches_gate $child]} {
                set found 1
            }
        }
    }
    dict set reaches $inst $found
    return $found
}

# Put each cell in its part
set parts {
    port        "0 clk port (modelled driver, wire)"
    trunk       "1 trunk above the gates"
    delay_top   "2a delay chains above the gates"
    delay_unit  "2b delay chains below unit gates"
    pad_port    "2c port-register pads (portclk_*)"
    unit_gate   "3a unit gates"
    unit_sub    "3b unit-gate subtrees"
    group_gate  "4a group gates"
    group_sub   "4b group-gate subtrees"
    feed        "5 macro feeds"
    ungated     "6 ungated-register branches"
    cfg_trunk   "cfg_clk trunk"
    cfg_delay   "cfg_clk delay chains"
    cfg_gate    "cfg_clk gates"
    cfg_sub     "cfg_clk gate subtrees"
    cfg_ungated "cfg_clk ungated branches"
}
proc part_of {inst info} {
    global sinks
    set name [$inst getName]
    set gates [dict get $info gates]
    set gate [is_gate $inst]
    set master [[$inst getMaster] getName]
    set cfg [expr {[dict get $info clock] eq "cfg_clk"}]
    if {$gate} {
        if {$gates > 1} {
            return ""
        }
        if {$cfg} {
            return [expr {$gates == 0 ? "cfg_gate" : ""}]
        }
        return [expr {$gates == 0 ? "unit_gate" : "group_gate"}]
    }
    if {[string match delaybuf_* $name]} {
        if {$cfg} {
            return cfg_delay
        }
        return [lindex {delay_top delay_unit ""} $gates]
    }
    if {[string match portclk_* $name] && $master eq "BUFx2_ASAP7_75t_L"} {
        return [expr {$cfg ? "" : "pad_port"}]
    }
    if {[dict exists $sinks $inst]} {
        foreach sink [dict get $sinks $inst] {
            set iterm [lindex $sink 0]
            if {[[[$iterm getInst] getMaster] isBlock] && $name eq [feed_name $iterm]} {
                return [expr {$cfg ? "" : "feed"}]
            }
        }
    }
    if {$gates == 0} {
        set kind [expr {[reaches_gate $inst] ? "trunk" : "ungated"}]
        return [expr {$cfg ? "cfg_$kind" : $kind}]
    }
    if {$cfg} {
        return [expr {$gates == 1 ? "cfg_sub" : ""}]
    }
    return [lindex {"" unit_sub group_sub} $gates]
}
set part_of {}
set members {}
dict for {inst info} $cells {
    set part [part_of $inst $info]
    if {$part eq ""} {
        fail "[$inst getName] ([[$inst getMaster] getName], [dict get $info clock], [dict get $info gates] gates above) falls in no part"
    }
    dict set part_of $inst $part
    dict lappend members $part $inst
}

# List every cell with its part beside the report
set list_file [open [file rootname $report_path].parts w]
dict for {inst part} $part_of {
    puts $list_file "$part [$inst getName] [[$inst getMaster] getName]"
}
close $list_file

# Clock cells by name or master that no tree reaches, spares apart
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        continue
    }
    if {([regexp {^(clkbuf|clkload|delaybuf|clksplit|portclk)} $name] || [is_gate $inst]) \
        && ![dict exists $part_of $inst]} {
        fail "$name ([[$inst getMaster] getName]) is on no clock tree and falls in no part"
    }
}

# Register and macro clock pins by the gates above them
set register_gates {}
dict for {parent list} $sinks {
    foreach sink $list {
        lassign $sink iterm gates clock
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro pins" : "register pins"}]
        dict incr register_gates "$clock $kind, $gates gates"
    }
}

# Arrival at SS, late, of the rising clock at a pin, in ps
sta::worst_slack_cmd max
proc arrival {iterm clock} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $times [list $clock ss rise]]} {
        fail "no $clock arrival at SS at [get_full_name $pin]"
    }
    return [expr {[dict get $times [list $clock ss rise]] * 1e12}]
}

# Add a number to a key of a dict
proc add_to {shares key value} {
    if {[dict exists $shares $key]} {
        set value [expr {[dict get $shares $key] + $value}]
    }
    dict set shares $key $value
    return $shares
}

# Early arrival at SS, in ps
proc early_arrival {iterm clock} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
    if {![dict exists $times [list $clock ss rise]]} {
        fail "no early $clock arrival at SS at [get_full_name $pin]"
    }
    return [expr {[dict get $times [list $clock ss rise]] * 1e12}]
}

# Share of the insertion in each part
# A cell's delay counts to its part, and so does the wire from its output to
# the next pin. The wire from the port counts to the trunk.
set spent {}
proc spent_at {inst} {
    global spent cells part_of
    if {[dict exists $spent $inst]} {
        return [dict get $spent $inst]
    }
    set info [dict get $cells $inst]
    set clock [dict get $info clock]
    set parent [dict get $info parent]
    set in [arrival [dict get $info input] $clock]
    set out [arrival [dict get $info output] $clock]
    if {[string match port_* $parent]} {
        set shares [dict create port $in]
    } else {
        set shares [spent_at $parent]
        set above [arrival [dict get $cells $parent output] $clock]
        set shares [add_to $shares [dict get $part_of $parent] [expr {$in - $above}]]
    }
    set shares [add_to $shares [dict get $part_of $inst] [expr {$out - $in}]]
    dict set spent $inst $shares
    return $shares
}
set share_sum {}
set group_share {}
set unpadded {}
set register_arrivals {}
set register_count 0
dict for {parent list} $sinks {
    foreach sink $list {
        lassign $sink iterm gates clock
        if {$clock ne "clk" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set time [arrival $iterm clk]
        set midway [expr {($time + [early_arrival $iterm clk]) / 2}]
        dict lappend register_arrivals $gates [list $time $iterm $midway]
        dict lappend register_arrivals all [list $time $iterm $midway]
        incr register_count
        set shares [spent_at $parent]
        set shares [add_to $shares [dict get $part_of $parent] \
            [expr {$time - [arrival [dict get $cells $parent output] clk]}]]
        set padding 0.0
        foreach key {delay_top delay_unit pad_port} {
            if {[dict exists $shares $key]} {
                set padding [expr {$padding + [dict get $shares $key]}]
            }
        }
        dict lappend unpadded $gates [expr {$time - $padding}]
        dict lappend unpadded all [expr {$time - $padding}]
        dict for {key value} $shares {
            set share_sum [add_to $share_sum $key $value]
            set group_share [add_to $group_share "$gates $key" $value]
        }
    }
}
puts "clock_breakdown: arrivals at $register_count clk register pins"

# Power of each clock cell at TT for each activity
set power {}
set timing_name {}
foreach inst [concat [dict keys $cells] $spare_gates] {
    dict set timing_name $inst [get_full_name [sta::find_instance [$inst getName]]]
}
set design {}
foreach {label path} $activities {
    read_saif -scope $scope $path
    with_output_to_variable text {report_activity_annotation}
    if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> missing]
        || $missing > 0.05 * ($annotated + $missing)} {
        fail "$path annotates too few pins: $text"
    }
    with_output_to_variable text {report_power -scene tt -digits 9}
    foreach row {Clock Total} {
        if {![regexp -line "^$row\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            fail "no $row row in the power report of $label"
        }
        dict set design $label $row [list $internal $switching $leakage $total]
    }
    set file [file join [file dirname $report_path] clock_breakdown_$label.instances]
    report_power -instances [lmap inst [dict keys $timing_name] {sta::find_instance [$inst getName]}] -scene tt -digits 9 > $file
    set seen 0
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)$} $line -> internal switching leakage total name]} {
            dict set power $label [regsub -all {\\(.)} $name {\1}] [list $internal $switching $leakage]
            incr seen
        }
    }
    close $stream
    dict for {inst name} $timing_name {
        if {![dict exists $power $label $name]} {
            fail "$label: $name is missing from the instance report $file"
        }
    }
    if {$seen != [dict size $timing_name]} {
        fail "$label: $seen of [dict size $timing_name] clock cells and spare gates in the instance report $file"
    }
    puts "clock_breakdown: $label read from $path, $annotated pins annotated"
}

# Write the report
set out [open $report_path w]
puts $out "Clock tree by part, $::env(DB) with $::env(SPEF)"
puts $out "Power at TT in mW (internal + switching of the nets the part drives + leakage), propagated clocks"
puts $out "Insertion at SS (late, rising clk), mean over $register_count clk register pins"
puts $out ""
set header [format "%-38s %6s" part cells]
foreach label [dict keys $activities] {
    append header [format " %9s %9s %9s %9s" "$label int" sw leak total]
}
append header [format " %9s" "ps of ins"]
puts $out $header
set sums {}
foreach {part label} $parts {
    set list [expr {[dict exists $members $part] ? [dict get $members $part] : {}}]
    set line [format "%-38s %6d" $label [llength $list]]
    foreach activity [dict keys $activities] {
        set values {0.0 0.0 0.0}
        foreach inst $list {
            set values [lmap a $values b [dict get $power $activity [dict get $timing_name $inst]] {expr {$a + $b}}]
        }
        set total [tcl::mathop::+ {*}$values]
        append line [format " %9.3f %9.3f %9.3f %9.3f" {*}[lmap v [concat $values $total] {expr {$v * 1e3}}]]
        foreach key {clock all} {
            if {$key eq "clock" && [string match cfg_* $part]} {
                continue
            }
            set old [expr {[dict exists $sums $activity $key] ? [dict get $sums $activity $key] : {0.0 0.0 0.0 0.0}}]
            dict set sums $activity $key [lmap a $old b [concat $values $total] {expr {$a + $b}}]
        }
    }
    set share [expr {[dict exists $share_sum $part] ? [dict get $share_sum $part] / $register_count : 0.0}]
    append line [format " %9.1f" $share]
    puts $out $line
}
foreach {key label} {clock "clk tree" all "clk and cfg_clk trees"} {
    set count 0
    dict for {part list} $members {
        if {$key eq "all" || ![string match cfg_* $part]} {
            incr count [llength $list]
        }
    }
    set line [format "%-38s %6d" $label $count]
    foreach activity [dict keys $activities] {
        append line [format " %9.3f %9.3f %9.3f %9.3f" {*}[lmap v [dict get $sums $activity $key] {expr {$v * 1e3}}]]
    }
    if {$key eq "clock"} {
        set mean [expr {[tcl::mathop::+ {*}[lmap item [dict get $register_arrivals all] {lindex $item 0}]] / $register_count}]
        append line [format " %9.1f" $mean]
    }
    puts $out $line
}
set line [format "%-38s %6d" "spare clock gates, on no tree" [llength $spare_gates]]
foreach activity [dict keys $activities] {
    set values {0.0 0.0 0.0}
    foreach inst $spare_gates {
        set values [lmap a $values b [dict get $power $activity [dict get $timing_name $inst]] {expr {$a + $b}}]
    }
    append line [format " %9.3f %9.3f %9.3f %9.3f" {*}[lmap v [concat $values [tcl::mathop::+ {*}$values]] {expr {$v * 1e3}}]]
}
puts $out $line
foreach activity [dict keys $activities] {
    foreach row {Clock Total} {
        puts $out [format "report_power %s row %-5s %s: %.3f mW" $activity $row "(int sw leak total)" \
            [expr {[lindex [dict get $design $activity $row] 3] * 1e3}]]
    }
}

puts $out ""
puts $out "Cells by master"
foreach {part label} $parts {
    set masters {}
    foreach inst [expr {[dict exists $members $part] ? [dict get $members $part] : {}}] {
        dict incr masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    }
    set text [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $count}] ", "]
    puts $out [format "%-38s %s" $label $text]
}

puts $out ""
puts $out "Clock pins at the ends of the trees, by the gates above them"
foreach key [lsort [dict keys $register_gates]] {
    puts $out [format "  %-34s %6d" $key [dict get $register_gates $key]]
}
puts $out ""
puts $out "clk register arrival at SS by the gates above them (ps), late, and midway between early and late"
puts $out [format "  %-5s %6s %8s %8s %8s %8s %8s %8s" gates count "late min" mean max "mid min" mean max]
foreach key {0 1 2 all} {
    if {![dict exists $register_arrivals $key]} {
        continue
    }
    set line [format "  %-5s %6d" $key [llength [dict get $register_arrivals $key]]]
    foreach index {0 2} {
        set times [lsort -real [lmap item [dict get $register_arrivals $key] {lindex $item $index}]]
        append line [format " %8.1f %8.1f %8.1f" [lindex $times 0] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
    puts $out $line
}
puts $out ""
puts $out "clk register late arrival at SS less the delay of parts 2a to 2c on its path (ps)"
foreach key {0 1 2 all} {
    if {![dict exists $unpadded $key]} {
        continue
    }
    set times [lsort -real [dict get $unpadded $key]]
    puts $out [format "  %-5s %6d %8.1f %8.1f %8.1f" $key [llength $times] [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}
puts $out ""
puts $out "Mean late insertion at SS spent in each part, by the gates above the clk registers (ps)"
puts $out [format "  %-38s %8s %8s %8s %8s" part "0 gates" "1 gate" "2 gates" all]
foreach {part label} $parts {
    if {[string match cfg_* $part]} {
        continue
    }
    set line [format "  %-38s" $label]
    foreach key {0 1 2} {
        set count [llength [dict get $register_arrivals $key]]
        set value [expr {[dict exists $group_share "$key $part"] ? [dict get $group_share "$key $part"] / $count : 0.0}]
        append line [format " %8.1f" $value]
    }
    append line [format " %8.1f" [expr {[dict exists $share_sum $part] ? [dict get $share_sum $part] / $register_count : 0.0}]]
    puts $out $line
}

# Insertion by stage of the named registers, or of the register nearest its
# group's mean: one behind two gates in the shift estimator, one ungated
proc nearest {items pattern} {
    set picked ""
    set candidates [lmap item $items {
        if {![string match $pattern [string map {\\ ""} [[[lindex $item 1] getInst] getName]]]} continue
        set item
    }]
    if {[llength $candidates] == 0} {
        return ""
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $candidates {lindex $item 0}]] / [llength $candidates]}]
    foreach item $candidates {
        if {$picked eq "" || abs([lindex $item 0] - $mean) < abs([lindex $picked 0] - $mean)} {
            set picked $item
        }
    }
    return [lindex $picked 1]
}
set chosen {}
if {[info exists ::env(REGISTERS)] && $::env(REGISTERS) ne ""} {
    foreach name $::env(REGISTERS) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no register $name"
        }
        lappend chosen [$inst findITerm CLK]
    }
} else {
    foreach {key pattern} {2 {u_shift_est.diff\[*} 0 *} {
        set iterm [nearest [dict get $register_arrivals $key] $pattern]
        if {$iterm eq ""} {
            fail "no register behind $key gates matches $pattern"
        }
        lappend chosen $iterm
    }
}
foreach iterm $chosen {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "a named register has no clock pin on a net"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $cells [$driver getInst]]} {
        fail "[[$iterm getInst] getName] is not on a clock tree"
    }
    set path {}
    set inst [$driver getInst]
    while {![string match port_* $inst]} {
        set path [linsert $path 0 $inst]
        set inst [dict get $cells $inst parent]
    }
    set clock [dict get $cells [lindex $path 0] clock]
    puts $out ""
    puts $out "Insertion at SS of [[$iterm getInst] getName]/CLK ([expr {[llength $path]}] cells from the $clock port)"
    puts $out [format "  %-52s %-14s %-20s %8s %8s %8s" cell master part wire cell arrival]
    set last 0.0
    foreach inst $path {
        set info [dict get $cells $inst]
        set in [arrival [dict get $info input] $clock]
        set out_time [arrival [dict get $info output] $clock]
        puts $out [format "  %-52s %-14s %-20s %8.1f %8.1f %8.1f" [$inst getName] \
            [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] [dict get $part_of $inst] \
            [expr {$in - $last}] [expr {$out_time - $in}] $out_time]
        set last $out_time
    }
    set time [arrival $iterm $clock]
    puts $out [format "  %-52s %-14s %-20s %8.1f %8s %8.1f" "[[$iterm getInst] getName]/CLK" \
        [regsub {_ASAP7_75t_\w+$} [[[$iterm getInst] getMaster] getName] {}] register [expr {$time - $last}] "" $time]
}
close $out
puts "clock_breakdown: wrote $report_path"
