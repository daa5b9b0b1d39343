Runs 64 to 74: power and cell recovery
======================================

Release 1.2 (run 63) signed off at 111.7 mW on the typical workload and 48,020 placed cells, against targets of
100 mW and 45,000 cells for release 1.3 with the same function. This record reports where that power and those
cells went, what was changed for each cause, and the run that signs off the result. No RTL changed, and every
change is in the flow.

Run 64: the report
------------------

Run 64 is ``make signoff NUM_CORES=7`` from a clean checkout of 08beff8, release 1.2. It repeated run 63 at every
stage (after the tree's repair +0.031 ns, after the global route's repair -0.582 ns, routed -0.164 ns, after the ECO
+0.035 ns) and gave ``SIGNOFF PASS wharfe_rxeq: 29 passed``, with the own checks 6 of 6. ``make buffer-report`` on its
final database, with sign-off's instance power of the workload, gives power, cells and area by unit and class
(runs/report_run64.txt). Its totals::

    unit          sram   clock   flops  repair   hold  trees    tie   logic   fill   total
    all          36.07   29.09   25.90    5.57   0.58   0.01   0.00   14.52   0.00  111.73

    unit         logic   flops    tie repair clk/scn antenna   total
    all          35200    4110   1573   4717   2404      16   48020

The causes, in the order of their figures:

* SRAMs, 36.07 mW. The echo RAMs are read and written in every cycle of the workload, as the loop plan needs, and
  the history RAMs' enables are low throughout, since the workload runs with the tracker off. A probe of the
  workload's RTL simulation counted the writes that would leave their word unchanged: one in 32,002 on each table,
  because the scaled error is never 0 at the workload's step size. Nothing was changed.
* Clock, 29.09 mW, 24.46 mW of it in the trunk and the tree builder's levels. The tree builder, left to infer its
  buffer, made all 1,161 of its buffers ``buf_16``, each driving at most eight pins a few tens of um away, and added
  304 dummy loads.
* Flops, 25.90 mW. 898 flops did not toggle in the workload, most of them the tracker's, whose 1,296 flops are
  behind its clock gate already (0.19 mW with the tree under the gate). Outside the tracker about 260 flops hold
  still (register file, AHB slave, counters), which drew 1.1 mW in the register file and the slave together. A gate
  on such a bank takes its own ``buf_16`` and leg in our tree, and no RTL was changed for them.
