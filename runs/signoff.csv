name,figure,value
wharfe_rxeq,bench_decisions_per_cycle,2
wharfe_rxeq,cell_area_um2,722051
wharfe_rxeq,core_area_um2,2.0939e+06
wharfe_rxeq,die_area_um2,2.20953e+06
wharfe_rxeq,excepted_endpoints,402
wharfe_rxeq,exceptions,36
wharfe_rxeq,hold_slack_ns,0.051776
wharfe_rxeq,max_delays_ns,56.667
wharfe_rxeq,period_ns,6.667
wharfe_rxeq,power_mw,98.6186
wharfe_rxeq,setup_slack_ns,0.451977
wharfe_rxeq,synth_cells,43111
wharfe_rxeq,timed_endpoints,24953
wharfe_rxeq,wire_length_um,2.11008e+06
wharfe_rxeq_160,bench_decisions_per_cycle,2
wharfe_rxeq_160,cell_area_um2,722051
wharfe_rxeq_160,core_area_um2,2.0939e+06
wharfe_rxeq_160,die_area_um2,2.20953e+06
wharfe_rxeq_160,excepted_endpoints,402
wharfe_rxeq_160,exceptions,36
wharfe_rxeq_160,hold_slack_ns,0.051776
wharfe_rxeq_160,max_delays_ns,56.25
wharfe_rxeq_160,period_ns,6.25
wharfe_rxeq_160,power_mw,105.162
wharfe_rxeq_160,setup_slack_ns,0.034976
wharfe_rxeq_160,synth_cells,43111
wharfe_rxeq_160,timed_endpoints,24953
wharfe_rxeq_160,wire_length_um,2.11008e+06
