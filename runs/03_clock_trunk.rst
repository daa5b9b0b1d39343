Runs 03 to 07: trial clock tree of clk_core
===========================================

These runs build the hand-made ``clk_core`` trunk of ``flow/clock_trunk.tcl`` on the placement of run 02 and let the
tree builder grow the last levels below the trunk's leg nets. ``make clock-insertion`` measures the late arrival of
the rising edge at every ``clk_core`` register, with 5% derates and placement parasitics. The clock wires use the
platform's average clock RC, not Metal4 and Metal5, so the trunk figures are pessimistic. Timing repair after the tree
is skipped in these runs.

The design has 4,538 ``clk_core`` registers. 2,331 of them and both history RAMs sit behind the tracker's clock gate,
281 behind the FFE's gate and 184 behind the eight predictor gates, so a large part of the tree is gated.

Run 03
------

The trunk ran from the port buffer west along the south corridor and north to the tap at the channel mouths, with
legs to channel A, channel B, the tracker row and the four west quadrants. Each clock gate drove one buffer, below
which the tree builder grew the gated branch::

    clk_core slow: 4538 registers, insertion 1.699 to 3.530 ns, skew 1.830 ns
      latest u_tracker/u_engine/u_divider/quotient[4]$_SDFFCE_PP0P_/CLK, earliest u_echo/entry_2[11]$_DFF_PN0_/CLK

The tracker's gate sat where placement left it, and the tree builder grew twelve levels below its buffer to reach
2,331 registers, 1.26 ns of the 3.53 ns.

Run 04
------

A gate with 200 or more registers now moves to the centre of its registers and gets its own leg from the tap. Its
buffer drives a leg to each cluster of at most 400 registers, found by halving the group across its longer side, and
the tree builder has at most three or four levels to grow under each leg. ``CTS_BUF_DISTANCE`` went from 100 to 200 um.
Insertion met the cap, but the ungated legs in the channels were 0.96 ns earlier than the tracker's branch, and the
tap drove ten legs against Liberty's fanout limit of 8.

Runs 05 to 07
-------------

The smallest groups now join their nearest neighbour until the tap drives eight legs at most, and the ungated legs end
in added buffers that stand in for the gate, its buffer and the gated legs. A fixed six buffers (run 05) and a count
sized from an estimated delay per stage (runs 06 and 07) moved the latest register from the tracker to the ungated
legs. Run 07, whose script is the one kept::

    clock leg ungated    284 sinks, end at  815  813, 2 run and 6 added buffers, net clk_trunk_12_net
    clock leg gate_10    291 sinks, end at  398  911, 2 run and 0 added buffers, net clk_trunk_58_net
    clk_core fast: 4538 registers, insertion 1.015 to 1.501 ns, skew 0.486 ns
    clk_core slow: 4538 registers, insertion 2.027 to 2.823 ns, skew 0.797 ns
      latest u_slicer/r_odd[0]$_DFF_PN0_/CLK, earliest u_echo/entry_1[106]$_DFF_PN0_/CLK

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Result
   * - 03
     - 3.530
     - 1.830
     - both over
   * - 04
     - 2.588
     - 0.955
     - skew over, tap fanout 10
   * - 05
     - 2.970
     - 1.047
     - both over
   * - 06
     - 3.128
     - 0.977
     - both over
   * - 07
     - 2.823
     - 0.797
     - both over
   * - limit
     - 2.7
     - 0.6
     -

No run met both limits. The spread is now inside the ungated legs: the group merged for the fanout limit at
(815, 813) spans the middle of the west region and the tracker row, and the tree builder grows a deeper tree there
than in channel B. The added buffers are sized from estimates, not from the measured arrivals. The next step is a
two-level tap, so that no group has to merge, and added buffers sized from the arrival that this script measures on
each leg.

``make clock-insertion-fails`` turns the trunk buffers into ``sg13g2_dlygate4sd3_1`` and sees the script reject it::

    clk_core slow: 4538 registers, insertion 8.257 to 12.625 ns, skew 4.367 ns
    FAIL insertion 12.625 ns is over 2.7 ns

Not done here: the hand-built ``adc_fclk`` capture leaf, the reading of the constraints again after the tree, timing
repair, and routing of the trunk on Metal4 and Metal5.
