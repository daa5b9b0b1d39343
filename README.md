# Wharfe-RXEQ

Wharfe-RXEQ is the receive equalizer and interference canceller of a coax camera deserializer, in IHP SG13G2 at a 150 MHz core clock. It captures an 8-bit ADC over a source-synchronous DDR interface, equalizes the precoded PAM4 forward link at 300 MBd with a 2-parallel adaptive FFE, cancels the echo of the 18.75 MBd back channel with four grouped-coefficient tables in two-port SRAMs, slices modulo the PAM4 interval, cancels radio ingress tones with an LMS predictor that a frequency tracker reseeds, and hands two decisions per cycle to the deframer. It is one flat level, `wharfe_rxeq`, with six SRAM macros.

![Routed block, release 2.0 (run 103)](runs/routed_run103.png)

Release 1.4 is release 1.3's function with 32 clusters of spare cells in its base layers. Release 1.5 adds one late functional change, made in metal only on release 1.4's routed database: `STATUS` bits 30:28 read `restart_cause` (doc/interface.rst, "Start sequence"). Both releases are signed off.

Release 2.0 is the latest build and is signed off at both grades: new base layers with release 1.5's function in the RTL, and one layout for two grades, the specification's 150 MHz and a 160 MHz grade for a link run 1/15 faster (doc/plan.rst, "Speed grades"; `signoff/wharfe_rxeq_160.toml`). The flow builds at 6.25 ns. Its RTL rounds the three LMS steps half away from zero (doc/plan.rst, "Notation") and keeps the AHB slave's acknowledge and its data, and the FIFO's entries, from changing at another domain's reset assertion (runs/20_lms_rounding.rst). Adders under 18 bits take Brent-Kung lookahead, the SRAM pins' tie cells are shared at macro placement, and the reset, scan enable and tie trees are cut at full fanout, which keep the layout within its placed-cell count and utilization (runs/21_area_recovery.rst). A last ECO round on the routed database sizes the clock tree's leaves down for power and moves every output buffer beside its pin (runs/22_last_eco.rst). Run 100 built the layout from an empty build folder at ffa1caf (`make final`), and run 103 is run 100's database through the last ECO round and the final stage at 4ad7299. Run 104 is `make signoff SIGNOFF_CORES=7` from a clean checkout of 196c826 beside the locked files, with every stage reported unchanged (runs/signoff_run104.txt). It reads `SIGNOFF PASS wharfe_rxeq: 30 passed` and `SIGNOFF PASS wharfe_rxeq_160: 30 passed`, each with `not applicable: frozen, rebuilt, levels, faults` and with `lock` and `record` compared, and the own checks pass 5 of 5 with nothing listed on the floorplan. `make handoff` on the same database then wrote the views, compared both Liberty views with flat timing and read all 11 back (run 104). Run 105 repeated `make signoff` from a clean checkout of c8fce2c, the commit that records run 104, with the same verdicts and figures (runs/signoff_run105.txt).

Run 83 is `make signoff NUM_CORES=8` from a clean checkout of 7d43695 beside the specification's locked files (runs/17_spare_eco.rst). It builds release 1.4 to GDS and the ECO on its final database, and reads `SIGNOFF PASS wharfe_rxeq: 30 passed; not applicable: frozen, rebuilt, levels, faults` and `SIGNOFF PASS wharfe_rxeq_eco: 31 passed; not applicable: rebuilt, levels, faults`, with `lock` and `record` compared in both. The own checks pass on each database (clk_core insertion and skew, capture clock and lanes, scan shift, four-state simulation, floorplan), 12 of 12 steps in all. Both final databases are byte for byte those of runs 80 and 81. Run 84 is `signoff run --release` of both configurations on those databases in the same checkout, and both read SIGNOFF PASS with the same counts (runs/signoff_run84.txt). The ECO's sign-off had passed once before, on run 81's database (run 82), and run 80's first ECO had failed it on setup, which run 81's choice of tap points fixed. The ECO's changed nets are drawn over release 1.4 in runs/eco_nets_run83.png (the database of runs 81 and 83), and runs/18_eco_reroute.rst traces the nets that its router moved.

Releases, by commit: release 2.0 is 196c826 (runs 103 and 104, signed off), releases 1.4 and 1.5 are 7d43695 (runs 83 and 84, both signed off), release 1.3 is 6a710bb (run 74, signed off), release 1.2 is 08beff8 (run 63, signed off), release 1.1 is ee97742 (run 59, signed off) and release 1.0 is 1c57c2e (run 38, not signed off). The commits from 7d43695 to 1ecd99f hold records only, and releases 1.4 and 1.5 are built from 7d43695 with its own `make signoff`, since later commits drop the ECO's patch and configuration. The commits after 196c826 hold records and documents only.

