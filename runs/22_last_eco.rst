Run 103: clock leaves sized for power, output buffers at their pins
==================================================================

Run 100 drew 100.11 mW on the workload at 150 MHz against the target of 100 mW, and its slow Liberty view gave
``dec_data[2]`` a clock-to-output 3.32 ps earlier than flat timing, against a bound of 3 ps. Both are mended by one
last ECO round on run 100's routed database (``flow/eco_trim.tcl``, stage ``trim`` after the two ECO rounds), with
placement and the rest of the routing kept.

Power
-----

Sign-off's instance power of run 100 (typical corner, workload activity) put 6.0 mW in the 840 leaves of the tree
builder, all ``buf_4``. Each drives at most eight register clock pins close by. With the leaves swapped in a timing
session on run 100's extraction, before any routing:

.. list-table::
   :header-rows: 1

   * - Cells swapped (all of a class)
     - Workload power (mW)
     - Setup at 160 MHz, slow (ns)
     - Hold, fast (ns)
     - Latest clk_core register, slow (ns)
   * - none (run 100)
     - 100.11
     - +0.051
     - +0.051
     - 2.649
   * - 189 trunk ``buf_16`` to ``buf_8``
     - 98.12
     - +0.054
     - +0.033
     - 2.821
   * - 347 inner tree ``buf_8`` to ``buf_4``
     - 98.66
     - -0.033
     - +0.019
     - 2.695
   * - 186 pads ``buf_4`` to ``buf_2``
     - 99.63
     - +0.002
     - +0.013
     - 2.556
   * - 840 leaves ``buf_4`` to ``buf_2``
     - 98.51
     - +0.019
     - +0.037
     - 2.678

The trunk would take the registers past the 2.7 ns insertion cap, and the inner tree and the pads move whole legs
against each other. The leaves move only their own registers, so each leaf takes ``buf_2`` and goes back to
``buf_4`` where its registers launch or capture a path under +0.04 ns of setup or hold, are clocked after 2.66 ns,
or see more than 0.19 ns of clock slew at slow (at most 115 ps at typical, against sign-off's 150 ps). Leaves that
clock a register on a port path keep ``buf_4``, so the port skew stays as it was::

    eco_trim: setup 0.051 ns, hold 0.051 ns, latest clk_core register 2.649 ns at slow
    eco_trim: 103 registers on port paths
    eco_trim: 804 leaves without port registers or macros
    eco_trim: leaves round 1, 788 on buf_2, back to buf_4: setup 4 hold 2 insertion 3 slew 7; setup 0.041 ns, ...
    eco_trim: leaves round 2, 788 on buf_2, back to buf_4: none; setup 0.041 ns, hold 0.051 ns, latest 2.655 ns

Liberty view of the outputs
---------------------------

``write_timing_model`` gives a clock-to-output as the arrival at the port plus the driver's own table, read on a
lumped load. The resistance between the driver and the pin times the chip's load is then left out of the view. In run
100 the output buffers had been placed by the global placer, up to 503 um from their pins, and ``dec_data[2]``'s port
net had 423 ohms and 105 fF (slow SPEF). Every output's buffer now moves beside its pin and the long wire goes ahead
of it. 29 of the 39 were more than 10 um away; 28 moved, and one came back to its old site in legalization.

Run 103
-------

Run 103 is run 100's build folder with the new stage and the final stage run on it (``make final NUM_CORES=8`` at
4ad7299); every earlier stage reported its inputs unchanged. The two rounds of ``flow/eco.tcl`` had written run 100's
``5_route.odb``, which the second round now writes as ``5_5_eco.odb``, so that file was copied under the new name.
The router cleared the 1,099 changed nets with no violation left::

    eco_trim: 788 cells resized, 28 moved, 0 added, 1099 nets cleared for routing
    eco_trim: routed, setup 0.035 ns, hold 0.052 ns, latest clk_core register 2.655 ns at slow

``signoff run --record --only`` of the checks that give the recorded figures, at both grades (4 threads each):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 100
     - Run 103
   * - Workload power at 150 MHz (mW)
     - 100.11
     - 98.62
   * - Workload power at 160 MHz (mW)
     - 106.75
     - 105.16
   * - Tree builder leaves (mW at 150 MHz)
     - 5.97
     - 4.71
   * - Setup at 150 MHz, 160 MHz (ns)
     - +0.468, +0.051
     - +0.452, +0.035
   * - Hold (ns)
     - +0.051
     - +0.052
   * - Cell area (um2)
     - 726,335
     - 722,051

The rest of the saving is 0.13 mW in the inner tree, whose leaves now load it less, and 0.10 mW in the flops.

Run 104
-------

Run 104 is ``make signoff SIGNOFF_CORES=7`` from a clean checkout of 196c826 with the build folder of run 103, every
stage reported unchanged (runs/signoff_run104.txt)::

    SIGNOFF PASS wharfe_rxeq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS wharfe_rxeq_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks pass 5 of 5. Run 105 repeated ``make signoff`` from a clean checkout of c8fce2c, which records run
104, and gave the same verdicts and figures (runs/signoff_run105.txt). The clock figures that the leaves move, at slow unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 100
     - Run 104
   * - clk_core registers' insertion (``make clock-insertion``)
     - 2.308 to 2.649 ns
     - 2.290 to 2.655 ns
   * - Register skew, slow and fast
     - 0.341, 0.192 ns
     - 0.365, 0.195 ns
   * - Clock-pin slew at typical (sign-off, limit 150 ps)
     - 112 ps
     - 115 ps
   * - Port skew (sign-off, limit 0.3 ns)
     - 0.286 ns
     - 0.286 ns
   * - Static IR drop, VSS at 150 MHz
     - 4.30 mV
     - 4.30 mV

``make handoff`` after the sign-off, on its parasitics, wrote every view, compared both Liberty views with flat timing
within 3 ps and read all 11 views back (runs/handoff_readback_run104.txt)::

    liberty_compare slow: clock-to-output, 94 arcs, worst -1.04 ps at hrdata[0] rising_edge hclk rise
    liberty_compare slow: PASS, 366 arcs compared (72 ADC lane setup and hold, 184 other setup and hold, 94 clock-to-output, 16 clock tree) to 3.0 ps, 0 only in the view, 0 only in flat timing, 0 failures
    liberty_compare fast: clock-to-output, 94 arcs, worst -0.94 ps at hrdata[2] rising_edge hclk rise
    liberty_compare fast: PASS, 366 arcs compared (72 ADC lane setup and hold, 184 other setup and hold, 94 clock-to-output, 16 clock tree) to 3.0 ps, 0 only in the view, 0 only in flat timing, 0 failures

What stays open
---------------

* Setup at 160 MHz is +0.035 ns, 0.016 ns less than run 100, since the leaves take 0.04 ns of the setup margin.
* The input buffers were left where the placer put them, up to 155 um from their pins. The view's setup and hold
  arcs come from flat arrivals and match within 0.01 ps, and the ADC lanes' buffers are part of the lane budget, so
  they were not moved.
