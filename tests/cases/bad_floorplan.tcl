source [file join [file dirname [file normalize [info script]]] .. .. flow plan.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# H1 slid to 5 um from H0
set history [plan::instances $plan::history_master]
set west [[lindex $history 0] getBBox]
[lindex $history 1] setPlacementStatus PLACED
[lindex $history 1] setLocation [expr {[$west xMax] + [plan::dbu 5.0]}] [$west yMin]

# E1 mirrored, so that its pins face the dead gap under E2
set echo [plan::instances $plan::echo_master]
set e1 [lindex $echo 1]
set box [$e1 getBBox]
$e1 setPlacementStatus PLACED
$e1 setOrient MX
$e1 setLocation [$box xMin] [$box yMax]

# dec_valid moved to the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm dec_valid] getBPins] {
  odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin [[$block getTech] findLayer Metal2] [expr {$x - 210}] [expr {[$die yMax] - 2000}] [expr {$x + 210}] [$die yMax]
}

# One cell dropped beside E0's pins
set e0 [[lindex $echo 0] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$e0 xMin] + [plan::dbu 100.0]}] [expr {[$e0 yMax] + [plan::dbu 1.0]}]
    break
  }
}

# A signal wire on TopMetal1, the supply layer
set net [[$block findBTerm dec_valid] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[$block getTech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {[$die xMin] + [plan::dbu 100.0]}] [expr {[$die yMin] + [plan::dbu 100.0]}]
$encoder addPoint [expr {[$die xMin] + [plan::dbu 200.0]}] [expr {[$die yMin] + [plan::dbu 100.0]}]
$encoder end

write_db $::env(BAD_ODB)
