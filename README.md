# BRX burst receiver

BRX is the 32-channel burst receiver with interference cancellation of a
store-and-forward satellite SoC. It splits the downconverter's 3.75 Msps
complex input into 32 channels with a 2x-oversampled polyphase filter bank,
detects bursts, finds each preamble's start and frequency, streams the
channels east to the demodulator, and, when the demodulator returns a burst's
decisions, subtracts that burst's leakage from the stored histories of its
channel and both neighbours and replays the cleaned histories. It is one flat
block, `brx`, in IHP SG13G2 at 120 MHz, with 13 SRAM macros.

![Routed layout of brx: the history field's eight banks in two columns at the west with the two bus channels and the empty street between them, the front end's four macros along the south edge, the acquisition macro at the north-east corner](doc/pictures/routed.png)

## Levels and their state

The repository builds three levels from the same sources. The current
release is 1.4 (commit 1ed28ca). Its figures come from run 55, `make
signoff SIGNOFF_ARGS="--record -j 10"` on a clean clone of commit
1ed28ca, and run 56, `signoff run signoff/brx.toml --release -j 12` on
the same build; the recorded figures are in `runs/signoff.csv`.

| level | what it is | sign-off (run 55) | own scripts (run 55) | state |
|---|---|---|---|---|
| `brx` | the receiver with two canceller lanes | `SIGNOFF PASS`, 30 passed | all pass | **signed off**: the release run ends `SIGNOFF PASS`, 31 passed, the recorded figures met (run 56) |
| `brx_l3` | the same RTL with three lanes (`LANES` = 3), built in `build/l3` | `SIGNOFF OPEN`, 29 passed, open only on the pending power goal | all pass | not signed off: 71.83 mW over the storm against a budget of 65.4 mW |
| `brx_eco` | release 1.1's correction of the acquisition's weight select, as an ECO on `brx`'s final layout | `SIGNOFF OPEN`, 27 passed, open only on its `tool:` rows | all pass, with the runs `eco` and `search_x` | not signed off: the sign-off's frozen check refuses an ECO that changes no cell |

