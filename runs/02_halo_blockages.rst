Run 02: macro halos as placement blockages
==========================================

Run 01 cut the rows 5 um around each macro, but the global placer does not read cut rows. The floorplan check on the
globally placed database of run 01 found cells over and beside the SRAMs::

    FAIL keep-out: u_echo/_2287_ lies within 5.0 um of u_echo/u_ram2/u_macro
    FAIL keep-out: u_echo/sum_a_odd\[2\]$_DFF_PN0_ lies within 5.0 um of u_echo/u_ram2/u_macro

The legal placement of run 01 kept every cell out of the halos, since detailed placement uses the rows. Each macro and
its halo now lies under a hard placement blockage, as do the dead gap between E1 and E2 and the gap between H0 and H1.
Before legalization the check judges only that these blockages exist, and after it also the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - setup WNS, func, slow (ns)
     - -5.912
     - -5.912
   * - setup TNS, func, slow (ns)
     - -3763.1
     - -3763.1
   * - hold WNS, fast (ns)
     - -0.320
     - -0.320
   * - placed cells
     - 66,750
     - 66,750
   * - ``make ci-flow``
     - fails (supply pins, keep-outs)
     - passes

``signoff run --early`` on this placement, after the functional-only crossing bounds were taken out of the shift
constraints, gave::

    PASS  exceptions   3 of 3 items passed, 69 s
    PASS  constrained  19 of 19 items passed, 69 s
    PASS  sdc          22 of 22 items passed, 69 s

Unchanged and unchecked here: timing repair, the clock tree and routing.
