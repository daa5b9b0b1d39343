# Wharfe-RXEQ

Wharfe-RXEQ is the receive equalizer and interference canceller of a coax camera deserializer, in IHP SG13G2 at a 150 MHz core clock. It captures an 8-bit ADC over a source-synchronous DDR interface, equalizes the precoded PAM4 forward link at 300 MBd with a 2-parallel adaptive FFE, cancels the echo of the 18.75 MBd back channel with four grouped-coefficient tables in two-port SRAMs, slices modulo the PAM4 interval, cancels radio ingress tones with an LMS predictor that a frequency tracker reseeds, and hands two decisions per cycle to the deframer. It is one flat level, `wharfe_rxeq`, with six SRAM macros.

![Placed block](runs/placed.png)

The block is **not signed off**. The RTL, its testbench and the flow through placement and a trial clock tree are in place; routing, the full `signoff` run and the ECO stage are the next work.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, decisions per cycle | at least 1.998 | 2.0000 | testbench `test=workload` on d68de41 |
| Bench runs on the RTL | all pass | 11 of 11 | `signoff run --only design,bench` on d68de41 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | `signoff run --only design,bench,coverage,mutants` on 6706c00 |
| Coverage, lines and branches | 90% | 98.6%, 97.6% | `signoff run --only coverage` on d6fe03a |
| Placed cells | about 32,000 | 45,390 at FFE_TAPS 6 | runs/05_scan_placement.rst (run 16) |
| Outline | 1.4:1, 52% at the start | 1,760.64 x 1,254.96 um, 1.403:1, 52.0% | flow/die.mk |
| Setup, slow corner with OCV | slack at least 0 (-0.33 ns before routing) | -0.222 ns placed and repaired, ideal clocks | runs/05_scan_placement.rst (run 19) |
| Hold, fast corner | slack at least 0 | -0.682 ns on SRAM inputs, not repaired yet | runs/05_scan_placement.rst (run 16) |
| clk_core insertion delay | at most 2.7 ns | 2.385 to 2.553 ns (slow), 1.052 to 1.158 ns (fast) | runs/05_scan_placement.rst (run 18) |
| clk_core skew | at most 0.6 ns | 0.168 ns (slow), 0.106 ns (fast) | runs/05_scan_placement.rst (run 18) |
| Capture clock spread, 18 flops | at most 0.15 ns | 0.033 ns (slow), 0.014 ns (fast) | runs/05_scan_placement.rst (run 18) |
| Lane data-to-clock difference | within 0.4 ns | -0.189 to -0.011 ns (slow), -0.082 to -0.007 ns (fast) | runs/05_scan_placement.rst (run 18) |
| Lane setup and hold slack | at least 0 | 0.696 and 0.912 ns (slow), 0.859 and 1.025 ns (fast) | runs/05_scan_placement.rst (run 18) |
| Static IR drop per rail | at most 3% | not measured | |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | not routed; Metal5 straps only over the SRAMs | doc/plan.rst, "Power grid" |
| DRC, LVS, antennas | clean | not run | |

The timing, clock and lane figures rest on placement parasitics, so they are estimates until the routed design is extracted. Runs 16 to 18 are from a clean checkout of commit 0d11c98; the layout picture is the placement of run 16.

## What is open

`signoff/pending` lists what is not met, each with its figure. In short:

- Placed setup slack is -0.222 ns after repair with the resizer's rebuffer chains removed (runs/05_scan_placement.rst); the flow's own repair after the tree and after global routing does not remove the chains yet.
- The placed count (45,390) is above the planned 32,000 cells at the shortest accepted FFE (6 taps), because the FFE, predictor and tracker each exceed their plan (runs/05_scan_placement.rst).
- The locked limits state the planned size as 64,000 cells, twice the specification's 32,000; the design is held to 32,000 here.
- The core grid has no Metal5 straps outside the SRAMs (doc/plan.rst, "Power grid").
- The findings of doc/design_review.rst, section "Findings from our own runs", that are marked open.

## Using the repository

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/wharfe_rxeq.toml --only lock,design,bench,coverage,mutants`, the model's tests, the unit tests, the four-state simulation, the flow through global placement with its floorplan and scan checks, and `signoff run --early` on the placed database, and ends with a count of passed and failed steps.

Flow stages run from the Makefile: `make synth`, `make die`, `make floorplan`, `make place`, `make cts`, each redone only when the content of its inputs changes. `make clock-insertion`, `make capture-clock`, `make check-floorplan` and `make scan-sim` are the project's own checks, each with a `-fails` target or a planted bad input that shows it can fail.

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
| flow/ | the ORFS configuration and the Tcl hooks for floorplan, pins, macros, power grid, scan, clock tree |
| scripts/ | the project's own checks and reports |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, their records and report excerpts |
