# Wharfe-RXEQ

Wharfe-RXEQ is the receive equalizer and interference canceller of a coax camera deserializer, in IHP SG13G2 at a 150 MHz core clock. It captures an 8-bit ADC over a source-synchronous DDR interface, equalizes the precoded PAM4 forward link at 300 MBd with a 2-parallel adaptive FFE, cancels the echo of the 18.75 MBd back channel with four grouped-coefficient tables in two-port SRAMs, slices modulo the PAM4 interval, cancels radio ingress tones with an LMS predictor that a frequency tracker reseeds, and hands two decisions per cycle to the deframer. It is one flat level, `wharfe_rxeq`, with six SRAM macros.

![Routed block, run 74](runs/routed.png)

Release 1.3 is the commit that records run 74 and signs off. Run 74 is `make signoff NUM_CORES=7` from a clean checkout of 61379ad, and the sign-off inside it reads `SIGNOFF PASS wharfe_rxeq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`, with setup +0.023 ns at the slow corner and hold +0.051 ns at the fast corner (`record` is not applicable because `make signoff` now writes its figures to runs/signoff.csv; the release run compares them). The project's own checks pass 6 of 6, and every target in the table below is met. Release 1.3 has the same RTL and function as release 1.2 and recovers power and cells in the flow: 99.70 mW on the typical workload against release 1.2's 111.73 mW, 44,812 placed cells against 48,020, and 703,984 um2 of cells against 753,553 um2 (runs/16_power_cells.rst). `signoff run --release` on run 74's database gives `SIGNOFF PASS wharfe_rxeq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (it ran on run 73's build, whose final database is byte for byte run 74's). The commits after 61379ad change records, documents and the hand-off's Makefile targets, none of them an input of a flow stage or of sign-off. The outline is unchanged, since the floorplan stays at 53.73%.

Releases, by commit: release 1.2 is 08beff8 (run 63, signed off), release 1.1 is ee97742 (run 59, signed off) and release 1.0 is 1c57c2e (run 38, not signed off). Release 1.3's commit is the one that adds run 74's records to runs/.

