name,figure,value
gvrx,bench_cycles,13342
gvrx,bench_pixels_per_cycle,15.37
gvrx,cell_area_um2,9413.1
gvrx,core_area_um2,30338.1
gvrx,die_area_um2,31903.4
gvrx,excepted_endpoints,364
gvrx,exceptions,16
gvrx,hold_slack_ns,0.002219
gvrx,max_delays_ns,0.88889
gvrx,period_ns,0.88889
gvrx,power_mw,112.017
gvrx,setup_slack_ns,0.006739
gvrx,synth_cells,66036
gvrx,timed_endpoints,70012
gvrx,wire_length_um,459411
