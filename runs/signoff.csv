name,figure,value
vdsp_cluster,bench_cycles,5723
vdsp_cluster,bench_fft_cycles,3116
vdsp_cluster,bench_fft_end_ns,6438
vdsp_cluster,bench_fft_start_ns,2543
vdsp_cluster,cell_area_um2,10080.8
vdsp_cluster,core_area_um2,29818.4
vdsp_cluster,die_area_um2,31375.9
vdsp_cluster,excepted_endpoints,212
vdsp_cluster,exceptions,11
vdsp_cluster,hold_slack_ns,0.001769
vdsp_cluster,max_delays_ns,1.25
vdsp_cluster,period_ns,1.25
vdsp_cluster,power_mw,47.2762
vdsp_cluster,setup_slack_ns,0.02761
vdsp_cluster,synth_cells,55282
vdsp_cluster,timed_endpoints,59871
vdsp_cluster,wire_length_um,589812
vdsp_cluster_900,bench_cycles,5723
vdsp_cluster_900,bench_fft_cycles,3116
vdsp_cluster_900,bench_fft_end_ns,5725
vdsp_cluster_900,bench_fft_start_ns,2263
vdsp_cluster_900,cell_area_um2,10108.5
vdsp_cluster_900,core_area_um2,29818.4
vdsp_cluster_900,die_area_um2,31375.9
vdsp_cluster_900,excepted_endpoints,212
vdsp_cluster_900,exceptions,11
vdsp_cluster_900,hold_slack_ns,0.002937
vdsp_cluster_900,max_delays_ns,2.361
vdsp_cluster_900,period_ns,1.111
vdsp_cluster_900,power_mw,53.0261
vdsp_cluster_900,setup_slack_ns,0.02996
vdsp_cluster_900,synth_cells,55590
vdsp_cluster_900,timed_endpoints,59871
vdsp_cluster_900,wire_length_um,596037
vdsp_cluster_900_eco2,bench_cycles,5723
vdsp_cluster_900_eco2,bench_fft_cycles,3116
vdsp_cluster_900_eco2,bench_fft_end_ns,5725
vdsp_cluster_900_eco2,bench_fft_start_ns,2263
vdsp_cluster_900_eco2,cell_area_um2,10243.7
vdsp_cluster_900_eco2,core_area_um2,29818.4
vdsp_cluster_900_eco2,die_area_um2,31375.9
vdsp_cluster_900_eco2,excepted_endpoints,212
vdsp_cluster_900_eco2,exceptions,11
vdsp_cluster_900_eco2,hold_slack_ns,0.004079
vdsp_cluster_900_eco2,max_delays_ns,2.361
vdsp_cluster_900_eco2,period_ns,1.111
vdsp_cluster_900_eco2,power_mw,64.9746
vdsp_cluster_900_eco2,setup_slack_ns,0.016579
vdsp_cluster_900_eco2,synth_cells,55379
vdsp_cluster_900_eco2,timed_endpoints,59869
vdsp_cluster_900_eco2,wire_length_um,603503
vdsp_cluster_eco2,bench_cycles,5723
vdsp_cluster_eco2,bench_fft_cycles,3116
vdsp_cluster_eco2,bench_fft_end_ns,6438
vdsp_cluster_eco2,bench_fft_start_ns,2543
vdsp_cluster_eco2,cell_area_um2,10169.9
vdsp_cluster_eco2,core_area_um2,29818.4
vdsp_cluster_eco2,die_area_um2,31375.9
vdsp_cluster_eco2,excepted_endpoints,212
vdsp_cluster_eco2,exceptions,11
vdsp_cluster_eco2,hold_slack_ns,0.003655
vdsp_cluster_eco2,max_delays_ns,1.25
vdsp_cluster_eco2,period_ns,1.25
vdsp_cluster_eco2,power_mw,57.6194
vdsp_cluster_eco2,setup_slack_ns,0.029261
vdsp_cluster_eco2,synth_cells,55047
vdsp_cluster_eco2,timed_endpoints,59869
vdsp_cluster_eco2,wire_length_um,570162
