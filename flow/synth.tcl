# Synthesis

yosys -import
source [file dirname [info script]]/settings.tcl

set build $::env(BUILD_DIR)
set lanes $::env(LANES)
set period 909
set slow_libs [cell_libs SS L]

# Read the kit cells and the macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -ignore_miss_dir $lib
}

# Elaborate the RTL with the lane count
puts "synth: LANES=$lanes, [llength $::env(RTL_FILES)] source files"
read_slang --top qpd_top -G LANES=$lanes --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top qpd_top

# Build flat generic logic
# Booth multipliers and Kogge-Stone carry trees keep the lane and cost-array
# stages inside the period. The kit's adder cells are left out of mapping,
# because ABC builds faster carry logic from plain gates at the slow corner.
synth -top qpd_top -flatten -booth -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the signal that it drives
yosys rename -wire

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $slow_libs end] {*}$dont_use_args
opt
setundef -zero

# Merge the mapping libraries into one file
# Yosys drops the INVBUF cells when it merges several Liberty files for ABC,
# and ABC then crashes for want of an inverter, so ABC gets a single file.
set merged $build/cells_ss_lvt.lib
set output [open $merged w]
foreach lib $slow_libs {
    set input [open $lib rb]
    if {[file extension $lib] eq ".gz"} {
        zlib push gunzip $input
    }
    fconfigure $input -translation auto
    set text [read $input]
    close $input
    set first [string first "\n  cell (" $text]
    set last [string last "\}" $text]
    if {$lib eq [lindex $slow_libs 0]} {
        puts -nonewline $output [string range $text 0 $first]
    }
    puts -nonewline $output [string range $text [expr {$first + 1}] [expr {$last - 1}]]
}
puts $output "\}"
close $output

# Map the logic for delay at the slow corner
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set script $build/abc.script
set channel [open $script w]
puts $channel "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $channel
abc -D $period -constr $constraints -script $script -liberty $merged {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write the netlist
set liberty_args [list -liberty $merged]
foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -o $build/1_synth.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
