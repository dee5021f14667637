# Functional mode

# Main clock and register-port clock
create_clock -name clk -period 909 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test inputs in their functional state, as the tester leaves them
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads
# A timing view leaves the driver to the parent's netlist, so that its arcs
# do not count the driving cell twice.
set_load 4 [all_outputs]
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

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

# Pixel interface
set pixel_in [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof}]
set_input_delay {*}$outside -max 365 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 365 [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# Depth interface
set depth_out [get_ports {dep_valid dep_data[*] dep_sof dep_eol dep_eof}]
set_input_delay {*}$outside -max 455 [get_ports dep_ready]
set_input_delay {*}$outside -min 0 [get_ports dep_ready]
set_output_delay {*}$outside -max 455 $depth_out
set_output_delay {*}$outside -min 0 $depth_out

# Scan ports
# The last flop of each chain is a functional flop, so scan_out switches in
# this mode too. Both scan ports get the depth port's budget here.
set_input_delay {*}$outside -max 455 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Register port
set outside [at_mean_arrival cfg_clk]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 2250 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 2250 $register_out
set_output_delay {*}$outside -min 0 $register_out

# Resets
# rst_n is asynchronous and reaches only the clear pins of its synchronizer.
# Bound the wire to half a clk period.
set_max_delay -ignore_clock_latency 450 -from [get_ports rst_n]
# The synchronizer releases on its own clock, so removal needs no check.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous too. Bound it to half a cfg_clk period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports cfg_rst_n]
# Its synchronizer releases on cfg_clk, so removal needs no check.
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between clk and cfg_clk
# The clocks are asynchronous, and every crossing ends in a synchronizer or in
# the configuration transfer register, whose handshake waits two synchronizer
# stages. Bound each path to one clk period, so that a bus has settled before
# its handshake arrives.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Bound the crossings into clk like those out of it.
set_max_delay -ignore_clock_latency 909 -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning in this direction either.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
