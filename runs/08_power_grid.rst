Run 33: Metal5 straps over the core
===================================

The requirements put the block's grid on Metal5 and TopMetal1. Until this run the core had Metal1 rails and TopMetal1 straps, with Metal5 only in the SRAMs' macro grid. Run 33 adds Metal5 straps across the core, midway between two rails, and a VSS TopMetal1 strap at the core's right edge (commit d968ee8). It is ``make floorplan NUM_CORES=4``, ``make grt NUM_CORES=4`` and ``make route NUM_CORES=4`` on a copy of run 30's build, so synthesis was reused and every stage from the floorplan to detailed routing ran again. The arrangements before it were tried with pdngen alone, in a scratch session on run 30's ``2_3_floorplan_tapcell.odb``, and none of them reached the flow.

Cause
-----

With the straps first planned (1.6 um, each net every 75.6 um, centred 2.98 um above the core's edge), pdngen still stops on this die as it did in run 01::

    [WARNING PDN-0178] Remaining channel (20.1600, 22.4600) - (1740.4800, 34.2400) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (20.1600, 52.7000) - (989.2800, 68.2600) on Metal1 for nets: VSS
    ...                                                       (36 channels)
    [ERROR PDN-0179] Unable to repair all channels.

``pdngen -failed_via_report`` names the reason for each of 534 vias that it left out, all of one kind::

    violation type: Obstructed - core - Metal1 -> TopMetal1
        srcs: net:VSS
        bbox = (32.6600, 60.2600) - (34.8600, 60.7000) on Layer -

That is the VSS rail at y = 60.48 um under the first TopMetal1 strap, and the VDD Metal5 strap there spans 58.88 to 60.48 um. pdngen removes a stacked via when any shape on a layer between its two ends comes within spacing of it, whatever its net. The strap's own rails are treated the same way. A strap that overlaps or nearly touches a rail therefore cuts that rail off from every TopMetal1 strap. pdngen bloats each unjoined rail by the rail pitch of 7.56 um to make the channel it reports, which gives the band of about 7.6 um either side. pdngen never makes a via between a Metal5 strap and a rail beside it, because the two run parallel, so adding a Metal1 to Metal5 connection changed nothing. With channel repair allowed (``pdn::allow_repair_channels 1``), 25 VDD and 113 VSS rail pieces stayed unjoined.

Arrangements
------------

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - pdngen
     - Outcome
   * - 1.6 um over a rail, centre 2.98 um above the core edge (run 01's plan)
     - 36 channels, PDN-0179
     - the rail under each strap is unjoined
   * - 1.6 um centred on a rail of its own net, with a Metal1 to Metal5 connection
     - 1 channel at the right edge
     - rails joined, but by a single via stack along the rail, ``via1_2_1720320_440_1_4196_410_410`` (1,720 um, 4,196 cuts) on each of Via1 to Via4. Every covered rail would become a wall across Metal2 to Metal4, so this did not go to a flow run.
   * - 1.6 um midway between two rails, centre 5.67 um above the core edge
     - 4 channels, PDN-0179
     - every rail joined except the pieces right of the SRAMs
   * - as above, with a VSS TopMetal1 strap at x = 1,720.58 um (run 33)
     - no warning
     - every rail joined

Straps across the rows were not tried. ``add_pdn_stripe`` has no direction option, and Metal5 is horizontal in the technology LEF.

The four channels of the midway arrangement lie at x = 1,702.56 to 1,740.48 um, beside the SRAMs, beyond the last regular VSS strap (x = 1,696.96 um)::

    [WARNING PDN-0178] Remaining channel (1702.5600, 52.7000) - (1740.4800, 211.9000) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

In run 30, pdngen's channel repair put TopMetal1 pieces there (x = 1,719.48 to 1,721.68 um). The repair rejects any place where a shape between Metal1 and TopMetal1 lies under the new strap, and the Metal5 straps cross every such place. Run 33 therefore draws that strap itself, full height, at the position the repair had chosen.

Results
-------

The grid figures are from the floorplan database, counted in a scratch session: Metal1 rail pieces with no via above them, and ``check_power_grid`` on each net. The routing figures come from ``5_1_grt.log``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 33
   * - Unjoined rail pieces, VDD and VSS
     - 0 of 253, 0 of 258
     - 0 of 253, 0 of 258
   * - ``check_power_grid`` VDD and VSS
     - all shapes connected
     - all shapes connected
   * - Rail vias to the layer above, VDD and VSS
     - 2,724 and 2,719
     - 2,724 and 2,775
   * - Metal5 supply straps, length
     - 40.8 mm (SRAMs only)
     - 78.3 mm
   * - Metal5 resources for global routing
     - 449,354
     - 431,367 (-4.0%)
   * - Metal5 use after global routing
     - 12.42%
     - 13.01%
   * - Overflow
     - 0
     - 0
   * - Wire length at global routing
     - 2,783,332 um
     - 2,783,764 um
   * - Setup WNS and TNS after global routing
     - -0.666 ns, -153.0 ns
     - -0.667 ns, -149.7 ns
   * - Setup WNS and TNS after global-route repair
     - -0.452 ns, -40.2 ns
     - -0.451 ns, -35.7 ns
   * - Hold WNS after global-route repair
     - +0.061 ns
     - +0.061 ns

Placement, the tree and its repair came out as in run 30 (-0.162 ns, -5.9 ns after tree repair). Global routing sees only the narrower Metal5, and its cost is within the run-to-run noise of repair.

The first ``make grt`` was stopped by a signal to its make process just after ORFS had written ``5_1_grt.odb``, so its stamp was not written. ``make route NUM_CORES=4`` then ran global routing again from the same tree database, with the same figures, and went on to detailed routing (49 minutes on 4 threads). The grid is the same on the routed database (no unjoined rail, ``check_power_grid`` clean on both nets).

.. list-table::
   :header-rows: 1

   * - Detailed routing (``5_2_route.log``)
     - Run 30
     - Run 33
   * - Violations after the first pass
     - 8,766
     - 9,124
   * - Violations at the end, antenna violations at the end
     - 0, 0
     - 0, 0
   * - Signal wire length
     - 2,007,811 um
     - 2,008,526 um
   * - Metal5 wire length
     - 386,145 um
     - 388,564 um
   * - Vias
     - 313,921
     - 314,194

IR drop fed from TopMetal2
--------------------------

``make ir-tm2`` (``scripts/ir_tm2.tcl``) solves each net with ``analyze_power_grid -vsrc``. It places one source at every crossing of an assumed chip TopMetal2 strap with a TopMetal1 strap of the same net. The chip's straps are taken as 10 um wide, with each net every 100 um and VDD from y = 50 um (*Wharfe-RXEQ plan*, section *Power grid*). Each instance draws the power of sign-off's ``power/instances.tsv`` for run 30 (109.82 mW on the workload, at typical and 1.2 V). The script also solves with every TopMetal1 pin as a source, for comparison, and fails on an unknown instance, a missing crossing, an unparsed line or a drop over 3%.

.. list-table::
   :header-rows: 1

   * - Database
     - Feed
     - VDD
     - VSS
   * - run 30
     - every TopMetal1 pin
     - 5.66 mV, 0.472%
     - 11.15 mV, 0.929%
   * - run 30
     - TopMetal2 crossings (276 and 283 points)
     - 5.68 mV, 0.474%
     - 11.20 mV, 0.934%
   * - run 30 with run 33's grid put in by ``pdngen -ripup``
     - TopMetal2 crossings (276 and 288 points)
     - 5.68 mV, 0.474%
     - 11.21 mV, 0.934%

Feeding only at the crossings costs 0.05 mV, because TopMetal1 straps carry the current along 100 um with little loss. The worst point is local. It lies at the end of a VSS rail beside SRAM E2 (x = 989 um, y = 484 um), 48 um from the last VSS strap (x = 940.96 um), under the clock trunk's buffers. The Metal5 straps do not touch the rails, so they leave that figure as it was. The last row places run 33's grid over run 30's routed database, which is enough for the drop but is not a layout.

Sign-off gave 3.65 mV (0.30%) on VSS and 2.59 mV on VDD for run 30 with every pin as a source. Our script reads three times that on VSS, and its average drop is lower (0.29 mV against 0.52 mV). The cause was not found. The comparison between the two feeds comes from one script on one database, so it does not depend on that difference. The cause was found later (runs/11_carry_save.rst): the database's layers keep the flow's fitted wire resistances (Metal1 at ten times the kit's sheet resistance), which sign-off replaces by the kit's and the script did not; with the kit's values the script equals sign-off.

The checks were seen to fail. ``make ir-tm2 IR_LIMIT_PCT=0.5`` ended with ``IR FAIL VSS drops 0.934% from the TopMetal2 crossings, over 0.5%``, and ``make ir-tm2-fails`` rejects a power report that names an instance missing from the database.

Not checked
-----------

- Run 33 stops at detailed routing. The ECO stage, the finish, sign-off's DRC, LVS and timing have not seen the new straps, and timing after detailed routing was not read. The router's own check found no violation, and the straps keep 0.78 um from the Metal5 pads of the rails' via stacks by construction.
- The drop of run 33's own final database was not computed. The figure above uses run 30's placement and power under the new grid.
- Run 30's database, which sign-off judged, predates the straps. The next ``make signoff`` builds them. The abstract gains one VSS pin on TopMetal1 at the right edge.
- The chip's TopMetal2 grid is an assumption, and TopMetal2's own resistance is left out.
