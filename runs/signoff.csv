name,figure,value
oviedo_dss,bench_latency_cycles,14
oviedo_dss,bench_narrow_throughput_permille,119
oviedo_dss,bench_throughput_permille,1000
oviedo_dss,cell_area_um2,8039.41
oviedo_dss,core_area_um2,22291.2
oviedo_dss,die_area_um2,23121.5
oviedo_dss,excepted_endpoints,7538
oviedo_dss,exceptions,19
oviedo_dss,hold_slack_ns,0.002862
oviedo_dss,max_delays_ns,14.1663
oviedo_dss,period_ns,0.8333
oviedo_dss,power_mw,49.5996
oviedo_dss,setup_slack_ns,0.010278
oviedo_dss,synth_cells,57395
oviedo_dss,timed_endpoints,33142
oviedo_dss,wire_length_um,300294
oviedo_dss_eco,bench_latency_cycles,14
oviedo_dss_eco,bench_narrow_throughput_permille,119
oviedo_dss_eco,bench_throughput_permille,1000
oviedo_dss_eco,cell_area_um2,8039.41
oviedo_dss_eco,core_area_um2,22291.2
oviedo_dss_eco,die_area_um2,23121.5
oviedo_dss_eco,excepted_endpoints,8330
oviedo_dss_eco,exceptions,19
oviedo_dss_eco,hold_slack_ns,0.002865
oviedo_dss_eco,max_delays_ns,14.1663
oviedo_dss_eco,period_ns,0.8333
oviedo_dss_eco,power_mw,49.6011
oviedo_dss_eco,setup_slack_ns,0.010249
oviedo_dss_eco,synth_cells,57598
oviedo_dss_eco,timed_endpoints,33142
oviedo_dss_eco,wire_length_um,301854
oviedo_dss_repair,bench_latency_cycles,14
oviedo_dss_repair,bench_narrow_throughput_permille,119
oviedo_dss_repair,bench_throughput_permille,1000
oviedo_dss_repair,cell_area_um2,8173.48
oviedo_dss_repair,core_area_um2,22291.2
oviedo_dss_repair,die_area_um2,23121.5
oviedo_dss_repair,excepted_endpoints,8559
oviedo_dss_repair,exceptions,19
oviedo_dss_repair,hold_slack_ns,0.003043
oviedo_dss_repair,max_delays_ns,14.1663
oviedo_dss_repair,period_ns,0.8333
oviedo_dss_repair,power_mw,49.6718
oviedo_dss_repair,setup_slack_ns,0.00988
oviedo_dss_repair,synth_cells,57787
oviedo_dss_repair,timed_endpoints,34265
oviedo_dss_repair,wire_length_um,301574
