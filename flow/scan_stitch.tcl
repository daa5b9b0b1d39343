set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock net, through clock gates, buffers and inverters, and whether it arrives inverted
proc scan_clock_root {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" 0] }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return [list "" 0] }
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [$input getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inverted]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of {inst x y} items: an even number of columns of equal count, up the first and down the next
proc scan_serpentine {items} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  # Columns trade the zigzag within a column (a third of its width) against the climb between flops.
  set columns [expr {max(2, 2 * round(sqrt(double($width) * $count / (3.0 * $height)) / 2.0))}]
  set sorted [lsort -integer -index 1 $items]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 2 [lrange $sorted $first $last]]
  }
  return $order
}

# DOMAINS
set domains [dict create clk_core {} hclk {} adc_fclk {}]
set roots [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $roots $key]} { dict set roots $key [scan_clock_root $clock_net] }
  lassign [dict get $roots $key] port inverted
  if {$inverted || ![dict exists $domains $port]} {
    utl::error FLW 911 "scan: [$inst getName] is clocked by [expr {$inverted ? "the falling edge of " : ""}]'$port', which has no chain"
  }
  dict lappend domains $port [list $inst {*}[scan_center $inst]]
}

# ORDER
# clk_core's flops are cut into six stripes of equal count from west to east. Each chain runs a serpentine through
# its stripe in an even number of columns, so that it ends at the south edge, where the scan ports are.
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 6} {incr chain} {
  set first [expr {$chain * $core_count / 6}]
  set last [expr {($chain + 1) * $core_count / 6 - 1}]
  lappend chains [scan_serpentine [lrange $core_flops $first $last]]
}
lappend chains [scan_serpentine [dict get $domains hclk]]
lappend chains [scan_serpentine [dict get $domains adc_fclk]]

# SYNCHRONIZER ENDS
# A synchronizer's first stage must not drive scan_out, so such a flop at a chain's end trades places with the
# nearest flop before it that is not one.
set stitched {}
foreach order $chains {
  set end [expr {[llength $order] - 1}]
  set other $end
  while {$other >= 0 && [regexp {/meta[\\$]} [[lindex $order $other 0] getName]]} { incr other -1 }
  if {$other < 0} { utl::error FLW 912 "scan: a chain holds only synchronizer first stages" }
  if {$other != $end} {
    set moved [lindex $order $other]
    set order [lreplace $order $other $other]
    lappend order $moved
  }
  lappend stitched $order
}

# STITCH
# scan_in[i] feeds the first flop's SCD through a buffer at the port, and each Q feeds the next SCD. The tie cell
# that synthesis left on scan_out[i] gives way to a buffer from the last flop's Q.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core hclk adc_fclk}
set buffer_master [$db findMaster sg13g2_buf_1]
set core_box [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report "chain clock length wire_um first last"
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $stitched $chain]
  if {![llength $order]} { utl::error FLW 913 "scan: chain $chain on [lindex $chain_clocks $chain] has no flop" }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $net
  set pin [$in_port getBBox]
  $buffer setLocation [expr {max([$pin xMin], [$core_box xMin])}] [expr {max([$pin yMin], [$core_box yMin])}]
  $buffer setPlacementStatus PLACED

  set wire 0
  lassign [scan_center $buffer] x y
  foreach item $order {
    lassign $item inst flop_x flop_y
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $net
    }
    set wire [expr {$wire + abs($flop_x - $x) + abs($flop_y - $y)}]
    set x $flop_x
    set y $flop_y
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
      utl::error FLW 914 "scan: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell of its own"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  set pin [$out_port getBBox]
  $buffer setLocation [expr {max([$pin xMin], [$core_box xMin])}] [expr {max([$pin yMin], [$core_box yMin])}]
  $buffer setPlacementStatus PLACED
  lassign [scan_center $buffer] buffer_x buffer_y
  set wire [expr {$wire + abs($buffer_x - $x) + abs($buffer_y - $y)}]

  set line [format "%d %s %d %.0f %s %s" $chain [lindex $chain_clocks $chain] [llength $order] \
    [expr {double($wire) / $units}] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  puts $report $line
  puts "scan: chain $line"
}
close $report
