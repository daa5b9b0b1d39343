# Wharfe-RXEQ

Wharfe-RXEQ is the receive equalizer and interference canceller of a coax camera deserializer, in IHP SG13G2 at a 150 MHz core clock. It captures an 8-bit ADC over a source-synchronous DDR interface, equalizes the precoded PAM4 forward link at 300 MBd with a 2-parallel adaptive FFE, cancels the echo of the 18.75 MBd back channel with four grouped-coefficient tables in two-port SRAMs, slices modulo the PAM4 interval, cancels radio ingress tones with an LMS predictor that a frequency tracker reseeds, and hands two decisions per cycle to the deframer. It is one flat level, `wharfe_rxeq`, with six SRAM macros.

![Routed block, run 30](runs/routed.png)

The block is **not signed off**. One `make signoff` from a clean checkout (run 30, runs/07_clean_signoff.rst) built it to GDS and ran the sign-off command and the project's own checks. Inside that run the command said SIGNOFF FAIL, on two gaps of the configuration (unread AHB inputs and the FIFO pointers' merged top bits) and a missing `runs/signoff.csv`. With those closed, `signoff run --record` on the same database gave SIGNOFF OPEN: 27 checks passed, DRC and LVS included, and setup and recovery at the slow corner, eight slew pins and one SRAM output load are open and listed in `signoff/pending`.

RTL freeze: the RTL (`rtl/`) is frozen as of commit 1bf4f81. A later RTL change names the report, review finding or failing test that requires it.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, decisions per cycle | at least 1.998 | 2.0000 | testbench `test=workload`, run 30 sign-off |
| Bench runs on the RTL and both netlists | all pass | 11 of 11 on the RTL, gatesim 22 of 22 | run 30 sign-off |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | `signoff run --only mutants` on 6706c00 |
| Coverage, lines and branches | 90% | 98.6%, 97.6% | `signoff run --only coverage` on 6706c00, in CI since |
| Placed cells | about 32,000 | 47,112 at FFE_TAPS 6, fill excluded | run 30 (runs/07_clean_signoff.rst) |
| Outline | 1.4:1, 52% at the start | 1,760.64 x 1,254.96 um, 1.403:1, 53.5% at the floorplan | run 30, `scripts/check_floorplan.tcl` |
| Setup, slow corner with OCV | slack at least 0 | -0.790 ns, 102 endpoints (open) | run 30 sign-off |
| Recovery, slow corner | slack at least 0 | -0.105 ns, 16 endpoints (open) | run 30 sign-off |
| Hold, every corner | slack at least 0 | +0.041 ns (fast), +0.077 ns (slow) | run 30 sign-off |
| Shift mode, setup and hold | slack at least 0 | +8.911 ns, +0.041 ns | run 30 sign-off |
| clk_core insertion delay | at most 2.7 ns | 2.342 to 2.537 ns (slow), 1.070 to 1.169 ns (fast) | run 30, `scripts/clock_insertion.tcl` |
| clk_core skew | at most 0.6 ns | 0.196 ns (slow), 0.100 ns (fast) between register arrivals; sign-off's figure 0.451 ns | run 30, `scripts/clock_insertion.tcl`; run 30 sign-off |
| Capture clock spread, 18 flops | at most 0.15 ns | 0.026 ns (slow), 0.011 ns (fast) | run 30, `scripts/capture_clock.tcl` |
| Lane data-to-clock difference | within 0.4 ns | -0.183 to -0.106 ns (slow), -0.078 to -0.047 ns (fast) | run 30, `scripts/capture_clock.tcl` |
| Lane setup and hold slack | at least 0 | 0.821 and 0.925 ns (slow), 0.907 and 1.029 ns (fast) | run 30, `scripts/capture_clock.tcl` |
| Slew, capacitance, fanout | Liberty's and the SDC's | 8 slew pins up to 2.658 ns (limit 2.507), one SRAM output at 66.49 fF (limit 64) (open) | run 30 sign-off |
| Static IR drop per rail | at most 3% | 0.30% (VSS, 3.65 mV) and 0.22% (VDD), fed over every TopMetal1 pin | run 30 sign-off |
| Power, workload at typical | none | 109.8 mW, of which the SRAMs 36.1 mW and the clock 28.8 mW | run 30 sign-off |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal1 to Metal5; Metal5 supply straps only over the SRAMs (open) | run 30, `scripts/check_floorplan.tcl`; doc/plan.rst, "Power grid" |
| DRC, LVS, antennas, routing | clean | clean | run 30 sign-off |
| Scan shift, four-state simulation | every chain; no unknown control output | 8 chains at their lengths; pass | run 30 final netlist; `tests/xprop` |

