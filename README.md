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

## Targets and results

**Release 1.4 (current, section below)** repairs four faults of the RTL
that both levels share and lays both out again. `brx` ends `SIGNOFF PASS`,
30 passed, in the recorded `make signoff` of run 54 (clean clone of commit
8cd6e5e), with every own script passing: setup +0.105 ns, hold +0.088 ns,
die 4,986,535 um2, 48.17 mW over the storm, 65,208 cells synthesized. The
table below keeps release 1.0's figures (run 23) where run 54 gives none.
`brx_l3` ends `SIGNOFF OPEN` in the same run, 29 passed, open only on
its pending power goal (71.83 mW against 65.4 mW): setup +0.104 ns, hold
+0.092 ns, die 5,267,276 um2.

Figures come from run 23 in `runs/`: `make signoff SIGNOFF_ARGS="--record -j
12"` on a clean clone of commit fc8ee92, the release commit, with the
sign-off figures recorded in `runs/signoff.csv`. **Release 1.0 is signed
off**: the recorded run ends `SIGNOFF PASS`, 30 checks passed, and the
release run on the same build and commit (run 25, `signoff run --release -j
12`) ends `SIGNOFF PASS`, 31 checks passed, with the 25 recorded figures
met. Every own script passes on run 23's build (the drop
script on its second run: the first failed for want of Matplotlib on the
machine, see run 23). The die area bound of the limits is at most 5,000,000
um2 (53% of the final cell and macro area at 1.6:1), and `signoff/pending`
holds no row of release 1.0. The commits after fc8ee92 add the three-lane
derivative (below): the RTL now takes `LANES`' default from the macro
`BRX_LANES`, the flow scripts take a derivative's settings, the bench
follows the lane count and prints `pass_cycles` from every run that issues
passes, and CI runs both levels. Release 1.0's synthesized netlist, final
DEF and final netlist rebuilt from commit e2d2668 on a clean clone are byte
for byte those built from commit 3cc0643 (whose release 1.0 files are
fc8ee92's) on the same machine, and its GDS has the same cells and shapes
(run 34); no constraint or sign-off file of release 1.0 changed. `make
signoff` on that build at commit ce5112d ends `SIGNOFF PASS brx` with 31
passed, the 25 recorded figures met and every own script passing, and the
ECO level `SIGNOFF OPEN` on its `tool:` rows as before (run 35). The
recorded `make signoff` of release 1.2 (run 42, commit e39c628, all three
levels from a clean clone) rebuilt release 1.0's netlists and DEF byte for
byte and ended `SIGNOFF PASS brx` again, 30 passed, with every own script
passing; its recorded figures of `brx` are unchanged. Release 1.2.1 (below)
moved the storm window of the bench's `workload` run so that it holds the
requirements' peak with either lane count. The recorded `make signoff` of
that release (run 46, commit a67c0cd) rebuilt release 1.0's netlists and
DEF byte for byte again and ended `SIGNOFF PASS brx`, 30 passed, with every
own script passing. Run 47 repeated it on a clean clone of commit a51f947
on a replaced machine with the same figures, netlists and DEFs, and the
release runs on run 47's build end `SIGNOFF PASS brx`, 31 passed with the 31
recorded figures met (run 48), and `SIGNOFF PASS brx_l3`, 31 passed with
the 32 recorded figures met (run 49). The rows
of the storm below (canceller pass, drop, current density and power) take
run 46's figures, marked run 46; run 23's (775 cycles, 0.59% and 0.62%,
31.1% and 29.4%, 48.2 mW) stay in its record. Release 1.3 (below) changes only the derivative's clock
tree; the recorded `make signoff` of commit e958b2d (run 52) rebuilt release
1.0's netlists and DEF byte for byte again, and `brx` ends `SIGNOFF PASS`
with the same figures.

| target | requirement | measured (run 23, commit fc8ee92) | source |
|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV, 250 ps | slack >= 0, every mode | +0.092 ns | sign-off |
| hold, slow and fast | slack >= 0, every mode | +0.086 ns | sign-off |
| live latency | at most 1,536 cycles, identical for every sample | 620 cycles, spread 0 | bench `workload` |
| bank read, subtract and clamp, write-back | two cycles | two cycles | bench, specification |
| canceller pass | 1,150 cycles with two lanes | 917 in the storm (run 46), 981 for a 56-symbol span (bound n (4W + 38) + 1 held by every pass) | bench `workload`, `cancel` |
| acquisition | start and frequency of the preamble | start exact, frequency within 26 of 1/8192 on the `timing` bursts | bench `timing` |
| suppression of a clean burst, c - 1 / c / c + 1 | stated in the specification | 22.97 / 32.53 / 24.95 dB | bench `cancel` |
| collision storm over its window | every channel busy, eight acquisitions, back-to-back passes | lanes busy 99.88% (only the two-cycle gaps between passes), 8 acquisitions, 32 channels with a burst (run 46) | bench `workload` |
| static IR drop at 1.25 x storm power | within 2% per rail | 0.60% VDD, 0.62% VSS (run 46) | own drop script |
| current density in straps and vias | under 70% of the DC limit | at most 31.2% VDD, 29.5% VSS (run 46) | own drop script |
| power over the storm window | | 48.4 mW (run 46); clock tree 19.3%, history slices and banks 14.8%, lane 1 13.7% | sign-off, `make own-power-units` |
| outline | 1.6:1 at 53% | 1.6001:1, 53.29% | outline script |
| die area (goal of the limits) | at most 5,000,000 um2 | 4,964,837 um2 (2,818.56 x 1,761.48 um) | sign-off |
| cells | about 33,000, LANES 2 to 4 | 64,825 synthesized with LANES = 2 | sign-off |
| DRC, LVS, routing, antennas | clean | clean (DRC without the kit's extra rules) | sign-off |
| BIST on the final netlist | passes, catches a damaged macro | passes; a stuck cell in each of the 13 macros is named by the TAP | sign-off gatesim, own BIST script |
| scan | every chain flushes | all eight chains | own scan script |
| clock trees | the specification's clock figures | every sink within 0.371 ns of the registers' mean (window 0.5 ns), port registers within 0.183 ns, macro leads 0.027 to 0.244 ns (0 to 0.3 ns), at slow and fast | own clock report |
| RTL coverage | 90% lines and branches | 98.8% lines, 97.5% branches | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | sign-off |


## Status

The RTL is frozen again (see the specification, "RTL freeze") after the
acquisition's timing search, the shaped canceller reference and the
interface rules for a coefficient write cut by the AXI reset and for the
pass bound; a review of those changes found seven faults (T1 to T7 in the
review table), answered in the specification.

Closed: the specification, interface and review documents; the protocol
models; the reference model and its vectors; the RTL at full size with two
lanes; the self-checking bench (eleven runs, about 55 s in Verilator), which
holds every canceller pass to its exact length from the live writes;
constraints for both modes, both repaired by the flow; the flow from
synthesis through clock trees, routing without overflow, two ECO stages (the
last on sign-off's own parasitics, where it also holds the specification's
clock figures at both corners) and GDS; the hand-off views, whose LEF and
Liberty copies under `views/` the sign-off holds to the rebuilt ones; the
whole sign-off; and the own scripts for drop, current density and tap
currents, scan, reset, clock figures, outline and BIST on the final
netlist, all passing on run 23's build. CI runs the vector check, then side
by side the release 1.1 bench runs `eco` and `search_x` on the patched
copies, release 1.0's sign-off groups lock, design, bench, mutants and
coverage, the derivative's lock, design and bench, and for each level the
flow through scan stitching, the equivalence proof of that netlist, the
early sign-off of the placed DEF and the floorplan check. It passed with an
empty home folder on clean clones of commit 19001d2 in 8.3 minutes (run 34),
of commit 974e012 in 7.7 minutes, of commit 04f52da in 8.8 minutes, of
commit a51f947 in 8.2 minutes (beside run 47) and of commit d572b4c in 16
minutes (beside run 52, which slowed it); the commits after d572b4c change
only documents and run records.

Margins at hand-off (run 23): setup +0.092 ns at the slow corner on
history bank 5's write-back, where the macro's read takes 6.761 ns of the
8.766 ns data path; hold +0.086 ns at the fast corner on the BIST enable of
the detector's macro and +0.087 ns on the AXI write data inputs. The five
worst paths of each kind, the worst of each path group and the worst slew
and load items are in the record of run 23 (`make worst-paths`).

Open:

- Release 1.3: `brx_l3` draws 71.34 mW over the storm against its budget
  of 65.4 mW; the goal is pending (section "Release 1.3" below, review rows
  P1 to P4). The attempts that reach 68.42 and 65.50 mW miss setup on the
  banks' read data and are not released.
- The design is 64,825 cells against the plan's estimate of 33,000: the
  lanes (10,500 cells each), the acquisition (12,000) and the history
  datapath are two to three times their planned sizes.
- Suppression of the shaped reference holds at the tables' timing and near
  the channel's centre: averaged over the 16 input-sample timings of a burst
  it is 16.2 dB in its own channel and about 13 dB in the neighbours at
  f = 0, and away from the centre the filter's response at the burst's
  frequency lowers it (22.6 dB in its own channel and 10 to 14 dB in the
  neighbours at 14.6 kHz; specification, "Suppression").
- The acquisition misses the start of a few bursts near the threshold (5, 4
  and 3 of 224 at 4.8, 6 and 7.8 dB) whose detector start lies outside the
  searched range, and its descriptors leave about 29 frames later than
  before. The `timing` run covers b - s up to 15; 16 to 23 rest on the
  model's survey.
- Release 1.0's acquisition reads past the preamble registers for the pair
  after the last preamble symbol; the x reaches no output (sign-off's RTL
  match passes), and the equivalence job counts the golden's x as don't
  care. Release 1.1 corrects it (below).
- Review rows T3 and T4 have no test of their own; T5 and the second half
  of T6 are tested by release 1.1's run `eco`, which passes on release 1.0's
  RTL too but runs outside the sign-off's bench. The test of T2 tries one
  live phase without acquisition reads, and compares the replayed samples
  outside the span only.
- The bench's eleven runs simulate for 15.9 s at two lanes and 13.5 s at
  three (the sign-off's logs, run 33), within the sign-off tool's guideline
  of 40 s; the bench check takes about 5.5 minutes with its compilation.
  The earlier figure of about 55 s was not taken the same way.
- The exact pass lengths that the bench predicts follow the canceller
  document's lane and slice timing, not the interface, which promises only
  the bound. A change of lane or slice timing that keeps the bound needs the
  bench's model of it changed too.
- The kit's extra DRC rules are off in the sign-off configuration, as a
  release of over 10,000 cells leaves them out. Run once on release 1.0's
  final GDS with a configuration of their own (run 36,
  `signoff/brx_extra_rules.toml`, `--only drc`): 862 rules, no marker, 2
  hours 52 minutes. Not run: the density rules. The block is delivered
  without metal fill; the integration notes say what its layout leaves to
  the chip's fill and density rules.

Surviving mutants (run 23, both levels), and why no port shows them in the bench's runs:

| mutant | effect |
|---|---|
| `u_acq.search_early` stuck at 1 (all, 34) | marks every search as one that may reach frames before frame 0, which are those with bit 15 of their number set until the history first reaches frame 255; it reads such frames as zero. A search meets them again only from frame 32,768 on, 16.8 million cycles after a reset, beyond any run; ports would show it there. |
| `u_acq.young` stuck at 1 (control, 100) | the same flag at its source, with the same reach. |
| `u_acq.read_last` never reset (control, 95) | the enable of the clock gate of the accumulator word beside the 256x48; the first cycle after reset loads a word that is overwritten before any read uses it, so no port can see it. |
| `g_lane[0].u_canc_lane.start` stuck at 1 for `chan` (control, 97) | lane 0 loads its channel and neighbour flag every cycle, but with two lanes the scheduler holds lane 0's channel and a zero neighbour flag for the whole pass, so the values loaded never change; no port can see it. |

Mutant 101 (`hw_soon_bank == THIS_BANK` stuck at 1 in bank 1's
`live_near`), which survived run 16, is caught since the bench holds every
pass to its exact length: a 56-symbol pass on channel 0 in the `cancel` run
takes one cycle more with it.


## Release 1.1 (ECO, open)

Release 1.1 corrects the acquisition's weight select, which read past the
preamble registers in the cycles in which no weight is taken (x in
simulation). The change is a patch in `eco/` that make applies to copies of
the RTL, bench and model (`build/eco/src`); release 1.0's RTL, constraints
and flow scripts are unchanged, and `make` still rebuilds 1.0's database
from them. The specification, the acquisition document and the interface
state that only the first Lp preamble symbols are used. The ECO level's
figures come from run 23 (the same clean-clone build of commit fc8ee92,
`make signoff-eco` with `--record`), run 24 (trials on a copy of that
build) and run 26 (the release run of the ECO level).

| figure | release 1.1 | run |
|---|---|---|
| synthesized netlist of the patched RTL | equal to release 1.0's, byte for byte | 23 |
| registers with a changed cone (`scripts/eco_cones.py`) | 0 of 7,757 | 23 |
| cells added, removed, resized; nets rerouted | 0, 0, 0; 0 (the ECO stage's count; the sign-off gives no figure) | 23 |
| setup / hold slack before and after | +0.092 / +0.086 ns, both | 23 |
| ECO's layout and netlist | release 1.0's (`make eco-unchanged`) | 23 |
| equivalence with the patched RTL, golden's x free | EQUIVALENT (about 2 minutes) | 23 |
| sign-off of the ECO level, recorded | `SIGNOFF OPEN brx_eco`: 27 passed; open: frozen, goals (the `tool:` rows below) | 23 |
| release run of the ECO level | `SIGNOFF FAIL brx_eco`: 28 passed; failed: frozen, goals (the `tool:` rows below, which the release bars don't allow open); the 25 recorded figures met | 26 |
| own scripts on the ECO level | all pass (drop 0.59 / 0.62%, density 31.1 / 29.4%, latest sink 2.570 ns) | 23 |
| review row T5 (run `eco`) | fetch wait at most 1 cycle over 416 fetches while a search read is held 153 cycles; passes on both RTLs | 23, 24 |
| rest of review row T6 (run `eco`) | acquisitions after an AXI reset, without a core reset, match the model; passes on both RTLs | 23, 24 |
| unused preamble bits (run `eco`) | with every bit past Lp inverted at `PRE_LEN` = 7, 6 of 6 descriptors match the model | 23 |
| four-state run `search_x`, PRE_LEN 0 to 15 | no x in the weight select, weight registers or issued candidates; fails on release 1.0's RTL (7,755 errors) | 23, 24 |
| cone import on a changed netlist (one NAND2 made a NOR2) | 4 cells added, 2 removed, 9 nets rerouted, no router or antenna fault; EQUIVALENT to the changed netlist; the sign-off's frozen check runs on it (cells_added 4, cells_removed 2, nets_rerouted 11) | 24 |

The ECO stage compares the register cones of the two syntheses and imports
changed cones into release 1.0's routed database (new cells legalized
around locked ones, only their nets rerouted, antennas and fill). This
change has no changed cone, so nothing is imported. `make signoff` runs
both levels, release 1.0 and then the ECO (`signoff/brx_eco.toml`, with a
frozen table against release 1.0's final layout and goals of no added,
removed or resized cell and no rerouted net, set from the cone comparison).

Open in release 1.1:

- The sign-off's frozen check stops on a start equal to the final layout
  (`frozen.start is the final layout itself`), which this ECO must give, and
  the goals on the change's size take their figures from it. Release 1.0's
  database can't stand as the start instead, since the sign-off can't read
  the layout tool's database (a newer schema), so the start is its DEF. The
  five items stand in `signoff/pending` as `tool:` rows, with `make
  eco-unchanged` in their place. Tried again in the recorded run of
  release 1.2 (run 42), the check stops with the same message. The ECO level therefore ends OPEN, not
  PASS, and its release run (run 26) fails on them: release 1.1 is not
  signed off.
- The runs `eco` and `search_x` look inside the acquisition and are built
  with `BENCH_PROBES`, so they run from make (`make eco-sim`, and in CI) and
  not in the sign-off's bench.
- `search_x` holds the candidate registers, which have no reset, only in the
  cycles in which a candidate is issued or used; at step 0 of the first
  pass after a reset they load the odd lag's power-up x, which is never
  issued. Keeping them free of x from their first load needs a change of
  logic beyond the select, which this ECO does not make.
- The run `eco` sets every preamble bit past Lp inverted against its
  vectors at one length only (`PRE_LEN` = 7, 6 descriptors bit-exact); a
  search that took bit Lp into the last QPSK pair would change one pair's
  weight only, which those descriptors need not show.
- The cone import refuses added and removed registers and clock pins with a
  new cone, and brings whole cones rather than reusing existing logic. A
  real change would list the old cone's removed cells under the frozen
  table's `except`.
- The cone comparison is structural. A change of logic for which flat
  synthesis restructures unrelated logic would name more registers than
  changed in function; such an ECO needs a functional comparison to find
  the registers that changed.

## Release 1.2: three-lane derivative `brx_l3`

The derivative is the same RTL with `LANES` = 3 (each lane takes one of
the pass's three channels), built as a third level from the same sources
into `build/l3` (`make l3-TARGET`; `design_l3.json` defines `BRX_LANES`,
`signoff/brx_l3.toml` includes the locked `signoff/brx_l3.limits.toml`).
The top module, the cell and the pins are those of `brx`. The
specification's section "Three-lane derivative" derives its outline,
channels, bank pins, the lanes' place, taps and clock-gate clones; a review
of that section found seven faults, E1 to E7 in the review table, answered
there. `make signoff` builds and signs off release 1.0, the ECO level of
release 1.1 and then `brx_l3`, with the own scripts at each level.

![Routed layout of brx_l3: the eight history banks in two columns at the west with the two bus channels, the street and the wider column gap, the front end's macros along the south edge and the acquisition macro at the north-east corner](doc/pictures/brx_l3_routed.png)

Figures come from run 42 (`make signoff SIGNOFF_ARGS="--record -j 10"` on
a clean clone of commit e39c628, with the figures recorded in
`runs/signoff.csv`) and run 43 (`signoff run signoff/brx_l3.toml
--release` on that build), unless the table names another run.
**Release 1.2 is signed off**: `brx_l3` ends `SIGNOFF PASS` in the recorded run (30 passed) and in the release run (31
passed, the 25 recorded figures met), every own script passes at `brx_l3`,
and release 1.0 ends `SIGNOFF PASS` in the same recorded run. The kit's
extra DRC rules ran once on the derivative's final GDS (run 41, 862 rules,
no marker, 3 hours 37 minutes); the density rules were not run.

| target | requirement | measured | run |
|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV, 250 ps | slack >= 0, every mode | +0.086 ns (lane 2's correlator, `ref_re` to `dot_re`) | 42 |
| hold, slow and fast | slack >= 0, every mode | +0.078 ns (the detector macro's write enable, fast) | 42 |
| live latency | at most 1,536 cycles, identical for every sample | 620 cycles, spread 0 | 42 |
| bank read, subtract and clamp, write-back | two cycles | two cycles (the same RTL; the bench holds every pass to its exact length) | 42 |
| canceller pass | at most 600 cycles with three lanes | 462 in the storm, 491 for the 56-symbol span of `cancel` | 46 |
| acquisition | start and frequency of the preamble | start exact, frequency within 26 of 1/8192 on the `timing` bursts | 42 |
| suppression of a clean burst, c - 1 / c / c + 1 | stated in the specification | 22.97 / 32.53 / 24.95 dB | 42 |
| collision storm over its window | every channel busy, eight acquisitions, back-to-back passes | lanes busy 99.74% (only the two-cycle gaps between passes), 8 acquisitions, 32 channels with a burst | bench `workload`, 46 |
| static IR drop at 1.25 x storm power | within 2% per rail | 0.85% VDD, 0.92% VSS | own drop script, 46 |
| current density in straps and vias | under 70% of the DC limit | at most 41.2% VDD, 55.2% VSS | own drop script, 46 |
| power over the storm window | at most 65.4 mW (release 1.3's goal, pending) | 71.3 mW with release 1.3's clock tree (run 52; 72.8 mW in run 46); history slices and banks 24.0%, clock tree 13.3%, lane 0 9.3% | 52, 46 |
| outline | 1.6:1 at 53 +/- 0.5% | 1.6002:1, 53.08% | outline script, 42 |
| die area (goal of the limits) | at most 5,270,000 um2 | 5,245,879 um2 (2,897.28 x 1,810.62 um) | 42 |
| cells | about 33,000, LANES 2 to 4 | 75,629 synthesized with LANES = 3; 88,736 placed, 1.2803 mm2 | 42 |
| DRC, LVS, routing, antennas | clean | clean; the kit's extra rules (run 41): 862 rules, no marker | 42, 41 |
| BIST on the final netlist | passes, catches a damaged macro | passes; a stuck cell in each of the 13 macros is named by the TAP | sign-off gatesim, own BIST script, 42 |
| scan | every chain flushes | all eight chains, with the cloned gates' registers | own scan script, 42 |
| clock trees | the specification's clock figures | sinks 2.009 to 2.426 ns about a mean of 2.257 ns at slow (window 0.5 ns), port registers within 0.146 ns of it, macro leads 0.093 to 0.248 ns slow and 0.043 to 0.088 ns fast (0 to 0.3 ns) | own clock report, 42 |
| RTL coverage | 90% lines and branches | 98.8% lines, 97.5% branches | 42 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | 42 |
| four-state reset | no x after reset | passes on the RTL at three lanes and on the final netlist | own reset script, 42 |
| hand-off views | rebuilt equal to the committed copies | `views/brx_l3.lef`, `views/brx_l3_{slow,typ,fast}.lib` equal; views check passes | 42 |

Closure (runs 37 to 40): detailed routing of run 31's global route had no
violation; lane 2's correlator then read -0.132 ns, which the eco stage's
sizing (257 cells) closed to +0.133 ns on the flow's extraction, and the
signoff eco stage on sign-off's own parasitics reached +0.173 ns with 284
hold buffers. The first whole sign-off (run 38) failed on three pins of the
scan enable's tree, which both modes hold constant so that the flow had not
repaired them; the signoff eco stage now repairs the test ports' trees with
their case analysis lifted (run 40). The worst setup and hold paths, and
the worst slew and load items, are in the record of run 43 and
`runs/reports/brx_l3_worst_paths.txt` (`make l3-worst-paths`).

The derivative does not carry release 1.1's correction of the acquisition's
weight select: it is built from the released RTL that it shares with
release 1.0, which stays as released. At three lanes the patched RTL
synthesizes to the derivative's netlist byte for byte (`make
l3-eco-synth-compare`), and the run `search_x` fails on the derivative's RTL
with 7,755 errors as at two lanes and passes on the patched copy (`make
l3-search-x-released`, `l3-search-x-patched`, run 39). The x reaches no
port: the sign-off's RTL match and bench pass.

Open in release 1.2:

- Lane 2 lies in the north band above channel A, outside the east third:
  holding it, or all three lanes, between the channels' mouths cost 0.8 and
  3.4 ns at global placement (run 30), so the lanes stay unconstrained and
  the derivative's column gap is ten gcells for lane 2's wires.
- The clone rule splits only gates whose registers lie in both channels; a
  gate whose registers lie in a channel and a band still crosses a bank
  row (review row E5).
- The equivalence proof with the clones in one step had not ended after 21
  minutes, so it runs in two steps (run 32).
- The repair of the test ports' constant trees applies to the derivative
  only. Release 1.0's layout is frozen and its trees pass the sign-off.
- The storm's figures at three lanes are release 1.2.1's (below); the
  window of release 1.2 held the requirements' peak only with two lanes.
- The earlier open items of releases 1.0 and 1.1 above apply to the
  derivative too (cell count, T3 and T4, the pass-length model, the
  surviving mutants, density rules not run).

## Release 1.2.1: the collision storm at its peak

The requirements take the peak draw as the collision storm (every channel
busy with colliding neighbours, eight acquisitions, back-to-back passes),
and the drop and current-density targets at 1.25 times its power over the
bench's window. The window of releases 1.0 to 1.2 (frames 260 to 279) held
that only with two lanes: with three the storm's 32 passes ended in frame
264, and `brx_l3` drew 38.1 mW against `brx`'s 48.2 mW (review row W1, run
44). The RTL, constraints, flow and layouts do not change; the bench and
its vectors do.

- The decisions now come from frame 262 with spans as long as their
  deadlines and the acquisitions allow, and the window is frames 265 to 284
  (`tests/cases/README.rst`). The generator checks the storm before it
  writes the vectors.
- The `workload` run measures the storm over the window and fails when it
  falls short (run 44): lanes busy except for the two cycles from one end
  stamp to the next begin stamp, eight acquisitions counted from the
  descriptor port, and 32 channels with a burst, each at least 3 dB over the
  noise on `live_*`. On the earlier vectors it fails at three lanes with the
  lanes busy 22.04% of the window.
- `make own-power-units` sums the sign-off's power by unit (run 45 gives
  the tables of both levels on both storms, with the causes).

| level | power, old window | power, new window | largest three units | drop VDD / VSS | density VDD / VSS | largest tap | lanes busy |
|---|---|---|---|---|---|---|---|
| `brx` | 48.2 mW (run 23) | 48.4 mW | clock tree 19.3%, banks 14.8%, lane 1 13.7% | 0.60 / 0.62% | 31.2 / 29.5% | 20.2 mA (VDD, centre) | 99.88% |
| `brx_l3` | 38.1 mW (run 42) | 72.8 mW | banks 23.5%, clock tree 15.4%, lane 0 9.1% | 0.85 / 0.92% | 41.2 / 55.2% | 26.9 mA (VSS, centre) | 99.74% |

Figures of the new window come from run 46, the recorded `make signoff` on a
clean clone of commit a67c0cd. Run 47 repeated it on a clean clone of commit
a51f947 with the same figures and layouts, and the release runs on run 47's
build end `SIGNOFF PASS` for `brx` (run 48) and `brx_l3` (run 49). Earlier
attempts at these runs were lost with their machines before their records
were written and are not counted. **Release 1.2.1 is signed off**; `brx_eco` stays
`SIGNOFF OPEN` on its `tool:` rows alone. At three lanes every lane runs its job through the whole pass and
three banks are read and written at once, twice as fast as with two lanes,
so the banks and lanes draw most of the 24.4 mW more than `brx`. The
derivative's grid stays within the limits at that power, so it is kept.
Release 1.0's and release 1.2's netlists and DEFs rebuilt byte for byte.

## Release 1.3: power recovery of `brx_l3` (goal open)

The locked limits give `brx_l3` a power budget of at most 65.4 mW over the
collision storm (10% below release 1.2.1's 72.76 mW), with the function
unchanged at every port, and add the storm goals (lanes busy at least 99%,
eight acquisitions, 32 channels) at both levels. **The budget is not met**:
the released layout draws 71.34 mW (run 52), and the goal stays in
`signoff/pending` with the best figures of three attempts. Release 1.0's
netlists and DEF rebuild byte for byte (run 52), and its RTL, constraints
and flow settings are unchanged. Release 1.2.1 builds from its commit
763852c (`git checkout 763852c`, then `make l3-layout` or `make signoff`).

Analysis (run 50, `make l3-own-power-analysis`,
`runs/reports/brx_l3_power_analysis_run50.txt`): of 72.76 mW, registers on
the free clock draw 13.5 mW of internal power (2,859 registers, 1,920 of
them idle over the window), the eight banks 11.4 mW (reads in 25 to 27%,
writes in 9 to 10% of the cycles), the clock tree 11.2 mW (1,610 buffers of
mostly `buf_8` and `buf_16` at a slew aim of 84 ps), repair buffers
5.8 mW (4.2 mW of it the switching of long nets between the lanes and the
banks' channels; hold buffers 0.5 mW), the lanes' logic 2.8 to 3.0 mW
each. Review rows P1 to P4 give the findings.

| fix | saving | run | released |
|---|---|---|---|
| clock tree at a slew aim of 120 ps, no `buf_16` below the root | 1.41 mW (tree 11.22 to 9.49 mW) | 51 A, 52 | yes |
| clock gates at the loads of free-clock registers (scheduler, detector, acquisition, filter, FFT, live output, counters), derivative only | 4.33 mW | 51 R | no: setup -0.102 ns on a bank's read data |
| both, the tree at 150 ps | 7.26 mW (65.50 mW) | 51 RA | no: setup -0.054 ns, a bank read pin at 81 fF |
| synthesis's own clock gating under a weight on power | not judged | 51 B | no: global route stopped on congestion |

Power by unit, mW: before (run 46) and released (run 52).

| unit | run 46 | released layout (run 51 A) |
|---|---|---|
| history slices and banks | 17.11 | 17.09 |
| clock tree | 11.22 | 9.49 |
| lane 0 | 6.63 | 6.62 |
| lane 2 | 6.51 | 6.42 |
| lane 1 | 6.23 | 6.22 |
| repair and port buffers | 5.79 | 5.95 |
| front end | 5.43 | 5.41 |
| other macros | 4.68 | 4.68 |
| acquisition | 2.56 | 2.56 |
| scheduler and replay | 2.45 | 2.44 |
| detector | 2.01 | 2.01 |
| registers, BIST and TAP | 1.46 | 1.47 |
| other top-level cells | 0.67 | 1.00 |
| total | 72.76 | 71.34 |

The gates of attempts R, RA and F are proved equal to release 1.2.1's RTL
and pass the bench, but each of their layouts missed setup on the banks'
read data, whose macro read takes 6.76 ns of the 8.33 ns period and which
closed by 0.09 ns in release 1.2.1 (review row P4). They are kept on the
branch `power-gates-more` and in `runs/patches/power-gates-more.patch`; a
further set there is not proved equal. What limits the figure is that read
path: until the read register and the readers sit beside their macro by
construction, a change that moves the placement can break it.

Figures of the released layout (run 52, the recorded `make signoff` on a
clean clone of commit e958b2d):

| figure | release 1.2.1 | release 1.3 |
|---|---|---|
| power over the storm window | 72.76 mW (run 46) | 71.34 mW (run 52) |
| sign-off checks of `brx_l3` | 30 passed (run 46) | `SIGNOFF OPEN`, 29 passed, open: `goals` on `power_mw` alone, the pending row (run 52) |
| setup / hold slack | +0.086 / +0.078 ns (run 42) | +0.087 / +0.095 ns (run 52) |
| clock tree of `clk` | 1,505 buffers, skew 300 ps (run 50) | 1,626 buffers, skew 346 ps on the tree's estimate, largest slew at a register 121.8 ps at slow; sign-off's clock check passes (runs 51, 52) |
| storm | lanes busy 99.74%, 8 acquisitions, 32 channels | the same: RTL and bench unchanged (run 52's bench passes) |
| die, outline, cells | 5,245,879 um2, 75,629 synthesized | the same synthesized netlist and floorplan (sha256 2393a179...) |
| drop, current density, tap currents | 0.85 / 0.92%, 41.2 / 55.2%, 26.9 mA (run 46) | sign-off's static drop 0.72% at 71.34 mW (run 52); the own drop script's maps and tap currents at release 1.3 were not recorded this session, so the integration notes keep run 46's figures, taken at the higher power of 72.76 mW |

`brx` in the same clone: `SIGNOFF PASS`, 30 passed, figures equal run 46's,
every own script passing, its netlists and DEF byte for byte release 1.0's
(run 52; its level was run again in the clone after a stray process of a
stopped attempt wrote into its folder, see the record). `brx_eco` stays
`SIGNOFF OPEN` on its `tool:` rows. Not done in this session: the release
run of `brx_l3` (it cannot pass while the power goal is open), the own
scripts at `brx_l3` on run 52, and the integration notes' new power
figures.

## Release 1.4: repairs of the RTL of both levels

Four faults of the RTL that `brx` and `brx_l3` share are repaired (run 53):

| fault | repair | test, before / after |
|---|---|---|
| a frame that ends 3 mod 4 cycles late (gaps of 515 to 603 cycles) lost live and history samples of the frame before | an output read keeps the frame buffer port and the filter write waits one cycle in a hold register; live latency stays 620 cycles, spread 0 | bench `late_frames`, delays 1 to 112: FAIL 256 errors / PASS |
| `axi_aresetn` cleared the configuration and access state mid-cycle under core registers that it does not reset | those registers take the reset synchronously through `reset_edge`; the ready and valid outputs still fall at once | `make reset-crossings`: 42 listed / 0 |
| the core reset cleared `coef_ack`, `coef_rdata`, the counters and `FRAME` under the slave's sampling edge | the same, on `clk` | `make reset-crossings`: 28 listed / 0; bench `resets` cuts a waiting request at every cycle |
| a coefficient write waiting in decode was lost at a second AXI reset | the slave takes an access only once the last request has ended, and requests one edge after decode | bench `resets`, 26 cut writes: FAIL 26 errors / PASS |

The control document's section "Reset timing" and the interface's
"Resets" give the new reset timing (the AXI slave leaves reset at the third
`axi_aclk` edge; `clk` and `axi_aclk` must run during a reset). Both levels
were laid out again from synthesis; `brx`'s column gap is nine gcells (run
53). Release 1.1's ECO level now runs on the new `brx` layout (its patch of
the bench regenerated). Corrections and gaps of the interface, control,
canceller and acquisition documents, with the descriptor latency as a bound
(s + 4 Lp + 104 for the eighth of eight), are in the same release.

Open in release 1.4:

- `brx_l3`'s own scripts on run 54 and the release runs of both levels
  were not finished in this session.
- The integration notes keep the die, pin, power and drop figures of the
  layouts before the repair (runs 21, 42, 46 and 52).
- Each `reset_edge` register samples an asynchronously asserted reset in a
  single flop, with a full cycle to settle. The crossing check accepts a
  register that feeds one register of its own clock as a synchronizer
  stage, which could hide a crossing into such a register.
- Surviving mutant of run 54: `g_lane[1].u_canc_lane`'s `state[1]` held at
  1 in the DIVIDE compare makes IDLE look like DIVIDE for `issue`, which no
  state but SUBTRACT reads; no port can show it.
- `brx_l3`'s power goal stays pending (release 1.3 below).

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
| `make eco-layout`, `make eco-equiv`, `make eco-sim`, `make signoff-eco` | release 1.1: the patched copies, their synthesis, the cone comparison and the ECO stage on release 1.0's database; its equivalence with the golden's x free; the runs `eco` and `search_x`; the ECO level's sign-off and own scripts |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | rebuilds everything and runs the sign-off command and the own scripts, for release 1.0, the ECO of release 1.1 and the derivative `brx_l3` (`SIGNOFF_ARGS=--record` records the figures of all three) |
| `make l3-TARGET` | TARGET for the three-lane derivative `brx_l3`, in `build/l3` (`l3-synth`, `l3-layout`, `l3-views`, `l3-own-checks`, `l3-signoff-level`, `l3-worst-paths`, `l3-equiv`, `l3-check-floorplan`, `l3-routed-picture`, `l3-sim`) |
| `make l3-search-x-released`, `make l3-search-x-patched`, `make l3-eco-synth-compare` | the run `search_x` at three lanes on the released and on the patched RTL; the patched RTL's synthesis at three lanes held to the derivative's netlist |
| `make reset-crossings`, `make l3-reset-crossings`, `make reset-crossings-selftest` | the reset-domain crossing check of the RTL at each level's lane count, and its own cases |
| `make channel-nets` | the nets across each channel's east mouth after global routing, by unit |

The project needs the installed `signoff` command (the sign-off tool), the
IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy and Matplotlib (the drop
script's maps), and the team's
synthesis, layout, simulation and equivalence tools; `tools/README.rst` says
which tool runs each step and with which versions. Make `build/` a link to a
folder outside the checkout before the first run.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, packets and registers
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `views/`: the LEF abstract and the Liberty views of the final layout, of `brx` and of `brx_l3`
- `eco/`: the patches of release 1.1 (RTL, bench, test vectors) and the bench runs it adds
- `runs/`: the record of layout and sign-off runs
