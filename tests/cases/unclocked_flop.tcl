read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# One working flop moved onto the clock tie of spare cluster 0, as a free spare flop is
set spare_clock [[[$block findInst spare_0_flop_0] findITerm CLK] getNet]
foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]] || ![[$inst getMaster] isSequential] ||
      [string match *lgcp* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  puts "unclocked: [$inst getName] moved from [[$clock getNet] getName] to [$spare_clock getName]"
  $clock disconnect
  $clock connect $spare_clock
  break
}

write_db $::env(BAD_ODB)
