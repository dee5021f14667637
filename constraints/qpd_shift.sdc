# Scan shift mode

# Both clocks come from the tester in step
# They share one waveform at 100 MHz, so the paths between them are timed as
# synchronous ones and the lockup latches are checked.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test inputs in shift, which opens every clock gate
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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

# Scan ports
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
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
# Every scan flop takes SI while scan_en is 1, so the D paths that cross
# between clk and cfg_clk carry nothing in this mode. Their hold checks are
# cut, and the chains' own crossings, from SI to SI through the lockup
# latches, keep theirs.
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
