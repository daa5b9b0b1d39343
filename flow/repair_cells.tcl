# Cells that the resizer may not insert or size to in the repair stages, on top of the platform's list.
# In the routed database of the first run at the carry-save RTL, 3,176 of the 6,482 buffers were buf_1 and 396 buf_2,
# and the tracker's worst paths (quotient, result_bin, seed, -0.33 ns before the ECO) each ran through five to seven
# such fanout buffers, each driving eight loads at 0.25 to 0.6 ns of slew for 0.35 to 0.47 ns of delay.
# With only buf_1 and buf_2 barred, the placement stage's repair built its fanout trees of dlygate4sd3_1, the next
# smallest buffer, at about 1 ns a stage. So the delay cells are barred from fanout and setup repair too, and freed
# again for hold repair (repair_cells_for_hold), which needs them.
set ::repair_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $::env(REPAIR_DONT_USE) $::repair_delay_cells]
puts "repair cells: set dont_use: $::env(REPAIR_DONT_USE) $::repair_delay_cells"

proc ::repair_cells_for_hold {} {
  unset_dont_use $::repair_delay_cells
  puts "repair cells: delay cells free for hold repair"
}
