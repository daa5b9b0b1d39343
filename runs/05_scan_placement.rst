Run 05: placement with scan, trial sizing and the clock tree
============================================================

Commit 0d11c98 from a clean checkout: synthesis, die sizing with scan flops, floorplan with scan replacement, placement and chain stitching, then ``scripts/place_repair.tcl`` (timing repair of the placed design with ideal clocks, func constraints, slow and fast corners), and ``make cts`` with the hand-built trunk. ``FFE_TAPS`` is 6.

Sizing
------

The first synthesis of each unit (runs 01 and the units' own counts) put the FFE at about 1,660 cells a tap, so 8 taps came to 14,051 cells against 12,500 planned, and the whole block to about 38,000 cells before placement. ``FFE_TAPS`` was therefore set to 6, the accepted length nearest 32,000 placed cells. From ``make place-report`` on the repaired placement::

    placed cells 45390, cell area 628815 um2, macro area 526766 um2, utilization 55.5%

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed cells
     - Planned cells
   * - ``u_ffe`` (6 taps)
     - 13,480
     - 7,500 (1,250 a tap)
   * - ``u_pred``
     - 11,925
     - 6,500
   * - ``u_tracker``
     - 11,298
     - 4,500
   * - ``u_echo``
     - 4,093
     - 4,000
   * - top (ties, port and repair buffers)
     - 1,976
     - 
   * - all others
     - 2,618
     - 3,400
   * - total
     - 45,390
     - 32,000

The block is 42% over its planned size at the shortest accepted FFE. The predictor (sixteen products and sixteen LMS products a cycle, 23-bit accumulators) and the tracker (a serial engine with its solve registers) are the largest overruns. This stays open in ``signoff/pending`` (``placed_cells``).

Placed timing
-------------

Timing repair runs here only to judge the placement; the flow repairs again after the tree. From ``place_repair.tcl``::

    final | 67 | 924 | 953 | 0 | 198 | +1.0% | -0.280 | -87.7 | -1.3 | 23 | u_tracker/u_engine/remainder\[12\]
    worst slack max -1.366
    tns max -22.1

The resizer ended at -0.280 ns, but legalizing its 953 new buffers moved them off their places and the worst slack fell to -1.366 ns. A second round by sizing and pin swaps alone recovered little::

    worst slack max -1.275
    tns max -12.1

The worst endpoints after the second round::

    u_tracker/u_engine/remainder[3]    -1.28    (divider step)
    u_tracker/u_engine/state_offset[2] -0.97    (Goertzel state)
    u_tracker/u_engine/state1[1]       -0.83
    u_ffe/gen_tap[4].accumulator[3]    -0.77    (chain of rebuffer cells in the accumulator path)

.. list-table::
   :header-rows: 1

   * - Placement, worst setup slack at slow (ns)
     - Tracker
     - FFE
     - Predictor
     - Echo
   * - before the error copies and the tracker's split carries (07:46)
     - -2.27
     - -0.87
     - -0.99
     - -0.90
   * - run 05, after one repair round
     - -1.37
     - -0.80
     - above -0.33
     - above -0.33

The worst paths were mostly buffers. From a path report of the repaired database (``find_timing_paths``, counting the pins of rebuffer and fanout cells)::

    remainder[3]                 slack -1.275  points 116  buffer pins 98  buffer delay 5.84 ns
    state_offset[2]              slack -0.972  points 106  buffer pins 92  buffer delay 5.78 ns
    gen_tap[4].accumulator[3]    slack -0.768  points 100  buffer pins 76  buffer delay 4.66 ns

Each runs through a chain of about 40 to 50 ``sg13g2_buf_1`` rebuffer cells in series, while its logic takes about 1.5 ns. The resizer builds these chains and then cannot repair the path it has lengthened. Run 19 removes every rebuffer cell that drives exactly one other rebuffer cell (643 cells) after the first repair and repairs again by sizing and pin swaps::

    rebuffer chain cells removed: 643
    final | 1 | 61 | 953 | 0 | 71 | +0.0% | -0.222 | -87.4 | -0.5 | 7 | u_tracker/u_engine/product\[30\]
    worst slack max -0.222
    tns max -0.5

The worst path left is the tracker's Booth rows into ``product[30]``, which is logic (-0.22 ns), and seven endpoints fail in all. This is within the -0.33 ns aimed at before routing. The flow's own repair after the tree and after global routing does not remove the chains yet, so that step must be added there too.

.. list-table::
   :header-rows: 1

   * - Repair of the run 16 placement
     - Worst setup slack, slow (ns)
     - Total negative slack (ns)
   * - one round (run 16)
     - -1.366
     - -22.1
   * - second round by sizing (run 17)
     - -1.275
     - -12.1
   * - rebuffer chains removed, then sizing (run 19)
     - -0.222
     - -0.5

Clock tree
----------

``make cts``, ``make clock-insertion`` and ``make capture-clock`` on this placement::

    clk_core fast: 3719 registers, insertion 1.052 to 1.158 ns, skew 0.106 ns
    clk_core slow: 3719 registers, insertion 2.385 to 2.553 ns, skew 0.168 ns
    clock_insertion: PASS
    capture_clock slow: clock latency 0.292 to 0.325 ns, spread 0.033 ns
    capture_clock fast: clock latency 0.125 to 0.139 ns, spread 0.014 ns

Every lane's data-to-clock difference lies between -0.189 and -0.011 ns at slow and between -0.082 and -0.007 ns at fast, against 0.4 ns. The worst lane slacks are 0.696 ns setup and 0.912 ns hold at slow, and 0.859 ns setup and 1.025 ns hold at fast. All of these rest on placement parasitics, so they are estimates until the routed design is extracted.

Picture
-------

``runs/placed.png`` is the placement of run 16, written as DEF by OpenROAD and rendered by ``scripts/layout_png.py``.

Not run
-------

Hold repair, routing, extraction and the full ``signoff`` run. The chain removal of run 19 lives in ``scripts/place_repair.tcl`` only, not yet in the flow's repair steps.
