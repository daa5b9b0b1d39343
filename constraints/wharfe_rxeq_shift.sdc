# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name adc_fclk -period 40.0 [get_ports adc_fclk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds the scan enable high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, which bypasses the reset synchronizers and opens the clock gates.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every port is budgeted at 25% of the 40 ns tester period. With the synchronizers bypassed, each reset is timed like the other ports of its domain.
set budget [expr {0.25 * 40.0}]
set core_inputs [get_ports {test_mode scan_en rst_core_n bc_sym bc_stb scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {dec_data[*] dec_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[6]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[6]}]
set adc_inputs [get_ports {rst_adc_n adc_data[*] adc_ovr scan_in[7]}]
set adc_outputs [get_ports {scan_out[7]}]
foreach {clock inputs outputs} [list clk_core $core_inputs $core_outputs hclk $ahb_inputs $ahb_outputs adc_fclk $adc_inputs $adc_outputs] {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min 0.0 $inputs
  set_input_delay {*}$outside -max $budget $inputs
  set_output_delay {*}$outside -min 0.0 $outputs
  set_output_delay {*}$outside -max $budget $outputs
}

# CROSSINGS
# The reset synchronizers are bypassed here, so the core's views of rst_adc_n and hresetn start at the ports, which are timed above.
# Those views are two-flop synchronizers on clk_core, which rst_adc_n and hresetn reach from their own domains' budgets, so each is bounded by one period.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {rst_adc_n hresetn}] -to [get_clocks clk_core]
# The tester holds each reset steady while it shifts and the views are resynchronized, so no hold check applies.
set_false_path -hold -from [get_ports {rst_adc_n hresetn}] -to [get_clocks clk_core]
# A register belongs to a unit by its instance name, or by its output net's where a metal-only change has put it
# on a spare flop.
proc unit_registers {unit clock} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match $unit/* [get_full_name $cell]]} {
      lappend found $cell
    } elseif {[string match spare_* [get_full_name $cell]]} {
      foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]] {
        if {[string match $unit/* [get_full_name $net]]} { lappend found $cell }
      }
    }
  }
  if {![llength $found]} { error "unit_registers: $unit has no register on $clock" }
  return $found
}

# The FIFO's Gray write pointer, its hold acknowledge and overflow flag enter two-flop synchronizers, and its words are read only once the synchronized pointer shows them written, so each is bounded by one clk_core period.
set_max_delay -ignore_clock_latency 40.0 -from [unit_registers u_fifo adc_fclk] -to [get_clocks clk_core]
# The write side's pointer, flags and words are stable when the core samples them, so no hold check applies.
set_false_path -hold -from [unit_registers u_fifo adc_fclk] -to [get_clocks clk_core]
# The FIFO's Gray read pointer enters a two-flop synchronizer on the write side, bounded by one adc_fclk period.
set_max_delay -ignore_clock_latency 40.0 -from [unit_registers u_fifo clk_core] -to [get_clocks adc_fclk]
# The read pointer is resynchronized, so no hold check applies.
set_false_path -hold -from [unit_registers u_fifo clk_core] -to [get_clocks adc_fclk]
# The sequencer's write-side hold request enters a two-flop synchronizer, bounded by one adc_fclk period.
set_max_delay -ignore_clock_latency 40.0 -from [unit_registers u_seq clk_core] -to [get_clocks adc_fclk]
# The hold request is resynchronized, so no hold check applies.
set_false_path -hold -from [unit_registers u_seq clk_core] -to [get_clocks adc_fclk]
# The AHB request enters a two-flop synchronizer, and its address, direction and data are stable while it is high, so each is bounded by one clk_core period.
set_max_delay -ignore_clock_latency 40.0 -from [unit_registers u_ahb hclk] -to [get_clocks clk_core]
# The request and its held words are stable when the core samples them, so no hold check applies.
set_false_path -hold -from [unit_registers u_ahb hclk] -to [get_clocks clk_core]
# The acknowledge enters a two-flop synchronizer, and the read data is stable while it is high, so each is bounded by one hclk period.
set_max_delay -ignore_clock_latency 40.0 -from [unit_registers u_regs clk_core] -to [get_clocks hclk]
# The acknowledge and read data are stable when the AHB side samples them, so no hold check applies.
set_false_path -hold -from [unit_registers u_regs clk_core] -to [get_clocks hclk]
