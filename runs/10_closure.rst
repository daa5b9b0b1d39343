Runs 34 to 38: repair against sign-off's parasitics, and the final runs
========================================================================

Run 30 read -0.332 ns of setup in the flow's last extraction and -0.790 ns at sign-off, on the same routed design. The flow had repaired with the platform's layer values before routing and extracted at nominal capacitance after it, while sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. Repair that sees smaller parasitics than sign-off cannot close.

Cause and fix
-------------

* Before detailed routing, every repair stage now estimates with layer values fitted to the kit's extraction of run 30's routed database (``scripts/wire_layers.tcl``, ``scripts/fit_layer_rc.py``, 16,852 nets of at least 20 um) and sign-off's scaling for each corner (``flow/parasitics.tcl``). The platform's values had Metal5 at half its extracted capacitance and Metal2 at five times its resistance::

      nets fitted: 16852
      layer    ohm/um   fF/um
      Metal2   0.437    0.146
      Metal3   0.441    0.153
      Metal4   0.433    0.139
      Metal5   0.441    0.168
      cut above Metal1: 20.09 ohm
      length-weighted mean: 0.152 fF/um, 0.439 ohm/um, 0.111 vias/um

* After detailed routing, the ECO stage extracts with the same rules and reads one scaled SPEF for each corner.
* Sign-off's worst path in run 30 took 2.4 ns in two weak gates (a ``nand3_1`` into 84 fF and an ``o21ai_1`` into 66 fF, both at 1.1 ns of slew), which Liberty's 2.5 ns slew limit allowed. 172 nets had a load slew above 1 ns. Every repair stage now holds slew to 1 ns (``REPAIR_MAX_SLEW``) with 10% margin.
* The recovery miss came from the core reset's buffering by the resizer, chains of up to nine ``buf_1`` (``fanout3275`` at 1.13 ns of slew into 179 fF). Each reset leaving a synchronizer is now a tree of ``buf_8`` with a fanout of at most eight (``flow/reset_tree.tcl``)::

      reset_tree: adc_rst_n, 165 loads, 36 buffers in 2 levels
      reset_tree: core_rst_n, 3513 loads, 584 buffers in 3 levels
      reset_tree: ahb_rst_n, 66 loads, 12 buffers in 2 levels

* The ECO stage no longer extracts in its own session (runs/09_eco_routing.rst), and after run 34 it adds buffers only for sign-off's own limits, since a net that a new buffer creates has no extracted parasitics in that session.

Correlation
-----------

The flow's extraction (``scripts/flow_slack.tcl``, as the ECO stage extracts) against sign-off on the same database:

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - run 30, final
     - slow
     - -0.790
     - -0.790
     - 0.078
     - 0.078
   * - run 30, final
     - fast
     - 0.909
     - 0.909
     - 0.043
     - 0.041
   * - run 36, final
     - slow
     - -0.271
     - -0.271
     - 0.083
     - 0.083
   * - run 36, final
     - fast
     - 0.908
     - 0.908
     - 0.052
     - 0.036

On run 30 the fast-corner hold differs by 2.5 ps and every other figure by less than 1 ps, against the aim of 30 ps. On run 36 the fast-corner hold differs by 16 ps: sign-off's worst hold path starts at ``scan_in[1]``, a port whose constraints differ between the two, since the flow reads the flow's constraints (``scan_en`` and ``test_mode`` free) and sign-off the functional ones. Every other figure agrees within 1 ps.

Run 34
------

A copy of run 30's build at commit df29bba, from global placement on, with the frozen RTL and run 30's floorplan (8 threads). Slack is at the slow corner with sign-off's scaling in every row.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 30 setup WNS / TNS (ns)
     - Run 34 setup WNS / TNS (ns)
     - Run 34 hold (ns)
   * - after the tree's repair (placement estimate)
     - -0.162 / -5.9 (platform values)
     - +0.015 / 0.0
     - +0.021
   * - after global-route repair
     - -0.452 / -40.2 (platform values)
     - -0.583 / -35.7
     - +0.056
   * - routed, extracted
     - -0.332 / -6.5 (nominal)
     - -0.192 / -0.40
     - +0.038
   * - recovery after the tree's repair
     - (sign-off -0.105)
     - +3.58
     -

The routed database of run 34 fails on two endpoint classes only: the tracker's ``key_slot`` into ``quotient_zero`` (-0.192 ns, removed in the RTL of run 35) and the predictor's gradient (-0.15 ns), a multiply, add and variable shift in one cycle. The tracker's write data, run 30's worst class, has +0.03 ns.

