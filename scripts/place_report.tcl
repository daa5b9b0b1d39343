source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# AREA
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
array set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit] || [llength [split [$inst getName] /]] == 1} { set unit top }
  incr unit_cells($unit)
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "placed cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach unit [lsort [array names unit_cells]] {
  puts [format "  %-18s %6d cells" $unit $unit_cells($unit)]
}

# TIMING
# Clocks are ideal before the tree.
foreach corner {slow fast} {
  foreach group {clk_core adc_fclk hclk asynchronous} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $group -path_delay $delay -sort_by_slack -group_path_count 1 -corner $corner]
      foreach path $paths {
        puts [format "%s %-4s %-13s slack %7.3f ns  %s -> %s" $corner $delay $group [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
puts [format "setup: worst %.3f ns, total %.1f ns (slow)" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "hold: worst %.3f ns (fast)" [worst_slack -min -corner fast]]
