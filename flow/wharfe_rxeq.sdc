# The flow reads the functional constraints with test_mode and scan_en left free, so that shift paths get hold repair
# too. Sign-off reads each mode's own file under constraints/.
source $::env(RXEQ_CONSTRAINTS)/wharfe_rxeq_func.sdc

# FREE TEST INPUTS
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set test_outside [at_mean_arrival clk_core]
set_input_delay {*}$test_outside -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$test_outside -max [expr {0.25 * 6.667}] [get_ports {test_mode scan_en}]
