# Cells that the resizer may not insert or size to in any repair stage, on top of the platform's list.
# In the routed database of the first run at the carry-save RTL, 3,176 of the 6,482 buffers were buf_1 and 396 buf_2,
# and the tracker's worst paths (quotient, result_bin, seed, -0.33 ns before the ECO) each ran through five to seven
# such fanout buffers, each driving eight loads at 0.25 to 0.6 ns of slew for 0.35 to 0.47 ns of delay.
set_dont_use $::env(REPAIR_DONT_USE)
puts "repair cells: [llength $::env(REPAIR_DONT_USE)] more cells set dont_use: $::env(REPAIR_DONT_USE)"
