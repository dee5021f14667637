# Scan timing by chain step

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source $root/flow/settings.tcl
foreach name {DB SPEF MODE CORNER OUT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "scan_timing: $name is not set"
        exit 1
    }
}
foreach name {DB SPEF} {
    if {![file readable $::env($name)]} {
        puts stderr "scan_timing: $::env($name) is missing"
        exit 1
    }
}
# Read the spare list, beside the database unless SPARES names it
# A spare that a change has put to use is off the list and counts as a
# design cell.
set spare_path [expr {[info exists ::env(SPARES)] && $::env(SPARES) ne "" ? $::env(SPARES) : "[file dirname $::env(DB)]/6_final_spares.csv"}]
if {![file readable $spare_path]} {
    puts stderr "scan_timing: cannot read the spare list $spare_path"
    exit 1
}
set spare_file [open $spare_path]
set spares {}
if {[gets $spare_file] ne "instance,cell,x_um,y_um,orientation"} {
    puts stderr "scan_timing: $spare_path has no header line"
    exit 1
}
while {[gets $spare_file line] >= 0} {
    dict set spares [lindex [split $line ,] 0] 1
}
close $spare_file

set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_db $::env(DB)
read_libraries $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1
# Read the constraints, or those that SDC names
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$root/constraints/qpd_$mode.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set out [open $::env(OUT) w]
proc say {text} {
    global out
    puts $out $text
}
say "# scan timing, mode $mode, corner $corner"
say "# database $::env(DB)"
say "# constraints $sdc"

# Find the registers and latches without a clock
# A register is clocked when the transition at its clock pin that opens or
# clocks it (the edge of its clock-to-output arc) arrives from a clock. The
# kit's ICG cell with SE held at 1 passes a clock's falling edge but not its
# rising one, so a flop behind it sees a clock that never clocks it.
sta::worst_slack_cmd max
set unclocked {}
set sequential 0
foreach pin [sta::all_registers -clock_pins] {
    incr sequential
    set vertex [lindex [$pin vertices] 0]
    set active [::clock_arrival::active_edge $vertex]
    set clocked 0
    if {$active ne ""} {
        set paths [$vertex path_iterator $active max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
                set clocked 1
            }
        }
        $paths finish
    }
    if {!$clocked} {
        set inst [$pin instance]
        lappend unclocked [list [get_full_name $inst] [get_property $inst ref_name]]
    }
}
set spare_unclocked {}
set design_unclocked {}
foreach item $unclocked {
    if {[dict exists $spares [lindex $item 0]]} {
        lappend spare_unclocked $item
    } else {
        lappend design_unclocked $item
    }
}
set unclocked $design_unclocked
say "unclocked_registers [llength $unclocked] of [expr {$sequential - [llength $spare_unclocked]}], spares aside"
foreach item [lsort -index 0 $unclocked] {
    say "  unclocked [lindex $item 0] [lindex $item 1]"
}
say "unclocked_spares [llength $spare_unclocked] (clock pin tied low, no load)"

# Count the unconstrained endpoints by class
# An endpoint is a data pin of a register or latch, a clock gate's enable, a
# macro input or an output port. One with neither a setup nor a hold check
# is unconstrained.
set classes {}
proc endpoint_class {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match fake* $cell]} {
        return macro_pin
    }
    if {[string match ICG* $cell]} {
        return gate_$name
    }
    if {[string match DLL* $cell]} {
        return lockup_$name
    }
    if {$name in {D SI SE}} {
        return flop_$name
    }
    return other_$name
}
set unconstrained {}
foreach vertex_pin [sta::endpoints] {
    set pin $vertex_pin
    set slack_max [get_property $pin slack_max]
    set slack_min [get_property $pin slack_min]
    set none_max [expr {$slack_max eq "INF" || ([string is double -strict $slack_max] && abs($slack_max) > 1e20)}]
    set none_min [expr {$slack_min eq "INF" || ([string is double -strict $slack_min] && abs($slack_min) > 1e20)}]
    if {$none_max && $none_min} {
        set class [endpoint_class $pin]
        dict incr classes $class
        dict lappend unconstrained $class [get_full_name $pin]
    }
}
set worst_hold {}
set worst_setup {}
foreach pin [sta::endpoints] {
    set class [endpoint_class $pin]
    foreach {side store} {min worst_hold max worst_setup} {
        set value [get_property $pin slack_$side]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            if {![dict exists [set $store] $class] || $value < [dict get [set $store] $class]} {
                dict set $store $class $value
            }
        }
    }
}
set total 0
dict for {class count} $classes {
    incr total $count
}
say "unconstrained_endpoints $total"
foreach class [lsort [dict keys $classes]] {
    set names [dict get $unconstrained $class]
    say "  class $class [llength $names]"
    foreach name [lsort -dictionary [lrange $names 0 199]] {
        say "    $name"
    }
}

