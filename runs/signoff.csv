name,figure,value
wharfe_rxeq,bench_decisions_per_cycle,2
wharfe_rxeq,cell_area_um2,703984
wharfe_rxeq,core_area_um2,2.0939e+06
wharfe_rxeq,die_area_um2,2.20953e+06
wharfe_rxeq,excepted_endpoints,376
wharfe_rxeq,exceptions,36
wharfe_rxeq,hold_slack_ns,0.050717
wharfe_rxeq,max_delays_ns,56.667
wharfe_rxeq,period_ns,6.667
wharfe_rxeq,power_mw,99.6994
wharfe_rxeq,setup_slack_ns,0.022632
wharfe_rxeq,synth_cells,42108
wharfe_rxeq,timed_endpoints,24914
wharfe_rxeq,wire_length_um,2.0354e+06
