Wharfe-RXEQ integration notes
=============================

Wharfe-RXEQ is delivered as one hard block, ``wharfe_rxeq``, of 1,760.64 x 1,254.96 um in IHP SG13G2. Its signals route on Metal2 to Metal5, its supply pins are TopMetal1 straps, and TopMetal2 is left to the chip. These notes give what the chip needs to place, power, clock, constrain and test the block. Ports and registers are described in :doc:`interface`, and the clocking and floorplan in :doc:`plan`.

Release 2.0 is built on new base layers. Its RTL carries release 1.5's ``restart_cause`` field, rounds the three LMS steps half away from zero, and lets no register take another domain's reset assertion except through a synchronizer. One layout serves two grades, 150 MHz and 160 MHz, which differ in the period of ``clk_core`` and ``adc_fclk`` and in the ADC lane window (:doc:`plan`, "Speed grades"). Outline, pins and supply straps are those of release 1.5, and the pin tables below are unchanged from it.

Release 2.0 is signed off at both grades. Run 104 is ``make signoff`` from a clean checkout of 196c826 on run 103's database, and reads SIGNOFF PASS at 150 MHz and at 160 MHz, with the project's own checks passing. Release 1.5 has views of its own, written from run 83's final database.

The views below were written by ``make handoff`` from run 103's final database after its sign-off (run 104), and every figure below is from that database unless a row names another run. Run 103 is run 100's layout through the last ECO round, which sized the clock tree's leaves down and moved every output buffer beside its pin (:doc:`plan`, "Implementation flow"). The README gives the verdicts and what stays open. The slow and fast parasitics are the kit's nominal extraction with capacitance scaled by 1.12 and 0.88, and every corner figure below rests on that scaling.

Views
-----

``make handoff`` writes the views to ``build/handoff/``. They are built, never committed. ``scripts/pin_table.py`` rewrites the pin tables below from the abstract LEF.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``wharfe_rxeq.lef``
     - abstract: outline, pins, obstructions on Metal1 to TopMetal1 over the whole outline
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``
   * - ``wharfe_rxeq_slow.lib``, ``wharfe_rxeq_fast.lib``
     - timing views at 1.08 V and 125 C, and at 1.32 V and -40 C, each written in a session of its own on that corner's SPEF with the functional constraints and without driving cells on the inputs, so that every arc starts at the pin. The views carry no clock period, so one pair serves both grades. Every arc is compared with flat timing of the netlist within 3 ps (``make handoff-liberty-compare``)
     - OpenROAD ``write_timing_model`` (``scripts/handoff_liberty.tcl``)
   * - ``wharfe_rxeq.gds``
     - layout with metal fill, SRAM cells included
     - the flow's final stage
   * - ``wharfe_rxeq.v``, ``wharfe_rxeq.pg.v``
     - netlist without and with supply pins. Fill and tap cells are left out, and the antenna diodes and spare cells are kept.
     - ``scripts/handoff_netlist.tcl``
   * - ``wharfe_rxeq_slow.spef``, ``wharfe_rxeq_fast.spef``
     - sign-off's extraction of each corner, capacitance scaled by 1.12 and 0.88 (``*C_UNIT``)
     - copied from sign-off, or extracted with the same rules where sign-off has not run on this database
   * - ``wharfe_rxeq_func.sdc``, ``wharfe_rxeq_shift.sdc``
     - stand-alone constraints of both modes, described under "Constraints"
     - ``scripts/handoff_sdc.tcl``
   * - ``lane_report.txt``, ``clock_report.txt``
     - ADC lanes at both grades' periods, and ``clk_core`` insertion, at both corners
     - ``make lane-report``, ``make handoff-clocks``
   * - ``readback.txt``
     - each view read back by the tool that consumes it
     - ``make handoff-readback``

