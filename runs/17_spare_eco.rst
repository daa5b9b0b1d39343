Runs 75 to 80: spare cells and the restart-cause ECO
====================================================

Release 1.3 (run 74) has no spare cells, so any functional change needs new base layers. Release 1.4 puts spare
clusters into the base layers with the function of release 1.3, and release 1.5 adds ``STATUS.restart_cause`` as a
metal-only ECO on release 1.4's routed database. The plan is in doc/plan.rst, "Spare cells and metal-only changes".
This record gives the trials that shaped the plan and the scripts, and run 80, which builds both releases from a
clean checkout.

Runs 75 and 76: first spares and first ECO
------------------------------------------

Run 75 is the working tree with clusters of 17 cells (two AND-OR-invert, two NOR) on the 240 um grid, placed after
global placement, to GDS at 8 threads. The spares' inputs went to the shared ties, and the tie sharing split them
badly: 352 tie cells served spare pins alone, 89 of them with one pin, where the base has 352 for every other tied
pin::

    tie_share: sg13g2_tielo, 2261 pins, 1013 cells before, 607 after

A cluster now has tie cells of its own, eight inputs to each (six a cluster), and the tie sharing leaves them alone.

Run 76 is the first ECO, on run 75's final database, and a sign-off of it. The patch finder gave the expected patch,
6 registers on spare flops and 3 with new input logic, 39 gates. Sign-off gave 22 passed and these misses::

    FAIL  rtl        registers: 2 of 4222 registers' next states differ from the RTL: u_regs.acknowledge_data[30], u_ahb.hrdata[30]
    FAIL  frozen     layer/Metal1 : 233 changes ... layer/Via4 : 35 changes
    FAIL  grid       pins : 882 supply pins are on no net of their kind ... spare_31_buf_0/VDD ...
    FAIL  routing    shorts : 2 shorts: clknet_0_clk_trunk_114_net to metal fill on Metal4 at 129.120 424.160 um ...
    FAIL  antenna    nets : net5735 on Metal3 at spare_27_nand2_2/A (ratio 223.41, at most 200.00), eco_net_61 ... (213.27)
    FAIL  slack      setup/func/slow_1p08V_125C : -1.1357 ns, u_regs/command_address[2]$_DFFE_PN0P_/Q to spare_18_flop_0/D
    FAIL  drc        496: M2Fil.b 116, M4Fil.b 143, TM2Fil.b 232 and 5 more, at the edge of the refilled box
    FAIL  ir, record

equiv (6 of 6), LVS, gate simulation, crossings and power (99.70 mW) passed. The causes and fixes:

* rtl: the base had merged bits 27 to 30 of ``acknowledge_data`` into the register named ``[30]``, and the finder let
  the new bit 27 take that flop, so the instance named ``[30]`` held bit 27. A base register whose name the patched
  netlist keeps now stays that register, and bit 27 goes on a spare flop.
* frozen: ``layers`` lists what must not change, not what may. It now holds TopMetal1 and TopMetal2 and their vias.
* grid and ir: ``global_connect`` leaves ``dont_touch`` cells alone, and the spare gates were made ``dont_touch``
  before it ran, so 480 spare gates had floating supply pins in the base (1,088 pins in run 78). The order is
  swapped in ``flow/post_global_place.tcl``.
* routing and drc: the floating spare rails gave the ECO's detailed router 666 violations in its first pass, which it
  cleared by moving wires across the block, clock nets among them, into fill outside the refilled box. Even with
  the rails connected the router moves neighbours (700 in the first pass of run 79, cleared in five), so the fill on
  Metal1 to Metal5 is now redone over the whole block, and TopMetal1 and TopMetal2 keep theirs.
* antenna: two rerouted nets, at 223 and 213 against 200. The ECO now mends antennas with layer jumpers, which need no
  cell.
* slack: the register file's read data path. ``u_regs/_673_``, the read value's sign, arrives at 7.28 ns, and the
  base's own ``acknowledge_data[13]`` has +0.009 ns. The patch added 2.05 ns after it on three spare gates with
  98, 59 and 48 fF of wire, because the nearest AND-OR-invert spares were used up. See runs 78 and 79.
