Runs 42 to 44: the fine key test's own comparators, and an ECO timed on its extraction
=======================================================================================

Run 41 missed setup at slow by 0.121 ns on 11 ``result_bin`` endpoints (runs/11_carry_save.rst), and its ECO had
lost 0.17 to 0.19 ns between its own session and the routed result. Both were taken at their cause.

Fine key test (16f1383)
-----------------------

The load enable of ``best_key`` and ``result_bin`` (60 registers) waited for the shared comparator, whose operands
the step counter selects in the same cycle. The fine search now compares ``power[0]`` and ``power[1]`` with
``best_key`` on two comparators of its own and picks the result by the key slot. The test is read only where the
slot is active, and there the shared comparator saw the same operands, so nothing changes at the unit's ports. The
tracker was proved equal to the previous commit (3,637 equivalence cells) and to release 1.0 with the settings of
``make equiv-units`` (3,088 cells), and its 13 unit cases pass. ``signoff run --only
lock,design,bench,coverage,mutants`` on this RTL: 5 passed.

Why the ECO lost its gains
--------------------------

A diagnostic session on run 41's routed database (``5_3_fillcell`` and its SPEFs) repeated the ECO's repair and then
read the SPEFs again over the same wires::

    DIAG spef: setup -0.285 hold 0.037
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    DIAG in session after repair: setup 0.050 hold 0.037
    DIAG after spef read again: setup -0.084 hold 0.037

``repair_timing`` drops the extraction of every net on a cell that it resizes or whose pins it swaps, and times
that net with no wire. Of the 0.19 ns lost in run 41, 0.13 ns was this, before any routing. Setting the resizer's
parasitics source to ``detailed_routing`` or ``global_routing`` changed nothing. With ``placement`` the warning
went, but the changed nets' estimates were still far from their routed wires (next section).

The ECO's setup repair now runs in passes of sizing alone, and the SPEFs are read back after each pass, which times
a resized cell on its own wires exactly; a pass that reads worse is undone (``flow/eco.tcl``).

Run 42: the ECO with passes on run 41's routed database (76d088c)
-----------------------------------------------------------------

With pin swaps still in the passes, round 1 read -0.084 ns after pass 1 and -0.089 ns after pass 2 on the
extraction, and -0.096 ns once its 82 changed nets were routed and extracted, against run 41's -0.139 ns.

Run 43: working tree of 16f1383, synthesis to the ECO
-----------------------------------------------------

8 threads, from synthesis.

===============================  ========  ========
Worst setup slack at slow (ns)   run 41    run 43
===============================  ========  ========
after the tree, before repair    -2.338    -2.230
after the tree's repair          -0.018    +0.080
after global-route repair        -0.448    -0.467
routed, before the ECO           -0.285    -0.217
===============================  ========  ========

On the routed database the fine key test's endpoints have +1.05 ns (``result_bin``), and the worst class is the
predictor's tap update, ``value`` of taps 1, 3, 4 and 6, with 21 endpoints of tap 4 under 0 (-0.217 ns). Its path
runs from ``gradient`` through the 24-bit addition with the tap value, the saturation and the load select, 6.07 ns
of data path against 4.35 ns at synthesis with no wires. The launch clock arrives 0.34 ns after the capture clock
with the derates. The slowest stages are complex gates that have no larger size in the library::

     2    0.063    0.189    0.377    5.432 v u_pred/_19944_/X (sg13g2_a21o_2)
     4    0.022    0.375    0.419    5.852 ^ u_pred/_19946_/Y (sg13g2_o21ai_1)
     2    0.016    0.367    0.440    6.291 v u_pred/_19958_/Y (sg13g2_nand4_1)

The adder is split by the placement: its lower bits sit beside the gradient logic (x 540 to 600 um, y 580 to
612 um) and its upper bits, the saturation and the select beside the tap registers (x 220 to 450 um, y 780 um), so
that one carry crosses about 320 um (the 63 fF net above) and the chain runs another 230 um after it.

The ECO of 76d088c swapped pins on 16 cells and read +0.058 ns in its session, -0.254 ns with the extraction read
back, and -0.330 ns once the 80 changed nets were routed; the routed database was kept and the run was stopped. A
pin swap moves a wire's end to another pin, so the SPEF no longer fits the net, and its gain in the session came
from the missing wire. Pin swaps were taken out of the passes (eac157f). On a copy of the same routed database that
ECO sized 2 cells, read -0.217 ns in its session and -0.217 ns routed, and repaired hold from 0.034 to 0.049 ns.

Tried and not kept
------------------

