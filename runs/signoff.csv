name,figure,value
utr,bench_visit_cycles,78
utr,synth_cells,96272