# Tell whether a register is gated
# A register is gated when its clock pin is reached through an ICG cell.
proc gated {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return 0
    }
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Name the clock of a register
proc clock_of {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $pin] == 0} {
        return none
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        return none
    }
    return [join [lsort [lmap clock $clocks {get_name $clock}]] +]
}

# Level of a net that a tie cell drives, or an empty string
proc tied_level {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match TIELO* $cell]} {
                return 0
            }
            if {[string match TIEHI* $cell]} {
                return 1
            }
        }
    }
    return ""
}

# Output net of a gate that a metal-only change wires as a repeater, entered
# on pin free: every other input on a tie net, and the output following the
# free input (specification, Spare cells and metal-only changes). Otherwise
# NULL.
proc repeater_output {inst free} {
    set cell [[$inst getMaster] getName]
    if {[string match INVx* $cell]} {
        set output [$inst findITerm Y]
        return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    if {![regexp {^(NAND2|NOR2|XOR2|AOI21|OAI21)x} $cell -> kind]} {
        return NULL
    }
    set values {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq $free} {
            continue
        }
        set level [tied_level [$iterm getNet]]
        if {$level eq ""} {
            return NULL
        }
        dict set values $pin $level
    }
    set outputs {}
    foreach level {0 1} {
        dict set values $free $level
        set v $values
        switch $kind {
            NAND2 {lappend outputs [expr {!([dict get $v A] && [dict get $v B])}]}
            NOR2 {lappend outputs [expr {!([dict get $v A] || [dict get $v B])}]}
            XOR2 {lappend outputs [expr {[dict get $v A] != [dict get $v B]}]}
            AOI21 {lappend outputs [expr {!(([dict get $v A1] && [dict get $v A2]) || [dict get $v B])}]}
            OAI21 {lappend outputs [expr {!(([dict get $v A1] || [dict get $v A2]) && [dict get $v B])}]}
        }
    }
    if {[lindex $outputs 0] == [lindex $outputs 1]} {
        return NULL
    }
    set output [$inst findITerm Y]
    return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}

# Find the chain successors of a net
# Buffers (a single input A and output Y that is not a clock gate),
# inverters and the tied-gate repeaters of a metal-only change are followed;
# an SI pin, a lockup latch's D pin or an output port ends the search.
proc successors {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $cell]} {
                lappend found [list flop [$inst getName]]
            } elseif {$pin eq "D" && [string match DLL* $cell]} {
                lappend found [list lockup [$inst getName]]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $cell]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[set output [repeater_output $inst $pin]] ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $found
}

# Read the slack of one check at a pin, in ps, or none
proc pin_slack {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "INF" || ([string is double -strict $value] && abs($value) > 1e20)} {
        return none
    }
    if {![string is double -strict $value]} {
        error "scan_timing: cannot read slack '$value' at [get_full_name $pin]"
    }
    return [format %.1f $value]
}

