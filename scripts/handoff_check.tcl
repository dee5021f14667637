# Hand-off constraints against the project's

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source $root/flow/settings.tcl
set modes {func shift}
set corners {ss tt ff}
set limit 0.5
set groups {
    pixel {pix_*}
    depth {dep_*}
    register {reg_*}
    scan {scan_in* scan_out* scan_en}
}

# Classes of slack untimed with both sets of constraints
# Each class names its ports, modes and sides, a fact of the netlist or the
# constraints that every member must show, and its reason. A slack that is
# untimed with both sets and fits no class fails the check.
set classes {
    unread {
        ports {reg_addr[0] reg_addr[1] scan_mode}
        modes {func shift}
        sides {setup hold}
        fact unconnected
        reason "Unread inputs with no connection in the netlist. The register port ignores bits 1:0 of its byte address, and the logic does not read scan_mode."
    }
    constant {
        ports {scan_en}
        modes {func}
        sides {setup hold}
        fact constant
        reason "set_case_analysis holds scan_en at 0 in func mode, as the tester leaves it, so its arcs are disabled."
    }
    reset_hold {
        ports {rst_n cfg_rst_n}
        modes {func shift}
        sides {hold}
        fact setup_timed
        reason "Hold is cut from both resets, because each synchronizer releases its reset on its own clock. The setup side keeps its set_max_delay bound."
    }
}

foreach name {HANDOFF_DIR CHECK_DIR THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "handoff-check: $name is not set"
        exit 1
    }
}
set handoff $::env(HANDOFF_DIR)
set check_dir $::env(CHECK_DIR)

# Slack in ps, or none where nothing is timed
proc slack_value {text} {
    if {$text eq "INF" || ([string is double -strict $text] && $text > 1e20)} {
        return none
    }
    if {![string is double -strict $text] || $text < -1e20} {
        error "handoff-check: cannot read slack '$text'"
    }
    return [format %.4f $text]
}

# Lower of two slacks, either of them none
proc lower {first second} {
    if {$first eq "none"} {
        return $second
    }
    if {$second eq "none"} {
        return $first
    }
    return [expr {min($first, $second)}]
}

# Worst setup and hold slack of the paths that the options select
proc worst_slacks {args} {
    set worst {}
    foreach side {max min} {
        set slack none
        foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1] {
            set slack [lower $slack [slack_value [get_property $path slack]]]
        }
        lappend worst $slack
    }
    return $worst
}

