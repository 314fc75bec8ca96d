name,figure,value
vdsp_cluster,bench_cycles,5721
vdsp_cluster,bench_fft_cycles,3116
vdsp_cluster,bench_fft_end_ns,6435
vdsp_cluster,bench_fft_start_ns,2540
vdsp_cluster,cell_area_um2,10046.8
vdsp_cluster,core_area_um2,29159.2
vdsp_cluster,die_area_um2,30707.7
vdsp_cluster,excepted_endpoints,210
vdsp_cluster,exceptions,10
vdsp_cluster,hold_slack_ns,0.012628
vdsp_cluster,max_delays_ns,1.25
vdsp_cluster,period_ns,1.25
vdsp_cluster,power_mw,57.6798
vdsp_cluster,setup_slack_ns,0.022652
vdsp_cluster,synth_cells,53118
vdsp_cluster,timed_endpoints,59651
vdsp_cluster,wire_length_um,561261