Timing, power and drop figures rest on the SRAMs' Liberty views and the kit's nominal extraction rules, which sign-off scales by 1.12 and 0.88 for the slow and fast corners. The IR drop is fed over every TopMetal1 pin, as sign-off does by default; the chip's TopMetal2 crossings are not known here, so the figure is an estimate of a better-fed grid than the chip's.

## What is open

`signoff/pending` lists what is not met, each with its figure and cause:

- Setup at slow: the tracker's accumulator incrementer into the history RAM's write data (-0.790 ns). The ECO stage clears every signal wire and routes the design again, because the detailed router misreads its own wires at the SRAMs' off-grid pins; in run 30 that second route lost 0.147 ns against the first, and the stage now keeps the routed database in that case (run 32: -0.724 ns at sign-off).
- Recovery at slow: the core reset's distribution to the echo canceller (-0.105 ns).
- Slew on eight pins of the echo canceller's pair sums, and one history-RAM output over its load limit.
- The core grid has Metal5 straps only over the SRAMs (doc/plan.rst, "Power grid").
- The placed count (47,112) is above the planned 32,000 cells at the shortest accepted FFE (6 taps), because the FFE, predictor and tracker each exceed their plan (runs/05_scan_placement.rst).
- The locked limits state the planned size as 64,000 cells, twice the specification's 32,000; the design is held to 32,000 here.
- The findings of doc/design_review.rst, section "Findings from our own runs", that are marked open.

## Using the repository

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/wharfe_rxeq.toml --only lock,design,bench,coverage,mutants`, the model's tests, the unit tests, the four-state simulation, the flow through global placement with its floorplan and scan checks, and `signoff run --early` on the placed database, and ends with a count of passed and failed steps.

Flow stages run from the Makefile, each redone only when the content of its inputs changes: `make synth`, `make die`, `make floorplan`, `make place`, `make cts` (the tree and its repair), `make grt`, `make route`, `make eco`, `make final` (metal fill, final report, GDS). `make signoff` builds all of them from a clean checkout and runs `scripts/signoff.sh`: the `signoff` command, then the project's own checks on the final database. `make handoff` writes the views for chip integration to `build/handoff/`: GDS, abstract LEF, Liberty at slow and fast (each written in a session of its own), the netlist, SPEF, the SDC of both modes and the lane report at both corners.

The project's own checks are `make clock-insertion` (clk_core insertion, skew and clock fanout at both corners), `make capture-clock` (capture clock spread and the lane report), `make check-floorplan` (utilization, outline, macro spacing and orientation, keep-outs, pin sides, routing layers, scan chains), `make scan-sim` (scan shift through every chain) and `tests/xprop/run.sh` (four-state simulation). Each is seen to fail on a planted bad input: `make clock-insertion-fails`, `make capture-clock-fails`, `make check-floorplan-fails`, the broken chain inside `make scan-sim`, and `make xprop-fails`.

`make handoff` was run on the build of run 30: the slow and fast Liberty views come from sessions of their own (1.08 V at 125 C and 1.32 V at -40 C), and the lane reports are those of the run 30 record.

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