The commits after 1ed28ca change only documents (this README, `doc/`,
`tools/README.rst`, `tests/cases/README.rst`), the first comment of
`rtl/brx.sv` and one failure message of the bench, which change no netlist
and no check, the reference model's frequency survey (`model/gen_cases.py
--band-survey`), which changes no vector, run records, and the copies of run
55's reports and maps under `runs/reports/` and `doc/pictures/`. Run 55
rewrote `runs/signoff.csv` with the same figures.

## Targets and results

Run 55 unless the source says otherwise.

| target | requirement | `brx` | `brx_l3` | source |
|---|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV, 250 ps | slack >= 0, every mode | +0.105 ns | +0.104 ns | sign-off |
| hold, slow and fast | slack >= 0, every mode | +0.088 ns | +0.092 ns | sign-off |
| live latency | at most 1,536 cycles, identical for every sample | 620 cycles, spread 0 | 620 cycles, spread 0 | bench `workload`, `late_frames` |
| bank read, subtract and clamp, write-back | two cycles | two cycles | two cycles | bench, specification |
| canceller pass | at most 1,150 cycles with two lanes, 600 with three | 917 in the storm | 462 in the storm | bench `workload` |
| acquisition | start and frequency of the preamble | start exact, frequency within 26 of 1/8192 on the `timing` bursts | the same | bench `timing` |
| suppression of a clean burst, c - 1 / c / c + 1 | stated in the specification | 22.97 / 32.53 / 24.95 dB | the same | bench `cancel` |
| collision storm over its window | every channel busy, eight acquisitions, back-to-back passes | lanes busy 99.88%, 8 acquisitions, 32 channels | lanes busy 99.74%, 8, 32 | bench `workload` |
| power over the storm window | `brx_l3`: at most 65.4 mW | 48.17 mW; clock tree 18.4%, history slices and banks 14.9%, lane 1 13.7% | **71.83 mW, pending**; history slices and banks 24.0%, clock tree 13.8%, lane 2 9.1% | sign-off, `make own-power-units` |
| static IR drop at 1.25 x storm power | within 2% per rail | 0.62% VDD, 0.62% VSS | 0.82% VDD, 0.86% VSS | own drop script |
| current density in straps and vias | under 70% of the DC limit | at most 27.7% VDD, 43.2% VSS | at most 54.6% VDD, 54.5% VSS | own drop script |
| outline | 1.6:1 at 53 +/- 0.5% | 1.6002:1, 53.19% | 1.6000:1, 53.12% | outline script |
| die area | at most 5,000,000 / 5,270,000 um2 | 4,986,535 um2 (2,824.80 x 1,765.26 um) | 5,267,276 um2 (2,903.04 x 1,814.40 um) | sign-off |
| cells | about 33,000, `LANES` 2 to 4 | 65,208 synthesized | 76,426 synthesized | sign-off |
| DRC, LVS, routing, antennas | clean | clean (without the kit's extra rules) | clean (the same) | sign-off |
| BIST on the final netlist | passes, catches a damaged macro | passes; a stuck cell in each of the 13 macros is named by the TAP | the same | sign-off gatesim, own BIST script |
| scan | every chain flushes | all eight chains | all eight chains | own scan script |
| reset | no x after reset | RTL and final netlist | RTL and final netlist | own reset script |
| clock trees | the specification's clock figures | every sink within 0.316 ns of the registers' mean (window 0.5 ns), port registers within 0.122 ns, macro leads 0.027 to 0.218 ns (0 to 0.3 ns), at slow and fast | every sink within 0.291 ns of the registers' mean, port registers within 0.123 ns, macro leads 0.038 to 0.210 ns, at slow and fast | own clock report |
| reset-domain crossings | every register whose output another reset domain reads takes its reset at a clock edge | none listed | none listed | `make reset-crossings` |
| RTL coverage | 90% lines and branches | 98.9% lines, 97.6% branches | 98.9% lines, 97.6% branches | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | 30 of 30, 17 of 20 | sign-off |
| hand-off views | rebuilt equal to the committed copies | `views/brx.lef`, `views/brx_{slow,typ,fast}.lib` | `views/brx_l3.lef`, `views/brx_l3_{slow,typ,fast}.lib` | sign-off `rebuilt`, views check |

Margins of `brx` (run 55, `make worst-paths`): setup +0.105 ns at the slow
corner on history bank 6's read-subtract-write path (macro read data to its
own data input), where the macro's read takes 6.802 ns of the 8.758 ns data
path; hold +0.088 ns at the fast corner on the AXI write data inputs and
+0.089 ns on the acquisition macro's write enable. `brx_l3`:
setup +0.104 ns on history bank 3's read-subtract-write path (macro read
6.774 ns of 8.729 ns); hold +0.092 ns on the detector macro's read enable.
The five worst paths of each kind at both levels are in
`runs/reports/brx_worst_paths.txt` and `runs/reports/brx_l3_worst_paths.txt`.

## Open

- **Power of `brx_l3`.** 71.83 mW over the storm against its budget of
  65.4 mW; the goal stays in `signoff/pending`. The clock tree of smaller
  buffers is in the layout. Clock gates on the free-clock registers
  (attempts reaching 68.42 and 65.50 mW) missed setup on the banks' read
  data, whose macro read takes 6.76 ns of the 8.33 ns period, and are not
  released; what limits the figure is that read path, until the read
  register and its readers sit beside their macro by construction (review
  rows P1 to P4). Those gates are in `runs/patches/power-gates-more.patch`,
  which applies at commit 763852c and does not build in this tree.
- **The ECO level's frozen check.** The sign-off's frozen check stops with
  "frozen.start is the final layout itself" when the ECO changes no cell,
  as this one must: the patched RTL synthesizes to `brx`'s netlist byte for
  byte. The check and the four goals that take their figures from it stand
  in `signoff/pending` as `tool:` rows, and `make eco-unchanged` (the ECO's
  DEF and netlist compared byte for byte with `brx`'s) stands in. Tried
  again in run 55 with the same refusal.
- The kit's extra DRC rules are off in the sign-off configuration, as a
  release of over 10,000 cells leaves them out. They ran on the layouts of
  release 1.0 and 1.2 (runs 36 and 41: 862 rules, no marker), not on release
  1.4's. The density rules were not run; the block is delivered without
  metal fill (integration notes, "Fill, density and the kit's extra rules").
- The design is 65,208 cells (`brx`) against the plan's estimate of 33,000:
  the lanes (about 10,500 cells each), the acquisition (12,000) and the
  history datapath are two to three times their planned sizes.
- Suppression of the shaped reference holds at the tables' timing and near
  the channel's centre: averaged over the 16 input-sample timings of a burst
  it is 16.2 dB in its own channel and about 13 dB in the neighbours at
  f = 0, and away from the centre the filter's response at the burst's
  frequency lowers it (22.6 dB in its own channel and 10 to 14 dB in the
  neighbours at 14.6 kHz; specification, "Suppression").
- The acquisition misses the start of a few bursts near the threshold (5, 4
  and 3 of 224 at 4.8, 6 and 7.8 dB) whose detector start lies outside the
  searched range. The `timing` run covers b - s up to 15; 16 to 23 rest on
  the model's survey.
- The acquisition's limits hold without noise: every burst of the model's
  sweep over every f is found with s' = b and within 4, 15 and 39 of
  1/8192 cycles per sample in the three bands. No limit holds in noise: at
  R = 4 (6 dB) the model's survey finds starts up to 16 frames off and
  frequency errors up to 56 (specification, "Acquisition", paragraph
  "Tolerances").
- `brx` and `brx_l3` are built from the released RTL, whose acquisition
  reads past the preamble registers for the pair after the last preamble
  symbol; the x reaches no port (the sign-off's RTL match passes), and the
  equivalence proof counts the golden's x as don't care. Release 1.1's
  patch corrects it (level `brx_eco`).
- Review rows T3 and T4 have no test of their own; T5 and the second half
  of T6 are tested by the run `eco`, which runs from make and in CI, not in
  the sign-off's bench. The test of T2 tries one live phase without
  acquisition reads, and compares the replayed samples outside the span
  only.
- The exact pass lengths that the bench predicts follow the canceller
  document's lane and slice timing, not the interface, which promises only
  the bound. A change of lane or slice timing that keeps the bound needs the
  bench's model of it changed too.
- Each `reset_edge` register samples an asynchronously asserted reset in a
  single flop, with a full cycle to settle. The crossing check accepts a
  register that feeds one register of its own clock as a synchronizer
  stage, which could hide a crossing into such a register.
- The core reset is the AND of the `clk` reset synchronizer and the BIST
  hold register, and feeds asynchronous resets and the AXI side's
  synchronizer; synthesis warns of the two registers meeting there
  (`tools/README.rst`). The hold register is itself reset by the
  synchronizer, so the two cannot change at one edge and the AND cannot
  pulse; no check of the project covers it.
- Lane 2 of `brx_l3` lies in the north band above channel A: holding it, or
  all three lanes, between the channels' mouths cost 0.8 and 3.4 ns at
  global placement (run 30). The clone rule splits only clock gates whose
  registers lie in both channels; a gate whose registers lie in a channel
  and a band still crosses a bank row (review row E5). The derivative's
  equivalence proof runs in two steps, since with the clones in one step it
  had not ended after 21 minutes.
- Release 1.1's run `search_x` holds the candidate registers, which have no
  reset, only in the cycles in which a candidate is issued or used. The run
  `eco` inverts every preamble bit past Lp at one length only (`PRE_LEN` =
  7). The ECO's cone import refuses added and removed registers, and its
  cone comparison is structural.

Surviving mutants of run 55 (the numbers are the sign-off's at each level), and why no port shows them:

| mutant | effect |
|---|---|
| `g_lane[1].u_canc_lane.state[1]` stuck at 1 in the DIVIDE compare (all, 1; `brx` only) | makes IDLE look like DIVIDE for `issue`, which no state but SUBTRACT reads; no port can show it. |
| `u_acq.young` stuck at 1 (control, 100 at `brx`, 101 at `brx_l3`) | marks every search as one that may reach frames before frame 0, which it reads as zero; a search meets such frames again only from frame 32,768 on, 16.8 million cycles after a reset, beyond any run; ports would show it there. |
| `u_acq.read_last` never reset (control, 95, both levels) | the enable of the clock gate of the accumulator word beside the 256x48; the first cycle after reset loads a word that is overwritten before any read uses it, so no port can see it. |
| `g_lane[0].u_canc_lane.start` stuck at 1 for `chan` (control, 97, both levels) | lane 0 loads its channel and neighbour flag every cycle, but with two lanes the scheduler holds lane 0's channel and a zero neighbour flag for the whole pass, so the values loaded never change; no port can see it. It survives at `brx_l3` as well, where the reason was not analysed. |

## How it is built

- `rtl/`: the RTL; `LANES` (2 or 3) sets the canceller's size, 2 for `brx`
  and 3 for `brx_l3` (`design.json`, `design_l3.json`).
- `tb/` and `tests/cases/`: the self-checking bench (twelve runs) and its
  vectors from the reference model in `model/`; `protocol/` holds the
  protocol models.
- `constraints/`: the functional and shift modes. `flow/`: the layout flow,
  one script a stage from floorplan to the last ECO stage on sign-off's own
  parasitics, GDS and the hand-off views (`flow/README.rst`).
- `scripts/`: the project's own checks and reports (`scripts/README.rst`):
  drop, current density and tap currents; power by unit; scan flush;
  four-state reset; clock figures; outline; BIST on the final netlist; the
  views; reset-domain crossings; the ECO's cone comparison.
- `eco/`: release 1.1's patches of the RTL, bench and model, which make
  applies to copies in `build/eco/src`; the ECO stage imports changed
  register cones into `brx`'s routed database (none change here).
- `signoff/`: the sign-off configurations, the locked limits and
  `signoff/pending`. `runs/`: the record of each run that decided something,
  `runs/runs.csv` and the recorded figures in `runs/signoff.csv`.
- `tools/`: the tools that run each step, their versions and their own
  settings (`tools/README.rst`).

CI (`.ci/run`, which calls `make ci`) runs the vector check, then side by
side the release 1.1 runs `eco` and `search_x`, `brx`'s sign-off groups
lock, design, bench, mutants and coverage, `brx_l3`'s lock, design and
bench, the reset-domain crossing check at both lane counts and its own
cases, and for each level the flow through scan stitching, the equivalence
proof of that netlist, the early sign-off of the placed DEF and the
floorplan check. It passed with an empty home folder on a clean clone of
commit 9008741 in 9.5 minutes; the commits after it change only this README.

## Releases

| release | change | levels | built from |
|---|---|---|---|
| 1.0 | the receiver with two lanes | `brx` | commit fc8ee92 |
| 1.1 | ECO: the acquisition's weight select reads only the first Lp preamble symbols | `brx_eco` | `eco/` in every later commit |
| 1.2 | the three-lane derivative | `brx_l3` | commit e39c628 |
| 1.2.1 | the bench's collision storm at the requirements' peak with either lane count | both | commit 763852c |
| 1.3 | `brx_l3`'s clock tree of smaller buffers | `brx_l3` | commit e958b2d |
| 1.4 | four repairs of the shared RTL (below); both levels laid out again | both | commit 1ed28ca |

`git checkout COMMIT` and `make signoff` build an earlier release. The
patch `runs/patches/power-gates-more.patch` (clock gates of `brx_l3` that
are not released) applies at commit 763852c.

Release 1.4 repairs four faults of the RTL that `brx` and `brx_l3` share:

| fault | repair | test |
|---|---|---|
| a frame that ends 3 mod 4 cycles late (gaps of 515 to 603 cycles) lost live and history samples of the frame before | an output read keeps the frame buffer port and the filter write waits one cycle in a hold register; live latency stays 620 cycles, spread 0 | bench `late_frames`, delays 1 to 112 |
| `axi_aresetn` cleared the configuration and access state mid-cycle under core registers that it does not reset | those registers take the reset synchronously through `reset_edge`; the AXI ready and valid outputs still fall at once | `make reset-crossings` |
| the core reset cleared `coef_ack`, `coef_rdata`, the counters and `FRAME` under the AXI slave's sampling edge | the same, on `clk` | `make reset-crossings`; bench `resets` cuts a waiting request at every cycle |
| a coefficient write waiting in decode was lost at a second AXI reset | the slave takes an access only once the last request has ended, and requests one edge after decode | bench `resets`, 26 cut writes |

The control document's section "Reset timing" and the interface's "Resets"
give the reset timing: the AXI slave leaves reset at the third `axi_aclk`
edge, and `clk` and `axi_aclk` must run during a reset.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` calls it) |
| `make cases` | regenerates the bench vectors from the reference model |
| `make sim` | runs every bench run in the simulator |
| `make synth`, `make place`, `make layout` | synthesis; the layout flow through detailed placement; through both ECO stages and GDS |
| `make views`, `make views-check`, `make views-commit` | the hand-off views (LEF, netlist, SDC by mode, Liberty and SPEF by corner); their checks; the copies under `views/` |
| `make worst-paths` | the five worst setup and hold paths over every mode and corner of the last sign-off run, the worst of each path group, and the worst slew and load items |
| `make own-checks` | the own scripts on the last sign-off run (drop and density maps with tap currents, power by unit, scan flush, four-state reset, clock report, outline, BIST on the final netlist, views) |
| `make pin-table`, `make l3-pin-table` | the integration notes' pin tables from the final DEF |
| `make eco-layout`, `make eco-equiv`, `make eco-sim`, `make signoff-eco` | release 1.1: the patched copies, their synthesis, the cone comparison and the ECO stage on `brx`'s database; its equivalence with the golden's x free; the runs `eco` and `search_x`; the ECO level's sign-off and own scripts |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | rebuilds everything and runs the sign-off command and the own scripts for `brx`, `brx_eco` and `brx_l3` (`SIGNOFF_ARGS=--record` records the figures of all three) |
| `make l3-TARGET` | TARGET for the three-lane derivative `brx_l3`, in `build/l3` (`l3-synth`, `l3-layout`, `l3-views`, `l3-own-checks`, `l3-signoff-level`, `l3-worst-paths`, `l3-equiv`, `l3-check-floorplan`, `l3-routed-picture`, `l3-sim`) |
| `make l3-search-x-released`, `make l3-search-x-patched`, `make l3-eco-synth-compare` | the run `search_x` at three lanes on the released and on the patched RTL; the patched RTL's synthesis at three lanes held to the derivative's netlist |
| `make reset-crossings`, `make l3-reset-crossings`, `make reset-crossings-selftest` | the reset-domain crossing check of the RTL at each level's lane count, and its own cases |
| `make channel-nets` | the nets across each channel's east mouth after global routing, by unit |

The project needs the installed `signoff` command (the sign-off tool), the
IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy and Matplotlib (the drop
script's maps), and the team's synthesis, layout, simulation and
equivalence tools; `tools/README.rst` says which tool runs each step and
with which versions. Make `build/` a link to a folder outside the checkout
before the first run.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking, and the
  three-lane derivative
- `doc/interface.rst`: ports, packets, registers and resets
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration, for both levels
- `views/`: the LEF abstract and the Liberty views of the final layout, of `brx` and of `brx_l3`
- `eco/`: the patches of release 1.1 (RTL, bench, test vectors) and the bench runs it adds
- `runs/`: the record of layout and sign-off runs
