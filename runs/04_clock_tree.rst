Runs 08 to 15: clock tree of clk_core and the adc_fclk capture leaf
===================================================================

These runs build the clock trees on the placement of 2026-12-20 07:03 (``FFE_TAPS`` = 6, die 1,717 x 1,229 um), in a
scratch copy of the flow. The design has 3,373 ``clk_core`` registers and ten clock gates: the tracker's (1,214
registers and both history RAMs), the FFE's (213) and eight in the predictor (23 each). ``make clock-insertion``
measures the late arrival of the rising edge at every ``clk_core`` register and ``make capture-clock`` the
``adc_fclk`` capture flops, both with placement parasitics and 5% derates, one corner at a time. Timing repair after
the tree is skipped in every run.

Where the spread came from
--------------------------

Run 08 is the trunk script of run 07 on the new placement. It meets both limits on this smaller die, but its
registers spread over 0.475 ns, and most of that lies inside single legs, not between them::

    leg clk_trunk_43_net    369 registers 1.918 to 2.442 ns     (channel A)
    leg clk_trunk_62_net    304 registers 2.084 to 2.476 ns     (tracker, east half)
    leg clk_trunk_35_net    323 registers 2.306 to 2.539 ns     (west region, north)
    leg clk_trunk_54_net    213 registers 2.108 to 2.131 ns     (FFE gate)

The tree builder grows a deep and uneven tree below a leg of 300 to 370 registers over a wide region, and the legs
were padded by an estimated delay per buffer rather than by what they measured. Three clock nets were also over
Liberty's fanout limit (32 on the tree builder's first buffer of ``adc_fclk``, 16 on ``hclk``, 9 on a trunk buffer).

Fix
---

``flow/clock_trunk.tcl`` now builds the trunk as follows:

* The trunk runs from the port buffer at the south-east corner west along the south corridor and north to the tap at
  the channel mouths, with an ``sg13g2_buf_16`` every 450 um at most.
* Sinks are split by region and then halved until every leg has at most 256 sinks within 300 um, so that the tree
  builder grows only a short tree below each leg (within-leg spread 0.023 ns at most in run 15).
* The tap drives a leg to every cluster and to every clock gate, through a second level of tap buffers where there are
  more than eight. Each gate drives its own ``sg13g2_buf_16``, which drives its registers directly or legs to their
  clusters.
* Every clock net is kept to Metal4 and Metal5 for the router (``set_routing_layers -clock``), and the tree is built
  and timed with those layers' resistance and capacitance.
* The same script is sourced again after the tree. It measures the latest register of each leg at the slow corner and
  puts ``sg13g2_buf_4`` pads ahead of the leg's last buffer until every leg is within half a pad (0.063 ns) of the
  latest leg without pads. The pad delay is measured each round, and a leg that overshoots loses pads. The pads that
  every leg of a second-level tap needs sit once ahead of that tap, which took the count from 278 (run 13) to 153
  (run 15). In run 14 those shared pads were set once and never given back, and their overshoot raised the skew to
  0.254 ns. Four rounds settled run 15::

    clock balance round 1: target 2.358 ns, 50 legs changed at 0.120 ns a pad
    clock balance round 2: target 2.298 ns, 38 legs changed at 0.123 ns a pad
    clock balance round 3: target 2.298 ns, 1 legs changed at 0.127 ns a pad
    clock balance round 4: target 2.298 ns, 0 legs changed at 0.127 ns a pad

``CTS_BUF_DISTANCE`` is 75 um. At 200 um (run 10) and 100 um (run 12) the tree builder's first buffer below a leg drove
16 to 32 others, and at 50 um (run 11) it deepened the tree and added 0.15 ns of insertion.

Measurement
-----------

With the clock layers kept in the database, ``estimate_parasitics`` gives the nets of an ideal clock no wire at all.
The measurement scripts estimated before propagating the clocks, so the first reading of run 09 left every clock wire
out. ``report_net`` on the first trunk run (about 400 um) in run 10, estimated before and after propagation::

    Wire capacitance: 0.0000
    Wire capacitance: 0.0350

and run 09, read both ways::

    clk_core slow: 3373 registers, insertion 1.927 to 2.133 ns, skew 0.206 ns
    clk_core slow: 3373 registers, insertion 2.266 to 2.404 ns, skew 0.139 ns

Both scripts now propagate the clocks first. Run 08, which keeps no clock layers, reads the same either way.
``scripts/clock_insertion.tcl`` also fails on a clock net over a fanout of 8. It failed on runs 08 and 12, and
OpenSTA's own fanout report showed 24 such nets on run 10. Runs 11 and 12 were judged by a first version that counted
only nets typed as clock, and runs 08, 13, 14 and 15 by the kept one, which traces every clock's network from its
port.

adc_fclk capture leaf
---------------------

