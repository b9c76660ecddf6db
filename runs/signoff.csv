name,figure,value
sqm_port,bench_egress_words_per_cycle,1
sqm_port,bench_tas_decisions_per_cycle,0.5
sqm_port,cell_area_um2,2674.56
sqm_port,core_area_um2,4628.04
sqm_port,die_area_um2,4779.44
sqm_port,excepted_endpoints,1652
sqm_port,exceptions,39
sqm_port,hold_slack_ns,0.002922
sqm_port,max_delays_ns,2.3079
sqm_port,period_ns,1.0667
sqm_port,power_mw,2.63192
sqm_port,setup_slack_ns,0.048945
sqm_port,synth_cells,12919
sqm_port,timed_endpoints,24248
sqm_port,wire_length_um,68796.4
sqm_top,bench_egress_words_per_cycle,1
sqm_top,bench_tas_decisions_per_cycle,0.5
sqm_top,cell_area_um2,15948
sqm_top,core_area_um2,79408.5
sqm_top,die_area_um2,80705.5
sqm_top,die_aspect_ratio,2
sqm_top,excepted_endpoints,1372
sqm_top,exceptions,27
sqm_top,hold_slack_ns,0.00537
sqm_top,max_delays_ns,1.0667
sqm_top,period_ns,1.0667
sqm_top,power_mw,227.78
sqm_top,setup_slack_ns,0.015513
sqm_top,synth_cells,88981
sqm_top,timed_endpoints,123719
sqm_top,wire_length_um,822844