* record: runs/signoff.csv has no row for the ECO's configuration until ``make signoff-record`` writes one.

A review of the plan and the scripts, before run 78, found the crossing constraint, the missing ``[frozen]`` table,
the escaping of instance names and the order of incremental routing (doc/design_review.rst, "Releases 1.4 and 1.5").

Runs 77 to 79: the cluster mix and the ECO's timing
---------------------------------------------------

Run 77 gave the clusters their own ties and the constraints the spare-flop rule for unit registers. It was stopped
in detailed routing when run 76's timing changed the cluster.

Run 78 is the working tree with clusters of 19 cells (three AND-OR-invert and three NOR), to GDS at 8 threads:
45,566 placed cells, setup +0.198 ns and hold +0.049 ns in the flow's final report. Its spare gates still had
floating supply pins, which were connected in a copy of its database for run 79.

Run 79 is the ECO on that copy. The patch is 40 gates (11 AND-OR-invert, 11 inverters, 9 NAND, 8 NOR, 1
multiplexer), 6 spare flops and 4 registers with new input logic. The spare choice now minimizes the sum of squared
half perimeters, then times the patch on placement parasitics and weighs the nets of late paths in up to three
passes. The estimate at the worst patch register, ``acknowledge_data[28]``::

    run 76's choice on run 75 (17-cell clusters)   -0.638 ns
    run 79, first choice                           see below
    run 79, after three timing passes              +0.157 ns

The longest patch net fell from 516 um to 324 um. The detailed router went from 700 violations to none. One
antenna miss was left (``eco_net_42`` at ``spare_25_nand2_1/B``, 208.55 against 200), since the jumper repair
finds but does not mend a miss after detailed routing; it now runs on the global routes before detailed routing.

Run 80: make signoff of the release
-----------------------------------

Run 80 is ``make signoff NUM_CORES=8`` in a checkout beside the specification's locked files, started from 4441f73.
Three later commits were pulled in while it ran, each before the first stage that reads its files: the ECO's
antenna step (c73a98f, before the ECO stage), the renaming of the spare ties' nets at the finish (f3bb1fb, before
the finish stage; run 79's sign-off had found that each tie cell and its net share a name, which a Verilog netlist
cannot hold) and a picture script (190cd21). Stages hash their inputs when they start, so every stage ran on the
files of 190cd21. GDS came after 55 minutes and the ECO's after 70; the two sign-offs then ran side by side on 7
cores each.

The base, release 1.4::

    spares: 32 clusters of 19 cells, 608 cells and 192 tie cells, pitch 240.0 um on a 7 by 5 grid
    tie_share: sg13g2_tielo, 981 pins, 981 cells before, 173 after
    STAGE after repair           worst slack max 0.074      (the tree)
    STAGE after repair           worst slack max -0.519     (global route)
    STAGE routed                 worst slack max -0.207
    STAGE after the ECO          worst slack max 0.058
    net_names: 192 nets renamed

The ECO, release 1.5::

    eco_patch: 4122 registers; 6 on spare flops: u_regs/acknowledge_data[27..29], u_seq/restart_cause[0..2]
    eco_patch: 4 keep their flop with new input logic: u_ahb/hrdata[27..29] u_regs/acknowledge_data[30]
    eco_patch: the mapped patch gives the next state of all 10 patch registers on 4096 vectors
    eco_patch: 40 spare gates (11 sg13g2_a21oi_1, 11 sg13g2_inv_1, 1 sg13g2_mux2_1, 9 sg13g2_nand2_1, 8 sg13g2_nor2_1)
    eco_spare: pass1 u_regs/acknowledge_data[28]  spare_25_flop_1  setup slack 0.139 ns
    [INFO DRT-0199]   Number of violations = 702.   ...   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco_spare: 40 spare gates and 6 spare flops used, farthest 341 um from its place; 101 nets with changed pins

The new flops took clock leaves 10 to 33 um away and core reset leaves 25 to 36 um away. runs/eco_nets.png shows
the changed nets on the layout: the patch in the north-west, and the neighbours that the router moved across the
block.

