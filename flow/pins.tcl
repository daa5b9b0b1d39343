source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [plan::um [$die xMax]]
set die_height [plan::um [$die yMax]]
set sites [plan::macro_sites]
set history_west [lindex [lsort -real -index 1 [lrange $sites 4 5]] 0 1]
set echo_west [lindex $sites 0 1]
set echo_top [expr {[lindex $sites 3 2] + [plan::um [[[lindex $sites 3 0] getMaster] getHeight]]}]
set history_bottom [lindex $sites 4 2]

# CORE CLOCK
# clk_core enters at the south-east corner, where the trunk starts, with its reset beside it.
set pitch 3.36
set x [expr {floor(($die_width - 2 * $plan::corridor) / $pitch) * $pitch}]
place_pin -pin_name clk_core -layer Metal2 -location [list $x 0] -pin_size {0.42 2.0} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer Metal2 -location [list [expr {$x - 4 * $pitch}] 0] -pin_size {0.42 2.0} -force_to_die_boundary

# ADC
# The lanes sit in order around the forwarded clock, mid-way up the west edge.
set middle [expr {$die_height / 2}]
set adc_pins {rst_adc_n adc_ovr adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_fclk adc_data[3] adc_data[2] adc_data[1] adc_data[0]}
set_io_pin_constraint -pin_names $adc_pins -region left:[expr {$middle - 30}]-[expr {$middle + 30}]
set_io_pin_constraint -pin_names $adc_pins -group -order

# DECISIONS
set_io_pin_constraint -pin_names {dec_valid dec_data[3] dec_data[2] dec_data[1] dec_data[0]} \
  -region right:[expr {$echo_top + 10}]-[expr {$history_bottom - 10}]

# BACK CHANNEL
# The back channel feeds the echo address logic at the channel mouths.
set_io_pin_constraint -pin_names {bc_sym bc_stb} -region bottom:[expr {$echo_west - 60}]-[expr {$echo_west - 20}]

# AHB
set ahb_pins {hclk hresetn hsel hwrite hready hreadyout hresp}
foreach bus {haddr htrans hsize hwdata hrdata} {
  foreach port [get_ports $bus*] { lappend ahb_pins [get_name $port] }
}
set_io_pin_constraint -pin_names $ahb_pins -region top:[expr {$plan::corridor}]-[expr {$history_west - 10}]

# TEST
set test_pins {test_mode scan_en}
foreach bus {scan_in scan_out} {
  foreach port [get_ports $bus*] { lappend test_pins [get_name $port] }
}
set_io_pin_constraint -pin_names $test_pins -region bottom:[expr {$plan::corridor}]-[expr {0.4 * $die_width}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20
