name,figure,value
wharfe_rxeq,bench_decisions_per_cycle,2
wharfe_rxeq,cell_area_um2,714485
wharfe_rxeq,core_area_um2,2.0939e+06
wharfe_rxeq,die_area_um2,2.20953e+06
wharfe_rxeq,excepted_endpoints,376
wharfe_rxeq,exceptions,36
wharfe_rxeq,hold_slack_ns,0.050796
wharfe_rxeq,max_delays_ns,56.667
wharfe_rxeq,period_ns,6.667
wharfe_rxeq,power_mw,99.8107
wharfe_rxeq,setup_slack_ns,0.058471
wharfe_rxeq,synth_cells,42108
wharfe_rxeq,timed_endpoints,24914
wharfe_rxeq,wire_length_um,2.04247e+06
wharfe_rxeq_eco,bench_decisions_per_cycle,2
wharfe_rxeq_eco,cell_area_um2,714485
wharfe_rxeq_eco,core_area_um2,2.0939e+06
wharfe_rxeq_eco,die_area_um2,2.20953e+06
wharfe_rxeq_eco,excepted_endpoints,376
wharfe_rxeq_eco,exceptions,36
wharfe_rxeq_eco,hold_slack_ns,0.050326
wharfe_rxeq_eco,max_delays_ns,56.667
wharfe_rxeq_eco,period_ns,6.667
wharfe_rxeq_eco,power_mw,99.8672
wharfe_rxeq_eco,setup_slack_ns,0.057682
wharfe_rxeq_eco,synth_cells,42103
wharfe_rxeq_eco,timed_endpoints,24938
wharfe_rxeq_eco,wire_length_um,2.05201e+06
