run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
01,2026-12-20,0837399,place,-5.912,-3763.1,-0.320,130.7,,776229,first full RTL (working tree); func SDC at slow with ideal clocks and no timing repair; hold at fast; overflow is the global placer's routing estimate (15.0% of tiles); Metal5 core straps dropped after PDN-0179
02,2026-12-20,0837399,place,-5.912,-3763.1,-0.320,130.7,,776229,halo and dead-gap placement blockages; figures unchanged; ci-flow checks pass
03,2026-12-20,0837399,cts,,,,,,,first clock trunk: 7 region legs and one buffer per clock gate; clk_core insertion 3.530 ns and skew 1.830 ns at slow (fail)
04,2026-12-20,0837399,cts,,,,,,,large clock gates moved to their registers with their own legs and clusters of 400 sinks; insertion 2.588 ns (pass) and skew 0.955 ns (fail); tap fanout 10
05,2026-12-20,0837399,cts,,,,,,,groups merged to a tap fanout of 8 and six buffers added on ungated legs; insertion 2.970 ns and skew 1.047 ns (fail)
06,2026-12-20,0837399,cts,,,,,,,added buffers sized from estimated branch delay at 0.09 ns each; insertion 3.128 ns and skew 0.977 ns (fail)
07,2026-12-20,0837399,cts,,,,,,,added buffers at 0.13 ns each; insertion 2.823 ns and skew 0.797 ns at slow (fail); fast 1.015 to 1.501 ns
08,2026-12-20,eb03d24,cts,,,,,,,run 07 trunk on the FFE_TAPS 6 placement; clk_core insertion 2.539 ns and skew 0.475 ns at slow (pass); 3 clock nets over fanout 8 (fail)
09,2026-12-20,eb03d24,cts,,,,,,,two-level tap with legs of at most 256 sinks and 300 um; legs padded by measured arrival; clock wires on Metal4 and Metal5; insertion 2.404 ns and skew 0.139 ns at slow; capture leaf inverters cloned by the flow (spread 0.115 ns)
10,2026-12-20,eb03d24,cts,,,,,,,capture leaf cells dont_touch; insertion 2.404 ns and skew 0.173 ns at slow; capture spread 0.033 ns; 24 clock nets over fanout 8 (fail)
11,2026-12-20,eb03d24,cts,,,,,,,CTS_BUF_DISTANCE 50; insertion 2.563 ns and skew 0.145 ns at slow (pass)
12,2026-12-20,eb03d24,cts,,,,,,,CTS_BUF_DISTANCE 100; insertion 2.331 ns and skew 0.146 ns at slow; 8 clock nets over fanout 8 (fail)
13,2026-12-20,eb03d24,cts,,,,,,,CTS_BUF_DISTANCE 75; insertion 2.416 ns and skew 0.150 ns at slow (pass); fast 0.997 to 1.082 ns; 278 pads
14,2026-12-20,eb03d24,cts,,,,,,,pads common to a second-level tap placed ahead of it and never given back; insertion 2.484 ns and skew 0.254 ns at slow (pass); 137 pads
15,2026-12-20,eb03d24,cts,,,,,,,shared pads given back when all legs of a tap overshoot; insertion 2.381 ns and skew 0.151 ns at slow (pass); fast 0.986 to 1.070 ns; 153 pads; capture spread 0.033 ns slow and 0.015 ns fast; lanes pass at both corners
16,2026-12-20,0d11c98,place,-1.366,-22.1,-0.682,,,628815,clean checkout; scan flops and chains; FFE_TAPS 6; 45390 placed cells; placed and repaired with ideal clocks (place_repair.tcl); resizer ended at -0.280 ns before legalization
17,2026-12-20,0d11c98,place,-1.275,-12.1,-0.682,,,628815,second repair round by sizing and pin swaps after legalization; worst paths in the tracker divider and Goertzel state and in FFE accumulators behind rebuffer chains
18,2026-12-20,0d11c98,cts,,,,,,,trunk of run 15 on the run 16 placement; clk_core insertion 2.385 to 2.553 ns and skew 0.168 ns at slow (pass); fast 1.052 to 1.158 ns; capture spread 0.033 ns slow and 0.014 ns fast; lanes pass at both corners
19,2026-12-20,0d11c98,place,-0.222,-0.5,-0.682,,,,run 16 placement; 643 rebuffer cells in series chains removed after the first repair, then sizing and pin swaps; worst path the tracker Booth rows (logic)
20,2026-12-20,e016dae,cts,-7.624,-11589.0,-0.679,,,,working build on the RTL of 7dc4eb8; tree repair with the constraints read again; scan_en timed at the functional period on every scan flop; stopped
21,2026-12-20,e016dae,cts,-5.439,-2963.1,,,,,same database with scan_en and test_mode bounded at 30 ns; reset ports through the synchronizers' bypass then worst (-1.75 ns); analysis only
22,2026-12-20,e016dae,cts,-0.666,-12.2,0.049,,,,tree repair with the reset ports bounded too; 298 rebuffer chain cells removed; worst tracker product (four word adders)
23,2026-12-20,e016dae,grt,-1.200,-125.1,,0,,,global-route repair with chain removal; remove_buffers crashed the global router (signal 11)
24,2026-12-20,95d0cc0,grt,-1.453,-93.3,0.051,0,,,global-route repair without new buffers; 9.7 minutes; antennas 25 to 0
25,2026-12-20,95d0cc0,route,,,,0,0,,detailed route in 22.7 minutes on 8 threads; no antenna violation
26,2026-12-20,6b5cdbd,eco,-1.920,-14.5,0.020,,,,routed and extracted; ECO detailed route stopped on DRT-1010 (off-grid SRAM pins)
27,2026-12-20,6b5cdbd,eco,,,,,299199,,ECO with every macro and port net cleared; 300000 violations read into kept wires; stopped after three passes
28,2026-12-20,95d0cc0,signoff,-2.532,,-0.998,,,,signoff --only layout and timing groups on the working build; capture leaf without supplies (grid, ir); slicer error net 4.68 ns slew; shift-mode reset hold; lvs passed
29,2026-12-20,95d0cc0,eco,-0.165,-2.7,0.027,0,0,,first clean checkout (6 threads) with the ECO script of 5a7836e checked out before its ECO stage; after tree -0.162; after global-route repair -0.483; routed -0.576; flow extraction at nominal RC
30,2026-12-20,438b24d,signoff,-0.790,-26.6,0.041,0,0,705250,make signoff from a clean checkout (8 threads); routed -0.332 at nominal RC; ECO made it -0.479; sign-off slow setup -0.790 and recovery -0.105; 8 slew pins; DRC and LVS clean; own checks pass
31,2026-12-20,e3addce,eco,-0.533,-11.2,0.048,0,0,,ECO and finish only on a copy of run 30's build with ECO setup margin 0.3 ns; 142 cells changed; worse than run 30
32,2026-12-20,32ccad1,signoff,-0.724,-26.3,,0,,,ECO keeps the routed database when setup gets worse; sign-off --only slack and electrical: setup -0.724 and recovery -0.121 at slow; 6 slew pins
33,2026-12-20,d968ee8,route,-0.451,-35.7,0.061,0,0,,Metal5 core straps midway between rails and a VSS strap at the right edge; floorplan to detailed route on a copy of run 30's build (4 threads); every rail joined; slack is after global-route repair; Metal5 routing resources -4.0%; global-route wire length +0.02%; routed wire 2.0085 m (+0.04%)
34,2026-12-20,df29bba,eco,-0.192,-0.40,0.038,0,,,repair on sign-off's parasitics per corner with fitted layer values; 1 ns slew limit in repair; reset trees; copy of run 30's build from global placement (8 threads); after tree +0.015; after global-route repair -0.583; routed -0.192 (slow with sign-off's scaling); ECO on kept wires read -0.286 and was not kept
35,2026-12-20,989b6bc,grt,-0.774,-41.2,0.061,0,,,tracker RTL with the carry resolved into registers; clean clone through global routing (4 threads); after tree -0.063; worst class the tracker's Booth product
36,2026-12-20,b85b9c1,signoff,-0.271,-1.77,0.036,0,0,728316,make signoff from a clean checkout (8 threads, 144 min); after tree -0.063; after global-route repair -0.752; routed -0.334; ECO -0.271; sign-off setup -0.271 on 16 endpoints and one SRAM output at 67.97 fF; recovery and slew met; DRC and LVS clean; own checks pass; FAIL also on a stale lock copy beside the clone, two pending rows no longer failing and record
37,2026-12-20,ea1194e,signoff,-0.271,-1.77,0.036,0,0,728316,run 36's build advanced to ea1194e, only the ECO stage rerun (two rounds, new nets estimated); round 1 as run 36 (-0.271); round 2 read -0.274 and was not kept; sign-off figures equal run 36's; lock passed; FAIL on the two misses, two pending rows no longer failing and record; own checks pass
38,2026-12-20,de5aaa6,signoff,-0.278,-1.93,0.036,0,0,728342,run 36's build advanced to de5aaa6, only the ECO stage rerun (buffer beside a macro output over its load limit); round 1 -0.278 kept, round 2 -0.291 not kept; capacitance met; signoff run --release: 29 passed, failed slack (setup -0.278 on 18 endpoints, the listed miss)
39,2026-12-21,b5f925c,signoff,-0.145,-2.44,0.051,0,0,727350,make signoff from a clean checkout (8 threads); RTL: tracker product in carry-save form and register copies beside their loads (proved equal to release 1.0); after tree repair +0.022; after global-route repair -0.327; routed -0.331 (tracker quotient); ECO -0.145 (round 2 -0.150 not kept); sign-off setup -0.145 on 35 endpoints (result_bin); run 38's classes met; FAIL also on record (figures moved); floorplan check fails utilization 54.01%; other own checks pass
40,2026-12-21,1ad7edb,cts,-10.776,-6537.6,,,,,no buf_1 or buf_2 in repair: the placement stage's repair built fanout trees of dlygate4sd3_1 (about 1 ns a stage); tree stage started at -10.8 ns; stopped
41,2026-12-21,cdb0456,signoff,-0.121,-0.99,0.050,0,0,753800,make signoff from a clean checkout (8 threads); delay cells also barred from fanout and setup repair, freed for hold repair; after tree -2.338 (run 39 -4.940); after tree repair -0.018; after global-route repair -0.448; routed -0.285 (tracker Booth controls); ECO round 1 -0.139, round 2 -0.121 kept; sign-off setup -0.121 on 11 endpoints (result_bin), the listed miss; FAIL also on record (figures moved); floorplan check fails utilization 54.01%; other own checks pass
42,2026-12-21,76d088c,eco,-0.096,-0.77,0.050,,,,ECO round 1 only on run 41's routed database: setup repaired in passes, each timed on the SPEFs read back (repair_timing had timed every net it changed with no wire, EST-0027); passes read -0.084 and -0.089; routed -0.096 against run 41's round 1 -0.139
43,2026-12-21,16f1383,eco,-0.217,-2.13,0.049,0,0,756948,working tree from synthesis (8 threads); fine key test on comparators of its own; after tree repair +0.080; after global-route repair -0.467; routed -0.217 (predictor tap update, tap 4; result_bin +1.05); ECO of 76d088c: 16 pin swaps +0.058 in session and -0.330 routed, routed database kept, stopped; ECO of eac157f (sizing only) on a copy: -0.217 routed; area is the routed database's before the ECO
44,2026-12-21,eac157f,signoff,-0.217,-2.12,0.048,0,0,757429,make signoff from a clean checkout (8 threads, 128 min); as run 43 to the routed database (-0.217); ECO rounds sized a few cells, -0.217 in the session and routed; sign-off setup -0.217 on 23 endpoints (predictor tap update), the listed miss; FAIL also on record (power 114.03 against 111.74 recorded); own checks pass, floorplan utilization 54.06% OPEN and listed; full sign-off of the same database at 6f071c7 (record renewed, pending row updated): SIGNOFF OPEN, 29 passed, open: slack
45,2026-12-21,4e36a4a,grt,-0.651,-23.60,0.043,0,,751236,working tree: timing-driven global placement with the resizer's changes undone (GPL_KEEP_OVERFLOW 0) so that the reset-tree hook runs; the placer's timing read -5 ns throughout; after tree repair -0.108 (run 44 +0.080); after global-route repair -0.651 (run 44 -0.467; FFE accumulator); stopped
46,2026-12-21,4e36a4a,cts,-3.949,-272.58,,,,737224,working tree: ABC delay script (ABC_AREA 0); 44735 cells and 11.8% more cell area than run 44; tap update 4.84 ns at synthesis (4.35); after the tree before repair -3.949 (run 44 -2.230); area at placement; stopped
47,2026-12-21,4e36a4a,cts,-3.900,-449.07,-0.109,,,668648,working tree: each predictor tap's update cells moved after global placement to the centre of its value and gradient registers; legalization spread them (HPWL +10%); class at placement -2.63 (run 44 -0.89); after tree repair -3.900; stopped
48,2026-12-21,4e36a4a,place,-2.210,,,,,,working tree: the same cells moved 65% of the way; class at placement -0.89 as in run 44 with 6% more wire; stopped at placement
49,2026-12-21,4e36a4a,eco,-0.052,-0.05,0.050,0,,,working tree from run 44's placement: predictor tap legs balanced two pads late; after tree repair +0.115; after global-route repair -0.467 (FFE accumulator); routed -0.062 on one endpoint (tap 4's own update across its gate's two legs); ECO rounds -0.053 and -0.052; tap registers 2.730 ns at slow, over the 2.7 ns insertion cap; stopped
50,2026-12-21,feab174,eco,-0.001,-0.00,0.051,0,,,from run 44's placement (8 threads): tap legs one pad late with a gate's pads shared ahead of its buffer; after tree repair +0.015; after global-route repair -0.503 (FFE accumulator); routed -0.038 (tracker booth_single -0.04; tap 1's gradient path -0.00; tap 4 +0.076); ECO rounds -0.012 and -0.001 (tap 1 value[2]); tap registers up to 2.713 ns at slow on the routed database (tap 2), over the 2.7 ns cap; led to the ceiling of 80592d4
51,2026-12-21,80592d4,route,-0.003,,0.035,0,,,make signoff from a clean checkout (8 threads); after tree -2.230 before and -0.124 after repair (u_pred/gradient[93]); global route -1.272 before and -0.389 after repair; routed -0.003 on one endpoint with hold +0.035; killed in the ECO stage when its machine was shut down, so no ECO, GDS or sign-off figure
52,2026-12-21,80592d4,signoff,0.000,0.00,0.045,0,0,756233,make signoff from a clean checkout (8 threads) on a new machine; repeated run 51 stage by stage: after tree repair -0.124; after global-route repair -0.389; routed -0.003 (one endpoint); ECO first round closed it (0.000 in the flow); sign-off setup +0.0003 ns (tracker remainder) and hold +0.045 (fast); clk_core insertion 2.394 to 2.665 ns at slow; own checks pass with the listed utilization (54.06%) OPEN; SIGNOFF FAIL on the stale setup row and the record; the record renewed from this database and the row removed; a full signoff run of the same database then gave SIGNOFF PASS (29 passed)
53,2026-12-21,80592d4,signoff,-0.164,-0.19,0.012,0,,,working tree: make signoff from a clean checkout (7 threads) with the top and bottom margins cut to 18.90 um inside the kept die; floorplan 53.73% (check passes); after tree repair +0.031; after global-route repair -0.582; routed -0.164; ECO -0.164; sign-off setup -0.1635 on 5 endpoints (predictor gradient, tracker write data), hold +0.012 (fast); sign-off stopped during DRC; not kept
54,2026-12-21,b685d0f,signoff,0.000,0.00,0.045,0,0,756233,make signoff from a clean checkout (8 threads) of the commit after run 52 (records and documents only); repeated run 52 at every stage (after tree repair -0.124; after global-route repair -0.389; routed -0.003; ECO 0.000); sign-off setup +0.0003 and hold +0.045 (fast); SIGNOFF PASS (29 passed); own checks pass with the listed utilization (54.06%) OPEN
55,2026-12-21,80592d4,eco,-0.164,,0.051,,,,working tree on a copy of run 53's routed database (3 threads each): repair_timing with buffering after the sizing passes (sequence buffer and sizeup) and in every sizing pass (sizeup buffer clone split); no cell changed on the gradient path; -0.164 in the session both times; stopped before routing
56,2026-12-21,80592d4,eco,-0.024,,0.051,0,,,working tree on a copy of run 53's routed database (4 threads): the ECO's drive pass at 0.35 ns; one buffer after u_pred/_19833_; session -0.022; first round routed -0.024 (gradient[81]); the second round found no gate over 0.35 ns and changed nothing; led to f7f84d2
57,2026-12-21,f7f84d2,route,-0.582,,,,,,make signoff from a clean checkout (7 threads) with the margins and run 56's pass; repeated run 53 (after tree repair +0.031; after global-route repair -0.582); stopped during routing once run 56 had left -0.024
58,2026-12-21,3960e03,eco,0.059,,0.051,,,,on a copy of run 53's routed database (2 threads): the drive pass with its threshold lowered in steps (0.35 0.30 0.25 ns); session -0.022 then +0.059 (two more buffers); stopped during the first round's routing since run 59 repeated it
59,2026-12-21,3960e03,signoff,0.038,0.00,0.051,0,0,753553,make signoff from a clean checkout (7 threads): top and bottom margins cut by a row and the ECO's drive pass; floorplan 53.73% (check passes); after tree repair +0.031; after global-route repair -0.582; routed -0.164 (as run 53); ECO first round 3 buffers (session +0.059; routed -0.002 on gradient[81]); second round 2 buffers (session +0.064; routed +0.038); sign-off setup +0.0379 (gradient[81]) and hold +0.051 (fast); clk_core insertion 2.385 to 2.641 ns at slow; SIGNOFF PASS (29 passed); own checks pass with no listed item; signoff run --release on the same database SIGNOFF PASS
60,2026-12-22,ee97742,signoff,0.038,0.00,0.051,0,0,753553,make signoff from a clean checkout (7 threads) on a new machine; repeated run 59 at every stage (after tree repair +0.031; after global-route repair -0.582; routed -0.164; ECO round 1 session +0.059 and routed -0.002; round 2 +0.038); sign-off setup +0.0379 and hold +0.051 (fast); SIGNOFF PASS (29 passed); own checks pass; 1 h 52 min
61,2026-12-22,ee97742,eco,-0.002,,0.051,,,,copy of run 60's routed database (7 threads); ECO round 1 with a copy of flow/eco.tcl that writes the worst paths in the session (+0.0585) after legalization (+0.0585) and routed (-0.0017); only gradient[81] moved: its drive buffer was timed at the o21ai_1's site and legalized 15.12 um away (+0.035 ns at the driver and +0.021 ns at the buffer)
62,2026-12-22,ee97742,eco,0.035,,0.051,,,,working tree on a copy of run 60's routed database (7 threads): each drive pass legalized before it is timed; session +0.005 after pass 2 (was +0.059) and +0.053 after pass 3; routed +0.035 in one round; led to 6786804
63,2026-12-22,6786804,signoff,0.035,0.00,0.051,0,0,753553,make signoff from a clean checkout (7 threads) of the legalized drive passes; routed -0.164 (as run 60); ECO round 1 session +0.053 and routed +0.035; round 2 changed nothing; sign-off setup +0.0353 (gradient[81]) and hold +0.051 (fast); SIGNOFF PASS (29 passed); own checks pass; signoff run --release SIGNOFF PASS; 1 h 40 min
64,2026-12-22,08beff8,signoff,0.035,0.00,0.051,0,0,753553,make signoff from a clean checkout (7 threads) of release 1.2; repeated run 63 at every stage (after tree repair +0.031; after global-route repair -0.582; routed -0.164; ECO session +0.053 and routed +0.035); SIGNOFF PASS (29 passed); own checks 6 of 6; 111.73 mW and 48,020 placed cells; buffer report with area and power by unit and class (runs/report_run64.txt)
65,2026-12-22,08beff8,cts,,,,,,697847,working tree on run 64's floorplan (7 threads): tie cells shared eight to a group within 40 um (1,573 to 373) and the tree builder given buf_4 and buf_8 (it took buf_8 for all 1,161 buffers); clock power 30.5 to 19.7 mW at slow on the placement estimate with default activity; target leg 2.398 ns (run 64: 2.369); 528 hold cells after the tree
66,2026-12-22,08beff8,cts,,,,,,,run 65 with the tree builder on buf_4 alone (4 threads): latest leg before pads 2.605 ns and 175 pads; not kept (too close to the 2.7 ns cap)
67,2026-12-22,08beff8,grt,-0.385,,0.050,,,707558,run 65 with each SRAM on a clock leg of its own (4 threads): macros 0.93 to 1.78 ns and registers 2.250 to 2.543 ns at slow; 39 hold cells after the tree (run 65: 528); after tree repair +0.128; after global-route repair -0.385; 46,350 cells at the tree; workload power estimated at 102 mW
68,2026-12-22,08beff8,grt,-0.712,,0.050,,,698139,working tree from the floorplan (7 threads): flops with an output inverter take the Q_N twin (1,155 inverters), scan enable as a tree of eight (584 buffers; run 67: 738), tie reach 80 um (352 ties), no dummy clock loads; 44,679 cells at the tree; after tree repair -0.109; after global-route repair -0.712 (u_pred/gradient)
69,2026-12-22,08beff8,cts,,,,,,696006,run 67's placement with no dummy clock loads and the tree builder's sink buffer set to buf_4 (4 threads): the sink option changed no buffer; 304 fewer cells; workload power estimated at 102.0 mW
70,2026-12-22,08beff8,cts,,,,,,688730,run 69 with the tree builder's leaf buffers sized to buf_4 after the tree (802 leaves, 4 threads): workload power estimated at 97.1 mW (run 69: 102.0); target leg 2.334 ns (run 69: 2.324)
71,2026-12-22,08beff8,eco,0.054,,0.050,,,703450,run 68's placement with the leaf buffers on buf_4 (814 leaves; 6 threads): after tree repair -0.003; after global-route repair -0.589; routed -0.089; ECO round 1 session +0.055 and routed +0.054; 44,777 cells at global route
72,2026-12-22,d345385,signoff,0.054,0.00,0.051,0,,703969,make signoff from a clean checkout (7 threads); repeated run 71 (after tree repair -0.003; global route -0.589; routed -0.089; ECO +0.054 routed); sign-off FAIL on one item: electrical, E1's B_DIN[0] slew 0.610 ns against 0.595 ns at slow (its write data register also drives a scan chain's next flop 260 um away); everything else that ran passed; 99.70 mW and 44,811 placed cells; stopped during DRC once run 73 had passed the electrical check
73,2026-12-22,61379ad,signoff,0.023,0.00,0.051,0,0,703984,run 72's build continued at 61379ad (7 threads): only the ECO stage changed; a buffer beside B_DIN[0]; SIGNOFF PASS (28 passed, record N/A); own checks 6 of 6; final database byte for byte run 74's; hand-off views written and read back (11 of 11) and the Liberty views within 1.9 ps of flat timing; signoff run --release SIGNOFF PASS (29 passed)
74,2026-12-22,61379ad,signoff,0.023,0.00,0.051,0,0,703984,make signoff from a clean checkout (7 threads): after tree repair -0.003; global route -0.589; routed -0.089; ECO session +0.055 and routed +0.023 (tap 7's value[1] to value[3]); second round changed nothing; sign-off setup +0.0226 and hold +0.0507 (fast); SIGNOFF PASS (28 passed, record N/A); own checks 6 of 6; 99.70 mW; 44,812 placed cells; clk_core insertion 2.274 to 2.661 ns at slow; 1 h 51 min
75,2026-12-22,working tree,final,0.190,,0.047,,,715837,first base with spare cells (8 threads): 32 clusters of 17 (two AND-OR-invert and two NOR) on a 240 um grid; the spares' inputs on the shared ties gave 434 more tie cells (89 with one pin); 45,777 placed cells; flow's final report setup +0.190 ns and hold +0.047 ns; not signed off; spare gates' supply pins floating (found in run 76)
76,2026-12-22,working tree,signoff,-1.136,,0.054,,496,715837,ECO on run 75's final database and its sign-off (7 threads): 6 spare flops and 3 registers with new input logic, 39 gates; 22 passed; rtl failed (acknowledge_data[30] held bit 27), frozen (layers list read as allowed), grid and ir (960 floating spare supply pins), routing (2 shorts of a rerouted clock net to fill outside the refilled box), antenna (223 and 213), drc (496 fill spacings at the box's edge and on TopMetal2), slack (-1.136 ns on the read data path to acknowledge_data[28]), record (no row); equiv, LVS, gatesim, crossings passed; 99.70 mW
77,2026-12-22,working tree,grt,,,,,,,clusters with ties of their own and the spare-flop rule in the crossing constraints (6 threads); stopped in detailed routing when the cluster mix changed
78,2026-12-22,working tree,final,0.198,,0.049,,,714485,clusters of 19 (three AND-OR-invert and three NOR) with their own ties (8 threads): 608 spare cells and 192 spare ties; 45,566 placed cells; flow's final report setup +0.198 ns and hold +0.049 ns; spare gates' supply pins still floating (1,088), connected by hand in a copy for run 79
79,2026-12-22,working tree,eco,,,,,,714485,ECO on the copy of run 78 (6 threads): 40 gates, 6 spare flops, 4 registers with new input logic; squared-wire choice and three timing passes, worst patch register +0.157 ns on the placement estimate (acknowledge_data[28]; run 76's choice -0.638); longest patch net 324 um (516); detailed router 700 violations to 0 in five passes; one antenna miss left after the jumper repair (208.6 against 200); a second trial with jumpers on the global routes gave 8,755 router violations and was stopped
80,2026-12-23,4441f73,signoff,0.058,0.00,0.051,0,0,714485,make signoff (8 threads) beside the locked files from 4441f73 with c73a98f and f3bb1fb pulled in before the ECO and finish stages; base after tree repair +0.074; global route -0.519; routed -0.207; ECO +0.058; release 1.4 SIGNOFF PASS (30 passed, lock and record compared); 99.81 mW; 45,566 placed cells with 800 spare cells; release 1.5 (ECO) SIGNOFF FAIL: slack -0.173 ns at acknowledge_data[12] (the patch loaded the read value's inv_1), goals (338 nets rerouted against 250), record (no row); frozen 10 of 10, equiv, rtl, DRC, LVS pass; 99.87 mW; own checks 5 of 5 on each database
81,2026-12-23,7c66f4e,eco,0.058,,0.050,,0,714485,third ECO attempt on run 80's release 1.4 database (6 threads): tap points chosen by the slack through their driver, the read value taken behind its buffer; sign-off --only slack,frozen,routing,antenna,electrical,equiv passes all six (setup +0.0577, hold +0.0503, 343 nets rerouted); hand-off views read back 11 of 11, Liberty within 2.1 ps; clk_core insertion 2.333 to 2.657 ns at slow, skew 0.323 ns
82,2026-12-23,685f795,signoff,0.058,0.00,0.050,0,0,714485,sign-off runs on run 80's release 1.4 and run 81's ECO databases (8 and 7 threads): --record --only the checks that give the recorded figures wrote release 1.4's rows and the ECO's first rows to runs/signoff.csv; the whole ECO sign-off on run 81's database then read SIGNOFF PASS wharfe_rxeq_eco (31 passed; lock and record compared); 343 nets rerouted; 99.87 mW; DRC 3685 s
83,2026-12-23,7d43695,signoff,0.058,0.00,0.051,0,0,714485,make signoff (8 threads) from a clean checkout of 7d43695 beside the locked files; both final databases byte for byte those of runs 80 and 81; release 1.4 SIGNOFF PASS (30 passed) and release 1.5 SIGNOFF PASS (31 passed); lock and record compared in both; scripts/signoff.sh 12 of 12 steps (both sign-offs and the 5 own checks on each database); ECO setup +0.0577 and hold +0.0503; 2 h 33 min
84,2026-12-23,7d43695,signoff,0.058,0.00,0.050,0,0,714485,signoff run --release of both configurations on run 83's final databases in its clean checkout beside the locked files (7 threads each); release 1.4 SIGNOFF PASS (30 passed) and release 1.5 SIGNOFF PASS (31 passed); lock and record compared; DRC without the kit's extra rules as at a release of over 10,000 cells (runs 82 and 83 ran them and passed)
85,2026-12-23,5b92221,place,,,,,,,dry run of CI (.ci/run with an empty HOME in a fresh clone): 15 of 15 steps pass; flow_fails (a working flop on a spare flop's clock tie) rejected by the flow check
86,2026-12-23,7d43695,signoff,0.058,0.00,0.050,0,0,714485,the two commands of make signoff-record (signoff run --record) side by side on run 83's databases (7 threads each): SIGNOFF PASS wharfe_rxeq 29 passed and wharfe_rxeq_eco 30 passed (record not applicable when written); runs/signoff.csv unchanged byte for byte
87,2026-12-23,7881695,rtl,,,,,,,signoff run --only lock,design,bench of both grades with the restart-cause RTL and the locked bench (3 threads each): the 150 MHz configuration passes lock 3 of 3 and bench 16 of 16; with the bench at 6.25 ns (a design file with 6.25 ns clocks) 7 of 16 runs fail on the bench's fixed-ns waits and its 10 ns hclk (exact probe window 15712 of 15900 pairs; OVR_COUNT read before saturation); the 160 MHz configuration keeps the bench at 6.667 ns
88,2026-12-23,7881695,signoff,-0.359,-35.5,,,,714485,make endpoints on run 83's release 1.4 final database at the 160 MHz grade's 6.25 ns with sign-off's slow extraction (2 threads): 286 clk_core endpoints fail (u_pred 167 at -0.343; u_tracker 77 at -0.359; u_ffe 35; u_regs 4; u_echo 3); worst -0.359 ns (u_tracker/u_engine/sum_high[10])
89,2026-12-23,7881695,grt,-0.973,-105.45,0.050,0,,721146,first build of the restart-cause RTL at 6.25 ns through global route (8 threads): 53.74% at the floorplan; placed 458 failing endpoints before repair (-2.076 ns); after tree repair -0.590; global route -0.987 and -0.973 after repair with 341 failing endpoints (u_pred 220: taps 143 at -0.973 and gradients 77; u_ffe 113 at -0.889; u_tracker 8 at -0.100); 45,620 placed cells; tap accumulators see 0.36 ns of negative skew from the padded gradient leg
90,2026-12-23,35dcb20,grt,-1.009,-57.67,0.051,0,,716701,clock gates on the held banks (14 gates on 333 flops) and the FFE and echo logic at 6.25 ns through global route (8 threads): 53.67% at the floorplan (run 89: 53.74%); the first tree try stopped with CTS-0056 on the FIFO gates' escaped net names, renamed in the tree script; after tree repair -0.232 (run 89: -0.590) with 26 failing endpoints, all in u_pred; global route -1.009 on 188 endpoints (u_pred 176: gradients 83 at -1.009 and taps 92 at -0.641; u_ffe 6 at -0.098, run 89: 113 at -0.889; u_tracker 6 at -0.123); 45,369 placed cells
91,2026-12-23,a29ba3b,cts,,,,,,,the tracker's changes with run 90's RTL (8 threads); stopped in the tree stage once the predictor's changes were in, since run 92 builds both
92,2026-12-23,03e66c7,signoff,0.053,0.00,0.041,0,,,every change so far (gates on the AHB slave, register file and FIFO; FFE, echo, tracker and predictor logic) to GDS at 6.25 ns (8 threads) and both sign-offs (6 threads each): 53.90% at the floorplan; after tree repair +0.059; global route -0.225 on 8 endpoints (tracker 4, predictor 2, FFE 2); routed -0.245; ECO +0.053; sign-off setup +0.470 ns at 150 MHz and +0.053 ns at 160 MHz (slack 42 of 42 at both), hold +0.041 ns; power 97.80 mW at 150 MHz; both fail clocks on port skew of adc_fclk (0.626 ns against 0.5: the gated FIFO entries pulled the domain's mean arrival to 0.888 ns); the 160 MHz power check fails since its workload ran at 6.667 ns
93,2026-12-23,c68fccc,signoff,0.052,0.00,0.053,0,,,run 92 with the FIFO entries ungated, to GDS (8 threads) and signoff --only clocks,slack,power,ir of both grades (4 threads each): after tree repair +0.086; global route -0.143; routed -0.444; ECO +0.052; sign-off setup +0.469 ns at 150 MHz and +0.052 ns at 160 MHz, hold +0.053 ns; 98.94 mW at 150 MHz; port skew of adc_fclk 0.526 ns against 0.5 at both (mean arrival 0.805 ns, capture flops 0.28 ns); the 160 MHz workload at 6.25 ns drops dec_valid on the final netlist because the bench's ADC clock runs at 6.252 ns on its 1 ps grid; with the workload at 6.252 ns the 160 MHz power check passes at 105.51 mW; --only ir of the 160 MHz grade then passed both rails and failed only on its stale pending row, which is removed
94,2026-12-23,436b000,place,,,,,,,dry run of CI (.ci/run with an empty HOME in a fresh clone): 14 of 14 steps pass, among them both grades' lock and design and both early sign-offs
95,2026-12-24,8d73dfc,cts,,,,,,,rebuild of the last database on a new build machine through the tree (8 threads) to trace adc_fclk's port skew: the tree builder gave the 166 ordinary adc_fclk registers five levels of three to five loads behind the capture leaf's root and they arrived at about 0.9 ns against 0.27 to 0.31 ns at the capture flops (mean 1.006 ns on placement parasitics); the hand-built ordinary tree (a buf_4 for each group of 8 registers and a buf_8 for each 8 of those) on the same placement gave a mean of 0.556 ns
96,2026-12-24,8600d27,signoff,-0.199,-1.47,0.045,0,,,the LMS rounding and the AHB and FIFO reset repairs with the hand-built adc_fclk tree to GDS (8 threads): 54.85% at the floorplan; after tree repair -0.110; global route -0.552 (tracker state_offset); ECO -0.199 on the flow's estimate; signoff --only slack,clocks,power,goals of the 150 MHz grade (4 threads): setup +0.218 ns hold +0.045 ns; port skew 0.276 ns (run 93: 0.526); 102.01 mW against 100
97,2026-12-24,15ab130,signoff,0.035,0.00,0.032,0,,,run 96's RTL with the FFE's rounding mask decoded instead of registered (90 flops fewer) and the predictor's low-bit test on the resolved sum (6 threads): 54.44% at the floorplan; after tree repair -0.018; ECO +0.035 on the flow's estimate; sign-off of both grades (7 threads each) without drc (not ended): slack 42 of 42 at both (setup +0.452 ns at 150 MHz and +0.035 ns at 160 MHz; hold +0.032 ns); clocks 22 of 22 at both; 99.24 mW at 150 MHz and 105.83 mW at 160 MHz; lvs and ir pass; the bench's exact run and gatesim on it fail on the bench's own floored LMS replay
98,2026-12-24,db10a0a,signoff,0.035,0.00,0.032,0,0,734146,make signoff on run 97's database (every stage unchanged) with both grades side by side (6 threads each): 24 checks pass at each grade with drc (6198 and 6372 s); goals fail on 47574 placed cells against 46500; bench test=exact, gatesim on it, coverage, mutants and record open; own checks 5 of 5 (floorplan with its listed utilization); make handoff reads back 11 of 11
99,2026-12-24,db1bab9,signoff,0.035,0.00,0.032,0,,734146,signoff run --only of the checks that give the recorded figures with goals and record (3 threads each grade) on run 97's database after the record was renewed and the placed-cell goal listed: record 15 of 15 at both grades; goals open on placed cells only; bench open on test=exact only; SIGNOFF PARTIAL
100,2026-12-24,ffa1caf,signoff,0.051,0.00,0.051,0,0,726335,adders under 18 bits on Brent-Kung lookahead, the SRAM pins' ties shared at macro placement and the reset, scan enable and tie trees cut at full fanout, from an empty build folder (8 threads): 43117 synthesized cells, 53.87% at the floorplan; after tree repair +0.02; global route -0.338; routed -0.102; ECO +0.051; 46396 placed cells; make signoff at d1b71c6 (5 threads each grade): the 160 MHz grade SIGNOFF PASS with 30 checks, the 150 MHz grade 29 passed and goals failed on power (100.11 mW against 100); own checks 5 of 5, floorplan with nothing listed
101,2026-12-24,afa8d45,eco,-0.051,,0.050,0,0,,power recovery on run 100's routed database at 100% of the paths with slack (8 threads): 1334 cells sized down (767 buf_8 to buf_4), +0.026 ns before routing and -0.051 ns once their 2569 nets were routed again; the stage stopped on its setup check
102,2026-12-24,91ff3de,eco,0.049,0.00,0.048,0,0,,power recovery at 30% of the paths with slack (8 threads): 94 cells sized down, setup +0.049 ns after routing; signoff run --only power of the 150 MHz grade on its final database: 100.11 mW, unchanged, so the stage is kept out of the build
103,2026-12-25,4ad7299,final,0.035,0.00,0.052,0,0,722051,run 100's database through the new last ECO round (flow/eco_trim.tcl) and the final stage (8 threads): 788 of 840 clock leaves to buf_2 and 28 output buffers moved beside their pins; signoff run --record --only of the recorded checks (4 threads each grade): workload power 98.62 mW at 150 MHz (run 100: 100.11) and 105.16 mW at 160 MHz; setup +0.452 and +0.035 ns; goals pass at 160 MHz and at 150 MHz fail only on the power row that no longer applies; make handoff compares both Liberty views within 3 ps (worst clock-to-output 1.04 ps at slow)
104,2026-12-25,196c826,signoff,0.035,0.00,0.052,0,0,722051,make signoff SIGNOFF_CORES=7 in a clean checkout of 196c826 on run 103's database (every stage unchanged): SIGNOFF PASS at both grades with 30 checks each (DRC 5424 and 5355 s); workload power 98.62 mW at 150 MHz and 105.16 mW at 160 MHz; own checks 5 of 5 with nothing listed on the floorplan; make handoff on the same database after it: Liberty views within 1.04 ps (slow) and 0.94 ps (fast) of flat timing, 11 of 11 views read back; make handoff-liberty-compare-fails and make handoff-readback-fails reject their planted faults
105,2026-12-25,c8fce2c,signoff,0.035,0.00,0.052,0,0,722051,make signoff SIGNOFF_CORES=7 in a clean checkout of c8fce2c on a copy of run 103's build folder (every stage unchanged): SIGNOFF PASS at both grades with 30 checks each and the same figures as run 104; own checks 5 of 5
