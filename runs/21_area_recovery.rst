Run 100: the block back within its cell count and utilization
=============================================================

Run 97 had 47,574 placed cells against at most 46,500, and 54.44% utilization at the floorplan against 52 +/- 2%.
The RTL stays as it is. The cells come back from three places in the flow, none of which changes a function, a
pipeline stage or a port.

Where the cells went
--------------------

Run 97's synthesized netlist was mapped again with the adder lookahead changed, and each netlist timed with ideal
clocks and no wires at 6.25 ns (slow corner, OpenSTA on the synthesized netlist). The platform maps every adder's
carry lookahead as Kogge-Stone. Yosys's own lookahead is Brent-Kung, with about half the cells:

.. list-table::
   :header-rows: 1

   * - Lookahead
     - Cells without synthesis buffers
     - Area without buffers (um2)
     - Least slack, tracker ``state_offset`` (ns)
     - ``remainder``
     - FFE gradient
   * - Kogge-Stone throughout (run 97)
     - 41,233
     - 1,067,579
     - 1.55
     - 1.40
     - 1.69
   * - Brent-Kung throughout
     - 39,785
     - 1,060,424
     - 1.00
     - 0.53
     - 1.50
   * - Kogge-Stone from 20 bits
     - 40,004
     - 1,061,692
     - 1.26
     - 1.27
     - 1.50
   * - Kogge-Stone from 18 bits (run 100)
     - 40,249
     - 1,063,532
     - 1.49
     - 1.58
     - 1.50

The tracker's ``state_offset`` sets the 160 MHz grade's slack (+0.035 ns in run 97), and its 18-bit and 19-bit
adders lose 0.23 ns as Brent-Kung, so adders of 18 bits and more keep Kogge-Stone (``flow/lcu_wide.v``). A change
of the FFE's rounding (the half bit from a shifter one bit wider, the rest from the bits each stage shifts out) was
also mapped, and gave 74 cells more and 591 um2 less, so it was dropped.

The floorplan step gives every tied pin a tie cell of its own (989 tie-low and 768 tie-high in run 97), and global
placement merged them later. The floorplan's utilization counted all 1,757. The SRAM pins' ties are now shared as
soon as the macros are placed, 1,332 pins on 239 cells, and global placement shares all of them again with the cells
placed.

The reset, scan enable and tie groups were cut in halves, so a net of just over a power of two times eight got
groups of four or five. The scan enable's 4,155 loads took 712 buffers. Each cut now splits the loads in proportion
to the groups on either side:

.. list-table::
   :header-rows: 1

   * - Tree
     - Loads
     - Run 97
     - Run 100
   * - Core reset
     - 3,667
     - 584
     - 525
   * - Scan enable
     - 4,155
     - 712
     - 596
   * - AHB reset
     - 68
     - 14
     - 11
   * - ADC reset
     - 21
     - 4
     - 3
   * - Shared ties, spares aside
     - 1,749 pins
     - 352
     - 320

Run 100
-------

Run 100 is ``make final NUM_CORES=8`` from an empty build folder at ffa1caf::

    tie_share: sg13g2_tiehi, 362 pins, 362 cells before, 89 after
    tie_share: sg13g2_tielo, 970 pins, 970 cells before, 150 after
    reset_tree: core_rst_n, 3667 loads, 525 buffers in 3 levels
    reset_tree: net1806, 4155 loads, 596 buffers in 4 levels

The tree repair left +0.02 ns (run 97: -0.018), global routing -0.338 ns after its repair, detailed routing -0.102
ns on the flow's extraction, and the two ECO rounds +0.051 ns, all at 6.25 ns. Detailed routing ended with no
violation and no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 97
     - Run 100
   * - Synthesized cells (Yosys)
     - 44,132
     - 43,117
   * - Utilization at the floorplan
     - 54.44%
     - 53.87%
   * - Tie cells at the floorplan
     - 1,757
     - 664
   * - Placed cells after global routing
     - 47,554
     - 46,380
   * - Placed cells, final
     - 47,574
     - 46,396

Power at 150 MHz
----------------

``signoff run --record --only`` of the checks that give the recorded figures, on run 100's database, renewed
runs/signoff.csv at both grades and failed one goal::

    FAIL  goals        4 of 6 items passed, 0 s
            fail power_mw: 100.11 (at most 100)

``make buffer-report`` with sign-off's instance power puts the difference in the clock. The tree builder's buffers
rose from 1,106 to 1,190 and the flow-built clock cells from 399 to 430 with the new placement:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Run 97
     - Run 100
   * - SRAMs
     - 36.07
     - 36.06
   * - Clock
     - 15.55
     - 16.66
   * - Flops
     - 27.21
     - 27.23
   * - Logic
     - 14.71
     - 14.66
   * - Repair
     - 5.34
     - 5.32
   * - Total
     - 99.24
     - 100.11

Runs 101 and 102 size cells down on the routed database (``flow/eco_power.tcl``), with ``repair_timing
-recover_power``, then repair hold and route the nets on changed cells again. At 100% of the paths with slack (run
101) it sized down 1,334 cells, 767 of them ``buf_8`` to ``buf_4``, and the OpenROAD estimate of power at slow with
default activity fell from 338 to 335 mW. Its ``-setup_margin`` did not hold the critical paths: setup read +0.026
ns before routing and -0.051 ns after, at 6.25 ns::

    eco_power: setup 0.051 ns before, 0.026 ns after downsizing on the extraction
    eco_power: 1334 cells sized down, 1 cells added, 2569 nets cleared for routing
    STAGE after power recovery
    worst slack max -0.051

At 30% of the paths (run 102) it sized down 94 cells and left +0.049 ns.
``signoff run --only power`` of the 150 MHz grade on run 102's database read 100.11 mW again, so the stage stays
out of the build; it runs at 91ff3de. The power goal stands in signoff/pending.

Hand-off
--------

``make handoff`` on run 100's database, after its sign-off, stopped at the comparison of the Liberty views with flat
timing::

    FAIL dec_data[2] rising_edge clk_core rise: view 3.81548 ns, flat 3.81880 ns, -3.32 ps apart, over 3.0 ps
    liberty_compare slow: FAIL, 366 arcs compared ... to 3.0 ps, 0 only in the view, 0 only in flat timing, 2 failures
    liberty_compare fast: PASS, 366 arcs compared ... to 3.0 ps, 0 only in the view, 0 only in flat timing, 0 failures

The slow view is 3.32 ps optimistic on that one output, so run 100's views are not delivered, and the cause was not
traced in this run.

What stays open
---------------

* The 150 MHz grade's workload power, 100.11 mW against 100 mW, listed in signoff/pending.
* The slow Liberty view's clock-to-output of ``dec_data[2]``, 3.32 ps from flat timing against 3 ps.
* No simulation at 6.25 ns beyond the power workload, and setup at 160 MHz is +0.051 ns.
