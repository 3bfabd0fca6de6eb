name,figure,value
salvia_pcl,bench_latency_cycles,10
salvia_pcl,bench_lookups_per_us,1000
salvia_pcl,bench_mbist_command_cycles,20720
salvia_pcl,bench_mbist_cycles,20488
salvia_pcl,bench_mbist_window_end_ns,24755
salvia_pcl,bench_mbist_window_start_ns,22755
salvia_pcl,bench_workload_end_ns,106865
salvia_pcl,bench_workload_start_ns,103956
salvia_pcl,cell_area_um2,7128.02
salvia_pcl,core_area_um2,80443.2
salvia_pcl,die_area_um2,82963.1
salvia_pcl,excepted_endpoints,10426
salvia_pcl,exceptions,19
salvia_pcl,hold_slack_ns,0.016417
salvia_pcl,max_delays_ns,1
salvia_pcl,multicycles,3
salvia_pcl,period_ns,1
salvia_pcl,power_mw,121.856
salvia_pcl,setup_slack_ns,0.007779
salvia_pcl,synth_cells,53178
salvia_pcl,timed_endpoints,54455
salvia_pcl,wire_length_um,868824
