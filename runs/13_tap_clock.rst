Runs 45 to 53: the predictor's tap update, by placement, synthesis and the clock
===================================================================================

Run 44 missed setup at slow by 0.217 ns on 23 endpoints, all in the predictor's tap update
(runs/12_key_test_eco_sizing.rst). This record reads that class again on run 44's routed database, tries it at
placement and at synthesis, and then fixes it in the clock tree.

The class on run 44's routed database
-------------------------------------

A session on run 44's final database with its slow SPEF split the class by where its paths start:

=====  ====================  ==================  ==================
Tap    gradient to value     value to value      value to products
=====  ====================  ==================  ==================
1      +0.05                 +0.28               +0.85
3      0.00                  +0.28               +0.83
4      -0.22                 -0.04               +0.37
6      (not under 0.3)       +0.28               +0.52
=====  ====================  ==================  ==================

The two start points share the same data path from the first adder cell on. The difference is the clock. The
gradient registers hang on an ungated leg of the trunk and the tap registers on the legs of their clock gate, and
the two part at the tap point, after 0.56 ns of common clock path::

    2.551 ^ u_pred/gradient[49]$_DFF_PN0_/CLK (launch, late derate)
    2.207 ^ u_pred/gen_tap[4].value[19]$_DFF_PN0_/CLK (capture, early derate)
    0.053   clock reconvergence pessimism

About 0.11 ns of the 0.34 ns is the legs' nominal balance and the rest the 5% derates on the uncommon part. The tap
registers launch into the products, which have 0.37 ns or more, and into their own update. Their own update also
crosses two legs, since each tap's 23 registers span more than 300 um and the tree builder is given two clusters,
each with its own pads.

Tried and not kept
------------------

* Run 45, timing-driven global placement with the resizer's changes undone (``GPL_KEEP_OVERFLOW = 0``), so that the
  reset trees are still built by the hook. The placer's own timing read -5 ns throughout (the tracker's unsized
  paths), so its net weights went mostly elsewhere. After the tree's repair -0.108 ns (run 44: +0.080), after the
  global-route repair -0.651 ns (run 44: -0.467), worst now an FFE accumulator. Stopped there.
* Run 46, synthesis with ABC's delay script (``ABC_AREA = 0``): 44,735 cells against 42,114 and 11.8% more cell
  area, and the tap update was 4.84 ns at synthesis against 4.35 ns. After the tree -3.949 ns before repair (run 44:
  -2.230). Stopped there.
* A prefix form of the tap update in the RTL (a twelve-bit Sklansky adder for the lower half, the upper half chosen
  from the value and its increment and decrement): 4.17 ns at synthesis against 4.35 ns, since ABC's area mapping
  turned the prefix back into a ripple; with the prefix nodes kept (``keep``) 4.25 ns. The equivalence script left
  the 88 upper sum bits unproven although a direct SAT proof of the update found them equal. Not committed.
* Runs 47 and 48, the update's cells moved after global placement toward the centre of each tap's value and gradient
  registers, all the way (run 47) or by 65% (run 48). Run 47 spread the moved cells far in legalization (HPWL +10%)
  and read -2.63 ns for the class at placement (run 44: -0.89 ns), then -3.900 ns after the tree's repair. Run 48
  read -0.89 ns at placement with 6% more wire. Both stopped.

The tap legs balanced late (runs 49 and 50)
-------------------------------------------

The tap registers' legs are now balanced later than the others (``flow/clock_trunk.tcl``), which moves margin from
the products to the update. The legs of one gate also share their pads ahead of the gate's buffer, so that a tap's
update across its two legs keeps those pads in the common clock path.

