# Procedures shared by the repair stages after the tree, after global routing and on the routed database.

# repair_timing strings dozens of rebuffer cells in series along some paths and then fails on them (on the placed
# design 49 buffers and 5.8 ns on the worst path). Every rebuffer cell that drives exactly one other rebuffer cell is
# removed. remove_buffers with no argument strips every buffer, the clock tree too, so it is called only with a list.
proc remove_rebuffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set next {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend next [[$iterm getInst] getName] }
    }
    if {[llength $next] == 1 && [string match *rebuffer* [lindex $next 0]]} {
      lappend chain [$inst getName]
    }
  }
  puts "rebuffer chain cells removed: [llength $chain]"
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  return [llength $chain]
}

# Setup repair in three rounds: the resizer's own sequence, then chain removal and a round of sizing and pin swaps
# only, which the legalizer barely disturbs. parasitics is the estimate_parasitics option of the stage.
proc repair_setup {parasitics margin} {
  repair_timing -setup -repair_tns 100 -setup_margin $margin
  if {[remove_rebuffer_chains]} {
    estimate_parasitics $parasitics
    repair_timing -setup -repair_tns 100 -setup_margin $margin -sequence "unbuffer,sizeup,swap"
  }
}

proc report_stage {label} {
  puts "STAGE $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
