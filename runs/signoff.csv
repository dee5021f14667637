name,figure,value
qpd,bench_clocks_per_point,4
qpd,bench_window_end_ns,14083.6
qpd,bench_window_start_ns,155
qpd,cell_area_um2,12665.3
qpd,core_area_um2,36776.1
qpd,die_area_um2,38476.2
qpd,excepted_endpoints,522
qpd,exceptions,16
qpd,hold_slack_ns,0.008656
qpd,max_delays_ns,3.859
qpd,period_ns,0.909
qpd,power_mw,82.8525
qpd,setup_slack_ns,0.037597
qpd,synth_cells,79453
qpd,timed_endpoints,78906
qpd,wire_length_um,487238