Run 49 (two pads late, pads not shared, from run 44's placement to the ECO): routed -0.062 ns on one endpoint, and
after the ECO's two rounds -0.052 ns, tap 4's own update (``value[1]`` to ``value[19]``, launch and capture on the two
legs of its gate, each with its own pads). After the first round its gradient paths had 0.00 ns and the products
0.32 ns. The tap legs reached 2.730 ns at slow on the routed database (tap 7), over the 2.7 ns insertion cap, so
the lateness was cut to one pad and the pads of a gate's legs were shared.

Run 50 (one pad late, shared pads, feab174, from run 44's placement to the ECO): the shared pads sit ahead of
each gate's buffer and came out slower than those on a leg (0.147 against 0.120 ns a pad), so the tap legs ended
0.14 to 0.21 ns after the others on the estimate.

================================  ========  ========
Worst setup slack at slow (ns)    run 44    run 50
================================  ========  ========
after the tree's repair           +0.080    +0.015
after global-route repair         -0.467    -0.503
routed, before the ECO            -0.217    -0.038
after the ECO's two rounds        -0.217    -0.001
================================  ========  ========

Tap 4's gradient path went from -0.217 to +0.076 ns routed. The last endpoint was tap 1's (``value[2]``, its gradient
path). But the tap registers reached 2.713 ns at slow on the routed database (tap 2; the routed arrivals of the tap
legs were 0.08 to 0.13 ns later than the legalized estimate), over the cap. A ceiling was added (80592d4): after
legalization, a late gate whose legs exceed 2.56 ns gives back one pad. On run 50's tree that left taps 1 and 4 late
(2.53 to 2.55 ns) and brought the other six back to 2.42 to 2.46 ns.

Runs 51 and 52: make signoff of 80592d4
---------------------------------------

Run 51 was ``make signoff NUM_CORES=8`` from a clean checkout of 80592d4. Its machine was shut down during the ECO
stage, after routing had left -0.003 ns on one endpoint. Run 52 is the same command from a clean checkout of the
same commit on a new machine. It repeated run 51's figures at every stage, and the ECO's first round closed the last
endpoint::

    eco: sizing pass 1, setup 0.002 ns on the extraction
    eco: sizing pass 2, setup 0.002 ns on the extraction
    STAGE after the ECO's repair: worst slack max 0.000, worst slack min 0.048

================================  ========  ========  ========
Worst setup slack at slow (ns)    run 44    run 50    run 52
================================  ========  ========  ========
after the tree's repair           +0.080    +0.015    -0.124
after global-route repair         -0.467    -0.503    -0.389
routed, before the ECO            -0.217    -0.038    -0.003
after the ECO's two rounds        -0.217    -0.001    0.000
sign-off                          -0.2165   (none)    +0.0003
================================  ========  ========  ========

Sign-off's three worst setup endpoints at slow are the tracker's remainder (+0.0003 ns, from a copied read select),
tap 4's gradient path (+0.027 ns) and an FFE accumulator (+0.054 ns). Hold is +0.045 ns at fast (``bc_sym`` into the
echo canceller's symbol register) and +0.071 ns at slow. runs/paths_run52.txt has the worst paths by mode and corner, and runs/signoff_run52.txt the check lines of the sign-off below.

The flow's last figures (the ECO's second round, timed on its extraction read back, both corners at once) against
sign-off's on the same database:

====================  ===================  ==============================
Run 52 (ns)           flow, last round     sign-off
====================  ===================  ==============================
worst setup           0.000                +0.0003 (slow)
worst hold            +0.048               +0.045 (fast), +0.071 (slow)
====================  ===================  ==============================

The ceiling held the tap legs under the cap once routed. The project's own checks on the final database with
sign-off's extraction::

    clk_core slow: 3833 registers, insertion 2.394 to 2.665 ns, skew 0.271 ns
    clk_core fast: 3833 registers, insertion 1.056 to 1.210 ns, skew 0.154 ns
    capture_clock slow: clock latency 0.291 to 0.335 ns, spread 0.044 ns
    capture_clock fast: clock latency 0.117 to 0.137 ns, spread 0.021 ns

Every lane is within its budget: data-to-clock -0.206 to -0.090 ns at slow and -0.086 to -0.048 ns at fast, and
setup and hold slack of at least 0.778 and 0.892 ns. Scan shift through the eight chains, the four-state simulation
and the floorplan check pass, the last with the listed utilization (54.06%) reported as OPEN.

Sign-off inside ``make signoff`` (114 minutes, most of it DRC) gave::

    FAIL  slack   ... nothing fails under the pending row wharfe_rxeq:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  record  15 of 16 items passed
    SIGNOFF FAIL wharfe_rxeq (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Both failures follow from the closure itself: the setup row in ``signoff/pending`` no longer had a miss under it, and
the recorded setup slack (-0.2165 ns) had moved by more than 2% of the period. The row was removed and the figures
were recorded again from run 52's database (``signoff run --record`` over design, size, placement, slack,
constrained, exceptions, routing and power: setup +0.0003 ns, hold +0.045 ns, power 113.75 mW, cell area
756,233 um2). A full ``signoff run`` of the same database with the emptied pending list and the renewed record then
gave:

    PASS  slack        42 of 42 items passed, 217 s
    PASS  drc          3 of 3 items passed, 5272 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS wharfe_rxeq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That run read the database that ``make signoff`` had built; it was not a new ``make signoff``. Runs 51 and 52 gave
the same figures at every stage at 8 threads, so a ``make signoff`` of the later commit is expected to rebuild the
same database, but that was not run.

Run 53: the floorplan at 53.7%, not kept
----------------------------------------

The floorplan check has reported 54.06% against 52 +/- 2% since the RTL changes after freeze, and the die is frozen.
Run 53 is ``make signoff NUM_CORES=7`` from a clean checkout of 80592d4 with the top and bottom margins cut from 22.68
to 18.90 um (five rows) in ``flow/die.mk``, which keeps the die and makes the core 7.56 um taller. It ran beside
run 52.

================================  ========  ========
Worst setup slack at slow (ns)    run 52    run 53
================================  ========  ========
utilization at the floorplan      54.06%    53.73%
after the tree's repair           -0.124    +0.031
after global-route repair         -0.389    -0.582
routed, before the ECO            -0.003    -0.164
sign-off                          +0.0003   -0.1635
================================  ========  ========

The floorplan check passed, and so did the clock checks (insertion 2.385 to 2.641 ns at slow) and the lanes. But the
shifted placement opened two other classes: the predictor's gradient (``history_odd[38]`` to ``gradient[69]``,
-0.164 ns) and the tracker's write data (``step_hot[1]`` to ``ram_write_data[1][11]``, -0.080 ns), five endpoints
in all, which the ECO could not size away. Its sign-off was stopped during DRC. Run 52's floorplan is kept, so the
utilization stays a listed miss, with this attempt in its reason. The same change with the gradient's and the
write data's paths given their own margin would need another run of about 2.5 hours, which did not fit.
