#!/usr/bin/env bash
# Copies the hand-off views with planted faults: one pin moved and one removed in the LEF, the functional SDC sourcing
# the sign-off's SDC script again, the fast SPEF missing, and one working flop on a spare flop's clock tie.
set -eu
good=$1
bad=$2
rm -rf $bad
mkdir -p $bad
for view in wharfe_rxeq_slow.lib wharfe_rxeq_fast.lib wharfe_rxeq.gds wharfe_rxeq.pg.v \
            wharfe_rxeq_slow.spef wharfe_rxeq_shift.sdc lane_report.txt clock_report.txt; do
    ln -s $good/$view $bad/$view
done

# LEF: hresp removed, adc_data[0] one track up
awk '/^  PIN hresp$/ {skip = 1} skip && /^  END hresp$/ {skip = 0; next} !skip' $good/wharfe_rxeq.lef |
    awk '/^  PIN adc_data\[0\]$/ {moving = 1} moving && /^ *RECT / {$3 += 0.84; $5 += 0.84; print "        " $0; moving = 0; next} {print}' \
    > $bad/wharfe_rxeq.lef
! grep -q "PIN hresp" $bad/wharfe_rxeq.lef

# SDC: the sign-off script sourced again
{ echo "source /opt/signoff/sdc.tcl"; cat $good/wharfe_rxeq_func.sdc; } > $bad/wharfe_rxeq_func.sdc

# Netlist: the first working flop of the AHB slave clocked from the tie of spare cluster 0
awk '!moved && /^ sg13g2_sdfrbpq_1 \\u_ahb\// {flop = 1}
     flop && /\.CLK\(/ {sub(/\.CLK\([^)]*\)/, ".CLK(spare_tie_0_4_net)"); flop = 0; moved = 1}
     {print}' $good/wharfe_rxeq.v > $bad/wharfe_rxeq.v
grep -q "CLK(spare_tie_0_4_net)" $bad/wharfe_rxeq.v
[ "$(grep -c "CLK(spare_tie_0_4_net)" $bad/wharfe_rxeq.v)" -gt "$(grep -c "CLK(spare_tie_0_4_net)" $good/wharfe_rxeq.v)" ]
