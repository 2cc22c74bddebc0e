name,figure,value
manor_tile,bench_clusters_per_cycle,2
manor_tile,bench_hits_per_cycle,8
manor_tile,cell_area_um2,7545.24
manor_tile,core_area_um2,12157.6
manor_tile,die_area_um2,12651.7
manor_tile,excepted_endpoints,0
manor_tile,exceptions,4
manor_tile,hold_slack_ns,0.01281
manor_tile,period_ns,1
manor_tile,power_mw,5.45812
manor_tile,setup_slack_ns,0.003068
manor_tile,synth_cells,46593
manor_tile,timed_endpoints,32240
manor_tile,wire_length_um,328132
manor_tp,bench_clusters_per_cycle,2
manor_tp,bench_hits_per_cycle,8
manor_tp,cell_area_um2,15496.7
manor_tp,core_area_um2,237002
manor_tp,die_area_um2,243777
manor_tp,excepted_endpoints,1425
manor_tp,exceptions,12
manor_tp,hold_slack_ns,-0.119843
manor_tp,max_delays_ns,3
manor_tp,period_ns,1
manor_tp,power_mw,133.993
manor_tp,setup_slack_ns,-0.256433
manor_tp,synth_cells,95079
manor_tp,timed_endpoints,61584
manor_tp,wire_length_um,2.06611e+06
