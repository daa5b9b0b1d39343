Runs 95 to 98: rounded LMS steps, reset repairs and adc_fclk's ordinary tree
============================================================================

Three defects were repaired in one change of the RTL and the flow, and laid out once more:

* the LMS steps of the predictor, the FFE and the echo tables were scaled with a floor, whose mean of -1/2 LSB moved
  every coefficient the same way at a large step size; they are now rounded half away from zero;
* a core reset that asserted as a core-register access ended could leave the AHB slave waiting for good, and the
  FIFO's entries were cleared by ``rst_adc_n`` while ``clk_core`` read them; no register now takes another domain's
  reset assertion except through a synchronizer (``tests/crossing/run.sh``);
* the capture-clock check read the flow's written SDC, which has no lane window, and could not run; it now reads the
  functional constraints at each grade's period, and its planted slow leaf fails on the spread itself::

      capture_clock slow: clock latency 0.274 to 0.821 ns, spread 0.547 ns
      FAIL clock spread 0.547 ns is over 0.15 ns

The same layout run also closed the port skew of ``adc_fclk``, open since run 92.

Run 95: where the port skew came from
-------------------------------------

Run 93's database was rebuilt through the tree on a new build machine. The tree builder hung the 166 ordinary
``adc_fclk`` registers five levels below the capture leaf's root, with three to five loads a level::

    adc_fclk registers 184, mean 1.006
     16 0.895 u_fifo/entries[89]  sg13g2_buf_8(6) > sg13g2_buf_16(2) > sg13g2_buf_8(3) > sg13g2_buf_8(3) > sg13g2_buf_8(5) > sg13g2_buf_8(3) > sg13g2_buf_4(6)

``flow/capture_leaf.tcl`` now builds that tree itself, two levels of groups of at most eight. On the same placement
the mean fell to 0.556 ns, 0.29 ns after the capture flops.

Runs 96 and 97
--------------

Run 96 took the repairs to GDS. Its port skew was 0.276 ns (run 93: 0.526 ns), but the workload drew 102.01 mW,
and the floorplan was at 54.85%. The FFE registered a 15-bit mask of the bits below ``mu`` in every tap, 90 flops
clocked every cycle, and the predictor tested those bits on the carry-save words. Run 97 decodes the mask from the
step-size copy each tap already has, and tests the predictor's low bits on the resolved sum that the shifter takes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 93
     - Run 96
     - Run 97
   * - Utilization at the floorplan
     - 53.90%
     - 54.85%
     - 54.44%
   * - Setup at 150 / 160 MHz (ns)
     - +0.469 / +0.052
     - +0.218 / not run
     - +0.452 / +0.035
   * - Hold, fast (ns)
     - +0.053
     - +0.045
     - +0.032
   * - Port skew of ``adc_fclk`` (ns)
     - 0.526
     - 0.276
     - passes (clocks 22 of 22)
   * - Workload power at 150 MHz
     - 98.94 mW
     - 102.01 mW
     - 99.24 mW

Run 97's sign-off of both grades (runs/signoff_run97.txt) passed slack, clocks, power, lvs, ir, equiv and every
other check that ended, except those below. DRC had not ended when that run was stopped.

Run 98: the whole sign-off
--------------------------

Run 98 is ``make signoff`` at db10a0a in the checkout that built run 97 from an empty build folder. Every stage read
``inputs unchanged``, so it signed off run 97's database at both grades and ran the own checks on it
(runs/signoff_run98.txt)::

    PASS  drc          3 of 3 items passed, 6198 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail placed_cells: 47574 (at most 46500)
    SIGNOFF FAIL wharfe_rxeq (not signed off): 24 passed; failed: goals; open: bench, coverage, mutants, gatesim, record
    PASS floorplan
    failed: signoff signoff_160
    5 passed, 2 failed

The 160 MHz grade reads the same, with DRC in 6,372 s. The own checks passed: clk_core's insertion 2.415 to 2.653 ns
and skew 0.238 ns at slow, the capture clock spread 0.010 ns at slow at both grades' lane windows, all eight chains
shifted, the four-state simulation, and the floorplan check with its one listed miss. ``make handoff`` then wrote the
views and read them back 11 of 11, the Liberty arcs within 1.5 ps of flat timing. The record check compared release
1.5's figures, and ``signoff run --record --only`` of the checks that give them wrote run 97's for both grades.

``make buffer-report`` needed two more name classes for this database, the hand-built ``adc_fclk`` leaves and
branches and the tree builder's delay buffers. Its counts against release 1.4 (run 80) locate the placed cells:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 80
     - Run 97
   * - Logic, with the synthesis inverters
     - 34,045
     - 35,596 (predictor 11,405, FFE 12,320)
   * - Flops
     - 4,110
     - 4,173
   * - Repair buffers
     - 3,497
     - 3,770
   * - Clock tree, flow-built clock cells, chain ends
     - 2,740
     - 2,851
   * - Spare cells and their ties
     - 800
     - 800
   * - Placed cells
     - 45,566
     - 47,574

What stays open
---------------

* The testbench replays the LMS updates with a floor in its run ``test=exact``, so that run fails (56 of 8192
  replayed decisions differ), gatesim fails on the same run, and coverage and mutants stop without a figure. The
  exact comparison in that run passes (5979 pairs, 0 differ). These stand in signoff/pending.
* 47,574 placed cells against the goal of 46,500. The predictor's logic grew by 1,193 cells with its 6.25 ns rework
  and the rounding. No change to recover them has been tried, and the goal stands in signoff/pending.
* The floorplan's utilization is 54.44%, over our 52 +/- 2%, and is listed in ``flow/floorplan_open.txt``.
