name,figure,value
blencathra_eq,bench_cycles_per_chip,15.97
blencathra_eq,bench_stream2_latency_chips,45.19
blencathra_eq,cell_area_um2,1.13389e+06
blencathra_eq,core_area_um2,4.50337e+06
blencathra_eq,die_area_um2,4.63492e+06
blencathra_eq,excepted_endpoints,9630
blencathra_eq,exceptions,22
blencathra_eq,hold_slack_ns,0.098987
blencathra_eq,max_delays_ns,53.333
blencathra_eq,period_ns,13.333
blencathra_eq,power_mw,183.618
blencathra_eq,setup_slack_ns,-0.509994
blencathra_eq,synth_cells,88323
blencathra_eq,timed_endpoints,83460
blencathra_eq,wire_length_um,5.57014e+06
blencathra_eq_eco,bench_cycles_per_chip,15.97
blencathra_eq_eco,bench_stream2_latency_chips,45.19
blencathra_eq_eco,cell_area_um2,1.13399e+06
blencathra_eq_eco,core_area_um2,4.50337e+06
blencathra_eq_eco,die_area_um2,4.63492e+06
blencathra_eq_eco,excepted_endpoints,9630
blencathra_eq_eco,exceptions,22
blencathra_eq_eco,hold_slack_ns,0.098606
blencathra_eq_eco,max_delays_ns,53.333
blencathra_eq_eco,period_ns,13.333
blencathra_eq_eco,power_mw,183.627
blencathra_eq_eco,setup_slack_ns,-0.507086
blencathra_eq_eco,synth_cells,88323
blencathra_eq_eco,timed_endpoints,83460
blencathra_eq_eco,wire_length_um,5.57366e+06