# Trace each chain
set steps {}
set chains 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    incr chains
    set port [$bterm getName]
    set from [list port $port none 0]
    set net [$bterm getNet]
    set length 0
    while 1 {
        set next [successors $net]
        set chain_next [lsearch -all -inline -not -index 0 $next port]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $chain_next] == 0 && [llength $ports] == 1} {
            set to_port [lindex $ports 0 1]
            set pin [get_ports $to_port]
            lappend steps [list $port $length [lindex $from 0] [lindex $from 2] [lindex $from 3] \
                port none 0 [pin_slack $pin min] [pin_slack $pin max] [lindex $from 1] $to_port]
            break
        }
        if {[llength $chain_next] != 1} {
            error "scan_timing: chain from $port does not continue uniquely after [lindex $from 1]: $next"
        }
        lassign [lindex $chain_next 0] kind name
        set inst [$block findInst $name]
        set capture_pin [get_pins $name/[expr {$kind eq "flop" ? "SI" : "D"}]]
        set clock [clock_of $inst]
        set gate [gated $inst]
        lappend steps [list $port $length [lindex $from 0] [lindex $from 2] [lindex $from 3] \
            $kind $clock $gate [pin_slack $capture_pin min] [pin_slack $capture_pin max] [lindex $from 1] $name]
        incr length
        set from [list $kind $name $clock $gate]
        set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        if {$length > 5000} {
            error "scan_timing: chain from $port runs past 5000 elements"
        }
    }
}
say "worst slack by endpoint class (ps)"
foreach class [lsort [dict keys $worst_hold]] {
    set setup [expr {[dict exists $worst_setup $class] ? [format %.1f [dict get $worst_setup $class]] : "none"}]
    say [format "  endpoints %-14s hold %8.1f setup %8s" $class [dict get $worst_hold $class] $setup]
}
say "chains $chains"

# Class a step by the clocks of its ends and their gating
proc step_class {step} {
    lassign $step chain index from_kind from_clock from_gate to_kind to_clock to_gate
    if {$from_kind eq "port"} {
        return "scan_in to first element"
    }
    if {$to_kind eq "port"} {
        return "last element to scan_out"
    }
    set kinds [expr {$from_kind eq "lockup" || $to_kind eq "lockup" ? " via lockup" : ""}]
    if {$from_clock ne $to_clock} {
        return "$from_clock to $to_clock$kinds"
    }
    set gating [expr {$from_gate || $to_gate ? "gated" : "ungated"}]
    return "$from_clock to $to_clock, $gating$kinds"
}

# Take the worst hold and setup by class
set class_hold {}
set class_setup {}
set class_count {}
set class_worst {}
set untimed {}
foreach step $steps {
    set class [step_class $step]
    dict incr class_count $class
    set hold [lindex $step 8]
    set setup [lindex $step 9]
    if {$hold eq "none" || $setup eq "none"} {
        lappend untimed $step
    }
    if {$hold ne "none" && (![dict exists $class_hold $class] || $hold < [dict get $class_hold $class])} {
        dict set class_hold $class $hold
        dict set class_worst $class "[lindex $step 10] -> [lindex $step 11]"
    }
    if {$setup ne "none" && (![dict exists $class_setup $class] || $setup < [dict get $class_setup $class])} {
        dict set class_setup $class $setup
    }
}
say "steps [llength $steps]"
say [format "%-40s %6s %10s %10s  %s" class steps hold_ps setup_ps "worst hold step"]
foreach class [lsort [dict keys $class_count]] {
    set hold [expr {[dict exists $class_hold $class] ? [dict get $class_hold $class] : "none"}]
    set setup [expr {[dict exists $class_setup $class] ? [dict get $class_setup $class] : "none"}]
    set worst [expr {[dict exists $class_worst $class] ? [dict get $class_worst $class] : ""}]
    say [format "%-40s %6d %10s %10s  %s" $class [dict get $class_count $class] $hold $setup $worst]
}
say "untimed_steps [llength $untimed]"
foreach step [lrange $untimed 0 49] {
    say "  untimed [step_class $step]: [lindex $step 10] -> [lindex $step 11] (hold [lindex $step 8], setup [lindex $step 9])"
}

# List every step
say "# chain index from_kind from_clock from_gated to_kind to_clock to_gated hold_ps setup_ps from to"
foreach step $steps {
    say "step [join $step { }]"
}
close $out

# Fail where shift mode leaves a register unclocked or a step untimed
if {$mode eq "shift" && ([llength $unclocked] > 0 || [llength $untimed] > 0)} {
    puts "scan_timing: FAIL shift at $corner, [llength $unclocked] registers unclocked, [llength $untimed] chain steps untimed"
    exit 1
}
puts "scan_timing: $mode at $corner, [llength $unclocked] unclocked, $total unconstrained, [llength $steps] steps, [llength $untimed] untimed steps"
