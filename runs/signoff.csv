name,figure,value
trc_port,bench_egress_flits_per_kcycle,1000
trc_port,bench_port_flits_per_kcycle,500
trc_port,cell_area_um2,3831.04
trc_port,core_area_um2,6042.68
trc_port,die_area_um2,6387.13
trc_port,excepted_endpoints,2494
trc_port,exceptions,42
trc_port,hold_slack_ns,0.003941
trc_port,max_delays_ns,15
trc_port,period_ns,1
trc_port,power_mw,7.58237
trc_port,setup_slack_ns,0.005343
trc_port,synth_cells,23224
trc_port,timed_endpoints,31330
trc_port,wire_length_um,130113
trc_top,bench_egress_flits_per_kcycle,1000
trc_top,bench_port_flits_per_kcycle,500
trc_top,cell_area_um2,4028.22
trc_top,core_area_um2,69952.2
trc_top,die_area_um2,72429.2
trc_top,excepted_endpoints,2878
trc_top,exceptions,83
trc_top,hold_slack_ns,0.006031
trc_top,max_delays_ns,17.509
trc_top,period_ns,1
trc_top,power_mw,130.399
trc_top,setup_slack_ns,0.006934
trc_top,synth_cells,17920
trc_top,timed_endpoints,35920
trc_top,wire_length_um,469273