The read-back reads the LEF with the kit's technology, cell and SRAM LEFs and the block's Liberty views in OpenROAD, and compares pins and directions between LEF, Liberty and netlist. It reads the netlist with each delivered SDC and SPEF in OpenSTA at both corners, checks the annotation and ``check_setup``, and compares the worst setup and hold slack with sign-off's. It also compares the GDS with the LEF outline and every pin shape and label in KLayout. A missing view or any mismatch fails it, and ``make handoff-readback-fails`` shows it rejecting a moved pin, a missing pin, a sourced sign-off SDC script, a missing SPEF and a working flop on a spare flop's clock tie.

Both SPEF files of run 104 are sign-off's own. The 366 arcs of each Liberty view agreed with flat timing within 1.04 ps at slow and 0.94 ps at fast, the largest difference being the clock-to-output of ``hrdata[0]`` at slow and of ``hrdata[2]`` at fast. Every output's buffer stands beside its pin, because a view's clock-to-output is its driver's table on a lumped load and leaves out the wire between driver and pin. The views give ``clk_core`` a clock tree path of 1.002 to 2.472 ns at slow and 0.461 to 1.118 ns at fast, the same as flat timing. ``make handoff-liberty-compare-fails`` shows the comparison rejecting a lane's setup moved by 0.1 ns.

Pins
----

The signal pins sit on the block's edges, 0.72 um deep, on Metal2 (north and south) and Metal3 (east and west). The supply pins are full-height TopMetal1 straps.

.. pin table start

.. Generated by scripts/pin_table.py from the abstract LEF of run 103; do not edit by hand.

