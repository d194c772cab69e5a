run,date,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,core area um2,note
01-first-synthesis,2026-12-20,a5b9ced,synthesis,,,,,,,"70,841 cells with three lanes, 61,295 with two; LANES = 2"
02-first-placement,2026-12-20,before a5b9ced,detailed placement,-0.573,,,,,5187000,"three lanes; BIST compare from A_DOUT fails"
03-placement-two-lanes,2026-12-20,8fbe462,detailed placement,0.013,0.000,,,,4844000,"two lanes, byte-group BIST compare; A_DOUT to A_DIN +0.077 to +0.153"
04-clock-tree-and-global-route,2026-12-20,after 535da78,global route (stopped on overflow),-0.160,-2.540,-0.722,"1,363 congested gcells",4465 (trial),4844453,"tree met at slow and fast; channel A mouth carries 717 nets; trial detailed route did not converge"
05-taller-channels-routed,2026-12-20,after 535da78,ECO (trial layout directory),0.009,0.000,0.061,40 congested gcell regions,0,4844453,"channels from 900 wires (253.26 um); routed clean, 0 antenna violations; figures from the second ECO, with extracted wires"
06-first-signoff,2026-12-20,after 535da78,sign-off (trial layout directory),-2.447,-289.8,-0.155,40 congested gcell regions,0,4844453,"whole run on the first ECO; slack and electrical again after each fix: with ports buffered only shift hold (-0.137) and trst_n recovery (-1.296) miss"
07-main-routed,2026-12-20,see run 08,GDS,0.026,0.000,0.059,38 congested gcells (cleared by the router),0,4844453,"channels for 900 wires; flow's own extraction; hold +0.161 slow, +0.059 fast"
08-whole-signoff,2026-12-20,0f30498 + bench of 195871f,sign-off,0.004,0.000,0.046,none,0,4844453,"every design check passed; goal bench_pass_cycles open (783 > 600); 49.7 mW; drop 0.62%/0.66% and density 47.7%/57.0% at 1.25 x by the own script"
09-recorded-signoff,2026-12-20,1e9e9b6 (layout of 0f30498),sign-off (recorded),0.004,0.000,0.046,none,0,4844453,"SIGNOFF OPEN: 29 passed, goal bench_pass_cycles open"
10-congestion-at-the-gap,2026-12-20,4f5c93a (trials),global route,0.153,0.000,0.067,"38 regions to none",,,"street without cells, pin edges on gcell lines, narrow rail stacks; regions after the plan's floorplan made it worse (5,506 to 13,895)"
11-first-layout-of-the-new-flow,2026-12-20,37b1a25 (interim RTL),GDS,0.095,0.000,0.055,none,0,4980000,"67,318 cells; 53.11%; slack and electrical groups passed; clock report misses led to the lead window and the insertion bar"
12-locked-outline-trial,2026-12-20,37b1a25 (interim RTL),global route (stopped),-0.290,-0.582,0.070,1 congested gcell,,4619144,"die 4,712,620 um2 at 56.3%: not closed; the 53% outline is kept"
13-re-frozen-layout,2026-12-21,see run 14,GDS,0.043,0.000,0.047,none,0,4865859,"64,838 cells; gap widened to 57.6 um after 2 congested gcells; 53.10%; shift hold +0.086 ns at fast"
14-first-signoff-of-the-re-frozen-layout,2026-12-21,cb6f3cd (clean clone),sign-off (stopped after 27 checks),-0.275,-0.519,0.035,none,0,4865859,"slack and electrical failed (setup, slew 2.52 ns on 2 pins); the platform's cut resistances are a tenth of the kit's; DRC, LVS, ir, gatesim and the rest passed"
15-signoff-parasitics-eco,2026-12-21,95608fc and a scratch ECO,sign-off slack and electrical,0.059,0.000,0.086,none,0,4865859,"-0.333 ns with the kit's cuts alone; an ECO stage on sign-off's parasitics then passed both groups"
16-recorded-signoff,2026-12-21,a249894 (clean clone),sign-off (recorded),0.031,0.000,0.086,none,0,4865859,"SIGNOFF OPEN: 29 passed, goal die_area_um2 open; 48.3 mW; drop 0.59%/0.62% and density 31.1%/29.4% at 1.25 x; clock report misses listed; 61 min"
17-release-run,2026-12-21,a249894 (build of run 16),sign-off (release),0.031,0.000,0.086,none,0,4865859,"SIGNOFF FAIL: 30 passed, goals failed on die_area_um2 under the release bars; 47 min"
18-die-area-and-cell-area,2026-12-21,d89b060 (scratch synthesis),synthesis,,,,,,,"area goal 922,405 um2 (no change), registers free 919,711, both 911,257 (-1.2%); 7.9% less placed area needed for the locked die at 53.5%"
19-clock-figures-at-both-corners,2026-12-21,59cfb4b on run 16's ECO database,sign-off slack and electrical,0.092,0.000,0.086,none,0,4865859,"clock report passes at slow and fast: latest sink 2.570 ns (limit 2.699), macro leads 0.027 to 0.244 ns"
20-rehearsal-signoff,2026-12-21,fbcd6cd (clean clone),sign-off (not recorded),0.092,0.000,0.086,none,0,4865858,"SIGNOFF OPEN: 30 passed, goal die_area_um2 open; every own script passes, clock report at both corners; 73 min"
21-recorded-signoff,2026-12-21,76ba4e6 (clean clone),sign-off (recorded),0.092,0.000,0.086,none,0,4865858,"SIGNOFF OPEN: 29 passed, goal die_area_um2 open; every own script passes, clock report at both corners; mutants 29/30 and 17/20; 68 min"
22-release-run,2026-12-21,76ba4e6 (build of run 21),sign-off (release),0.092,0.000,0.086,none,0,4865858,"SIGNOFF FAIL: 30 passed, goals failed on die_area_um2 alone under the release bars; record 25 of 25; 51 min"
23-recorded-signoff,2026-12-21,fc8ee92 (clean clone),sign-off of both levels (recorded),0.092,0.000,0.086,none,0,4865858,"release 1.0: SIGNOFF PASS, 30 passed, figures equal run 21's; ECO level: SIGNOFF OPEN, 27 passed, frozen and the change's goals open as tool rows; no cone changed; every own script passes (drop script on a second run, after installing Matplotlib); 15 + 67 + 14 + 70 min"
24-eco-trials,2026-12-21,fc8ee92 (scratch copies on run 23's build),ECO trials (scratch),,,,,,,"T5 and T6 pass on release 1.0's RTL; search_x fails there; six bad inputs each fail a new check; one changed NAND2 through the ECO stage: 4 cells added, 2 removed, 9 nets rerouted, router clean, EQUIVALENT to the changed netlist, frozen check gives its figures"
25-release-run,2026-12-21,fc8ee92 (build of run 23),sign-off (release),0.092,0.000,0.086,none,0,4865858,"SIGNOFF PASS: 31 passed under the release bars; record 25 of 25; 77 min"
26-eco-release-run,2026-12-21,fc8ee92 (build of run 23),sign-off of the ECO level (release),0.092,0.000,0.086,none,0,4865858,"SIGNOFF FAIL: 28 passed; frozen and the change's goals fail under the release bars (tool rows: the frozen check refuses an unchanged layout); record 25 of 25; 56 min"
27-derivative-first-layout,2026-12-21,936efef,global route (brx_l3),0.157,0.000,0.080,none,,5187415,"three lanes: 75,629 cells synthesized; release 1.0's netlist unchanged; release 1.0's growth gives 52.57% after global routing; placed +0.205 ns"
28-derivative-own-growth,2026-12-21,936efef + growth 1.2147,global route (brx_l3),-0.344,-0.829,0.068,none,,5144118,"53.14% after global routing; floorplan check fails on the street (centre 5.49 um off H/2); placed +0.210 ns"
29-street-centred,2026-12-21,936efef + street centred,global route (brx_l3),0.113,0.000,0.075,1 gcell,,5144118,"global route stops on one congested gcell at the column gap's south end in row 2; placed +0.180 ns"
30-lane-region-trials,2026-12-21,run 29's power grid (scratch),global placement (brx_l3),,,,,,,"lane 2 held between the channels' mouths: -0.781 ns; all three lanes: -3.416 ns; none: +0.054 ns; lanes stay unconstrained"
31-derivative-placed-and-routed-globally,2026-12-21,e2d2668,global route (brx_l3),0.029,0.000,0.072,none,,5144118,"column gap ten gcells, clones after stitching (8); 53.02%, placed +0.194 ns; floorplan check 15 of 15; early sign-off 4 passed on both DEFs"
32-derivative-equivalence,2026-12-21,f9472a4,equivalence (brx_l3),,,,,,,"one-step proof with the clones stopped after 21 min; two steps EQUIVALENT in about 70 s and 2 s; a wrong clone enable ends INCONCLUSIVE"
33-bench-three-lanes,2026-12-21,18cf9f2,sign-off groups design bench mutants coverage (both levels),,,,,,,"three lanes: all runs pass, pass 391 / 491 against 600, mutants 29 of 30 and 17 of 20, coverage 98.8% / 97.5%; two lanes: 775 / 981, same mutants and coverage"
34-release-1.0-rebuilt,2026-12-21,e2d2668 and 19001d2 (clean clones),layout (brx) and CI,,,,,,4865858,"release 1.0's synthesized netlist, final DEF and netlist byte for byte unchanged, GDS the same cells and shapes; CI passed in 497 s"
35-signoff-after-the-derivative,2026-12-21,ce5112d (clean clone of run 34),sign-off of both levels,0.092,0.000,0.086,none,0,4865858,"release 1.0: SIGNOFF PASS, 31 passed, record 25 of 25, own scripts pass; ECO level: SIGNOFF OPEN on its tool rows, 28 passed; bench_max_pass_cycles now 981"
36-extra-rules-on-release-1.0,2026-12-21,3cc0643 (release 1.0 layout),DRC with the extra rules (brx),,,,,0,4865858,"862 KLayout rules, no marker, 10,325 s; density rules not run"
37-derivative-routed,2026-12-22,5ad7723,signoff eco and views (brx_l3),0.173,0.000,0.094,none,0,5144118,"detailed route 0 violations; -0.132 ns after routing (lane 2's correlator), +0.133 ns after the eco stage; 88,736 cells, 53.08%; own scripts pass"
38-derivative-first-signoff,2026-12-22,5ad7723 (work tree),whole sign-off (brx_l3),0.086,0.000,0.078,none,0,5144118,"SIGNOFF FAIL: electrical (3 pins of the scan enable's tree over the slew limit, 3.25 ns against 2.51 ns) and record; 30 passed"
39-search-x-at-three-lanes,2026-12-22,54a09d2,four-state bench and synthesis (brx_l3),,,,,,,"patched RTL synthesizes to brx_l3's netlist byte for byte; search_x fails on the released RTL (7,755 errors) and passes on the patched copy at three lanes"
40-derivative-signed-off-in-the-work-tree,2026-12-22,b6a8786,whole sign-off (brx_l3),0.086,0.000,0.078,none,0,5144118,"constant trees of scan_en and test_mode repaired (two inverters sized up); 31 passed, record failed only for want of a row; own scripts pass; release 1.0 netlist and DEF unchanged"
41-extra-rules-on-brx_l3,2026-12-22,b6a8786 (layout of run 40),DRC with the extra rules (brx_l3),,,,,0,5144118,"862 KLayout rules, no marker, 13,036 s; density rules not run"
42-recorded-signoff-release-1.2,2026-12-22,e39c628 (clean clone),sign-off of all three levels,0.086,0.000,0.078,none,0,5144118,"brx SIGNOFF PASS 30; brx_eco OPEN on its tool rows; brx_l3 SIGNOFF PASS 30, 23 figures recorded; own scripts pass at every level; layouts equal runs 34 and 40"
43-release-run-release-1.2,2026-12-22,e39c628 (build of run 42),release run (brx_l3),0.086,0.000,0.078,none,0,5144118,"SIGNOFF PASS brx_l3, 31 passed, record 25 of 25"
44-storm-at-both-lane-counts,2026-12-22,19d865c,bench (RTL; two and three lanes),,,,,,,"storm window 265 to 284 with passes back to back at both lane counts (lanes busy 99.88% / 99.74%, 8 acquisitions, 32 channels); the previous vectors fail at three lanes (lanes busy 22.04%)"
45-storm-power-and-grid,2026-12-22,19d865c (layouts of run 42),power and drop (brx; brx_l3),,,,,,,"new storm: brx 48.39 mW, drop 0.60/0.62%, density 31.2/29.5%; brx_l3 72.76 mW (was 38.11), drop 0.85/0.92%, density 41.2/55.2%; grid kept"
46-recorded-signoff-release-1.2.1,2026-12-22,a67c0cd (clean clone),sign-off of all three levels,0.086,0.000,0.078,none,0,5144118,"brx SIGNOFF PASS 30 (48.39 mW); brx_eco OPEN on its tool rows; brx_l3 SIGNOFF PASS 30 (72.76 mW, drop 0.85/0.92%, density 41.2/55.2%); own scripts pass; layouts byte for byte"
47-recorded-signoff-release-1.2.1-repeated,2026-12-22,a51f947 (clean clone),sign-off of all three levels,0.086,0.000,0.078,none,0,5144118,"repeat of run 46 on a replaced machine: brx SIGNOFF PASS 30; brx_eco OPEN on its tool rows; brx_l3 SIGNOFF PASS 30; recorded figures and netlists/DEFs equal run 46's"
48-release-run-brx-release-1.2.1,2026-12-22,a51f947 (build of run 47),release run (brx),0.092,0.000,0.086,none,0,4865858,"SIGNOFF PASS brx, 31 passed, record 31 of 31"
49-release-run-brx_l3-release-1.2.1,2026-12-22,a51f947 (build of run 47),release run (brx_l3),0.086,0.000,0.078,none,0,5144118,"SIGNOFF PASS brx_l3, 31 passed, record 32 of 32"
50-power-analysis-brx_l3,2026-12-22,763852c (work tree),power analysis,,,,,,,"brx_l3 rebuilt: 72.756 mW, equal to run 46; free-clock registers 13.5 mW internal, banks 11.4 mW, clock tree 11.2 mW, repair buffers 5.8 mW"
51-power-recovery-attempts,2026-12-22,12e6120 to 66de318 (work tree),power and timing of attempts,,,,,,,"A clock tree 120 ps: 71.34 mW, setup +0.087, hold +0.095 (released); R RTL gates: 68.42 mW, setup -0.102 (flow); RA both at 150 ps: 65.50 mW, setup -0.054, 81 fF on a bank read pin; F more gates: setup -0.238 (flow); B synthesis gating: global route congested"
52-recorded-signoff-release-1.3,2026-12-22,e958b2d (clean clone),sign-off of three levels (recorded),,,,,,,"brx: SIGNOFF PASS 30 (level rerun in the clone after a stray process wrote into its folder), byte for byte release 1.0; brx_eco OPEN on tool rows; brx_l3: SIGNOFF OPEN, 29 passed, open goals on power_mw 71.344 against 65.4 (pending); setup +0.087, hold +0.095"
53-reset-and-frame-buffer-repair,2026-12-23,2d3c87f to 7523273 (work tree),layout of both levels,0.105,0.000,0.088,none,0,4887300,"reset and frame-buffer repair; bench late_frames and resets fail before and pass after; reset crossings 70 listed before and 0 after; column gap of nine gcells; brx_l3 setup +0.104, hold +0.092 (--only)"
54-recorded-signoff-release-1.4,2026-12-23,8cd6e5e (clean clone),sign-off (recorded),0.105,0.000,0.088,none,0,4887300,"SIGNOFF PASS brx, 30 passed; brx_eco OPEN on tool rows (eco-sim search_x failed, patch regenerated after); brx_l3 SIGNOFF OPEN 29 passed, open only goals on power_mw 71.825 (pending); setup +0.104, hold +0.092"
55-recorded-signoff-release-1.4-all-levels,2026-12-23,1ed28ca (clean clone),sign-off of three levels (recorded),0.105,0.000,0.088,none,0,4887300,"SIGNOFF PASS brx 30 passed; brx_eco OPEN on tool rows, eco-sim and own scripts pass; brx_l3 SIGNOFF OPEN 29 passed, open only goals on power_mw 71.825 (pending); setup +0.104, hold +0.092; every own script of every level passes; figures equal run 54; layouts equal the work tree build byte for byte"
56-release-run-brx-release-1.4,2026-12-23,1ed28ca (clean clone),release run,0.105,0.000,0.088,none,0,4887300,"SIGNOFF PASS brx, 31 passed, record 31 of 31 met, faults pass; brx signed off"
57-acquisition-frequency-survey,2026-12-23,24f1941 (work tree),reference model survey,,,,,,,"acquisition without noise: s' = b and frequency errors within 4 / 15 / 39 over 303,400 bursts at every f; in noise (37,152 bursts, R >= 4) starts -1 .. 16 and errors up to 56 / 61 / 61; tolerance table restated"
