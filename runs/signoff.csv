name,figure,value
utr,bench_visit_cycles,78
utr,cell_area_um2,1.65019e+06
utr,core_area_um2,6.80513e+06
utr,die_area_um2,6.9725e+06
utr,excepted_endpoints,4920
utr,exceptions,31
utr,hold_slack_ns,0.100376
utr,max_delays_ns,10
utr,period_ns,10
utr,power_mw,201.205
utr,setup_slack_ns,-0.042187
utr,synth_cells,96272
utr,timed_endpoints,226386
utr,wire_length_um,8.87677e+06
