name,figure,value
wcb_slice,bench_cycles,6547
wcb_slice,bench_drain_gbyte_s,32
wcb_slice,bench_ingress_beats_per_cycle,1
wcb_slice,cell_area_um2,6624.07
wcb_slice,core_area_um2,16485.4
wcb_slice,die_area_um2,16775.2
wcb_slice,excepted_endpoints,0
wcb_slice,exceptions,2
wcb_slice,hold_slack_ns,0.001768
wcb_slice,period_ns,1
wcb_slice,power_mw,84.1907
wcb_slice,setup_slack_ns,0.011716
wcb_slice,synth_cells,30074
wcb_slice,timed_endpoints,39140
wcb_slice,wire_length_um,462885
wcb_top,bench_cycles,6547
wcb_top,bench_drain_gbyte_s,32
wcb_top,bench_ingress_beats_per_cycle,1
wcb_top,cell_area_um2,7842.54
wcb_top,core_area_um2,187088
wcb_top,die_area_um2,188012
wcb_top,excepted_endpoints,80
wcb_top,exceptions,6
wcb_top,hold_slack_ns,-0.000861
wcb_top,max_delays_ns,0.5
wcb_top,period_ns,1
wcb_top,power_mw,699.456
wcb_top,setup_slack_ns,-0.083867
wcb_top,synth_cells,24972
wcb_top,timed_endpoints,58220
wcb_top,wire_length_um,1.05893e+06