# Time one mode at one corner
# A session of its own loads one corner alone, because with several corners
# loaded the reference arrivals of the project's constraints mix.
if {[info exists ::env(CHECK_SOURCE)]} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set source $::env(CHECK_SOURCE)
    set_thread_count $::env(THREADS)

    # Load the hand-off netlist and parasitics
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_libraries $corner
    read_verilog $handoff/6_final.v
    link_design qpd_top
    read_spef $handoff/6_final.spef

    # Read the constraints
    if {$source eq "project"} {
        set ::clock_tree_built 1
        read_sdc $root/constraints/qpd_$mode.sdc
        set_propagated_clock [all_clocks]
    } else {
        read_sdc $handoff/qpd_${mode}_$corner.sdc
    }
    puts "handoff-check: $mode at $corner, $source constraints read"

    # Take the worst slack of each clock, port group and port
    set lines {}
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    foreach clock [lsort $clocks] {
        lappend lines [list clock $clock {*}[worst_slacks -to [get_clocks $clock]]]
    }

    # Take each port's slack from its paths
    # The pin slack of an unread input counts its input delay against a
    # required time of zero, so the paths are asked for instead. The clock
    # ports are left to the clock rows.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach object [get_property $clock sources] {
            lappend clock_ports [get_full_name $object]
        }
    }
    set ports {}
    foreach object [all_inputs] {
        lappend ports [get_full_name $object] -from
    }
    foreach object [all_outputs] {
        lappend ports [get_full_name $object] -to
    }
    set port_slacks {}
    set port_facts {}
    foreach {port direction} $ports {
        if {$port in $clock_ports} {
            continue
        }
        dict set port_slacks $port [worst_slacks $direction [get_ports $port]]

        # Count the path ends that the port reaches, and read its case value
        set object [get_ports $port]
        if {$direction eq "-from"} {
            set reach [llength [get_fanout -from $object -endpoints_only -flat -trace_arcs all]]
        } else {
            set reach [llength [get_fanin -to $object -startpoints_only -flat -trace_arcs all]]
        }
        dict set port_facts $port [list $reach [sta::pin_case_logic_value [sta::get_port_pin $object]]]
    }
    set port_slacks [dict create {*}[lsort -stride 2 -index 0 $port_slacks]]
    foreach {group patterns} $groups {
        set setup none
        set hold none
        set members 0
        dict for {port slacks} $port_slacks {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set setup [lower $setup [lindex $slacks 0]]
                    set hold [lower $hold [lindex $slacks 1]]
                    incr members
                    break
                }
            }
        }
        if {$members == 0} {
            error "handoff-check: no port in group $group"
        }
        lappend lines [list group $group $setup $hold]
    }
    dict for {port slacks} $port_slacks {
        lappend lines [list port $port {*}$slacks {*}[dict get $port_facts $port]]
    }

    # Write the figures
    set file [open $::env(CHECK_FIGURES) w]
    foreach line $lines {
        puts $file [join $line " "]
    }
    puts $file end
    close $file
    puts "handoff-check: [llength $lines] figures written to $::env(CHECK_FIGURES)"
    exit 0
}

# Check the class table
dict for {class rule} $classes {
    foreach key {ports modes sides fact reason} {
        if {![dict exists $rule $key] || [string trim [dict get $rule $key]] eq ""} {
            puts stderr "handoff-check: class $class has no $key"
            exit 1
        }
    }
    if {[dict get $rule fact] ni {unconnected constant setup_timed}} {
        puts stderr "handoff-check: class $class has an unknown fact [dict get $rule fact]"
        exit 1
    }
}

# Check the files against the manifest
file mkdir $check_dir
set manifest $handoff/MANIFEST
if {![file readable $manifest]} {
    puts stderr "handoff-check: cannot read $manifest"
    exit 1
}
set file [open $manifest]
set hashes {}
foreach line [split [read $file] \n] {
    if {[regexp {^([0-9a-f]{64})  (\S+)$} $line -> hash name]} {
        dict set hashes $name $hash
    }
}
close $file
set inputs {6_final.v 6_final.spef}
foreach mode $modes {
    foreach corner $corners {
        lappend inputs qpd_${mode}_$corner.sdc
    }
}
foreach name $inputs {
    if {![dict exists $hashes $name]} {
        puts stderr "handoff-check: $name is not in $manifest"
        exit 1
    }
}

# Hash every file that the manifest lists
dict for {name expected} $hashes {
    if {![file readable $handoff/$name]} {
        puts stderr "handoff-check: cannot read $handoff/$name"
        exit 1
    }
    set hash [lindex [exec sha256sum $handoff/$name] 0]
    if {$hash ne $expected} {
        puts stderr "handoff-check: $handoff/$name differs from its hash in the manifest"
        exit 1
    }
}
puts "handoff-check: [dict size $hashes] files of $handoff match the manifest"

