Power recovery of the derivative: attempts
==========================================

Each attempt was built in the work tree in a folder of its own (``make
LEVEL=brx_l3 BUILD=... FLOW_SETTINGS=... SIGNOFF_CONFIG=... layout``, four
threads, with a copy of ``signoff/brx_l3.toml`` whose files point into that
folder), and judged by ``signoff run ... --only power -j 4`` on its final
layout, on the locked storm. The figures are the sign-off's. Setup figures
marked "flow" are the last layout stage's own (on the sign-off's
parasitics); "sign-off" marks ``--only slack,clocks,electrical`` runs.

======= ================================================ ========= ===================================
attempt what changed                                     power, mW timing
======= ================================================ ========= ===================================
base    release 1.2.1's layout rebuilt (run 50)          72.76     met (run 46)
A       clock tree: slew aim 120 ps at the slow corner,  71.34     sign-off: setup +0.087 ns, hold
        no ``buf_16`` below the root (``cts_max_slew``,            +0.095 ns; slack, clocks and
        ``cts_buffers``)                                           electrical pass
B       A, with synthesis turning enables into clock     -         global route stopped on two
        gates under a weight on power                              congested regions; not judged
R       clock gates at the loads of free-clock           68.42     flow: setup -0.102 ns on a bank's
        registers in the RTL (commit 1d2441e)                      read data
RA      R with the tree of A at a slew aim of 150 ps     65.50     sign-off: setup -0.054 ns (bank 3's
                                                                   read, subtract and write-back),
                                                                   bank 6's ``A_DOUT[19]`` at 81 fF
                                                                   (limit 64); slack and electrical
                                                                   fail
F       R with more gates in the acquisition (fetch,     -         flow: setup -0.238 ns, bank 7's
        drop start, timing search) and the tree of A               ``A_DOUT`` to the slice's read
                                                                   register
======= ================================================ ========= ===================================

Power by unit, in mW:

========================== ======= ======= ======= =======
unit                       base    A       R       RA
========================== ======= ======= ======= =======
history slices and banks   17.11   17.09   17.01   16.95
clock tree                 11.22   9.49    10.30   7.38
lane 0                     6.63    6.62    6.33    6.31
lane 2                     6.51    6.42    6.41    6.39
lane 1                     6.23    6.22    6.01    5.98
repair and port buffers    5.79    5.95    6.33    6.58
front end                  5.43    5.41    3.72    3.71
other macros               4.68    4.68    4.67    4.67
acquisition                2.56    2.56    2.34    2.31
scheduler and replay       2.45    2.44    1.61    1.59
detector                   2.01    2.01    1.59    1.57
registers, BIST and TAP    1.46    1.47    1.15    1.14
other top-level cells      0.67    1.00    0.96    0.92
total                      72.76   71.34   68.42   65.50
========================== ======= ======= ======= =======

Attempt A: the clock tree
-------------------------

Run 50 found 5.4 mW of internal power in the tree's 1,610 buffers, with
``buf_8`` and ``buf_16`` at most levels for a slew aim of 84 ps at the
register pins, against a limit of 150 ps at typical. At an aim of 120 ps
and without ``buf_16`` below the root the tree has 1,626 buffers, skew
346 ps (limit 300 ps on the tree's own estimate, passed by the sign-off's
clock check), the largest slew at a register 121.8 ps at the slow corner,
and draws 9.49 mW: 1.73 mW less, of which 1.41 mW is kept after the repair
buffers (+0.16 mW) and the fill of the changed rows. Release 1.3 takes it.
At 150 ps (attempt RA) the tree draws 7.38 mW, but its skew of 481 ps
costs the banks' read paths their margin.

Attempt B: synthesis's clock gating
-----------------------------------

Synthesis's own clock gating, tried on the derivative's RTL with the
register policy of the flow, takes 79 of the 1,815 enable bits of the
free-clock registers (17 gates), or 200 bits (10 gates) under a weight on
power; it leaves the rest with their multiplexers, the most behind
asynchronous resets. With the weight the logic changed enough that global
routing stopped on two congested regions. It was not taken further.

Attempts R, RA and F: clock gates in the RTL
--------------------------------------------

Run 50's first cause, 13.5 mW of internal power in the 2,859 registers of
the free clock, 1,920 of them idle. ``brx`` sets ``GATE_FREE`` from ``LANES
> 2`` and the units clock their wide registers through ``cgate`` with the
enable of their loads: the scheduler's staged decision (169 bits) and its
order table (24), the detector's frame attributes, sample and block
registers, the acquisition's search queue and finish order, the filter's
operands, products, sums and branch result, the FFT's read data, output,
twiddles, products, t and results, the live output's data, and the four
event counters. Checks, each run on the RTL of attempt R:

- release 1.0's synthesized netlist is byte for byte release 1.0's (sha256
  3848ffe7...), so ``GATE_FREE`` off leaves it as released;
- the derivative's synthesized netlist is proved equal to release 1.2.1's
  RTL by the equivalence checker (EQUIVALENT, exit 0, registers free, the
  clock gates proved as enables);
- the eleven bench runs pass at three lanes, and the workload run passes on
  the final netlist inside the sign-off's power run.

Two gates failed the bench and were left out: one on the AXI domain's
configuration registers (the ``axi`` run read zero from them, 5 errors)
and one on the sample port's input register (every run failed; the bench
drives ``rx_valid`` at the clock edge). Attempt F added the acquisition's
fetch fields, drop start and timing search (proved equal and passing the
bench). A further set (the detector's squares and scaled floor, the
acquisition's best candidate and slot fields, and the lanes' energy
operands held at zero outside their loads) passes the bench, but its
equivalence with release 1.2.1's RTL is not proved: the checker ended
INCONCLUSIVE (exit 2), since the detector's squares no longer pair with the
old registers. It was not laid out.

The gates saved what run 50 foretold: the front end 1.71 mW, the scheduler
0.84 mW, the detector 0.42 mW, the counters 0.31 mW, the acquisition
0.22 mW, the lanes 0.1 to 0.3 mW, the clock tree 0.92 mW, while the repair
buffers grew by 0.54 mW. None of the three layouts met setup: the banks'
read data (``A_DOUT`` to ``A_DIN``, to the slice's read register and to the
BIST compare), whose macro read takes 6.76 ns of the 8.33 ns period, closed
in release 1.2.1 by 0.09 ns and misses by 0.05 to 0.24 ns in each new
placement, where the placer pulls the read register and the readers
farther from the macro; in RA also bank 6's read pin drives 81 fF. These
attempts are therefore not released. Their RTL is on the branch
``power-gates-more`` and in ``runs/patches/power-gates-more.patch``
(generated by ``git diff``).

What limits the figure
----------------------

The released layout is attempt A, 71.34 mW. The best figure, 65.50 mW
(RA), misses the budget of 65.4 mW by 0.10 mW and setup by 0.054 ns. What
holds both back is the banks' read path: until its placement keeps the read
register and the readers beside the macro by construction, a change that
moves the placement can break it. The goal stays in ``signoff/pending``.

Not covered
-----------

Power of the attempts is without glitches, as the sign-off's is. Attempts
R and F were not run through the sign-off's slack check; their figures are
the flow's on the sign-off's parasitics. No attempt was routed again with
other settings: each failing path was read, and the common cause is the one
above.
