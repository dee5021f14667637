# Stand-alone constraints of one mode

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(HANDOFF_SDC)
set_thread_count $::env(THREADS)

# Load the final layout at one corner alone
# A pin's arrival properties take the extreme over every loaded corner, so a
# second corner would leak into the numbers. The one SPEF serves every corner,
# as in sign-off, because the kit has one set of extraction rules.
read_db $build/6_final.odb
read_libraries $corner
read_spef $build/6_final.spef
set ::clock_tree_built 1
set source_sdc constraints/qpd_$mode.sdc
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Dump the constraints as plain commands
set dump $output.dump
write_sdc -no_timestamp -digits 4 $dump

# Measure the reference pins
# The project's port delays count from the clock arrival at one register near
# each clock's mean. That register's early and late arrival at this corner go
# into the delays as numbers, so that the file needs neither the layout nor the
# helper that picked the register. The register can differ between corners.
set references {}
set file [open $dump]
set lines [split [read $file] \n]
close $file
foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
        dict set references $pin $clock
    }
}
set arrivals {}
dict for {pin clock} $references {
    set object [get_pins $pin]
    set early [get_property $object arrival_min_rise]
    set late [get_property $object arrival_max_rise]
    dict set arrivals $pin [list $early $late]
    puts [format "handoff: %s at %s, early %.1f ps, late %.1f ps at %s" $clock $pin $early $late [string toupper $corner]]
}

# Resolve the port delays
# OpenSTA takes the reference pin's arrival on the side of the check, late for
# -max and early for -min, for outputs as well as inputs. An input delay adds
# it, and an output delay, which sets the required time, subtracts it.
set resolved {}
set count 0
foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> kind delay options pin ports]} {
        lappend resolved $line
        continue
    }
    lassign [dict get $arrivals $pin] early late
    if {[regexp {(^| )-max( |$)} $options]} {
        set side max
    } elseif {[regexp {(^| )-min( |$)} $options]} {
        set side min
    } else {
        error "handoff: delay without -min or -max: $line"
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$kind eq "input"} {
        set value [expr {$delay + $arrival}]
    } else {
        set value [expr {$delay - $arrival}]
    }
    lappend resolved [format "set_%s_delay %.4f %s %s" $kind $value $options $ports]
    incr count
}
puts "handoff: $count port delays resolved"

# Write the stand-alone file
set out [open $output w]
set corner_name [string toupper $corner]
puts $out "# qpd_top $mode mode at $corner_name, stand-alone"
puts $out "# Written by flow/handoff_sdc.tcl from $source_sdc on $build/6_final.odb and its SPEF,"
puts $out "# with the $corner_name libraries alone. Times in ps, capacitances in fF."
puts $out "# The port delays hold the mean clock arrival at the registers at $corner_name as numbers,"
puts $out "# so this file times the block at $corner_name only:"
dict for {pin times} $arrivals {
    lassign $times early late
    puts $out [format "#   %s at %s, early %.1f ps, late %.1f ps" [dict get $references $pin] $pin $early $late]
}
foreach line $resolved {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    puts $out $line
}
close $out
file delete $dump
puts "handoff: $output written"
