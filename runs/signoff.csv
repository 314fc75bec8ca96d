name,figure,value
vdsp_cluster,bench_cycles,5723
vdsp_cluster,bench_fft_cycles,3116
vdsp_cluster,bench_fft_end_ns,6438
vdsp_cluster,bench_fft_start_ns,2543
vdsp_cluster,cell_area_um2,10109.8
vdsp_cluster,core_area_um2,29818.4
vdsp_cluster,die_area_um2,31375.9
vdsp_cluster,excepted_endpoints,210
vdsp_cluster,exceptions,10
vdsp_cluster,hold_slack_ns,0.005223
vdsp_cluster,max_delays_ns,1.25
vdsp_cluster,period_ns,1.25
vdsp_cluster,power_mw,57.4651
vdsp_cluster,setup_slack_ns,0.020711
vdsp_cluster,synth_cells,55253
vdsp_cluster,timed_endpoints,59692
vdsp_cluster,wire_length_um,567297
