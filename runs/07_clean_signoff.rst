Run 30: make signoff from a clean checkout
==========================================

``make signoff NUM_CORES=8`` from a clean clone of commit 438b24d, with nothing changed in its work tree. It rebuilt every stage from synthesis to GDS, ran ``signoff run`` and the project's own checks, and took about 2 hours 40 minutes, of which sign-off's DRC was about 70 minutes. The RTL is the frozen RTL (commit 1bf4f81).

Verdict
-------

Inside the run, ``signoff run`` with the configuration of 438b24d ended::

    SIGNOFF FAIL wharfe_rxeq (not signed off): 25 passed; failed: structure, crossings, slack, electrical, record

Two of those were gaps of the configuration, not of the design, and were closed in commit 2ec2b69: 17 AHB inputs that the slave does not read (``htrans[0]`` and ``hwdata[31:16]``) were not listed under ``[[allow]]``, and the FIFO pointers' top bits, where synthesis keeps one register for the Gray and the binary pointer, were not listed as synchronizer crossings. ``record`` had no ``runs/signoff.csv`` yet. The misses of ``slack`` and ``electrical`` were put in ``signoff/pending`` (commit 0a3a068). ``signoff run --record`` with that commit's configuration, on run 30's unchanged database, then gave::

    SIGNOFF OPEN wharfe_rxeq (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=7.0587e+05 wire_length_um=2.0083e+06 power_mw=109.82 period_ns=6.667 setup_slack_ns=-0.78984 hold_slack_ns=0.040534 ...

That run wrote ``runs/signoff.csv``. Its open items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``slack:setup/func/slow_1p08V_125C``
     - -0.790 ns, 102 of 8,285 endpoints, 26.6 ns in all
   * - ``slack:recovery/func/slow_1p08V_125C``
     - -0.105 ns, 16 of 3,771 endpoints
   * - ``electrical:slew/func`` and ``/shift``, slow
     - 8 pins, at most 2.658 ns against 2.507 ns
   * - ``electrical:capacitance/func`` and ``/shift``, slow
     - H1 ``A_DOUT[45]``, 66.49 fF against 64 fF

DRC (4,132 s in the run, 3,993 s in the verdict run), LVS, antennas, routing, the grid and IR drop (0.30% on VSS, 3.65 mV, fed over every TopMetal1 pin), power (109.8 mW at typical on the workload), clocks, gate-level simulation, equivalence and the RTL comparison passed. Sign-off notes that its DRC did not check metal density, and that the SRAMs are black boxes to DRC and LVS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Source
   * - after the tree
     - -6.311
     - -1,824.3
     - -0.565
     - ``4_2_cts_repair.log``, placement parasitics
   * - after tree repair (192 chain cells removed)
     - -0.162
     - -5.9
     - +0.049
     - same
   * - after global routing
     - -0.666
     - -153.0
     - +0.060
     - ``5_1_grt.log``, global-route parasitics
   * - after global-route repair and antennas
     - -0.452
     - -40.2
     - +0.061
     - same
   * - routed
     - -0.332
     - -6.5
     - +0.037
     - ``5_4_eco.log``, extracted at nominal RC
   * - after the ECO stage
     - -0.479
     - -9.4
     - +0.039
     - same
   * - sign-off, slow corner
     - -0.790
     - -26.6
     - +0.077
     - ``signoff run``, 1.12 times nominal capacitance

Global routing ended with no overflow (Metal2 43.4%, Metal3 42.5%, Metal4 12.1%, Metal5 12.4% of capacity). Detailed routing went from 8,766 violations after the first pass to none in 31 minutes, with no antenna violation. The ECO stage resized or added 31 cells and routed the design again in detail; that second route made setup worse by 0.147 ns than the first one had left it, which is the ECO stage's weakness (below). The block has 47,112 cells besides fill and the six SRAMs (32,389 logic gates, 3,989 flops, 5,116 repair buffers, 1,381 clock buffers and inverters, 87 antenna diodes) and 2.008 m of signal wire.

The picture ``runs/routed.png`` is this run's final DEF, without metal fill, drawn by ``scripts/layout_png.py``.

Worst paths by mode and corner
------------------------------

From sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ns)
     - Path
   * - func, slow
     - setup
     - -0.790
     - ``u_tracker/u_engine/sum_high[0]`` to ``u_tracker/ram_write_data[1][40]``
   * - func, slow
     - recovery
     - -0.105
     - ``u_core_reset_sync/u_sync/q`` to ``u_echo/history[17]`` reset
   * - func, slow
     - hold
     - +0.077
     - ``u_echo/write_data[49]`` to ``u_echo/u_ram1/u_macro``
   * - func, typical
     - setup
     - +0.882
     - ``adc_data[2]`` to ``u_capture/fall_capture[2]``
   * - func, typical
     - hold
     - +0.074
     - ``u_tracker/ram_write_data[0][14]`` to ``u_tracker/u_hist0/u_macro``
   * - func, fast
     - setup
     - +0.909
     - ``adc_data[2]`` to ``u_capture/fall_capture[2]``
   * - func, fast
     - hold
     - +0.041
     - ``scan_in[0]`` to ``u_fifo/rd_data[16]`` (scan data input)
   * - shift, slow
     - setup
     - +8.911
     - ``adc_data[2]`` to ``u_capture/fall_capture[2]``
   * - shift, slow
     - hold
     - +0.077
     - ``u_echo/write_data[49]`` to ``u_echo/u_ram1/u_macro``
   * - shift, fast
     - setup
     - +9.427
     - ``adc_data[2]`` to ``u_capture/fall_capture[2]``
   * - shift, fast
     - hold
     - +0.041
     - ``scan_in[0]`` to ``u_fifo/rd_data[16]``