``flow/capture_leaf.tcl`` runs ahead of the trunk. An ``sg13g2_buf_8`` beside the clock pin drives five loads: two
``sg13g2_buf_2`` for the rising-edge flops (4 and 5), two inverters for the falling-edge flops (4 and 5), which replace
the synthesized inverter, and the ``sg13g2_buf_16`` root of the tree for the other 166 ``adc_fclk`` sinks. The 18
flops sit beside their pins. The inverter size is chosen by the latency measured at the slow corner after
legalization::

    capture leaf: sg13g2_inv_1, latency 0.267 to 0.300 ns, spread 0.032 ns
    capture leaf: sg13g2_inv_2, latency 0.222 to 0.304 ns, spread 0.082 ns

The flow's clock inverter repair (``repair_clock_inverters``), which runs after the hook, replaced each leaf inverter
by one inverter per flop in run 09 and spread the flops over 0.115 ns. The five leaf cells are now dont_touch, which
also keeps timing repair from resizing them. ``make capture-clock`` on run 15::

    capture_clock slow: clock latency 0.280 to 0.314 ns, spread 0.033 ns
    capture_clock fast: clock latency 0.120 to 0.135 ns, spread 0.015 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - d - c, late (ns)
     - d - c, early (ns)
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - slow
     - -0.180 to -0.084
     - -0.167 to -0.091
     - 0.773 (``adc_ovr``, rising)
     - 0.924 (``adc_data[4]``, falling)
   * - fast
     - -0.078 to -0.038
     - -0.073 to -0.040
     - 0.891 (``adc_ovr``, rising)
     - 1.029 (``adc_data[4]``, falling)

Results
-------

``make clock-insertion`` on run 15::

    clock wires on Metal4, Metal5
    clk_core slow: 3373 registers, insertion 2.230 to 2.381 ns, skew 0.151 ns
      latest u_pred/gen_tap[6].value[10]$_DFF_PN0_/CLK, earliest u_ffe/gen_tap[0].accumulator[9]$_DFF_PN0_/CLK
    clk_core slow: 10 macro clock pins, 1.895 to 2.056 ns
    clock nets over a fanout of 8: 0 of 1292
    clk_core fast: 3373 registers, insertion 0.986 to 1.070 ns, skew 0.084 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Skew, fast (ns)
     - Capture spread, slow (ns)
     - Result
   * - 08
     - run 07's trunk, average clock wire
     - 2.539
     - 0.475
     - 0.288
     - not built
     - fanout 32
   * - 09
     - new trunk, buffer distance 200 um
     - 2.404
     - 0.139
     - 0.084
     - 0.115
     - leaf inverters cloned
   * - 10
     - leaf kept
     - 2.404
     - 0.173
     - 0.077
     - 0.033
     - fanout 32
   * - 11
     - buffer distance 50 um
     - 2.563
     - 0.145
     - 0.072
     - 0.033
     - pass
   * - 12
     - buffer distance 100 um
     - 2.331
     - 0.146
     - 0.089
     - 0.033
     - fanout 16
   * - 13
     - buffer distance 75 um
     - 2.416
     - 0.150
     - 0.085
     - 0.033
     - pass, 278 pads
   * - 14
     - pads shared ahead of taps
     - 2.484
     - 0.254
     - 0.111
     - 0.033
     - pass, 137 pads
   * - 15
     - shared pads given back
     - 2.381
     - 0.151
     - 0.084
     - 0.033
     - pass, 153 pads
   * - limit
     -
     - 2.7
     - 0.6
     -
     - 0.15
     -

Run 09's figures are those read once the clocks were propagated first. The design area rose from 1,099,307 um2 (run 08)
to 1,110,259 um2 (run 15). The tree of run 15 holds 104 trunk, tap and leg buffers, ten gate buffers, 153 pads and
1,200 buffers and dummy loads from the tree builder.

Checks that were seen to fail
-----------------------------

``make clock-insertion-fails`` turns the trunk buffers into delay cells, and ``make capture-clock-fails`` turns one
rising-edge leaf buffer into ``sg13g2_dlygate4sd3_1``. On run 15::

    FAIL insertion 9.540 ns is over 2.7 ns
    FAIL skew 2.710 ns is over 0.6 ns
    FAIL clock spread 0.544 ns is over 0.15 ns
    FAIL adc_data[0] rise: d-c late -0.692 ns is outside 0.4 ns
    capture_clock slow: 9 failures

Not done here
-------------

* Every figure rests on placement parasitics. The clock nets are not routed, so the Metal4 and Metal5 range is an
  assumption of the estimate until global routing honours it, and nothing here was read from extracted parasitics.
* The pads add about 0.9 ns to every ungated leg, because the tracker's gated branch is the latest. A shorter
  gated branch would need fewer.
* The tree builder's dummy loads and the 153 pads are not counted against any power figure.
* Timing repair after the tree, and the constraints read again after it, are left to the flow. In run 13, eight
  ``u_echo`` data pins were up to 0.01 ns over the slew limit at the slow corner (four in run 08).
* ``make clock-insertion``, ``capture-clock`` and their ``-fails`` targets were run through the same scripts on the
  scratch copy, not through the Makefile, which would have run the tree stage in the main flow.
