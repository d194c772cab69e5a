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

Figures come from run 21 in `runs/`: `make signoff` on a clean clone of
commit 76ba4e6, with the sign-off figures recorded in `runs/signoff.csv`.
Later commits change only documents and run records. The design is **not
signed off**: the whole run ends `SIGNOFF OPEN`, 29 checks passed, with the
die area goal of the limits open (listed in `signoff/pending`); every own
script passes. The release run on the same build (run 22) ends `SIGNOFF
FAIL`, 30 checks passed, on the same goal alone, so release 1.0 is not
declared.

| target | requirement | measured (run 21) | source |
|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV, 250 ps | slack >= 0, every mode | +0.092 ns | sign-off |
| hold, slow and fast | slack >= 0, every mode | +0.086 ns | sign-off |
| live latency | at most 1,536 cycles, identical for every sample | 620 cycles, spread 0 | bench `workload` |
| bank read, subtract and clamp, write-back | two cycles | two cycles | bench, specification |
| canceller pass | 1,150 cycles with two lanes | 775 in the storm, 981 for a 56-symbol span (bound n (4W + 38) + 1 held by every pass) | bench `workload`, `cancel` |
| acquisition | start and frequency of the preamble | start exact, frequency within 26 of 1/8192 on the `timing` bursts | bench `timing` |
| suppression of a clean burst, c - 1 / c / c + 1 | stated in the specification | 22.97 / 32.53 / 24.95 dB | bench `cancel` |
| static IR drop at 1.25 x storm power | within 2% per rail | 0.59% VDD, 0.62% VSS | own drop script |
| current density in straps and vias | under 70% of the DC limit | at most 31.1% VDD, 29.4% VSS | own drop script |
| power over the storm window | | 48.2 mW | sign-off |
| outline | 1.6:1 at 53% | 1.6001:1, 53.29% | outline script |
| die area (goal of the limits) | at most 4,770,000 um2 | 4,964,866 um2 (2,818.56 x 1,761.48 um), open (runs 12, 18) | sign-off, `signoff/pending` |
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
netlist, all passing in run 21. CI runs the vector check, the sign-off
groups lock, design, bench, mutants and coverage, the flow through scan
stitching, the equivalence proof of that netlist, the early sign-off of the
placed DEF and the floorplan check; it passed on a clean clone of commit
09c9edf with an empty home folder in 16 minutes.

Open:

- The die area goal of the limits, 4,770,000 um2, was set from the cells
  before the function changes. The outline at 53% and 1.6:1 is 4,964,866
  um2. The locked outline (56%) left one congested gcell and setup at
  -0.290 ns after global routing (run 12), and would miss the requirements'
  53% in any case. At 53.5% the locked die needs 7.9% less placed cell
  area, where synthesis for area gives 1.2% and all hold and tie cells are
  3.1% (run 18). Listed in `signoff/pending`.
- The release run (`signoff run --release` on the build of run 21, commit
  76ba4e6; run 22) ends `SIGNOFF FAIL`: 30 checks passed and the record's 25
  figures were met, and the die area goal fails, since nothing may stand
  open at a release. Release 1.0 is not declared.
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
- The acquisition reads past the preamble registers for the pair after the
  last preamble symbol; the x reaches no output (sign-off's RTL match
  passes), and the equivalence job counts the golden's x as don't care.
- Review rows T3 to T5 have no test of their own. The test of T2 tries one
  live phase without acquisition reads, and compares the replayed samples
  outside the span only. The test of T6 compares acquisitions after the AXI
  reset only once a core reset has followed.
- The bench takes about 55 s for its eleven runs against the sign-off tool's
  guideline of 40 s, since the cases grew with the timing search, the clean
  burst and the cases of review rows T2 and T6.
- The exact pass lengths that the bench predicts follow the canceller
  document's lane and slice timing, not the interface, which promises only
  the bound. A change of lane or slice timing that keeps the bound needs the
  bench's model of it changed too.
- Not run: the kit's extra DRC rules and density rules.

Surviving mutants (run 21), and why no port shows them in the bench's runs:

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


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` calls it) |
| `make cases` | regenerates the bench vectors from the reference model |
| `make sim` | runs every bench run in the simulator |
| `make synth`, `make place`, `make layout` | synthesis; the layout flow through detailed placement; through both ECO stages and GDS |
| `make views`, `make views-check`, `make views-commit` | the hand-off views (LEF, netlist, SDC by mode, Liberty and SPEF by corner); their checks; the copies under `views/` |
| `make own-checks` | the own scripts on the last sign-off run (drop and density maps with tap currents, scan flush, four-state reset, clock report, outline, BIST on the final netlist, views) |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | rebuilds everything and runs the sign-off command and the own scripts (`SIGNOFF_ARGS=--record` records its figures) |

The project needs the installed `signoff` command (the sign-off tool), the
IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with NumPy, and the team's
synthesis, layout, simulation and equivalence tools; `tools/README.rst` says
which tool runs each step and with which versions. Make `build/` a link to a
folder outside the checkout before the first run.

## Documents

- `doc/plan.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, packets and registers
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `views/`: the LEF abstract and the Liberty views of the final layout
- `runs/`: the record of layout and sign-off runs
