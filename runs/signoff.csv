name,figure,value
leyburn,bench_load_pct,72.82
leyburn,bench_load_window_end_ns,699634
leyburn,bench_load_window_start_ns,481801
leyburn,bench_underruns,0
leyburn,cell_area_um2,1.21216e+06
leyburn,core_area_um2,3.40447e+06
leyburn,die_area_um2,6.53314e+06
leyburn,excepted_endpoints,326
leyburn,exceptions,16
leyburn,hold_slack_ns,0.048779
leyburn,max_delays_ns,5
leyburn,period_ns,7.299
leyburn,power_mw,56.2163
leyburn,setup_slack_ns,0.389675
leyburn,synth_cells,120546
leyburn,timed_endpoints,64484
leyburn,wire_length_um,3.95353e+06
