name,figure,value
baldachin_sfb,bench_samples_per_cycle,1
baldachin_sfb,bench_steady_from_ns,36785.6
baldachin_sfb,bench_steady_to_ns,96929.6
baldachin_sfb,cell_area_um2,987351
baldachin_sfb,core_area_um2,3.31073e+06
baldachin_sfb,die_area_um2,3.42469e+06
baldachin_sfb,excepted_endpoints,176
baldachin_sfb,exceptions,13
baldachin_sfb,hold_slack_ns,0.049856
baldachin_sfb,max_delays_ns,7.5
baldachin_sfb,period_ns,7.518
baldachin_sfb,power_mw,137.508
baldachin_sfb,setup_slack_ns,0.419622
baldachin_sfb,synth_cells,44482
baldachin_sfb,timed_endpoints,53163
baldachin_sfb,wire_length_um,2.73685e+06
baldachin_sfb_eco1,bench_samples_per_cycle,1
baldachin_sfb_eco1,bench_steady_from_ns,36785.6
baldachin_sfb_eco1,bench_steady_to_ns,96929.6
baldachin_sfb_eco1,cell_area_um2,993065
baldachin_sfb_eco1,core_area_um2,3.31073e+06
baldachin_sfb_eco1,die_area_um2,3.42469e+06
baldachin_sfb_eco1,excepted_endpoints,170
baldachin_sfb_eco1,exceptions,13
baldachin_sfb_eco1,hold_slack_ns,0.038687
baldachin_sfb_eco1,max_delays_ns,7.5
baldachin_sfb_eco1,period_ns,7.518
baldachin_sfb_eco1,power_mw,139.623
baldachin_sfb_eco1,setup_slack_ns,0.169281
baldachin_sfb_eco1,synth_cells,43940
baldachin_sfb_eco1,timed_endpoints,53002
baldachin_sfb_eco1,wire_length_um,2.78594e+06