# Time every mode and corner with both sets of constraints
set figures {}
set facts {}
foreach mode $modes {
    foreach corner $corners {
        foreach source {project handoff} {
            set stem $check_dir/${mode}_${corner}_$source
            file delete $stem.txt
            set ::env(CHECK_MODE) $mode
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_SOURCE) $source
            set ::env(CHECK_FIGURES) $stem.txt
            puts "handoff-check: timing $mode at [string toupper $corner] with the $source constraints"
            set started [clock seconds]
            if {[catch {exec openroad -no_init -no_splash -exit $script >& $stem.log} message]} {
                puts stderr [exec tail -20 $stem.log]
                puts stderr "handoff-check: $mode at $corner with the $source constraints failed, see $stem.log"
                exit 1
            }
            set file [open $stem.log]
            set errors [regexp -all -line {^(\[ERROR|Error)} [read $file]]
            close $file
            if {$errors > 0} {
                puts stderr "handoff-check: $stem.log reports $errors errors"
                exit 1
            }
            if {![file readable $stem.txt]} {
                puts stderr "handoff-check: no figures in $stem.txt"
                exit 1
            }

            # Read the figures back
            set file [open $stem.txt]
            set lines [split [string trimright [read $file] \n] \n]
            close $file
            if {[lindex $lines end] ne "end"} {
                puts stderr "handoff-check: $stem.txt ends early"
                exit 1
            }
            set values {}
            set port_facts {}
            foreach line [lrange $lines 0 end-1] {
                set kind [lindex $line 0]
                set size [expr {$kind eq "port" ? 6 : 4}]
                if {[llength $line] != $size || $kind ni {clock group port}} {
                    puts stderr "handoff-check: cannot parse '$line' in $stem.txt"
                    exit 1
                }
                lassign $line kind name setup hold reach value
                foreach slack [list $setup $hold] {
                    if {$slack ne "none" && ![string is double -strict $slack]} {
                        puts stderr "handoff-check: cannot parse '$line' in $stem.txt"
                        exit 1
                    }
                }
                if {$kind eq "port" && (![string is digit -strict $reach] || $value ni {0 1 X})} {
                    puts stderr "handoff-check: cannot parse '$line' in $stem.txt"
                    exit 1
                }
                dict set values "$kind $name" [list $setup $hold]
                if {$kind eq "port"} {
                    dict set port_facts $name [list $reach $value]
                }
            }
            dict set figures $mode $corner $source $values
            dict set facts $mode $corner $source $port_facts
            puts "handoff-check: [dict size $values] figures in [expr {[clock seconds] - $started}] s"
        }
    }
}

# Difference of two slacks, inf where only one is timed
proc difference {project handoff} {
    if {$project eq "none" && $handoff eq "none"} {
        return 0.0
    }
    if {$project eq "none" || $handoff eq "none"} {
        return inf
    }
    return [expr {$handoff - $project}]
}

# Format a slack or a difference
proc show {value} {
    if {$value eq "none" || $value eq "inf"} {
        return $value
    }
    set text [format %.3f $value]
    if {$text eq "-0.000"} {
        return 0.000
    }
    return $text
}

# Class of a port slack untimed with both sets, or none
proc untimed_class {mode name side reach value setup_timed} {
    global classes
    dict for {class rule} $classes {
        if {$name ni [dict get $rule ports] || $mode ni [dict get $rule modes] || $side ni [dict get $rule sides]} {
            continue
        }
        switch [dict get $rule fact] {
            unconnected {
                set fits [expr {$reach == 0}]
            }
            constant {
                set fits [expr {$value in {0 1}}]
            }
            setup_timed {
                set fits $setup_timed
            }
        }
        if {$fits} {
            return $class
        }
    }
    return none
}