* A carry-select form of the tap update (the upper half picked from the value, the value plus one and the value minus
  one): with a multiplexer, synthesis turned the upper bits into enable flip-flops and the path grew from 4.35 to
  4.58 ns at synthesis; written as AND-OR terms, the worst tap update was 4.32 ns, since the lower half is still a
  12-bit ripple of 2.8 ns. Neither was committed.
* ``ABC_CLOCK_PERIOD_IN_PS`` of 5,000 in place of 6,667 gave a netlist of the same area and cell count.
* Adders kept as Kogge-Stone modules (``SYNTH_WRAPPED_OPERATORS``, ``SYNTH_WRAPPED_ADDERS = KOGGE_STONE``) gave 3.2%
  more area and a tap update of 5.12 ns at synthesis, against 4.35 ns; the flow's next step then also needs
  ``OPENROAD_HIERARCHICAL``.
* In the ECO on run 43's routed database, a pass with buffering allowed after the sizing passes, with the resizer's
  parasitics source set to ``placement`` so that new nets are estimated in the session, inserted 8 buffers and read
  -0.201 ns in its session and -0.196 ns routed, from -0.217 ns. Without that source no buffer was inserted
  (``RSZ-0075 makeBufferedNet failed``). Not in the committed flow.

Run 44: make signoff from a clean checkout of eac157f
-----------------------------------------------------

8 threads, started 04:59, 128 minutes to the end of the own checks. Up to the routed database it repeats run 43
exactly (after the tree -2.230, after its repair +0.080, routed -0.217 ns). The ECO's two rounds each sized a few
cells and read -0.217 ns in the session and -0.217 ns routed; hold went from 0.034 to 0.051 ns. Sign-off::

    OPEN  slack        41 of 42 items passed, 122 s
            fail setup/func/slow_1p08V_125C: -0.21652 ns (at least 0), u_pred/gradient[49]$_DFF_PN0_/Q to
            u_pred/gen_tap[4].value[19]$_DFF_PN0_/D; 23 of 8520 endpoints miss, by 2.123 ns in all
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 114.03, recorded as 111.74 (within 2.23)
    SIGNOFF FAIL wharfe_rxeq (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen,
    rebuilt, levels, faults

The pending row still gave run 41's figure and cause; it now gives run 44's. The workload's power rose 2.0% with the
comparators and the placement (clock 31.4 mW against 29.2), one step over the record's 2%, and runs/signoff.csv was
recorded again from run 44's database (``signoff run --record --only
design,size,placement,slack,constrained,exceptions,routing,power``). The full sign-off of run 44's database at
6f071c7, whose changes from eac157f are records, documents and the pending row only::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN wharfe_rxeq (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels,
    faults


====================================  ================  ================
Figure                                run 41            run 44
====================================  ================  ================
setup at slow (ns), endpoints         -0.121, 11        -0.217, 23
hold at fast, at slow (ns)            +0.050, +0.088    +0.048, +0.078
placed cells                          47,680            48,074
utilization at the floorplan          54.01%            54.06%
clk_core insertion at slow (ns)       2.416 to 2.623    2.392 to 2.674
clk_core skew at slow, fast (ns)      0.207, 0.123      0.282, 0.152
capture clock spread slow, fast (ns)  0.030, 0.014      0.037, 0.019
lane data-to-clock at slow (ns)       -0.187 to -0.103  -0.202 to -0.092
power at typical (mW)                 111.7             114.0
IR drop, VSS (sign-off)               0.33%             0.33%
flow against sign-off, setup (ps)     within 1          within 1
====================================  ================  ================

Own checks: clock insertion, capture clock and lanes (36 rows, all within 0.4 ns and with setup and hold met), scan
shift through the eight chains, the four-state simulation (``XPROP PASS``) and the floorplan check (utilization
OPEN, listed) pass. The worst paths per mode and corner are in runs/paths_run44.txt, and the layout in
runs/routed.png. A CI dry run of eac157f with an empty HOME passed 11 of 11 steps in 18 minutes.

What is left
------------

* The predictor's tap update is the block's critical class on the routed database (tap 4 at -0.217 ns, taps 1, 3
  and 6 within 0.1 ns). The placement splits each tap's adder between the gradient logic and the tap registers.
  Keeping each tap's update beside its register, by placement, changes no schedule and is the next step; the flow's
  timing-driven global placement was tried on run 43's build and stopped in the reset tree hook (``reset_tree: no
  reset synchronizer drives more than 8 loads``), since the placer buffers the reset nets first.
* A buffering pass timed on placement estimates gained 21 ps in a trial and is not in the flow.