The ECO stage on that database changed 48 cells and routed 190 nets again on kept wires, without DRT-1010. It read -0.286 ns after routing, against +0.041 ns in its own session: 31 of its buffers, added for the flow's 1 ns slew limit, made nets that had no parasitics in that session. The stage kept the routed database, as its rule says, and was changed to buffer only for sign-off's limits (commit b8eb320).

Run 35
------

The RTL of commit 989b6bc (the tracker's carry resolved into registers, ``quotient_zero`` and two flags decoded a cycle early) from synthesis through global routing, on a clean clone with 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold (ns)
   * - after the tree's repair
     - -0.063 / -0.10
     - +0.047
   * - after global routing
     - -0.804 / -207.2
     - +0.023
   * - after global-route repair
     - -0.774 / -41.2
     - +0.061

The worst class is now the tracker's Booth multiplier into ``product`` (-0.77 ns on global routes, -0.02 ns on the placement estimate), which was not touched by the RTL change. Synthesis maps the engine afresh after any change to it (``ABC_AREA``), and this class moved by 0.4 ns across the trial syntheses of the change. The predictor's gradient and the FFE's accumulators follow within 0.1 ns. Global routes read about 0.6 ns worse than the placement estimate on these logic-deep paths, and run 34 showed that the routed database recovers most of it.

Run 36
------

``make signoff NUM_CORES=8`` from a clean clone of b85b9c1, with the tracker's RTL, the Metal5 core straps (run 33), the flow changes above and the ECO stage on kept wires in one round. It reached GDS and ran sign-off and the project's own checks. Slack at the slow corner with sign-off's scaling:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold (ns)
   * - after the tree's repair
     - -0.063 / -0.10
     - +0.047
   * - after global routing
     - -0.805 / -209.2
     - +0.024
   * - after global-route repair
     - -0.752 / -41.2
     - +0.060
   * - routed, extracted
     - -0.334 / -3.67
     - +0.040
   * - after the ECO (33 cells sized or added, 248 nets routed again, no DRT-1010)
     - -0.271 / -1.77
     - +0.052

Sign-off's own figure for setup at slow is -0.2713 ns, on the same path as the flow's last figure (``product[29]``), so the two agree to 1 ps. Recovery, removal and slew pass. The open misses:

::

    fail setup/func/slow_1p08V_125C: -0.2713 ns (at least 0), u_tracker/u_engine/booth_double[1]$_DFF_PN0_/Q to
         u_tracker/u_engine/product[29]$_DFF_PN0_/D; 16 of 8323 endpoints miss, by 1.768 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tracker/u_hist0/u_macro/A_DOUT[15] 67.97 fF (at most 64)

The 16 endpoints are six bits of the tracker's Booth product (``booth_double`` through the carry-save rows and the final adder into ``product[25..31]``), four of the predictor's gradients (``error_even``, the two sample products, their sum and the shift by ``mu`` + 1 into ``gradient``), one FFE accumulator bit, and five bits of the tracker's state registers (``state_offset`` and ``state1``). Each is single-cycle arithmetic that met setup on the placement estimate and misses after routing. The first two classes leave the capture registers at 2.555 ns (``product[29]``) and 2.431 ns (``gradient[21]``) of clock arrival at slow, so a useful skew of 0.27 ns would take them past the 2.7 ns insertion limit. Their fix is in the RTL (a pipeline stage in the product or the gradient), which changes the tracker's and the predictor's schedules and needs its own review; it was not attempted in this run.

The capacitance miss is one history-RAM output: its read-data register was placed 235 um east of the pin (net ``u_tracker/ram_read_data[63]``, 65 fF of wire). The ECO stage's ``repair_design`` reported the miss and added no buffer. A region for the read-data registers under each RAM's pins, or a buffer placed at the pin, would remove it; neither was tried.

Repair buffers fell from 5,116 in run 30 to 4,894, and the reset trees add 632 (runs/buffers_run36.txt). Placed cells are 47,705.

Inside the run the verdict was SIGNOFF FAIL on four checks. Two were the misses above. ``lock`` compared the limits with a copy of the locked limits left beside the clone from an earlier session, which lacked the outline goal (``signoff lock`` in the project passes). ``slack`` and ``electrical`` also failed on the pending rows for recovery and slew, which no longer failed and were removed, and ``record`` on figures that had moved since run 30; ``signoff run --record`` on the same database renewed ``runs/signoff.csv``. The project's own checks all passed:

::

    clk_core slow: 3731 registers, insertion 2.393 to 2.608 ns, skew 0.215 ns
    clk_core fast: 3731 registers, insertion 1.071 to 1.184 ns, skew 0.114 ns
    capture_clock slow: clock latency 0.311 to 0.335 ns, spread 0.024 ns
    capture_clock fast: clock latency 0.127 to 0.137 ns, spread 0.010 ns
    5 passed, 1 failed        (the failed step is the sign-off command)

``make ir-tm2`` on run 36's database (our own solver, an estimate)::

    ir_drop VDD every TopMetal1 pin  22.36 mV 1.864%
    ir_drop VDD TopMetal2 crossings  22.47 mV 1.872%
    ir_drop VSS every TopMetal1 pin  10.13 mV 0.844%
    ir_drop VSS TopMetal2 crossings  10.20 mV 0.850%

Sign-off gave 0.35% (4.21 mV) on the worse rail with every TopMetal1 pin as a source, so our solver reads several times more than sign-off on the same database, as it did on run 30, and the cause has not been found. Both are under the 3% limit. The cause was found later (runs/11_carry_save.rst): the database's layers keep the flow's fitted wire resistances (Metal1 at ten times the kit's sheet resistance), which sign-off replaces by the kit's and the script did not; with the kit's values the script equals sign-off.

Run 37
------

Run 36's build copied and advanced to ea1194e, whose only change to a flow input is the ECO stage: two rounds, and nets that a repair creates or reconnects estimated in the session. Every stage before the ECO reported its inputs unchanged. Round 1 repeated run 36's ECO exactly (-0.271 ns), since it created no nets. Round 2 read -0.015 ns in its session, changed 5 cells and routed 169 nets again, and read -0.274 ns after routing, so the stage kept round 1's database, whose figures equal run 36's.

A third variant of the ECO that estimated every net first and allowed the resizer's buffering moves stopped on RSZ-0074 (no global-route tree for a routed net), as the stage's comment had warned.

Run 38
------

Run 36's build advanced to de5aaa6, whose ECO stage also buffers a macro output that is over its capacitance limit, beside its pin (``repair_design`` had left H0's ``A_DOUT[15]`` alone). Every stage before the ECO reported its inputs unchanged, and the ECO, the final stage, ``signoff run`` and the own checks ran (8 threads)::

    eco: buffer beside u_tracker/u_hist0/u_macro/A_DOUT[15]
    eco: 36 cells changed or added, 254 nets cleared for routing
    STAGE after the ECO            worst slack max -0.278   tns max -1.929   worst slack min 0.052
    eco: setup -0.291 ns after the ECO against -0.278 ns before, the routed database is kept   (round 2)

Sign-off then found no capacitance miss (the pending row for it was removed), and setup at slow at -0.278 ns on 18 endpoints, 1.929 ns in all, on the same classes as run 36. The buffer moved the ECO's sizing onto other cells, so the worst path is 7 ps worse than run 36's. ``signoff run --release`` on run 38's database, with the pending list and ``runs/signoff.csv`` renewed, ended::

    FAIL  slack        41 of 42 items passed, 268 s
            fail setup/func/slow_1p08V_125C: -0.27801 ns (at least 0), u_tracker/u_engine/booth_double[1]$_DFF_PN0_/Q to
                 u_tracker/u_engine/product[29]$_DFF_PN0_/D; 18 of 8323 endpoints miss, by 1.929 ns in all
    SIGNOFF FAIL wharfe_rxeq (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

A release counts a listed miss as a failure, so this is the one open miss and every other check passed, DRC and LVS among them. The release counts mutants by the main bench alone: 29 of 30 and 19 of 20.

Not checked
-----------

* Runs 34 and 35 did not go through sign-off. Run 34 used the frozen RTL.
* Run 38's own ``make signoff`` was still in sign-off's DRC when these records were written, so its own checks (scan shift, four-state simulation, floorplan) were not seen for run 38; they passed on run 36, whose netlist differs only by the ECO's sizing and one buffer. Run 38's clock and lane figures come from ``make handoff`` on its database and equal run 36's. Its release run is complete.
* ``make buffer-report`` and ``make ir-tm2`` were run on run 36's database, not run 38's.
* The reset trees are built with ``buf_8`` at every level, and their removal checks (hold of the reset release) were read only in the flow's reports.
