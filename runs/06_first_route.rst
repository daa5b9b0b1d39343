Run 06: first route, the repair stages and the ECO stage
========================================================

The stages after the tree were written and run for the first time here: repair after the tree, global routing with its repair, detailed routing, the ECO stage and the finish. Runs 20 to 28 ran in the working build on the RTL of commit 7dc4eb8 (before the predictor and tracker changes) with 8 threads, to find the faults of each stage ahead of a clean run. Run 29 is the first ``make signoff`` from a clean checkout.

Flow constraints after the tree (runs 20 and 21)
-------------------------------------------------

With the constraints read again after the tree, the first repair stopped on paths that exist only in test mode::

    0* | ... | -7.624 | -521.3 | -11589.0 | 8830 | u_ahb/access_address\[5\]$_DFFE_PN0P_/SCE

The flow's constraints leave ``scan_en`` and ``test_mode`` free so that shift paths get hold repair, and so timed the scan enable of every flop at the functional period. Bounding both inputs at 30 ns (the 40 ns shift period less its 25% port budget) left -5.439 ns, now on the reset ports: in test mode the synchronizers' bypass takes ``rst_core_n`` to every register's reset, and the functional constraint of one period from the port applied to all of them::

    rst_core_n (in) -> input1622/X (sg13g2_buf_1, 1.74 ns slew) -> ... -> u_echo/entry_2[124]/RESET_B   slack -1.75

The reset ports got the same 30 ns bound in the flow's constraints. Sign-off reads each mode's own file, where functional mode holds ``test_mode`` low and shift mode times these paths at 40 ns, so neither bound reaches sign-off.

Repair after the tree (run 22)
------------------------------

``flow/cts_repair.tcl``: constraints read again, setup repaired with 0.15 ns of margin, rebuffer chains removed (298 cells), hold repaired at both corners.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - after the tree
     - -5.439
     - -2,370.8
     - -0.679
   * - after repair
     - -0.666
     - -12.2
     - +0.049

The worst endpoints were the tracker multiplier's product (-0.666 ns, four word adders in series, about 6.3 ns of logic) and the echo canceller's delta registers (-0.513 ns). The multiplier was rewritten in carry-save form (commit 1bf4f81, proved equal to the old sum by a SAT proof over all row values).

Global routing (runs 23 and 24)
-------------------------------

Layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4 and Metal5), clock nets on Metal4 and Metal5. Global routing ended with no overflow (usage 43.6% Metal2, 42.3% Metal3, 12.0% Metal4, 12.4% Metal5, 2.78 m of wire). Run 23 repaired with the same chain removal as after the tree, and the tool crashed in the removal::

    rebuffer chain cells removed: 147
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Run 24 repaired setup without new buffers (``-skip_buffering``), which makes no chains:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - after global routing
     - -1.495
     - -193.4
     - -0.078
   * - after repair and antennas
     - -1.453
     - -93.3
     - +0.051

Global routing and its repair took 9.7 minutes, and antenna repair left none (25 violations before, 0 after).

Detailed routing (run 25)
-------------------------

Detailed routing converged in 22.7 minutes on 8 threads, from 1,861 violations after the first pass to none, with no antenna violation after the router's own antenna rounds. Fill, the final report and GDS took another 5 minutes. The flow's own picture of that routing showed no hot spot, in line with the low layer usage.

ECO stage (runs 26 to 28)
-------------------------

On extracted parasitics the routed database read -1.920 ns of setup (TNS -14.5) and +0.020 ns of hold. Three faults of the ECO stage were met and fixed in turn:

* Run 26 resized 6 cells and cleared the wires of 179 changed nets, and the detailed router then stopped reading the kept wires::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1420.69, 201.1) end=(1420.8, 202.02), layer Metal2 on net net56

  Of the 42 nets named, 40 end on SRAM pins and 2 on ports, all off the routing grid.
* Run 27 also cleared every net on a macro pin or a port (2,167 nets). The router then read 300,000 violations into the kept wires (105,205 minimum-area on Metal2, 103,689 shorts on Metal3) and did not converge; it was stopped after three passes.
* The stage now clears every signal wire once the changed nets have new global routes, and routes the whole design again in detail along them, which costs one detailed route. Rebuffering moves in the ECO's setup repair stopped on trees that the routed database no longer holds (RSZ-0074), so the ECO repairs setup by sizing and pin swaps. Extraction drops the detailed router's patches, so the stage writes the database before it extracts, and copies it unchanged when nothing needs repair.

Sign-off on the working build (run 28)
--------------------------------------

``signoff run --only`` on the layout and timing groups of the working build's final database (before any ECO) was run to find faults before the clean run. ``placement``, ``macros``, ``routing``, ``antenna``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``corners``, ``parasitics`` and ``power`` passed. It found:

* ``grid`` failed and ``ir`` could not run: the five capture-leaf cells had no supply, because they are marked dont_touch before the trunk script's ``global_connect``, which skips such cells. Fixed in ``flow/capture_leaf.tcl``.
* ``slack`` at slow, functional mode: -2.532 ns from ``u_echo/echo_odd[1]`` to ``u_echo/delta_b_odd[4]``. The slicer's error drives both channels' delta registers from an ``o21ai_1`` over 318 fF, with 4.68 ns of slew, where the global-route estimate had kept the net under the 2.51 ns limit. Every repair stage now keeps 30% slew and 20% capacitance margin, and the ECO stage also runs on slew and capacitance misses.
* ``slack`` in shift mode: ``hresetn`` and ``rst_adc_n`` into the core's clk_core synchronizers missed hold by 0.998 and 0.415 ns at slow. The shift-mode constraints now treat these two as crossings (bounded at 40 ns, no hold check), as the functional ones do.

``drc`` (4,216 s) and ``lvs`` on this GDS passed; they finished after the fixes above had gone into the second clean run (run 30).

First clean run (run 29)
------------------------

``make signoff NUM_CORES=6`` from a clean clone of commit 95d0cc0 (RTL with the predictor and tracker changes). It is not a single clean run: it stopped at the ECO stage twice on the faults above, and the ECO script of commits 6b5cdbd, 233a763 and 5a7836e was checked out into its work tree before the stage was run again; no earlier stage was rerun.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - after the tree
     - -6.311
     - -1,824.3
     - -0.565
   * - after tree repair (192 chain cells removed)
     - -0.162
     - -5.6
     - +0.050
   * - after global routing
     - -0.737
     - -152.8
     - +0.060
   * - after global-route repair
     - -0.483
     - -39.4
     - +0.060
   * - routed, extracted
     - -0.576
     - -7.3
     - 

The carry-save multiplier took the tracker off the worst paths; the worst endpoints after the tree were the predictor's tap accumulators (-0.162 ns), and after routing ``u_echo/write_address[15]``. Detailed routing converged in 29 minutes on 6 threads (8,705 violations after the first pass, none at the end) with no antenna violation. The run reached the stage after the tree in 15 minutes and the ECO stage in 62.

Its sign-off inside ``make signoff`` ended ``SIGNOFF FAIL`` (23 passed; failed: structure, crossings, grid, ir, slack, electrical, record): setup -0.437 ns and recovery -0.069 ns at slow, hold in shift mode on the reset ports (-1.066 ns), the capture leaf's missing supplies, 4 slew pins, and the configuration gaps closed in commit 2ec2b69. DRC (3,946 s) and LVS passed. Of the own checks, clock insertion, capture clock, scan shift and the four-state simulation passed, and the floorplan check stopped in its routing-layer rule (fixed in e3addce). The fixes all went into run 30.
