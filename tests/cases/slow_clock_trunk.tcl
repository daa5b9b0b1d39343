read_db $::env(CHECK_ODB)

# Every hand-built trunk buffer becomes a delay cell, which puts the insertion delay far over its cap.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  }
}

write_db $::env(BAD_ODB)
