# Scan replacement

source [file dirname [info script]]/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin in place
# ASAP7 scan flops have only QN, like the flops that synthesis maps to, so
# D, CLK and QN keep their nets. SE goes to scan_en, and SI loops back to the
# flop's own QN until the chains are stitched.
set replaced {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    if {![dict exists $nets QN]} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$twin findITerm QN] connect $output
        dict set nets QN $output
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect [dict get $nets QN]
    dict incr replaced $master
}
global_connect

# Count what stays out of the chains
set kept {}
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
        incr gates
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            error "scan: clock gate [$inst getName] has its SE off scan_en"
        }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $name]} {
        dict lappend kept $name [$inst getName]
    }
}

# Report
dict for {master count} $replaced {
    puts "scan: $count $master replaced by [dict get $scan_twin $master]"
}
puts "scan: $gates clock gates, every SE on scan_en"
dict for {master names} $kept {
    puts "scan: [llength $names] $master left out: [join $names {, }]"
    if {![string match DFFASRHQN* $master]} {
        error "scan: $master has no scan twin"
    }
}
write_db $build/2_3_scan.odb