The worst setup path at slow runs from the tracker accumulator's upper half through a 16-stage ripple incrementer (about 2.7 ns) and the write-data select, whose ``nand3_1`` drives 92 fF with 1.26 ns of slew, into the history RAM's write-data register::

    u_tracker/u_engine/sum_high[1]/Q (sg13g2_sdfrbpq_2)      0.521   3.062
    ... 16 x (nor2_2, inv_2) ...                                      5.210
    u_tracker/u_engine/_12433_/Y (sg13g2_nand3_1)  92 fF 1.257  1.084   7.290
    u_tracker/_0912_/Y (sg13g2_o21ai_1)            41 fF 0.877  1.020   8.310
    u_tracker/ram_write_data[1][29]/D                                 8.958

(from run 29, the same path.)

Own checks on the final database
--------------------------------

Run on run 30's ``6_final.odb`` with its extracted ``6_final.spef``:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - clk_core insertion (at most 2.7 ns)
     - 2.342 to 2.537 ns
     - 1.070 to 1.169 ns
   * - clk_core skew (at most 0.6 ns)
     - 0.196 ns
     - 0.100 ns
   * - clock nets over a fanout of 8
     - 0 of 1,545
     - 0 of 1,545
   * - capture clock spread, 18 flops (at most 0.15 ns)
     - 0.026 ns
     - 0.011 ns
   * - lane data-to-clock difference (within 0.4 ns)
     - -0.183 to -0.106 ns
     - -0.078 to -0.047 ns
   * - lane setup slack
     - at least 0.821 ns
     - at least 0.907 ns
   * - lane hold slack
     - at least 0.925 ns
     - at least 1.029 ns

