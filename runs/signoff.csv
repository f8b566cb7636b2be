name,figure,value
oviedo_dss,bench_latency_cycles,14
oviedo_dss,bench_narrow_throughput_permille,119
oviedo_dss,bench_throughput_permille,1000
oviedo_dss,cell_area_um2,9011.17
oviedo_dss,core_area_um2,23786.8
oviedo_dss,die_area_um2,24644.2
oviedo_dss,excepted_endpoints,1182
oviedo_dss,exceptions,20
oviedo_dss,hold_slack_ns,-0.00323
oviedo_dss,max_delays_ns,14.1663
oviedo_dss,period_ns,0.8333
oviedo_dss,power_mw,51.2807
oviedo_dss,setup_slack_ns,0.002437
oviedo_dss,synth_cells,68764
oviedo_dss,timed_endpoints,23676
oviedo_dss,wire_length_um,313727
