set dir $::env(HANDOFF_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
set failures 0

# NETLIST, CONSTRAINTS AND PARASITICS
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $dir/wharfe_rxeq.v
link_design wharfe_rxeq
read_spef $dir/wharfe_rxeq_$corner.spef
read_sdc $dir/wharfe_rxeq_$mode.sdc

# ANNOTATION
# A driver without parasitics passes only where nothing is connected to it (unread inputs, the RAMs' unused port B
# outputs, the tree's dummy loads).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
  fail "no parasitic annotation summary"
}
set unloaded 0
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set own 0
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set own 1
  } else {
    fail "unannotated driver $name not found"
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own} {
    fail "$name drives a net without parasitics"
    continue
  }
  incr unloaded
}
if {$unloaded != $unannotated} { fail "$unannotated unannotated drivers, $unloaded of them unconnected" }
if {![regexp {Found (\d+) partially unannotated drivers} [join $annotation] -> partial] || $partial > 0} {
  fail "partially annotated drivers"
}
puts "readback $mode $corner: $unannotated drivers without parasitics, each with nothing connected"

# CHECK_SETUP
# In func the resets are bounded by set_max_delay alone, so check_setup names them and nothing else.
set expected {}
if {$mode eq "func"} {
  set expected {Warning: There are 3 input ports missing set_input_delay. hresetn rst_adc_n rst_core_n}
}
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
foreach line [split $setup_report \n] { puts "  check_setup: [string trim $line]" }
# Free spare flops have their clock tied low, so check_setup lists their clock pins; any other unclocked pin fails.
set lines [lmap line [split $setup_report \n] { string trim $line }]
set at [lsearch -regexp $lines {^Warning: There are \d+ unclocked register/latch pins\.$}]
if {$at >= 0} {
  regexp {(\d+) unclocked} [lindex $lines $at] -> unclocked
  set pins [lrange $lines [expr {$at + 1}] [expr {$at + $unclocked}]]
  if {[llength [lsearch -all -regexp $pins {^spare_[0-9]+_flop_[0-9]+/CLK$}]] == $unclocked} {
    set lines [lreplace $lines $at [expr {$at + $unclocked}]]
    puts "readback $mode $corner: $unclocked unclocked pins, all of them clock pins of free spare flops"
  }
}
if {[join $lines] ne $expected} {
  fail "check_setup reports other than [expr {$expected eq {} ? "nothing" : "the three resets"}]"
}

# WORST PATHS
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no $check path"
    continue
  }
  set slack [get_property $path slack]
  puts [format "readback %s %s %s %.3f ns %s to %s" $mode $corner $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$failures} {
  puts "readback timing $mode $corner: $failures failures"
  exit 1
}
puts "readback timing $mode $corner: PASS"
