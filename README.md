# Wharfe-RXEQ

Wharfe-RXEQ is the receive equalizer and interference canceller of a coax camera deserializer, in IHP SG13G2 at a 150 MHz core clock. It captures an 8-bit ADC over a source-synchronous DDR interface, equalizes the precoded PAM4 forward link at 300 MBd with a 2-parallel adaptive FFE, cancels the echo of the 18.75 MBd back channel with four grouped-coefficient tables in two-port SRAMs, slices modulo the PAM4 interval, cancels radio ingress tones with an LMS predictor that a frequency tracker reseeds, and hands two decisions per cycle to the deframer. It is one flat level, `wharfe_rxeq`, with six SRAM macros.

![Routed block, release 1.4 (run 80)](runs/routed.png)

Release 1.4 is release 1.3's function with spare cells in its base layers, and release 1.5 is release 1.4 with one late functional change made in metal only: `STATUS` bits 30:28 read `restart_cause` (doc/interface.rst, "Start sequence"). Both are built by run 80, `make signoff NUM_CORES=8` in a checkout of 4441f73 beside the specification's locked files (runs/17_spare_eco.rst). Release 1.4 gives `@BASE_VERDICT@`, and its own checks pass @BASE_OWN@. Release 1.5's sign-off gives `@ECO_VERDICT@`: everything but setup passes, frozen, equiv and rtl included, and setup misses by 0.173 ns at slow on `u_regs/acknowledge_data[12]`, a register of the base whose driver the patch loads (see "What is open"). Its own checks pass @ECO_OWN@. **Release 1.5 is not signed off, and release 1.4 @BASE_SIGNED@.** Until release 1.5 signs off, the block is delivered as release 1.4 (or release 1.3, commit 6a710bb, without spares).

Run 80 started from 4441f73. While its flow ran, three later commits were pulled into the checkout ahead of the stages that read them: the ECO stage's antenna step (c73a98f, before the ECO stage), the renaming of the spare ties' nets at the finish (f3bb1fb, before the finish stage) and a picture script (190cd21). Every stage's inputs are hashed when it starts, so each stage of run 80 ran on the files of 190cd21, and no stage had run before its files changed. A `make signoff` from a clean checkout of the final commit, with the lock beside it, is the next run to make.

Releases, by commit: release 1.3 is 6a710bb (run 74, signed off), release 1.2 is 08beff8 (run 63, signed off), release 1.1 is ee97742 (run 59, signed off) and release 1.0 is 1c57c2e (run 38, not signed off). Releases 1.4 and 1.5 are the commit that records run 80.

