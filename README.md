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

The RTL is frozen again (see the specification, "RTL freeze"), after the
acquisition's timing search, the shaped canceller reference and the rules
for a coefficient write cut by the AXI reset and for the pass bound. The
table above is from the layout before those changes; the re-frozen design's
layout (run 13) routed without overflow or violations at 53.10% utilization,
and its whole sign-off is the next run.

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