.. list-table:: Signal pins of run 103, generated from its abstract LEF (positions in um at the pin centre, from the block's lower-left corner)
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layer
     - Position
   * - north
     - ``hwdata[31:0]``
     - input
     - Metal2
     - x 390.24 to 473.76
   * - north
     - ``htrans[1:0]``
     - input
     - Metal2
     - x 405.60 to 448.80
   * - north
     - ``haddr[11:0]``
     - input
     - Metal2
     - x 406.56 to 470.88
   * - north
     - ``hwrite``
     - input
     - Metal2
     - x 408.48
   * - north
     - ``hrdata[31:0]``
     - output
     - Metal2
     - x 409.44 to 472.80
   * - north
     - ``hresetn``
     - input
     - Metal2
     - x 413.28
   * - north
     - ``hsize[2:0]``
     - input
     - Metal2
     - x 424.80 to 461.28
   * - north
     - ``hsel``
     - input
     - Metal2
     - x 450.72
   * - north
     - ``hready``
     - input
     - Metal2
     - x 452.64
   * - north
     - ``hreadyout``
     - output
     - Metal2
     - x 460.32
   * - north
     - ``hresp``
     - output
     - Metal2
     - x 463.20
   * - north
     - ``hclk``
     - input
     - Metal2
     - x 469.92
   * - east
     - ``dec_data[3:0]``
     - output
     - Metal3
     - y 880.74 to 884.10
   * - east
     - ``dec_valid``
     - output
     - Metal3
     - y 883.26
   * - south
     - ``scan_out[7:0]``
     - output
     - Metal2
     - x 40.80 to 47.52
   * - south
     - ``scan_in[7:0]``
     - input
     - Metal2
     - x 48.48 to 55.20
   * - south
     - ``scan_en``
     - input
     - Metal2
     - x 703.20
   * - south
     - ``test_mode``
     - input
     - Metal2
     - x 704.16
   * - south
     - ``bc_sym``
     - input
     - Metal2
     - x 934.56
   * - south
     - ``bc_stb``
     - input
     - Metal2
     - x 935.52
   * - south
     - ``rst_core_n``
     - input
     - Metal2
     - x 1666.56
   * - south
     - ``clk_core``
     - input
     - Metal2
     - x 1680.00
   * - west
     - ``rst_adc_n``
     - input
     - Metal3
     - y 621.18
   * - west
     - ``adc_ovr``
     - input
     - Metal3
     - y 622.02
   * - west
     - ``adc_data[7:0]``
     - input
     - Metal3
     - y 622.86 to 629.58
   * - west
     - ``adc_fclk``
     - input
     - Metal3
     - y 626.22

.. list-table:: Supply pins of run 103, generated from its abstract LEF (um)
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Centres
     - Extent
     - Shorter pieces
   * - VDD
     - TopMetal1
     - 23
     - 2.20
     - 75.60
     - x 71.56 to 1734.76
     - y 18.68 to 1236.28
     - none
   * - VSS
     - TopMetal1
     - 24
     - 2.20
     - 23.62, 75.60
     - x 33.76 to 1720.58
     - y 18.27 to 1236.69
     - none

.. pin table end

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Sinks
     - Insertion, slow (ns)
     - Insertion, fast (ns)
   * - ``clk_core``
     - 6.667 ns (150 MHz grade), 6.25 ns (160 MHz grade)
     - south, x 1,680.00
     - 3,896 registers, 10 SRAM clock pins
     - registers 2.290 to 2.655 (mean 2.313), SRAMs 1.111 to 2.017
     - registers 1.000 to 1.195 (mean 1.027), SRAMs 0.505 to 0.898
   * - ``adc_fclk``, capture leaf
     - that of ``clk_core``
     - west, y 626.22
     - 18 capture flops
     - 0.264 to 0.305 (rising edge, or falling edge less half a period)
     - 0.111 to 0.129
   * - ``adc_fclk``, whole domain
     - that of ``clk_core``
     - west
     - capture flops, FIFO write side, reset synchronizer
     - mean 0.538
     - mean 0.232
   * - ``hclk``
     - 10 ns
     - north, x 469.92
     - AHB slave
     - mean 0.795
     - mean 0.331

The ranges are late arrivals with the 5% derate, from run 103's database with sign-off's parasitics (``make handoff-clocks`` and ``make lane-report``). The means are taken over every register of the domain, midway between early and late arrival, as the hand-off SDC records them, and the port budgets count from them. The insertion is the same at both grades.

``clk_core`` is the one clock to balance against the deframer. The decision and back-channel budgets count from the mean arrival at the block's registers, so the chip's tree should clock the deframer's registers at that same time, which is the arrival at the block's ``clk_core`` pin plus the registers' mean insertion in the table above. The plan caps the insertion at 2.7 ns, and the register skew in run 103 is 0.365 ns at slow and 0.195 ns at fast (limit 0.6 ns). The latest register is a tap of the predictor, whose leg is clocked late on purpose (:doc:`plan`, "Clock tree").

The SRAMs are clocked 0.4 to 1.4 ns ahead of the registers' mean at slow on purpose, to meet their input hold with few delay cells (:doc:`plan`, "Memories"). The Liberty views' minimum clock tree path of ``clk_core`` (1.002 ns at slow, 0.461 ns at fast) therefore lies with the SRAM clock pins, far below every register. The chip balances against the registers' mean arrival above, not against that minimum.

``adc_fclk`` reaches the 18 capture flops through a hand-built leaf next to the west pins. Their arrivals spread by 0.040 ns at slow and 0.018 ns at fast (limit 0.15 ns). The rest of ``adc_fclk`` hangs below the same input buffer on an ordinary tree of two levels, which the flow also builds by hand, and sign-off's port skew check of ``adc_fclk`` passes at both grades. ``hclk`` has no phase relation to the other two clocks, and no balancing is needed on it beyond the AHB budgets.

ADC lane window
---------------

Each of the nine lanes (``adc_data[7:0]``, ``adc_ovr``) is captured on both edges of ``adc_fclk``. At the block's pins a lane is valid for 1.15 ns before and after every edge in the 150 MHz grade, and for 1.046 ns in the 160 MHz grade. The block holds the data delay d from the lane's pin to its flop against the clock delay c to that flop within 0.4 ns, so it uses at most 0.4 ns of each side plus the flop's setup (or hold) time and the 0.2 ns setup and 0.05 ns hold uncertainty. The rest of each side, and everything outside the block's pins (the ADC's output skew, board and package), belongs to the chip and the front end.

.. list-table::
   :header-rows: 1

   * - Corner
     - d (ns)
     - c (ns)
     - d - c (ns)
     - Setup slack, 150 MHz (ns)
     - Hold slack, 150 MHz (ns)
     - Setup slack, 160 MHz (ns)
     - Hold slack, 160 MHz (ns)
   * - slow
     - 0.110 to 0.206
     - 0.239 to 0.305
     - -0.162 to -0.058
     - 0.775 to 0.899
     - 0.943 to 1.059
     - 0.670 to 0.795
     - 0.839 to 0.955
   * - fast
     - 0.045 to 0.076
     - 0.100 to 0.129
     - -0.072 to -0.035
     - 0.897 to 0.936
     - 1.039 to 1.074
     - 0.792 to 0.831
     - 0.935 to 0.970

These are run 103's lane report (``make lane-report``), over all 18 rows of each corner at each grade's period, with sign-off's parasitics. The delays do not depend on the grade, and the slacks are against each grade's window, so the chip may spend them on skew between the lanes and ``adc_fclk`` up to the block's pins. The report fails on any row over the budget, any negative slack, a clock spread over 0.15 ns or a row it can't compute, and ``make lane-report-fails`` shows it failing with the budget tightened to 0.1 ns.

Constraints
-----------

The delivered SDCs are the project's constraints without the sign-off's SDC script. The project's SDC counts each port budget from the mean clock arrival at the domain's registers, which that script on the build machine resolves to a register (``-reference_pin``) in every session. ``scripts/handoff_sdc.tcl`` makes that choice once on the final database, with both corners loaded, and writes the chosen register and its arrival at each corner into the SDC. A tool that can't take ``-reference_pin`` can add that arrival to the budget instead.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, outside's delay (ns)
     - Output, outside's requirement (ns)
   * - ``adc_data[7:0]``, ``adc_ovr``
     - ``adc_fclk``, both edges, at the pin
     - 1.15 min and 2.183 max at 150 MHz, 1.046 min and 2.079 max at 160 MHz
     - 
   * - ``bc_sym``, ``bc_stb``
     - ``clk_core``
     - 0.0 min, 3.3 max
     - 
   * - ``dec_data[3:0]``, ``dec_valid``
     - ``clk_core``
     - 
     - 0.0 min, 3.0 max
   * - AHB inputs
     - ``hclk``
     - 0.0 min, 5.0 max
     - 
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 
     - 0.0 min, 5.0 max
   * - ``scan_in[n]``, ``scan_out[n]``
     - the chain's clock
     - 0.0 min, 25% of the period max
     - 0.0 min, 25% of the period max
   * - ``rst_core_n``, ``rst_adc_n``, ``hresetn``
     - none
     - bounded by one period of their domain (``set_max_delay -ignore_clock_latency``), no hold check
     - 

Every budget except the ADC lanes' counts from the reference register of its clock. The resets have no input delay, so in func ``check_setup`` names them as unconstrained. Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. In shift mode every clock runs at 40 ns, and every port has 10 ns on each side against its domain's clock. The reference registers of run 103's SDCs are these, each within 20 ps of its domain's mean arrival (arrivals at the clock pin, with sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Arrival, slow (ns)
     - Arrival, fast (ns)
   * - ``clk_core``
     - ``u_tracker/u_engine/phase[0]$_DFF_PN0_``
     - 2.313
     - 1.027
   * - ``hclk``
     - ``u_ahb/hrdata[27]$_DFF_PN0_``
     - 0.781
     - 0.326
   * - ``adc_fclk``
     - ``u_fifo/entries[7][5]$_DFFE_PP_``
     - 0.558
     - 0.241

``wharfe_rxeq_func.sdc`` takes the period of ``clk_core`` and ``adc_fclk`` from the environment variable ``RXEQ_CORE_PERIOD`` and uses 6.667 ns, the 150 MHz grade, when it is not set. For the 160 MHz grade the chip sets ``RXEQ_CORE_PERIOD`` to 6.25 before the SDC is read, as sign-off's 160 MHz configuration does. The lane window (half a period less the ADC's 1.033 ns, centred on each edge) and the bounds on the resets and clock crossings all follow from that period. A tool that reads the SDC without Tcl's environment sets ``core_period`` to 6.25 at the head of the file instead. The SDC accepts periods from 6.0 to 6.667 ns only. ``hclk`` stays at 10 ns, and ``wharfe_rxeq_shift.sdc`` is the same for both grades.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its grid is the Metal1 rails joined by via stacks to vertical TopMetal1 straps of 2.2 um at a 75.6 um pitch, the first (VSS) centred 13.6 um inside the core's west edge and each VDD strap 37.8 um east of a VSS one. Metal5 straps of 1.6 um cross the core midway between rails, each net every 75.6 um, and a Metal5 grid over the SRAMs joins their pins to TopMetal1 above them. The TopMetal1 straps are the supply pins (the supply table under "Pins"), with one more VSS strap by the east edge.

The chip must feed the block from TopMetal2 straps that run horizontally across it and drop a TopVia2 onto every TopMetal1 strap they cross, of both nets. Nothing else of the block is on TopMetal2, and the LEF leaves it unobstructed. The LEF does obstruct the whole TopMetal1 layer, so the chip's grid must not route TopMetal1 over the block.

.. list-table::
   :header-rows: 1

   * - Rail, grade
     - Static drop
     - Fed at
     - Load
   * - VSS (worse rail), 150 MHz
     - 4.30 mV (0.36%)
     - every TopMetal1 strap along its whole length (23 VDD, 24 VSS)
     - 98.62 mW
   * - VSS (worse rail), 160 MHz
     - 4.58 mV (0.38%)
     - as above
     - 105.16 mW
   * - VDD, 150 MHz and 160 MHz
     - 2.58 mV (0.22%), 2.75 mV (0.23%)
     - as above
     - as above
   * - VDD and VSS, fed at TopMetal2 crossings only
     - not measured on release 2.0
     - 276 points on VDD, 288 on VSS
     - 

The first three rows are run 104's sign-off. The load is the testbench workload at the typical corner, run at the grade's period (6.252 ns for the 160 MHz grade), and both load and drop are estimates from sign-off's typical-corner power, which leaves glitch power out. The SRAMs draw 36.06 mW of the load at 150 MHz and 38.46 mW at 160 MHz. ``make ir-tm2`` gives the drop with the block fed only at the crossings of TopMetal2 straps of 10 um, each net every 100 um (VDD from y = 50 um), as the plan derives, and leaves out TopMetal2's own resistance. It was not run on release 2.0. On run 38's database, with the same grid, it read 3.53 mV on VDD and 4.27 mV on VSS (estimates). All of these are under the limit of 3% on each rail.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a two-flop synchronizer on its own clock, so the clock must run for the release to take effect. In ``test_mode`` the synchronizers are bypassed. No port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone does the following (:doc:`interface`, section "Resets"):

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_core_n``
     - All core state is reset, the control registers and coefficients included. ``dec_valid`` falls at once. ``HSTATUS.core_reset`` rises, and every core-register access gets ERROR until it falls. After the release the core runs the start sequence.
   * - ``rst_adc_n``
     - The capture and the FIFO write side are reset. The core drops ``dec_valid``, holds the clear state until the release and then runs the start sequence. Coefficients and control registers are kept.
   * - ``hresetn``
     - The AHB slave is reset and a request in flight is withdrawn, so a write lands whole or not at all. The core keeps its registers. Transfers in the first two ``hclk`` cycles after the release are ignored, and core-register accesses in the third and fourth get ERROR.

The interface requires no release order. At power-up we release ``hresetn`` and ``rst_core_n`` with their clocks running, and software polls ``HSTATUS.core_reset`` until it reads 0 before it touches a core register. ``rst_adc_n`` can be released last, once ``adc_fclk`` runs, since the core holds the clear state until then. If ``adc_fclk`` is started only once ``STATUS.state`` shows fill, the sample at its third rising edge is sample 0 of pair 0.

Test mode and scan
------------------

``test_mode`` bypasses the reset synchronizers and opens every clock gate, and must be held low in functional operation. ``scan_en`` selects shift. Sign-off times two modes: ``func`` with both at 0, and ``shift`` with both at 1 and every clock at 40 ns (25 MHz) from the tester.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Length (flops)
   * - 0 to 5
     - ``clk_core``
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - 649, 649, 650, 649, 649, 650
   * - 6
     - ``hclk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 93
   * - 7
     - ``adc_fclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 166

The chains are stitched after placement, so the RTL ties ``scan_out`` low and leaves ``scan_en`` unread. Each chain runs on one clock. The 18 capture flops are in no chain, and neither are the SRAMs nor the spare flops. The lengths are those of run 100's scan stitching, which the last ECO round keeps. Run 103's final netlist shifted a pattern through every chain at exactly these lengths (``make scan-sim`` in run 104). Its shift mode met setup by 9.038 ns at slow and hold by 0.052 ns at fast at sign-off, the same at both grades.

SRAM test pins
--------------

The six SRAMs have their BIST ports, but the block brings none of them out, so the SRAMs can't be tested from the chip through this block. The wrappers tie the test pins as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, and the same on port B of the two-port RAMs
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` (and port B's)
     - all 0
   * - ``A_BM``, ``B_BM`` (bit masks)
     - all 1
   * - ``A_DLY``, ``B_DLY``
     - 1, as the datasheet asks
   * - two-port RAMs: ``A_WEN``, ``A_DIN``, ``B_REN``
     - 0, since port A only reads and port B only writes

Spare cells
-----------

The base layers hold 32 spare clusters on a 240 um grid, placed after global placement: 608 spare cells (NAND, NOR, inverters, AND-OR-invert, XOR, XNOR, multiplexers, buffers and 64 scan flops with reset) and 192 tie cells of their own (:doc:`plan`, "Spare cells and metal-only changes"). All 800 are in run 103's netlist and GDS, with inputs tied low and outputs open, and they take no clock. The spare flops are in no scan chain, and their clock pins sit on tie cells, so a chip's ``check_setup`` lists those 64 clock pins as unclocked. Their power in the workload is below 0.001 mW (run 104).

No spare is in use in release 2.0. Release 1.5's ``restart_cause`` (``STATUS`` bits 30:28, :doc:`interface`, "Start sequence") is in the RTL, so its registers are ordinary scan flops on the ``clk_core`` tree and sit in the chains above. A later change in metal only would take its cells from the spares, and its views would be written again from that change's database (``make handoff-eco``).

What is open
------------

* The bench runs at the 150 MHz period at both grades, and only the power workload runs at the 160 MHz grade's period (6.252 ns), so the function is not simulated at 6.25 ns.
* The 160 MHz grade meets setup at slow by +0.035 ns (run 104), a small margin. The 150 MHz grade has +0.452 ns, and hold is +0.052 ns at fast in both.
* The Liberty views are timed with the functional constraints only, so they carry no arc of shift mode. A view's clock-to-output table holds the latest arrival only, so a chip-level hold check on an output from the view is optimistic by the spread between its earliest and latest arrival. That spread was not measured on run 103's views.
* The read-back and the Liberty comparison take the functional SDC at its default period, so the delivered SDC is read back at 6.667 ns only. The 160 MHz grade was timed at 6.25 ns by sign-off, with the project's own SDC.
* The delivered SDC uses one reference register per clock at both corners, where sign-off chooses one per corner. In run 97 the two choices differed in arrival by 2 ps at most, and the difference was not measured on run 103.
* The drop at the chip's TopMetal2 crossings rests on an assumed pitch and on our own solver, and was not measured on release 2.0.
* The SRAMs have no test access from the chip, and the capture mode of scan (``test_mode`` at 1, ``scan_en`` at 0) has no timing constraints.
* Nets without parasitics in the SPEF: run 103's database has 17 inputs without loads and without wire, the AHB inputs that the slave does not read (``htrans[0]``, ``hwdata[31:16]``, from ``make buffer-report``). The unused port B outputs of the two-port RAMs, which drive nothing either, were not counted on run 103.
