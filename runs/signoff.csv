name,figure,value
gvrx,bench_cycles,13342
gvrx,bench_pixels_per_cycle,15.37
gvrx,cell_area_um2,8836.73
gvrx,core_area_um2,30338.1
gvrx,die_area_um2,31903.4
gvrx,excepted_endpoints,352
gvrx,exceptions,16
gvrx,hold_slack_ns,0.006164
gvrx,max_delays_ns,0.88889
gvrx,period_ns,0.88889
gvrx,power_mw,103.132
gvrx,setup_slack_ns,0.009164
gvrx,synth_cells,57011
gvrx,timed_endpoints,71248
gvrx,wire_length_um,449793
gvrx_eco1,bench_cycles,13342
gvrx_eco1,bench_pixels_per_cycle,15.37
gvrx_eco1,cell_area_um2,9429.57
gvrx_eco1,core_area_um2,30338.1
gvrx_eco1,die_area_um2,31903.4
gvrx_eco1,excepted_endpoints,364
gvrx_eco1,exceptions,16
gvrx_eco1,hold_slack_ns,0.00907
gvrx_eco1,max_delays_ns,0.88889
gvrx_eco1,period_ns,0.88889
gvrx_eco1,power_mw,112.025
gvrx_eco1,setup_slack_ns,0.006741
gvrx_eco1,synth_cells,65637
gvrx_eco1,timed_endpoints,70024
gvrx_eco1,wire_length_um,460232
