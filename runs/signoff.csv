name,figure,value
urchin_otx,bench_latency_cycles,2085
urchin_otx,bench_symbol_cycles,1024
urchin_otx,cell_area_um2,759238
urchin_otx,core_area_um2,4.42996e+06
urchin_otx,die_area_um2,4.52062e+06
urchin_otx,excepted_endpoints,5790
urchin_otx,exceptions,20
urchin_otx,hold_slack_ns,0.049269
urchin_otx,max_delays_ns,13.333
urchin_otx,period_ns,13.333
urchin_otx,power_mw,149.316
urchin_otx,setup_slack_ns,-0.378065
urchin_otx,synth_cells,55075
urchin_otx,timed_endpoints,52731
urchin_otx,wire_length_um,3.13586e+06
urchin_otx_eco,bench_latency_cycles,2085
urchin_otx_eco,bench_symbol_cycles,1024
urchin_otx_eco,cell_area_um2,761345
urchin_otx_eco,core_area_um2,4.42996e+06
urchin_otx_eco,die_area_um2,4.52062e+06
urchin_otx_eco,excepted_endpoints,5798
urchin_otx_eco,exceptions,20
urchin_otx_eco,hold_slack_ns,0.049497
urchin_otx_eco,max_delays_ns,13.333
urchin_otx_eco,period_ns,13.333
urchin_otx_eco,power_mw,149.547
urchin_otx_eco,setup_slack_ns,-1.02259
urchin_otx_eco,synth_cells,55324
urchin_otx_eco,timed_endpoints,52755
urchin_otx_eco,wire_length_um,3.15893e+06
