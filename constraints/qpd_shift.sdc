# Scan shift mode

# Both clocks come from the tester in step
# They share one waveform at 100 MHz, so the paths between them are timed as
# synchronous ones and the lockup latches are checked.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# The tester holds scan_mode at 1 for the whole test. The logic does not read
# it, so the case analysis only states the tester's setting.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free. Every clock gate takes its test enable from scan_en,
# and with SE held at 1 the timer drops the rising CLK to GCLK arc of the
# kit's ICG cells, which leaves every gated flop and the lockup latches behind
# the gates without a clock in this mode. Free, it keeps those arcs, so every
# flop and lockup latch of every chain is clocked here. The tester switches
# scan_en between shift and capture, so its paths to the SE pins of the flops
# and gates are timed against the scan port budget below. The timer then times
# each flop's SI path (shift) and its D path (capture at the tester's rate).

# Functional data pins of the flops by clock
set data_pins {clk {} cfg_clk {}}
foreach clock {clk cfg_clk} {
    foreach register [all_registers -clock $clock -cells] {
        set pin [get_pins -quiet [get_full_name $register]/D]
        if {[llength $pin] > 0} {
            dict lappend data_pins $clock $pin
        }
    }
}

# Drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, because their views are typical only
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports, the scan enable among them
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester but timed with their functional budgets
set pixel_in [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof}]
set_input_delay {*}$outside -max 365 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 365 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]
set depth_out [get_ports {dep_valid dep_data[*] dep_sof dep_eol dep_eof}]
set_input_delay {*}$outside -max 455 [get_ports dep_ready]
set_input_delay {*}$outside -min 0 [get_ports dep_ready]
set_output_delay {*}$outside -max 455 $depth_out
set_output_delay {*}$outside -min 0 $depth_out
set outside [at_mean_arrival cfg_clk]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 2250 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 2250 $register_out
set_output_delay {*}$outside -min 0 $register_out

# Functional paths between the clocks
# The D paths between clk and cfg_clk are the design's crossings: each ends in
# a two-flop synchronizer or in the configuration transfer register, and the
# functional mode times them as asynchronous (a bound, no hold). In shift
# mode they carry data only in a capture cycle. Patterns capture one clock at
# a time or mask the flops at these ends, which the integration notes list
# (Scan), so their hold checks are cut here as in the functional mode and
# their setup stays timed. The chains' own steps
# between the clocks, from a lockup latch to the SI pin of the next flop, are
# not D pins and keep their hold checks.
set_false_path -hold -from [get_clocks clk] -to [dict get $data_pins cfg_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks cfg_clk] -to [dict get $data_pins clk]

# Resets
# rst_n is asynchronous and reaches only the clear pins of its synchronizer.
# Bound the wire as in the functional mode.
set_max_delay -ignore_clock_latency 450 -from [get_ports rst_n]
# The synchronizer releases on its own clock, so removal needs no check.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous too. Bound it as in the functional mode.
set_max_delay -ignore_clock_latency 2500 -from [get_ports cfg_rst_n]
# Its synchronizer releases on cfg_clk, so removal needs no check.
set_false_path -hold -from [get_ports cfg_rst_n]