RTL freeze: the RTL (`rtl/`) is frozen as of commit 1bf4f81, and release 1.3 changes none of it. Three changes have been made since, each for a setup path that sign-off reported, with no change to any unit's schedule. In commit 33ca35b the tracker's carry resolution moved into registers (run 30's worst path ran through a 16-stage incrementer), proved by `tests/tracker/equiv.sh`. In commit b5f925c the tracker's Booth product is registered in carry-save form, and registers that fed 16 to 100 loads through a buffer tree (the predictor's error digits, the FFE's step size, the tracker's read select and state-adder select) are copied beside their loads (run 38's worst paths); `make equiv-units` proves the three units equal to release 1.0. In commit 16f1383 the tracker's fine key test compares each slot's power with the best key on a comparator of its own (run 41's worst path ran through the shared comparator's operand select), proved equal to the previous commit and to release 1.0.

## Targets and results

Figures are from run 74 (commit 61379ad) unless the row says otherwise, with release 1.2's (run 63, or run 64, its exact repeat) beside the new targets. Records: runs/16_power_cells.rst, runs/15_eco_legalized_passes.rst, runs/14_margins_eco_drive.rst, runs/13_tap_clock.rst, runs/12_key_test_eco_sizing.rst, runs/11_carry_save.rst and runs/10_closure.rst, and the table of all runs in runs/runs.csv.

| Target | Limit | Result | Release 1.2 | Source |
|---|---|---|---|---|
| Power, workload at typical | at most 100 mW | 99.70 mW: SRAMs 36.06, clock 16.32, flops 27.51, repair 5.38, hold 0.18, logic 14.24 | 111.73 mW | run 74 sign-off; by unit and class in runs/report_run74.txt |
| Placed cells | at most 45,000 (about 32,000 planned) | 44,812 at FFE_TAPS 6; each unit in doc/plan.rst, "Size" | 48,020 | run 74 sign-off; runs/report_run74.txt |
| Cell area | at most 753,553 um2 | 703,984 um2 | 753,553 um2 | run 74 sign-off |
| Throughput, decisions per cycle | at least 1.998 | 2.0000 | 2.0000 | testbench `test=workload`, run 74 sign-off |
| Bench runs on the RTL and both netlists | all pass | 16 of 16 on the RTL, gatesim passes | same | run 74 sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 by the main bench, as a release counts (96.7%; 30 of 30 with the clock-gate probe bench); 19 of 20 control mutants (95.0%), the survivor equivalent (doc/design_review.rst) | same | run 74 sign-off |
| Coverage, lines and branches | 90% | 98.7%, 97.8% | same | run 74 sign-off, and in CI |
| Outline | 1.4:1, 52% at the start, at most 2,209,600 um2 | 1,760.64 x 1,254.96 um (2,209,533 um2), 1.403:1; 53.73% at the floorplan and 58.8% placed | 61.1% placed | run 74 sign-off, `scripts/check_floorplan.tcl` |
| Setup, slow corner with OCV | slack at least 0 | +0.023 ns (the predictor's tap 7, `value[1]` to `value[3]`) | +0.035 ns | run 74 sign-off, runs/paths_run74.txt |
| Recovery and removal | slack at least 0 | met | met | run 74 sign-off |
| Hold, every corner | slack at least 0 | +0.051 ns (fast), +0.116 ns (slow) | +0.051, +0.085 ns | run 74 sign-off |
| Shift mode, setup and hold | slack at least 0 | +8.881 ns, +0.051 ns | +8.860, +0.051 ns | run 74 sign-off |
| clk_core insertion delay | at most 2.7 ns | registers 2.274 to 2.661 ns (slow), 0.990 to 1.168 ns (fast); SRAM clock pins 1.052 to 1.867 ns and 0.478 to 0.853 ns | 2.385 to 2.641 ns (slow) | run 74, `scripts/clock_insertion.tcl` |
| clk_core skew | at most 0.6 ns | 0.386 ns (slow), 0.178 ns (fast) between register arrivals | 0.256, 0.133 ns | run 74, `scripts/clock_insertion.tcl` |
| Capture clock spread, 18 flops | at most 0.15 ns | 0.031 ns (slow), 0.012 ns (fast) | 0.063, 0.024 ns | run 74, `scripts/capture_clock.tcl` |
| Lane data-to-clock difference | within 0.4 ns | -0.215 to -0.120 ns (slow), -0.086 to -0.052 ns (fast) | within | run 74, `scripts/capture_clock.tcl` |
| Lane setup and hold slack | at least 0 | 0.827 and 0.881 ns (slow), 0.917 and 1.022 ns (fast) | met | run 74, `scripts/capture_clock.tcl` |
| Slew, capacitance, fanout | Liberty's and the SDC's | met | met | run 74 sign-off |
| Static IR drop per rail | at most 3% | 0.33% (3.99 mV) on the worse rail, fed over every TopMetal1 pin; 0.23% (VDD) and 0.33% (VSS) fed only at assumed TopMetal2 crossings, an estimate from our own script on run 41 | 0.34% (4.11 mV) | run 74 sign-off; `make ir-tm2` on run 41 |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5; Metal5 straps over the core and the SRAMs, TopMetal1 straps as pins | same | run 74, `scripts/check_floorplan.tcl` and sign-off; doc/plan.rst, "Power grid" |
| DRC, LVS, antennas, routing | clean | clean | clean | run 74 sign-off |
| Scan shift, four-state simulation | every chain; no unknown control output | 8 chains at their lengths (4,092 scan flops); pass | same | run 74 final netlist; `tests/xprop` in run 74 |
| Flow against sign-off | within 30 ps | within 1 ps on run 74 (the ECO stage's last worst setup +0.023 ns and worst hold +0.051 ns against sign-off's +0.0226 and +0.0507 ns) | within 1 ps | runs/16_power_cells.rst |
| Hand-off Liberty against flat timing | within 3 ps | within 1.9 ps on every arc at both corners | not compared | `make handoff-liberty-compare` on run 74's database, runs/handoff_readback_run74.txt |

Timing, power and drop figures rest on the SRAMs' Liberty views and the kit's nominal extraction rules, which sign-off scales by 1.12 and 0.88 for the slow and fast corners, and the flow does the same. The IR drop at the chip's TopMetal2 crossings assumes straps 10 um wide with each net every 100 um, since the chip's grid is not known here.

## What is closed and what is open

Closed since run 30: setup on the tracker's write data (-0.790 ns), recovery on the core reset (-0.105 ns), slew on the echo canceller's pair sums, the SRAM output loads, the gap between the flow's parasitics and sign-off's, the ECO stage's second full route (it now routes only the nets it changed), Metal5 straps over the core, the planned size, the four-tone decision errors (an ingress limit now stated in the plan), the FFE clock-gate mutant (caught by the probe bench, which a release does not count), run 38's setup classes (the tracker's Booth product, the predictor's gradient, the FFE accumulator, the tracker's state registers: fixed in the RTL and proved equal to release 1.0), the weak repair buffers of run 39, the gap between our IR drop script and sign-off's, run 41's `result_bin` class (the fine key test's own comparators), the ECO's loss between its session and the routed result (the ECO sizes in passes timed on the extraction read back, and its last figure equals sign-off's), run 44's predictor tap update (-0.217 ns), and the ECO's drive pass timed its buffers at their drivers' sites, so that legalization cost run 60's round 0.060 ns after its session; each pass is now legalized before it is timed (runs/15_eco_legalized_passes.rst). The tap registers launch into products with 0.37 ns or more and capture their own update, so their clock legs are balanced one pad later than the others, the legs under one gate share their pads, and a late leg that would pass 2.56 ns on the estimate gives its pad back so that insertion stays under 2.7 ns once routed (runs/13_tap_clock.rst). The utilization at the floorplan is closed too (54.06% to 53.73%, the top and bottom core margins cut by one row in the same die), together with the setup that run 53 lost there: the ECO stage now gives a weak gate on a missing path its next drive strength, or a buffer where the kit has none (runs/14_margins_eco_drive.rst).

Closed in release 1.3 (runs/16_power_cells.rst, doc/design_review.rst, "Release 1.3"): the tree builder's `buf_16` buffers (now `buf_8`, with its leaf buffers sized down to `buf_4`; clock 29.09 to 16.32 mW), one tie cell per tied pin (1,573 to 352, shared eight to a group), the hold delay cells on the SRAM inputs (each SRAM has a clock leg of its own ahead of the registers; 342 such cells to 61), the inverters on flop outputs (1,155 flops take the scan flop with `Q_N`), the scan enable's fanout buffers (738 to 584, built as a tree), the tree builder's dummy loads, an SRAM input left over its slew limit by the resizer (a buffer beside the pin in the ECO stage), the hand-off Liberty views compared with nothing (now compared arc by arc with flat timing, and written from the functional constraints), and runs/signoff.csv, which `make signoff` now writes.

Open items and weak points, with figure and cause:

- Power is 0.30 mW under its 100 mW target and placed cells 188 under 45,000, both thin margins. The `Q_N` flops cost 1.61 mW in the flops' output stages and save 1,155 cells; without them the block would be about 45,970 cells. Clock gates on the banks that hold still outside the tracker (about 260 flops, 1.1 mW in the register file and AHB slave) were not tried.
- The SRAMs take 36.06 mW and are not reducible at this workload: the echo RAMs are read and written in every cycle, and a write that would leave its word unchanged came once in 32,002 cycles.
- Setup at slow is met with +0.023 ns, a small margin. The ECO's round lost 0.032 ns between its session and the routed result on tap 7's own register path, which was not traced (0.018 ns in run 63).
- A probe on 2026-12-22 of the kit's antenna rule without credit for a diode that only a higher metal joins marked two gates at cumulative ratios of 203.4 and 201.6 against 200 on release 1.2's layout. The probe ran a modified copy of the kit's deck, which the project no longer makes, so it was not repeated on release 1.3's layout, and no check of ours states that reading. Sign-off's antenna check passes.
- The findings of doc/design_review.rst that are marked open, among them the equivalent mutant of the sum's carry reset.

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