# Compare the slacks and print the table
set failures {}
set largest 0.0
set untimed 0
set untimed_counts {}
set untimed_items {}
set row "%-5s %-6s %-15s %10s %10s %8s %10s %10s %8s"
puts ""
puts "Worst slack in ps with the project's constraints and with the hand-off file"
puts [format $row Mode Corner Item "Setup" "Hand-off" Diff "Hold" "Hand-off" Diff]
foreach mode $modes {
    foreach corner $corners {
        set project [dict get $figures $mode $corner project]
        set given [dict get $figures $mode $corner handoff]
        foreach item [dict keys $given] {
            if {![dict exists $project $item]} {
                lappend failures "$mode $corner: $item only in the hand-off file's timing"
            }
        }
        set project_facts [dict get $facts $mode $corner project]
        set given_facts [dict get $facts $mode $corner handoff]
        set port_worst {0.0 - 0.0 -}
        set port_count 0
        dict for {item project_slacks} $project {
            if {![dict exists $given $item]} {
                lappend failures "$mode $corner: $item missing in the hand-off file's timing"
                continue
            }
            set given_slacks [dict get $given $item]
            set cells {}
            foreach side {0 1} name {setup hold} {
                set before [lindex $project_slacks $side]
                set after [lindex $given_slacks $side]
                set delta [difference $before $after]
                lappend cells [show $before] [show $after] [show $delta]
                if {$delta eq "inf" || abs($delta) >= $limit} {
                    lappend failures "$mode $corner: $item $name slack [show $before] ps, hand-off [show $after] ps"
                }
                if {$delta ne "inf"} {
                    set largest [expr {max($largest, abs($delta))}]
                }
                if {$before eq "none" && $after eq "none"} {
                    incr untimed
                    set class none
                    if {[lindex $item 0] eq "port"} {
                        set port [lindex $item 1]
                        lassign [dict get $project_facts $port] reach value
                        if {[dict get $given_facts $port] ne [list $reach $value]} {
                            lappend failures "$mode $corner: $port has path ends and case value {$reach $value} with the project's constraints, {[dict get $given_facts $port]} with the hand-off file"
                        }
                        set setup_timed [expr {[lindex $project_slacks 0] ne "none" && [lindex $given_slacks 0] ne "none"}]
                        set class [untimed_class $mode $port $name $reach $value $setup_timed]
                    }
                    if {$class eq "none"} {
                        lappend failures "$mode $corner: $item $name untimed with both sets of constraints and in no class"
                    }
                    dict incr untimed_counts [list $mode $class $name]
                    dict lappend untimed_items [list $mode $class] [lindex $item 1]
                }
                if {[lindex $item 0] eq "port"} {
                    if {$delta eq "inf" || abs($delta) >= abs([lindex $port_worst [expr {2 * $side}]])} {
                        lset port_worst [expr {2 * $side}] $delta
                        lset port_worst [expr {2 * $side + 1}] [lindex $item 1]
                    }
                }
            }
            if {[lindex $item 0] eq "port"} {
                incr port_count
                continue
            }
            puts [format $row $mode [string toupper $corner] $item {*}$cells]
        }
        lassign $port_worst setup_delta setup_port hold_delta hold_port
        puts [format "%-5s %-6s %-15s largest setup difference %s ps (%s), hold %s ps (%s)" $mode [string toupper $corner] \
            "$port_count ports" [show $setup_delta] $setup_port [show $hold_delta] $hold_port]
    }
}
puts ""

# Print the untimed slacks by class
set row "%-5s %-11s %6s %6s  %s"
puts "Slacks untimed with both sets of constraints, by class, counted over SS, TT and FF"
puts [format $row Mode Class Setup Hold Ports]
foreach mode $modes {
    foreach class [concat [dict keys $classes] none] {
        if {![dict exists $untimed_items [list $mode $class]]} {
            continue
        }
        set counts {}
        foreach side {setup hold} {
            set key [list $mode $class $side]
            lappend counts [expr {[dict exists $untimed_counts $key] ? [dict get $untimed_counts $key] : 0}]
        }
        set items [lsort -dictionary -unique [dict get $untimed_items [list $mode $class]]]
        puts [format $row $mode $class {*}$counts [join $items]]
    }
}
puts ""
dict for {class rule} $classes {
    puts "$class: [dict get $rule reason]"
}
if {[llength [dict filter $untimed_items key {* none}]] > 0} {
    puts "none: no class and no reason, so each of these slacks fails the check"
}
puts ""

# Report the verdict
puts "handoff-check: $untimed slacks are untimed with both sets of constraints"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "handoff-check: $failure"
    }
    puts "handoff-check: FAIL, [llength $failures] findings listed above"
    exit 1
}
puts "handoff-check: PASS, every timed slack within [format %.3f $largest] ps of the project's constraints (limit $limit ps)"