RTL freeze: the RTL (`rtl/`) is frozen as of commit 1bf4f81, and releases 1.4 and 1.5 change none of it. Release 1.5's change is a patch (`eco/restart_cause.patch`, RTL, testbench and model) that `make eco-source` applies to a copy in `build/eco/src/`. Three changes were made after the freeze, each for a setup path that sign-off reported, with no change to any unit's schedule. In commit 33ca35b the tracker's carry resolution moved into registers (run 30's worst path ran through a 16-stage incrementer), proved by `tests/tracker/equiv.sh`. In commit b5f925c the tracker's Booth product is registered in carry-save form, and registers that fed 16 to 100 loads through a buffer tree are copied beside their loads (run 38's worst paths); `make equiv-units` proves the three units equal to release 1.0. In commit 16f1383 the tracker's fine key test compares each slot's power with the best key on a comparator of its own (run 41's worst path), proved equal to the previous commit and to release 1.0.

## Targets and results

Figures are from run 80 unless the row says otherwise, with release 1.3's (run 74) beside them. Records: runs/17_spare_eco.rst for releases 1.4 and 1.5, runs/16_power_cells.rst and the earlier records, and the table of all runs in runs/runs.csv.

| Target | Limit | Release 1.4 | Release 1.5 (ECO) | Release 1.3 | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, lock compared | @BASE_SHORT@ | @ECO_SHORT@ | PASS, lock not compared | run 80 sign-off |
| Power, workload at typical | at most 100 mW | 99.81 mW: SRAMs 36.05, clock 16.42, flops 27.49, logic 14.26; spares 0.000 | @ECO_POWER@ mW | 99.70 mW | run 80 sign-off; runs/report_run80.txt |
| Placed cells | at most 45,000 plus the spares | 45,566: 44,766 and 800 spare cells (608 spares, 192 of their ties) | 45,566, no cell added or removed | 44,812 | run 80 sign-off; runs/report_run80.txt |
| Cell area | at most 753,553 um2 | 714,485 um2 | 714,485 um2 | 703,984 um2 | run 80 sign-off |
| Outline, floorplan utilization | 1.4:1, 52 +/- 2% | 1,760.64 x 1,254.96 um, 53.73% (spares come after the floorplan) | same | same | `scripts/check_floorplan.tcl` |
| Frozen base layers | no cell added, removed, moved or resized; ports, pins, pin order, outline, TopMetal layers kept | | frozen 10 of 10; 0, 0, 0, 0; @NETS_REROUTED@ nets rerouted (at most 250) | | run 80 ECO sign-off |
| Equivalence | netlist to its synthesized RTL, and to the RTL | pass | pass (patched RTL) | pass | run 80 sign-off (equiv, rtl) |
| Throughput, decisions per cycle | at least 1.998 | 2.0000 | 2.0000 | 2.0000 | testbench `test=workload` |
| Bench, mutants, coverage | all runs pass; 85% of 30, 70% of 20 mutants; 90% lines and branches | 16 of 16; 30 of 30 and 19 of 20; 98.7%, 97.8% | 16 of 16 on the patched bench; 30 of 30 and 19 of 20; 98.8%, 97.8% | same as 1.4 | run 80 sign-off |
| Setup, slow corner with OCV | slack at least 0 | @BASE_SETUP@ ns | -0.173 ns (`u_regs/acknowledge_data[12]`; the patch's own registers at least +0.034 ns) | +0.023 ns | runs/paths_run80.txt |
| Hold, every corner | slack at least 0 | @BASE_HOLD@ ns (fast) | @ECO_HOLD@ ns (fast) | +0.051 ns | run 80 sign-off |
| Shift mode, setup and hold | slack at least 0 | @BASE_SHIFT@ | @ECO_SHIFT@ | +8.881, +0.051 ns | run 80 sign-off |
| clk_core insertion and skew | at most 2.7 ns, 0.6 ns | @BASE_CLOCK@ | @ECO_CLOCK@ | 2.274 to 2.661 ns, 0.386 ns | `scripts/clock_insertion.tcl` on run 80 |
| Capture clock spread and lanes | 0.15 ns; data-to-clock within 0.4 ns | @BASE_LANES@ | @ECO_LANES@ | 0.031 ns; within | `scripts/capture_clock.tcl` on run 80 |
| Static IR drop per rail | at most 3% | @BASE_IR@ | @ECO_IR@ | 0.33% | run 80 sign-off |
| DRC, LVS, antennas, routing | clean | @BASE_DRC@ | @ECO_DRC@ | clean | run 80 sign-off |
| Scan shift, four-state simulation | every chain; no unknown control output | @BASE_SCAN@ | @ECO_SCAN@ | pass | `make scan-sim`, `tests/xprop` |
| Hand-off views read back | every view, Liberty within 3 ps of flat timing | not delivered again | @ECO_HANDOFF@ | 11 of 11, 1.9 ps | `make handoff-eco` |

Timing, power and drop figures rest on the SRAMs' Liberty views and the kit's nominal extraction rules, which sign-off scales by 1.12 and 0.88 for the slow and fast corners.

## What is closed and what is open

Closed in releases 1.4 and 1.5 (runs/17_spare_eco.rst, doc/design_review.rst, "Releases 1.4 and 1.5"): spare cells in the base layers, with their plan in doc/plan.rst, counted by region and type in `make buffer-report`; the restart-cause change as a patch to a copy, with a bench that reads the field after every reset and provoked restart; a metal-only ECO flow that finds the patch by signature comparison, maps it onto spare types, builds it from the routed database's spares and reroutes only in metal, with its own sign-off configuration (frozen, equiv and rtl pass); `make signoff` compares runs/signoff.csv, and `make signoff-record` renews it; sign-off runs beside the locked files.

Open items and weak points, with figure and cause:

- Release 1.5 misses setup by 0.173 ns at slow on `u_regs/acknowledge_data[12]`. The patch taps the register file's read value (`u_regs/_673_`), whose `inv_1` driver had one load of 15 fF in release 1.4; with the patch's two inputs and their wire it drives 55 fF, which slows it by 0.21 ns and the buffer behind it by 0.10 ns, on a path that had +0.142 ns. Two attempts changed the spare choice (runs 76 and 79); neither chose the tap point by the load it adds. Tapping the same value behind that buffer would restore the base path (about +0.06 ns by estimate) and cost the patch's `acknowledge_data[28]` about 0.1 ns of its +0.034 ns, so the next attempt weighs both or gives the read path margin in the base.
- @RECORD_LINE@
- Power is 0.19 mW under its 100 mW target, and the clock gates on the banks that hold still outside the tracker (about 1.1 mW, run 64's report) were not tried. Release 1.3's record gave the fixed `buf_16` of a gated branch in `flow/clock_trunk.tcl` as the reason; that is a choice of our own script, not a limit, and the gates were not tried because the target was met without them.
- The spares' power reads 0.000 mW: their inputs are tied and they take no clock, so only leakage remains.
- The patch's six new flops are outside the scan chains (doc/integration.rst).
- The bench cannot provoke `restart_cause` 4 in functional mode and provokes it in test mode (doc/design_review.rst).
- The ECO's spare-buffer step for antenna misses did not run in run 80, which had no miss; it is untested.
- The antenna probe without diode credit was not repeated (release 1.3's record).
- The findings of doc/design_review.rst that are marked open.

## Using the repository

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/wharfe_rxeq.toml --only lock,design,bench,coverage,mutants`, the model's tests, the unit tests, the four-state simulation, the flow through global placement with its floorplan and scan checks, and `signoff run --early` on the placed database, and ends with a count of passed and failed steps.

Flow stages run from the Makefile, each redone only when the content of its inputs changes: `make synth`, `make die`, `make floorplan`, `make place`, `make cts` (the tree and its repair), `make grt`, `make route`, `make eco`, `make final` (metal fill, final report, GDS). `make signoff` builds all of them from a clean checkout and runs `scripts/signoff.sh`: the `signoff` command, then the project's own checks on the final database.

The project's own checks are `make clock-insertion` (clk_core insertion, skew and clock fanout at both corners), `make capture-clock` (capture clock spread and the lane report), `make check-floorplan` (utilization, outline, macro spacing and orientation, keep-outs, pin sides, routing layers, scan chains), `make scan-sim` (scan shift through every chain) and `tests/xprop/run.sh` (four-state simulation). Each is seen to fail on a planted bad input: `make clock-insertion-fails`, `make capture-clock-fails`, `make check-floorplan-fails`, the broken chain inside `make scan-sim`, and `make xprop-fails`. A miss of the floorplan check that is listed in `flow/floorplan_open.txt` with its reason is reported as OPEN and does not fail the check; a listed item that passes or does not exist fails it (planted in `make check-floorplan-fails`). No item is listed now; the utilization at the floorplan was, up to run 54. `make buffer-report` gives buffers by cause, and cells, area and power by unit and class, the power from sign-off's instance report. `make equiv-units` proves the units changed after release 1.0 equal to it (`make equiv-fails` plants a change), and `make ir-tm2` gives the IR drop fed only at assumed TopMetal2 crossings (`make ir-tm2-fails`).

`make handoff` writes the views for chip integration to `build/handoff/`: GDS, abstract LEF, Liberty at slow and fast (each from a session of its own on sign-off's parasitics, with the functional constraints and no driving cell on the inputs), the netlist, SPEF at both corners, stand-alone SDCs of both modes, clk_core's insertion and the lane report, compares every arc of the Liberty views with flat timing of the netlist within 3 ps (`make handoff-liberty-compare-fails` plants a moved arc), and reads each view back with the tool that would consume it (runs/handoff_readback_run74.txt, on run 74's database). doc/integration.rst gives what chip integration needs from them.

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
| flow/ | the ORFS configuration, the Tcl hooks for floorplan, pins, macros, power grid, scan and clock tree, and the repair, routing and ECO stages |
| scripts/ | the project's own checks and reports |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, their records and report excerpts |
