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
vdsp_cluster_eco1,bench_cycles,5723
vdsp_cluster_eco1,bench_fft_cycles,3116
vdsp_cluster_eco1,bench_fft_end_ns,6438
vdsp_cluster_eco1,bench_fft_start_ns,2543
vdsp_cluster_eco1,cell_area_um2,10536.4
vdsp_cluster_eco1,core_area_um2,29818.4
vdsp_cluster_eco1,die_area_um2,31375.9
vdsp_cluster_eco1,excepted_endpoints,210
vdsp_cluster_eco1,exceptions,10
vdsp_cluster_eco1,hold_slack_ns,0.017301
vdsp_cluster_eco1,max_delays_ns,1.25
vdsp_cluster_eco1,period_ns,1.25
vdsp_cluster_eco1,power_mw,57.7689
vdsp_cluster_eco1,setup_slack_ns,0.016553
vdsp_cluster_eco1,synth_cells,55253
vdsp_cluster_eco1,timed_endpoints,59692
vdsp_cluster_eco1,wire_length_um,590966
