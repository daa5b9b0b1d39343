read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# SCD pin that a net reaches, directly or through buffers
proc scan_data_pin {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return NULL
}

proc chain_pins {chain} {
  set pins {}
  set pin [scan_data_pin [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
  while {$pin ne "NULL"} {
    lappend pins $pin
    set pin [scan_data_pin [[[$pin getInst] findITerm Q] getNet]]
  }
  return $pins
}

# Flop at a chain position taken out: the flop after it takes its scan data from the net that fed it
proc take_out {pins position} {
  set pin [lindex $pins $position]
  set next [lindex $pins [expr {$position + 1}]]
  set net [$pin getNet]
  $next disconnect
  $next connect $net
  return [$pin getInst]
}

# Chain 3 loses its middle flop
set pins [chain_pins 3]
set dropped [take_out $pins [expr {[llength $pins] / 2}]]
puts "broken_scan_chain: [$dropped getName] left out of chain 3"

# A clk_core flop of chain 0 moves into chain 6 (hclk), after its first flop
set moved [take_out [chain_pins 0] 10]
set pins [chain_pins 6]
set first_q [[[[lindex $pins 0] getInst] findITerm Q] getNet]
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect $first_q
[lindex $pins 1] disconnect
[lindex $pins 1] connect [[$moved findITerm Q] getNet]
puts "broken_scan_chain: [$moved getName] moved from chain 0 into chain 6"
write_db $::env(BAD_ODB)
