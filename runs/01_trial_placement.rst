Run 01: trial placement
=======================

The first run of the full RTL through detailed placement, on the working tree of 2026-12-20 (on top of commit
0837399, with the FFE and tracker units not yet committed), with ``FFE_TAPS`` at 8. Clocks are ideal and the flow
does no timing repair before the clock tree, so the slack below is the raw placed figure.

Die
---

``make die`` sized the die from this synthesis, after the same dead-logic removal, tie splitting and buffer removal
as the floorplan step. Its lines, kept in ``flow/die.mk``::

    # Cells of 743140 um2 and macros of 526766 um2 at 52% utilization need a core of 2442128 um2.
    export CORE_AREA = 20.16 22.68 1881.60 1334.34
    export DIE_AREA = 0 0 1901.76 1357.02

The cell area is 1.6 times the 450,000 um2 that the plan estimated, so the die is 1,902 x 1,357 um instead of about
1,700 x 1,215 um. The macro plan fits with a tracker row of 339 um between E3 and the history RAMs.

Power grid
----------

The first grid had Metal5 straps over the whole core. pdngen stopped on it::

    [WARNING PDN-0178] Remaining channel (20.1600, 26.2400) - (1874.8800, 41.8000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The Metal5 straps block the stacked vias from the Metal1 rails to the TopMetal1 straps in a band of about 15 um
around each strap. Three variants failed the same way (2.0 um at a 50.4 um pitch, 1.0 um, 2.0 um on the row grid
with a Metal1 to Metal5 connection). Metal5 now carries supply only over the SRAMs, in the macro grid that crosses
their Metal4 pins, and the rails reach TopMetal1 directly. ``check_power_grid`` then finds every shape of VDD and
VSS connected.

Placement
---------

From the ORFS logs and ``make place-report`` against the functional constraints::

    Design area 1270391 um^2 52% utilization.                      (floorplan)
    [INFO RSZ-0038] Inserted 4330 buffers in 1069 nets.
    [INFO GPL-0042] Number of overflowed tiles: 9732 (15.04%)
    placed cells 66750, cell area 776229 um2, macro area 526766 um2, utilization 53.4%
    slow max  clk_core  slack -5.912 ns  u_slicer/r_even[7]$_DFF_PN0_/Q -> u_pred/partial_odd[43]$_DFF_PN0_/D
    slow min  clk_core  slack -0.775 ns  u_echo/write_data[79]$_DFF_PN0_/Q -> u_echo/u_ram2/u_macro/B_DIN[15]
    setup: worst -5.912 ns, total -3763.1 ns (slow)
    hold: worst -0.320 ns (fast)

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed cells
     - Planned cells
   * - ``u_ffe``
     - 28,162
     - 12,500
   * - ``u_tracker``
     - 20,019
     - 4,500
   * - ``u_pred``
     - 11,321
     - 6,500
   * - ``u_echo``
     - 4,199
     - 4,000
   * - all others
     - 3,049
     - 3,400
   * - total
     - 66,750
     - 32,000

The placed count includes 4,596 tie cells and 4,330 buffers from repair. The FFE, tracker and predictor are each well
above their plan, so the block is about twice its planned size even at ``FFE_TAPS`` = 6.

The worst setup path runs from the slicer's r register through twelve ``sg13g2_buf_1`` fanout buffers and a
multiplier into the predictor. 6.2 ns of its 12.05 ns is fanout buffering that timing repair can resize, and the logic
alone takes about 5.5 ns of the 6.1 ns budget. The hold misses are the SRAM inputs, which the plan expects to fix with delay
cells. Global placement could not reach its congestion target (15% of tiles over).

Checks
------

The first ``make ci-flow`` failed on the supply check::

    FAIL supply pin output4685/VDD is not on a POWER net
    FAIL 168 more supply pins are unconnected
    flow_checks: 13 failures

The port buffers that global placement adds are not connected to the supply nets until the final report. A
``global_connect`` in the global-placement hook fixed that. Not checked in this run: the ``shift`` mode, the clock
tree, routing.