RTL freeze: the RTL (`rtl/`) was frozen as of commit 1bf4f81, and releases 1.4 and 1.5 change none of it. Release 2.0 opens it for new base layers: commit 7881695 applies release 1.5's change to `rtl/`, `model/` and `tb/`, because software asked for the field and the new layers carry it, and the timing changes of the 160 MHz grade follow, each proved or tested as doc/plan.rst, "Speed grades", states. Release 1.5's change is a patch (`eco/restart_cause.patch`, RTL, testbench and model) that `make eco-source` applies to a copy in `build/eco/src/`. Three changes were made after the freeze, each for a setup path that sign-off reported, with no change to any unit's schedule. In commit 33ca35b the tracker's carry resolution moved into registers (run 30's worst path ran through a 16-stage incrementer), proved by `tests/tracker/equiv.sh`. In commit b5f925c the tracker's Booth product is registered in carry-save form, and registers that fed 16 to 100 loads through a buffer tree are copied beside their loads (run 38's worst paths); `make equiv-units` proves the FFE, predictor, tracker and echo of the current RTL equal to release 1.0, with the later rounding of the LMS steps patched into the old units, so the 6.25 ns reworks of the tracker and the predictor are covered too. In commit 16f1383 the tracker's fine key test compares each slot's power with the best key on a comparator of its own (run 41's worst path), proved equal to the previous commit and to release 1.0.

## Targets and results

Release 2.0's figures are from run 104's sign-off of run 103's database at both grades, with its own checks (runs/signoff_run104.txt). The figures of the signed-off releases 1.3 to 1.5 follow in the second table.

| Target | Limit | 150 MHz grade | 160 MHz grade | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, lock compared | PASS, 30 passed | PASS, 30 passed | runs/signoff_run104.txt |
| Power, workload at typical | at most 100 mW at 150 MHz, reported at 160 MHz | 98.62 mW: SRAMs 36.06, clock 15.28, flops 27.13, logic 14.66, repair 5.31, hold 0.18 | 105.16 mW (workload at 6.252 ns) | sign-off; `make buffer-report` |
| Placed cells | at most 46,500 with the spares | 46,397: 45,597 and 800 spare cells | the same layout | sign-off (goals) |
| Cell area | at most 753,553 um2 | 722,051 um2 | the same | sign-off (goals) |
| Outline, floorplan utilization | 1.4:1, 52 +/- 2% | 1,760.64 x 1,254.96 um (1.403:1), 53.87% | the same | `scripts/check_floorplan.tcl` |
| Setup, slow corner with OCV | slack at least 0 | +0.452 ns | +0.035 ns | sign-off; both at `u_tracker/u_engine/power_slot` |
| Hold, every corner | slack at least 0 | +0.052 ns (fast) | +0.052 ns (fast) | sign-off |
| Shift mode, setup and hold | slack at least 0 | +9.038, +0.052 ns | the same | sign-off |
| clk_core insertion and skew | at most 2.7 ns, 0.6 ns | 2.290 to 2.655 ns, skew 0.365 ns (slow); 1.000 to 1.195 ns, 0.195 ns (fast) | the same | `scripts/clock_insertion.tcl` |
| Clock-pin slew at typical, port skew | at most 150 ps; 0.3 ns | 115 ps; 0.286 ns | the same | sign-off (clocks) |
| Capture clock spread and lanes | 0.15 ns; data-to-clock within 0.4 ns | 0.040 ns (slow), 0.018 ns (fast); d-c -0.162 to -0.058 ns (slow), -0.072 to -0.035 ns (fast); lane setup and hold at least 0.775 and 0.943 ns at 150 MHz, 0.670 and 0.839 ns at 160 MHz | the same spread and d-c | `scripts/capture_clock.tcl` |
| Static IR drop per rail | at most 3% | 0.36% (VSS, 4.30 mV); VDD 0.22% | 0.38% (VSS, 4.58 mV); VDD 0.23% | sign-off |
| DRC, LVS, antennas, routing | clean | clean (DRC 5,424 s) | clean | sign-off |
| Equivalence | netlist to its synthesized RTL, and to the RTL | pass | pass | sign-off (equiv, rtl) |
| Throughput, decisions per cycle | at least 1.998 | 2.0000 | 2.0000 | testbench `test=workload` |
| Bench, mutants, coverage | every run; 85% of 30, 70% of 20 mutants; 90% lines and branches | 16 of 16; 30 of 30 and 18 of 20 with the directed bench (29 of 30 and 16 of 20 by the locked bench alone); 98.9%, 98.1% | the same | sign-off |
| Scan shift, four-state simulation | every chain; no unknown control output | 8 chains at 649, 649, 650, 649, 649, 650, 93 and 166 flops; pass | the same netlist | `make scan-sim`, `tests/xprop` |
| Hand-off views read back | every view, Liberty within 3 ps of flat timing | 11 of 11; Liberty arcs within 1.04 ps of flat timing at slow and 0.94 ps at fast, 366 at each corner | the same views | `make handoff` (run 104) |

For releases 1.3 to 1.5 the figures are from run 83, with release 1.3's (run 74) beside them. Runs 80 and 81 built the same two databases. Records: runs/17_spare_eco.rst for releases 1.4 and 1.5, runs/16_power_cells.rst and the earlier records, and the table of all runs in runs/runs.csv.

| Target | Limit | Release 1.4 (run 83) | Release 1.5 (run 83) | Release 1.3 (run 74) | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, lock compared | PASS, 30 passed; `--release` PASS (run 84) | PASS, 31 passed (frozen, equiv and rtl included); `--release` PASS (run 84) | PASS, 29 passed, lock compared in its repeat | runs/signoff_run83.txt, runs/signoff_run84.txt |
| Power, workload at typical | at most 100 mW | 99.81 mW: SRAMs 36.05, clock 16.42, flops 27.49, logic 14.26, spares 0.000 (run 80's report) | 99.87 mW | 99.70 mW | sign-off; runs/report_run80.txt |
| Placed cells | at most 45,000 plus the spares | 45,566: 44,766 and 800 spare cells (608 spares and their 192 ties) | 45,566, none added or removed | 44,812 | sign-off; runs/report_run80.txt |
| Cell area | at most 753,553 um2 | 714,485 um2 | 714,485 um2 | 703,984 um2 | sign-off |
| Outline, floorplan utilization | 1.4:1, 52 +/- 2% | 1,760.64 x 1,254.96 um, 53.73% (the spares come after the floorplan) | same | same | `scripts/check_floorplan.tcl` |
| Frozen base layers | no cell added, removed, moved or resized; ports, pins, pin order, outline and TopMetal layers kept | | frozen 10 of 10, 0 cells changed, 343 nets rerouted (at most 400) | | sign-off (frozen, goals) |
| Equivalence | netlist to its synthesized RTL, and to the RTL | pass | pass, to the patched RTL | pass | sign-off (equiv, rtl) |
| Throughput, decisions per cycle | at least 1.998 | 2.0000 | 2.0000 | 2.0000 | testbench `test=workload` |
| Bench, mutants, coverage | every run; 85% of 30, 70% of 20 mutants; 90% lines and branches | 16 of 16; 30 of 30 and 19 of 20 (29 of 30 by the main bench alone, run 84's release run); 98.7%, 97.8% | the patched bench 16 of 16; 30 of 30 and 19 of 20 (29 of 30 at release); 98.8%, 97.8% | same as release 1.4 | sign-off |
| Setup, slow corner with OCV | slack at least 0 | +0.058 ns (`u_tracker/u_engine/phase_hot[11]`) | +0.058 ns (the same path) | +0.023 ns | runs/paths_run83.txt |
| Hold, every corner | slack at least 0 | +0.051 ns (fast) | +0.050 ns (fast) | +0.051 ns | sign-off |
| Shift mode, setup and hold | slack at least 0 | +8.831, +0.051 ns | +8.832, +0.050 ns | +8.881, +0.051 ns | sign-off |
| clk_core insertion and skew | at most 2.7 ns, 0.6 ns | 2.334 to 2.657 ns, skew 0.323 ns (slow); 1.012 to 1.175 ns, 0.163 ns (fast) | 2.333 to 2.657 ns, 0.323 ns (slow); 1.012 to 1.175 ns, 0.164 ns (fast), with the six new flops | 2.274 to 2.661 ns, 0.386 ns | `scripts/clock_insertion.tcl` |
| Capture clock spread and lanes | 0.15 ns; data-to-clock within 0.4 ns | 0.027 ns (slow), 0.008 ns (fast); d-c -0.201 to -0.068 ns (slow), -0.080 to -0.039 ns (fast); lane setup and hold at least 0.751 and 0.900 ns | as release 1.4 | 0.031 ns; within | `scripts/capture_clock.tcl` |
| Static IR drop per rail | at most 3% | 0.32% (3.84 mV) | 0.32% (3.84 mV) | 0.33% | sign-off |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | sign-off |
| Scan shift, four-state simulation | every chain; no unknown control output | 8 chains at their lengths; pass | 8 chains at release 1.4's lengths; pass; the six new flops are outside the chains | pass | `make scan-sim`, `tests/xprop` |
| Hand-off views read back | every view, Liberty within 3 ps of flat timing | 11 of 11, within 2.1 ps (`make handoff`) | 11 of 11, Liberty arcs within 2.1 ps of flat timing (`make handoff-eco` on run 83's database) | 11 of 11, 1.9 ps | runs/handoff_readback_run83.txt |

Timing, power and drop figures rest on the SRAMs' Liberty views and the kit's nominal extraction rules, which sign-off scales by 1.12 and 0.88 for the slow and fast corners.

## What is closed and what is open

Closed in releases 1.4 and 1.5 (runs/17_spare_eco.rst, doc/design_review.rst, "Releases 1.4 and 1.5"): both releases signed off by one `make signoff` from a clean checkout (run 83); runs/signoff.csv renewed for both (run 82 with `--record --only`, then the two commands of `make signoff-record` on run 83's databases in run 86, which left it unchanged); spare cells in the base layers, with their plan in doc/plan.rst and their count by region and type in `make buffer-report`; the restart-cause change as a patch to a copy, with a bench that reads the field after every reset and provoked restart; a metal-only ECO flow that finds the patch by signature comparison, maps it onto spare types, builds it from the routed database's spares and reroutes in metal only, with its own sign-off configuration; `make signoff` compares runs/signoff.csv, and `make signoff-record` renews it; sign-off runs beside the locked files.

Closed in release 2.0 (runs/20_lms_rounding.rst to runs/22_last_eco.rst, doc/design_review.rst): the LMS steps round half away from zero, and the testbench's replay with them; no register takes another domain's reset assertion except through a synchronizer; placed cells and utilization back within their goals; the workload's power at 150 MHz under 100 mW, by clock leaves sized down on the routed database (98.62 mW, run 104); the hand-off views of the released layout, whose slow view had given `dec_data[2]` a clock-to-output 3.32 ps earlier than flat timing in run 100, because its output buffer stood 503 um from the pin.

Open in release 2.0, with figure and cause:

- The 160 MHz grade meets setup by +0.035 ns at slow, a small margin, on the tracker's `power_slot` and `booth_double` paths. The last ECO round took 0.016 ns of it for the clock leaves.
- The bench runs at the 150 MHz grade's period for both grades, and only the power workload runs at 6.252 ns, so no function is simulated at 6.25 ns. The hand-off read-back takes the functional SDC at its default period, so the delivered SDC is read back at 6.667 ns only.
- The input buffers stand where the placer put them, up to 155 um from their pins. Their Liberty arcs come from flat arrivals and agree within 0.01 ps, and the ADC lanes' buffers are part of the lane budget, so they were not moved.
- One mutant of the AHB slave (`request_load` stuck at 1) survives both benches, because it differs at the ports only where the interface allows either outcome, and one (`sum_carry` never reset) cannot reach an output (doc/design_review.rst).

Open items and weak points of releases 1.4 and 1.5, with figure and cause:

- The bound on rerouted nets was 250 in run 80 and is now 400: the detailed router moves about 240 neighbouring nets beside the 101 whose pins change.
- Power is 0.19 mW under its 100 mW target in release 1.4 and 0.13 mW in release 1.5. The clock gates on the banks that hold still outside the tracker (about 1.1 mW, run 64's report) were not tried. Release 1.3's record gave the fixed `buf_16` of a gated branch in `flow/clock_trunk.tcl` as the reason; that is a choice of our own script, not a limit, and the gates were not tried because the target was met without them.
- The spares' power reads 0.000 mW: their inputs are tied and they take no clock.
- The patch's six new flops are outside the scan chains (doc/integration.rst), and the 58 free spare flops are unclocked, which a chip's timing check lists (the hand-off read-back accepts exactly those).
- The bench cannot provoke `restart_cause` 4 in functional mode and provokes it in test mode (doc/design_review.rst).
- The patch changes `rxeq_seq` and `rxeq_regs` but not their unit benches (`tests/unit/infra`), which still connect release 1.4's ports; the unit tests run on `rtl/` only, and the patched copy is covered by the top-level bench alone.
- The ECO's spare-buffer step for antenna misses did not run in runs 80, 81 and 83, which had no miss, so it is untested. The flow check and the hand-off read-back accept the clock pins of free spare flops as unclocked and nothing else; `make flow-check-fails` (in CI) and `make handoff-readback-fails` (on run 83's views) plant a working flop on a spare flop's clock tie, and both reject it.
- The antenna probe without diode credit was not repeated (release 1.3's record).
- The findings of doc/design_review.rst that are marked open.

## Using the repository

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/wharfe_rxeq.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/wharfe_rxeq_160.toml --only lock,design`, the model's tests, the unit tests, the four-state simulation, the flow through global placement with its floorplan and scan checks and a planted unclocked flop that the flow check must reject (`make flow-check-fails`), and `signoff run --early` of both grades on the placed database, and ends with a count of passed and failed steps.

Flow stages run from the Makefile, each redone only when the content of its inputs changes: `make synth`, `make die`, `make floorplan`, `make place`, `make cts` (the tree and its repair), `make grt`, `make route`, `make eco`, `make trim` (the last ECO round: clock leaves sized down for power, output buffers beside their pins), `make final` (metal fill, final report, GDS). `make signoff` builds them from a clean checkout and runs `scripts/signoff.sh`: the `signoff` command of both grades side by side on the final database, then the project's own checks on it. `make signoff-record` renews runs/signoff.csv for both grades once a release is decided. `make endpoints` counts the failing setup endpoints of clk_core by unit and register class on a placed, globally routed or extracted database. The metal-only ECO scripts are kept outside the build and CI; they last ran at 7d43695, release 1.5's ECO (runs 81 to 83). The power recovery of runs 101 and 102 (`flow/eco_power.tcl`, data cells sized down on the routed database) is also outside the build; it runs as a stage after `make eco` at 91ff3de, as in run 102. A later change in metal only goes through `make eco-synth`, `make eco-patch` (`scripts/eco_patch.py`) and `make eco-route` (`flow/eco_spare.tcl` on the final database) with the change given as `ECO_PATCH`, and `make handoff-eco` writes its views; no such change is pending.

The project's own checks are `make clock-insertion` (clk_core insertion, skew and clock fanout at both corners), `make capture-clock` (capture clock spread and the lane report, against both grades' lane windows), `make check-floorplan` (utilization, outline, macro spacing and orientation, keep-outs, pin sides, routing layers, scan chains), `make scan-sim` (scan shift through every chain), `tests/xprop/run.sh` (four-state simulation) and `tests/crossing/run.sh` (no register takes another domain's reset assertion except through a synchronizer, `make crossing-fails`). Each is seen to fail on a planted bad input: `make clock-insertion-fails`, `make capture-clock-fails`, `make check-floorplan-fails`, the broken chain inside `make scan-sim`, and `make xprop-fails`. A miss of the floorplan check that is listed in `flow/floorplan_open.txt` with its reason is reported as OPEN and does not fail the check; a listed item that passes or does not exist fails it (planted in `make check-floorplan-fails`). Nothing is listed now. `make buffer-report` gives buffers by cause, and cells, area and power by unit and class, the power from sign-off's instance report. `make equiv-units` proves the four units changed since release 1.0 equal to it, with the rounding of the LMS steps patched into the old units (`make equiv-fails` plants a change), and `make ir-tm2` gives the IR drop fed only at assumed TopMetal2 crossings (`make ir-tm2-fails`).

`make handoff` writes the views for chip integration to `build/handoff/`: GDS, abstract LEF, Liberty at slow and fast (each from a session of its own on sign-off's parasitics, with the functional constraints and no driving cell on the inputs), the netlist, SPEF at both corners, stand-alone SDCs of both modes, clk_core's insertion and the lane report, compares every arc of the Liberty views with flat timing of the netlist within 3 ps (`make handoff-liberty-compare-fails` plants a moved arc), and reads each view back with the tool that would consume it (runs/handoff_readback_run104.txt, on run 103's database). doc/integration.rst gives what chip integration needs from them.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout with its Python module, and Python 3 with NumPy. The process kit is IHP SG13G2 in `$PDK_ROOT`.

## Contents

| Folder | What it holds |
|---|---|
| doc/ | the plan (specification, floorplan, clocking), the interface, the tracker note, the review table |
| rtl/ | the SystemVerilog RTL, one module a file |
| model/ | the bit-true reference model and the generator of the test vectors |
| tb/ | the self-checking top-level testbench |
| tests/ | unit tests, model tests, the four-state and scan shift simulations, test inputs in tests/cases/ |
| constraints/ | the SDC of the modes `func` and `shift` |
| flow/ | the ORFS configuration, the Tcl hooks for floorplan, pins, macros, power grid, scan, spare cells and clock tree, and the repair, routing, timing ECO and metal-only ECO stages |
| scripts/ | the project's own checks and reports |
| signoff/ | the sign-off configurations of both grades, their shared part, the locked limits and the pending list |
| runs/ | the table of runs, their records and report excerpts |
