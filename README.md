# BRX burst receiver

BRX is the 32-channel burst receiver with interference cancellation of a
store-and-forward satellite SoC. It splits the downconverter's 3.75 Msps
complex input into 32 channels with a 2x-oversampled polyphase filter bank,
detects and acquires BPSK and QPSK bursts, streams the channels east to the
demodulator, and, when the demodulator returns a burst's decisions, subtracts
that burst's leakage from the stored histories of its channel and both
neighbours and replays the cleaned histories. It is one flat block, `brx`, in
IHP SG13G2 at 120 MHz, with 13 SRAM macros.

![Routed layout of brx: the history field's eight banks in two columns at the west with the two bus channels, the front end's four macros along the south edge, the acquisition macro at the north-east corner](doc/pictures/routed.png)

## Targets and results

Layout and sign-off figures come from runs 07 to 09 in `runs/`: the
layout of commit 0f30498, signed off with the bench of commit 195871f (the
frozen RTL of dc23837 differs from that layout's only in one assertion).
The bench figures are the sign-off command's. The design is **not signed
off**: the recorded whole run (run 09) ends `SIGNOFF OPEN`, 29 checks
passed, with one goal open, listed below and in `signoff/pending`.

| target | requirement | measured | source |
|---|---|---|---|
| setup, slow 1.08 V 125 C, 5% OCV, 250 ps | slack >= 0, every mode | +0.004 ns | run 08 |
| hold, slow and fast | slack >= 0, every mode | +0.046 ns | run 08 |
| live latency | at most 1,536 cycles, identical for every sample | 620 cycles, spread 0 | bench `workload` |
| bank read, subtract and clamp, write-back | two cycles | two cycles; A_DOUT to A_DIN +0.026 to +0.192 ns (flow) | runs 07, 08 |
| canceller pass | 600 cycles with three lanes, 1,150 with two | 783 in the storm, 979 for a 56-symbol span, with two lanes; the sign-off goal of 600 is open | bench `workload` |
| static IR drop at 1.25 x storm power | within 2% per rail | 0.62% VDD, 0.66% VSS | run 08, own drop script |
| current density in straps and vias | under 70% of the DC limit | at most 47.7% VDD, 57.0% VSS | run 08, own drop script |
| power over the storm window | | 49.7 mW | run 08 |
| outline | 1.6:1 at 53% | 1.600:1, 51.0% (die 2,812 x 1,758 um) | run 08, outline script |
| cells | about 33,000, LANES 2 to 4 | 58,295 synthesized with LANES = 2 | runs 01, 07 |
| DRC, LVS, routing, antennas | clean | clean (DRC without the kit's extra rules) | run 08 |
| BIST on the final netlist | passes, catches a stuck bit | passes; the planted stuck bit fails it | run 08 (gatesim, faults) |
| scan | eight chains flush | all eight flush on the final netlist | run 08, scan flush script |
| RTL coverage | 90% lines and branches | 98.9% lines, 98.3% branches | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | `signoff run --only mutants` |

## Status

The RTL is frozen. Closed: the specification, interface and review
documents; the protocol models; the reference model and its vectors; the
RTL at full size with two lanes; the self-checking bench (ten runs, 16 s in
Verilator); constraints for both modes; the flow from synthesis through
clock trees, routing, ECO and GDS, and the hand-off views (LEF, netlist,
SDC by mode, Liberty and SPEF at three corners), which `make views` rebuilt
from a clean clone of commit 1e9e9b6 in 6 minutes with the same timing as
run 07; a whole sign-off in
both modes at every corner; and the own scripts for drop, current density,
scan, reset, clocks and outline. CI runs the vector check, the sign-off
groups lock, design, bench, mutants and coverage, the flow through scan
stitching, the equivalence proof of that netlist, the early sign-off of the
placed DEF and the floorplan check.

Open:

- The sign-off goal `bench_pass_cycles` of 600 cycles is the requirements'
  three-lane bound. The size rule sets two lanes, for which the requirements
  allow 1,150 cycles; the longest pass is 979. Listed in `signoff/pending`.
- The design is 58,295 cells against the plan's estimate of 33,000: the two
  lanes (9,000 cells each, four 20 x 13 multipliers), the acquisition (8,600)
  and the history datapath are two to three times their planned sizes.
- The acquisition has no timing search (review case S3): a burst whose
  preamble does not start where the detector's window puts it is wiped with
  the wrong symbols. The bench's bursts are placed so that it does.
- The canceller's reference holds each symbol for four samples without the
  channel filter's shaping, which limits suppression to about 8 to 11 dB in
  the burst's own channel and 0.3 to 2 dB in its neighbours (reference
  model, cancel scenario).
- Six mutants survive: four change nothing at the ports, one needs a tighter
  pass bound than the interface states, and one needs the interface to
  settle a coefficient write cut by the AXI reset.
- Not run: the kit's extra DRC rules and density rules, and the clock report
  script on the signed-off parasitics. Utilization is 51.0% against the
  planned 53%, since the outline was sized with a growth estimate.
- The stuck-bit fault is planted in the RTL wrapper, so it is caught by the
  mbist run on the RTL; on the final netlist the mbist run is the gate
  simulation's, without a planted fault.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` calls it) |
| `make cases` | regenerates the bench vectors from the reference model |
| `make sim` | runs every bench run in the simulator |
| `make synth`, `make place`, `make layout` | synthesis; the layout flow through detailed placement; through ECO and GDS |
| `make views` | the hand-off views: LEF, netlist, SDC by mode, Liberty and SPEF by corner |
| `make own-checks` | the own scripts on the last sign-off run (drop and density maps, tap currents, scan, reset, clocks, outline) |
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
