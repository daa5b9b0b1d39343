set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# CAPTURE FLOPS
# The capture registers take the ADC lanes straight from the ports. A scan mux there would sit in the lane's matched
# data path, so they stay plain and in no chain.
set capture {}
foreach bterm [$block getBTerms] {
  if {![string match adc_data* [$bterm getName]] && [$bterm getName] ne "adc_ovr"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend capture [[$iterm getInst] getName]
    }
  }
}
if {[llength $capture] != 18} {
  utl::error FLW 901 "scan: [llength $capture] flops take the ADC lanes from the ports, 18 expected"
}

# FLOPS
# Only the capture registers may be clocked on the falling edge, which the kit builds with an inverter on the clock.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
  if {[$inst getName] in $capture} continue
  if {![dict exists $twins [$master getName]]} {
    utl::error FLW 902 "scan: [$inst getName] is a [$master getName], which has no scan twin"
  }
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver ne "NULL" && [string match sg13g2_inv* [[[$clock_driver getInst] getMaster] getName]]} {
    utl::error FLW 903 "scan: [$inst getName] is clocked on the falling edge and has no chain of its own"
  }
  lappend flops $inst
}

# SWAP
# The masters are swapped in odb, since scan_replace cannot leave the capture flops out. The constraints name the
# flops, and STA forgets each instance that is destroyed, so they are written out first and read again once every
# flop has its twin under the same name. SCD stays open until the chains are stitched after global placement.
set constraints [file join $::env(OBJECTS_DIR) scan_replace.sdc]
write_sdc -no_timestamp $constraints
#
# A flop whose Q feeds an inv_1 takes the twin with Q_N, which drives the inverter's loads in its place: 919 such
# inverters were counted in run 67's tree. The capture flops keep their matched outputs.
set inverted_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set absorbed 0
foreach inst $flops {
  set name [$inst getName]
  set inverter NULL
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_inv_1"} {
        set inverter [$iterm getInst]
        break
      }
    }
  }
  set table [expr {$inverter ne "NULL" ? $inverted_twins : $twins}]
  set twin_master [$db findMaster [dict get $table [[$inst getMaster] getName]]]
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block $twin_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  [$twin findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  if {$inverter ne "NULL"} {
    set inverted_net [[$inverter findITerm Y] getNet]
    odb::dbInst_destroy $inverter
    [$twin findITerm Q_N] connect $inverted_net
    incr absorbed
  }
}
sta::clear_sta
read_sdc $constraints
puts "scan: [llength $flops] flops replaced by scan flops, [llength $capture] capture flops kept plain"
puts "scan: $absorbed output inverters replaced by Q_N"
