name,figure,value
vdsp_cluster,bench_cycles,5721
vdsp_cluster,bench_fft_cycles,3116
vdsp_cluster,bench_fft_end_ns,6435
vdsp_cluster,bench_fft_start_ns,2540
vdsp_cluster,cell_area_um2,10535.3
vdsp_cluster,core_area_um2,29818.4
vdsp_cluster,die_area_um2,31375.9
vdsp_cluster,excepted_endpoints,210
vdsp_cluster,exceptions,10
vdsp_cluster,hold_slack_ns,0.016714
vdsp_cluster,max_delays_ns,1.25
vdsp_cluster,period_ns,1.25
vdsp_cluster,power_mw,57.77
vdsp_cluster,setup_slack_ns,0.017177
vdsp_cluster,synth_cells,55310
vdsp_cluster,timed_endpoints,59692
vdsp_cluster,wire_length_um,589247