* Cells: 1,573 tie cells, one per tied pin (1,332 of them on the SRAMs' BIST, bit mask and delay pins); 525 hold
  delay cells after the tree, 342 of them on SRAM inputs; 3,825 synthesis inverters, 919 of them on flop outputs
  (counted in run 67); 738 fanout buffers on the scan enable.
* Resets: the kit has no flop without a reset pin, so a register without a reset takes a tied reset input, which
  costs as many cells as the reset tree's buffers, and the resets do not toggle in the workload. They are kept, and
  the reset trees keep 632 buffers.

The changes
-----------

Each change was judged at the tree or at global routing. Power there is an estimate: run 64's sign-off activity,
whose net names the unchanged synthesis keeps, on the placement parasitics at typical. On run 64's tree it read 112
mW against sign-off's 111.73 mW. Nets that a new tree renames get the clock's activity, which overstates a closed
gate's branch (the tracker's 3.4 mW in run 68's estimate, 0.01 mW at sign-off).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Figure before
     - Figure after
   * - 65
     - ties shared eight to a group within 40 um after global placement; the tree builder given ``buf_4`` and ``buf_8``, of which it took ``buf_8`` for all its buffers
     - 1,573 ties; clock 30.5 mW at slow on default activity
     - 373 ties; clock 19.7 mW; latest leg before pads 2.398 ns (run 64: 2.369)
   * - 66
     - the tree builder on ``buf_4`` alone
     - 2.398 ns
     - 2.605 ns and 175 pads, too close to the 2.7 ns cap; not kept
   * - 67
     - each SRAM on a clock leg of its own, no tree builder levels and no pads
     - 528 hold cells from the tree's repair and +0.120 ns after it (run 65); -0.582 ns at global route (run 64)
     - 39 hold cells; after the tree +0.128 ns; at global route -0.385 ns; macros 0.93 to 1.78 ns against registers 2.250 to 2.543 ns at slow
   * - 68
     - a flop whose Q feeds an ``inv_1`` takes the scan flop with ``Q_N``; the scan enable built as a tree of eight; ties within 80 um; no dummy loads
     - 46,350 cells at the tree (run 67)
     - 44,679 cells; 1,155 inverters replaced; 584 scan enable buffers; 352 ties; after the tree -0.109 ns and at global route -0.712 ns
   * - 69
     - the tree builder's sink buffer option set to ``buf_4``
     - 
     - no buffer changed; 304 fewer cells from the dummy loads alone
   * - 70
     - the tree builder's buffers that drive no other buffer sized down to ``buf_4`` after the tree (802)
     - 102.0 mW estimated (run 69)
     - 97.1 mW; latest leg 2.334 ns (run 69: 2.324)
   * - 71
     - run 68's placement with run 70's leaf buffers (814)
     - -0.712 ns at global route (run 68)
     - after the tree -0.003 ns; global route -0.589 ns; routed -0.089 ns; ECO +0.055 ns in its session, +0.054 ns routed

With every change in place the tree's hold repair adds 185 delay cells (runs 71 and 72), 58 of them on the history
RAMs' inputs, none on the echo RAMs', and the rest on scan and register paths. The 528 and 39 of runs 65 and 67 came
before the changes of runs 68 and 70.

Run 72: make signoff of d345385
-------------------------------

Run 72 is ``make signoff NUM_CORES=7`` from a clean checkout of d345385, the flow of run 71. It repeated run 71 up
to routing and through the ECO (+0.054 ns routed). Its sign-off failed on one item::

    FAIL  electrical   17 of 19 items passed
    u_echo/u_ram1/u_macro/B_DIN[0]          0.595200    0.610202   -0.015002 (VIOLATED)

The pin's write data register ``u_echo/write_data[32]`` also drives ``SCD`` of ``u_pred/history_even[15]``, the next
flop of its scan chain, 260 um away. Before, the pin's two hold delay cells screened it from that wire. The ECO's
second round found the slew miss, and ``repair_design`` inserted nothing for it. The ECO stage now gives each SRAM
input over its slew limit a buffer of its own beside the pin (``flow/eco.tcl``, commit 61379ad). Everything else of
run 72 passed, at 99.70 mW and 44,811 placed cells.

Run 72's sign-off was stopped during DRC once run 73 had passed the electrical check. Run 73 continued run 72's build
at 61379ad, whose only changed stage is the ECO. Its first round put the buffer beside ``B_DIN[0]``, and run 73 gave
``SIGNOFF PASS``. Its final database is byte for byte run 74's (ODB, DEF and netlist), and the hand-off views and the
release run were made on it while run 74 ran.

Run 74: make signoff of 61379ad
-------------------------------

Run 74 is ``make signoff NUM_CORES=7`` from a clean checkout of 61379ad. GDS came after 54 minutes, and the whole run
took 1 hour 51 minutes beside other runs (DRC 3,132 s). The stages::

    STAGE after repair           worst slack max -0.003     (the tree)
    STAGE after repair           worst slack max -0.589     (global route)
    STAGE routed                 worst slack max -0.089
    eco: buffer beside u_echo/u_ram1/u_macro/B_DIN[0]
    eco: drive pass 2, 0 gates sized up and 2 buffers, setup 0.055 ns on the extraction
    STAGE after the ECO          worst slack max 0.023
    eco: the routed database meets setup, hold, slew and capacitance, nothing changed    (second round)

The ECO's round lost 0.032 ns between its session and the routed result, on the tap 7 register path
``u_pred/gen_tap[7].value[1]`` to ``value[3]``, whose ends hang on two legs of the same gate. That loss was not
traced. Sign-off gives ``SIGNOFF PASS wharfe_rxeq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record`` (``record``, since ``make signoff`` now writes runs/signoff.csv), and the own checks pass 6 of 6.
``signoff run --release`` on the same database (run 73's build) gives ``SIGNOFF PASS wharfe_rxeq: 29 passed``, which
compares runs/signoff.csv too. Against run 64:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 64 (release 1.2)
     - Run 74
   * - Power, workload at typical
     - 111.73 mW
     - 99.70 mW
   * - SRAMs, clock, flops, repair, hold, logic (mW)
     - 36.07, 29.09, 25.90, 5.57, 0.58, 14.52
     - 36.06, 16.32, 27.51, 5.38, 0.18, 14.24
   * - Placed cells
     - 48,020
     - 44,812
   * - Ties, hold delay cells, repair buffers, clock and tree cells
     - 1,573, 565, 4,717, 2,404
     - 352, 211, 3,516, 2,753
   * - Synthesis inverters
     - 3,825
     - 2,670
   * - Cell area
     - 753,553 um2
     - 703,984 um2
   * - Setup at slow, hold at fast
     - +0.035, +0.051 ns
     - +0.023, +0.051 ns
   * - clk_core insertion at slow, register skew
     - 2.385 to 2.641 ns, 0.256 ns
     - 2.274 to 2.661 ns, 0.386 ns
   * - SRAM clock pins at slow
     - 2.082 to 2.235 ns
     - 1.052 to 1.867 ns
   * - Capture clock spread at slow
     - 0.063 ns
     - 0.031 ns
   * - Static IR drop, worse rail
     - 4.11 mV
     - 3.99 mV
   * - Floorplan utilization
     - 53.73%
     - 53.73%

The flops' power rose by 1.61 mW: the scan flop with ``Q_N`` spends more in its output stage on every data toggle
than the flop with Q alone and an ``inv_1``, so the 1,155 replaced inverters cost power in the datapath units (the
predictor's 241 such flops drew about 0.45 mW more). They are kept, because without them the block would be about
45,970 cells. Clock gates on the idle banks outside the tracker were not tried, and the tracker's own gate already
holds its 1,296 flops. Power is 0.30 mW under the target and cells 188 under it, both thin margins.

Not checked on run 74: the probe of the antenna rule without diode credit (not repeated, see doc/design_review.rst),
and the SPEF's count of drivers without parasitics.
