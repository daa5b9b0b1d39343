source $::env(SCRIPTS_DIR)/util.tcl

# One corner is loaded, so every arrival is that corner's.
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# Where the database keeps clock nets to a range of layers, their wires are estimated on those layers.
set block [ord::get_db_block]
if {[$block getMinLayerForClock] > 0} {
  set tech [ord::get_db_tech]
  set clock_layers {}
  for {set level [$block getMinLayerForClock]} {$level <= [$block getMaxLayerForClock]} {incr level} {
    lappend clock_layers [[$tech findRoutingLayer $level] getName]
  }
  set_wire_rc -clock -layers $clock_layers
  puts "clock wires on [join $clock_layers {, }]"
} else {
  puts "clock wires at the platform's average"
}

# PARASITICS
# The clocks are propagated first, because with clock layers in the database the estimate gives an ideal clock's
# nets no wire at all. A routed database brings its extracted parasitics.
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "parasitics from [file tail $::env(CHECK_SPEF)]"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
