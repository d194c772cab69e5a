# BRX burst receiver

BRX is the 32-channel burst receiver with interference cancellation of a
store-and-forward satellite SoC. It splits the downconverter's 3.75 Msps
complex input into 32 channels with a 2x-oversampled polyphase filter bank,
detects and acquires BPSK and QPSK bursts, streams the channels east to the
demodulator, and, when the demodulator returns a burst's decisions, subtracts
that burst's leakage from the stored histories of its channel and both
neighbours and replays the cleaned histories. It is one flat block, `brx`, in
IHP SG13G2 at 120 MHz, with 13 SRAM macros.

![Placed layout of brx: the history field's eight banks at the west, the front end's four macros along the south edge, the acquisition macro at the north-east corner](doc/pictures/placed.png)

Placed layout (run 03): history banks in two columns at the west with their bus channels, front-end macros along the south edge, the acquisition macro at the north-east corner, Metal5 and TopMetal1 straps.

## Targets and results

Figures come from commit 59b8271 unless a row says otherwise: the bench
figures from the sign-off command's bench run (`signoff run --only
lock,design,bench,mutants`), the layout figures from run 03 in `runs/`.
Nothing is signed off yet.

| target | requirement | measured | source |
|---|---|---|---|
| live latency | at most 1,536 cycles | 620 cycles | bench `workload`, `live_latency_cycles` |
| latency spread per channel | 0 | 0 | bench `workload`, `live_latency_spread_cycles` |
| canceller pass | 600 cycles with three lanes, 1,150 with two | 783 cycles in the storm, 979 for a 56-symbol span, with two lanes | bench `workload`, `pass_cycles`; lane unit bench |
| bank read, subtract and clamp, write-back | two cycles | two cycles; A_DOUT to A_DIN +0.077 to +0.153 ns placed | run 03 |
| setup, slow corner, 5% OCV, 250 ps | slack >= 0 | +0.013 ns after placement (ideal clocks) | run 03 |
| hold, slow and fast | slack >= 0 | not measured yet (no clock tree) | |
| static IR drop at 1.25 x storm power | within 2% per rail | not measured yet | |
| current density in straps and vias | under 70% of the DC limit | not measured yet | |
| outline | 1.6:1 at 53% | 1.600:1, 49.8% placed before tree and repair | run 03, floorplan check |
| cells | about 33,000 (LANES 2 to 4) | 58,657 synthesized with LANES = 2 | run 01 |
| RTL coverage | 90% lines and branches | 98.8% lines, 96.4% branches | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | both bars passed, 8 survivors | `signoff run --only mutants` |

## Status

Closed: the specification and interface documents, the review table, the
protocol models, the reference model and its vectors, the whole RTL at full
size with two lanes, the self-checking bench (ten runs, 14 s in Verilator),
constraints for both modes, and the flow through detailed placement with
scan, within the placed timing target. CI runs the vector check, the
sign-off groups lock, design, bench and mutants, the flow through scan
stitching, the equivalence proof of that netlist against the RTL, the early
sign-off on the placed DEF and the floorplan check.

Open:

- Clock trees, routing, GDS, hand-off views and the whole sign-off run are
  under way and not in these figures.
- The specification's pass-length goal of 600 cycles is stated for three
  lanes; with the two lanes that the size rule picks, the pass takes up to
  979 cycles, inside the requirements' two-lane bound of 1,150 (listed in
  `signoff/pending`).
- The design is 58,657 cells against the plan's estimate of 33,000: the lanes
  (9,000 cells each, four 20 x 13 multipliers), the acquisition (8,600) and
  the history datapath are two to three times their planned sizes.
- The acquisition has no timing search (review case S3): a burst whose
  preamble does not start where the detector's window puts it is wiped with
  the wrong symbols. The bench's bursts are placed so that it does.
- The canceller's reference holds each symbol for four samples without the
  channel filter's shaping, which limits suppression to about 8 to 11 dB in
  the burst's own channel and 0.3 to 2 dB in its neighbours (reference
  model, cancel scenario).
- Eight mutants survive; they are being answered with better tests.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` calls it) |
| `make cases` | regenerates the bench vectors from the reference model |
| `make sim` | runs every bench run in the simulator |
| `make synth`, `make place` | synthesis, and the layout flow through detailed placement |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | rebuilds everything and runs the sign-off command and the own scripts |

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
- `runs/`: the record of layout and sign-off runs
