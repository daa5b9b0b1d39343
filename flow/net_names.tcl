# NET NAMES
# A Verilog netlist cannot hold a net and an instance of one name, and each spare cluster's tie cells share their
# names with the nets they drive (spare_tie_0_0), so such a net takes the suffix _net before the final views are
# written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename "[$net getName]_net"
  incr renamed
}
puts "net_names: $renamed nets renamed"
