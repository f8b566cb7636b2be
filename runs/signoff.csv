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
