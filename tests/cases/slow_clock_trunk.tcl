read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# SLOW TRUNK
# Every hand-built trunk buffer becomes a delay cell, which puts the insertion delay far over its cap.
if {$::env(SLOW_CLOCK) eq "trunk"} {
  foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    }
  }
}

# SLOW CAPTURE LEAF
# One rising-edge leaf buffer becomes a delay cell, which spreads the capture flops' clock far over its limit.
if {$::env(SLOW_CLOCK) eq "capture"} {
  set leaf [$block findInst adc_fclk_rise_0]
  if {$leaf eq "NULL"} { error "slow_clock_trunk: no capture leaf buffer adc_fclk_rise_0" }
  $leaf setDoNotTouch 0
  $leaf swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
}

write_db $::env(BAD_ODB)
