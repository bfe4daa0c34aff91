name,figure,value
blencathra_eq,bench_cycles_per_chip,15.97
blencathra_eq,bench_stream2_latency_chips,45.19
blencathra_eq,cell_area_um2,1.15799e+06
blencathra_eq,core_area_um2,4.50337e+06
blencathra_eq,die_area_um2,4.63492e+06
blencathra_eq,excepted_endpoints,9770
blencathra_eq,exceptions,22
blencathra_eq,hold_slack_ns,0.031229
blencathra_eq,max_delays_ns,53.333
blencathra_eq,period_ns,13.333
blencathra_eq,power_mw,182.438
blencathra_eq,setup_slack_ns,-0.431541
blencathra_eq,synth_cells,90399
blencathra_eq,timed_endpoints,84867
blencathra_eq,wire_length_um,5.65185e+06
blencathra_eq_eco,bench_cycles_per_chip,15.97
blencathra_eq_eco,bench_stream2_latency_chips,45.19
blencathra_eq_eco,cell_area_um2,1.15956e+06
blencathra_eq_eco,core_area_um2,4.50337e+06
blencathra_eq_eco,die_area_um2,4.63492e+06
blencathra_eq_eco,excepted_endpoints,9770
blencathra_eq_eco,exceptions,22
blencathra_eq_eco,hold_slack_ns,0.098194
blencathra_eq_eco,max_delays_ns,53.333
blencathra_eq_eco,period_ns,13.333
blencathra_eq_eco,power_mw,182.472
blencathra_eq_eco,setup_slack_ns,-2.28049
blencathra_eq_eco,synth_cells,90399
blencathra_eq_eco,timed_endpoints,84867
blencathra_eq_eco,wire_length_um,5.6672e+06