The lane report at slow (``scripts/capture_clock.tcl``)::

  lane         edge  d late  c late  d-c late d early c early d-c early   setup    hold
  adc_data[0]  rise   0.167   0.310    -0.143   0.143   0.281    -0.138   0.850   0.992
  adc_data[0]  fall   0.167   0.293    -0.126   0.143   0.265    -0.122   0.847   0.991
  adc_data[1]  rise   0.150   0.310    -0.160   0.129   0.280    -0.151   0.878   0.970
  adc_data[1]  fall   0.150   0.293    -0.143   0.129   0.265    -0.136   0.876   0.967
  adc_data[2]  rise   0.187   0.310    -0.123   0.159   0.281    -0.122   0.823   1.014
  adc_data[2]  fall   0.187   0.293    -0.106   0.159   0.265    -0.106   0.821   1.012
  adc_data[3]  rise   0.147   0.311    -0.163   0.127   0.281    -0.154   0.882   0.967
  adc_data[3]  fall   0.147   0.292    -0.145   0.127   0.264    -0.137   0.879   0.966
  adc_data[4]  rise   0.146   0.317    -0.172   0.126   0.287    -0.161   0.893   0.954
  adc_data[4]  fall   0.146   0.314    -0.168   0.126   0.284    -0.158   0.905   0.936
  adc_data[5]  rise   0.158   0.318    -0.160   0.136   0.288    -0.152   0.873   0.970
  adc_data[5]  fall   0.159   0.314    -0.155   0.136   0.284    -0.148   0.884   0.953
  adc_data[6]  rise   0.135   0.317    -0.183   0.117   0.287    -0.170   0.908   0.943
  adc_data[6]  fall   0.135   0.313    -0.178   0.117   0.283    -0.166   0.919   0.925
  adc_data[7]  rise   0.152   0.318    -0.166   0.131   0.288    -0.157   0.883   0.962
  adc_data[7]  fall   0.153   0.314    -0.161   0.131   0.284    -0.152   0.894   0.945
  adc_ovr      rise   0.176   0.319    -0.142   0.150   0.288    -0.138   0.845   0.992
  adc_ovr      fall   0.177   0.314    -0.137   0.151   0.284    -0.133   0.856   0.975

The scan shift simulation shifted every chain at its stitched length on the final netlist (chains of 618, 619, 619, 618, 619, 619, 93 and 166 flops). The four-state simulation passed (656 cycles with ``dec_valid``, no unknown control output). The floorplan check passed every rule, the routing layers included.

Inside the run, ``scripts/signoff.sh`` of commit 438b24d reported the floorplan check as failed: its routing-layer rule had never run on a routed database and stopped on a method that does not exist. That script was fixed in commit e3addce, and the table above is from the fixed script on the same database, run by hand; the other own checks above were also run by hand on that database, with the scripts of commit 0a3a068, which do the same as those of 438b24d.

The ECO stage on run 30's database (runs 31 and 32)
---------------------------------------------------

Run 30's ECO stage made setup worse. To see whether more repair margin would pay, run 31 repeated only the ECO and finish stages on a copy of run 30's build, with the ECO's setup margin raised from 0 to 0.3 ns (the gap between the stage's nominal extraction and sign-off's slow corner in run 29) and its hold margin from 0.02 to 0.05 ns. All figures are from the stage's own extraction at nominal RC:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO setup margin (ns)
     - Cells resized or added
     - Setup WNS before (ns)
     - Setup WNS after (ns)
     - TNS after (ns)
   * - 30
     - 0.0
     - 31
     - -0.332
     - -0.479
     - -9.4
   * - 31
     - 0.3
     - 142
     - -0.332
     - -0.533
     - -11.2

More repair made it worse still. The stage routes the whole design again in detail because the router cannot work on its own wires in this database (runs/06_first_route.rst), and that second route does not reproduce the first, so it loses more than sizing wins. The stage now keeps the routed database when its result is worse in setup and there was no hold miss to mend (commit 32ccad1). Run 32 repeated the ECO and finish stages on the same copy with that rule.
The stage then kept the routed database::

    eco: setup -0.533 ns after the ECO against -0.332 ns before, the routed database is kept

and sign-off's timing groups on run 32's final database (``signoff run --only slack,electrical``) read:

.. list-table::
   :header-rows: 1

   * - Item at slow
     - Run 30 (after the ECO)
     - Run 32 (routed database kept)
   * - setup
     - -0.790 ns, 102 endpoints, 26.6 ns in all
     - -0.724 ns, 108 endpoints, 26.3 ns in all
   * - recovery
     - -0.105 ns, 16 endpoints
     - -0.121 ns, 16 endpoints
   * - slew
     - 8 pins, at most 2.658 ns
     - 6 pins, at most 2.647 ns
   * - capacitance
     - H1 ``A_DOUT[45]``, 66.49 fF
     - H0 ``A_DOUT[19]``, 67.17 fF

Neither run meets setup. The sign-off slow corner reads 0.39 ns worse than the stage's nominal extraction on the same wires, and the worst path is the tracker's incrementer in both, so what remains is a logic depth to be cut, not a repair the ECO can make. DRC, LVS and the other checks were not repeated on run 32.
