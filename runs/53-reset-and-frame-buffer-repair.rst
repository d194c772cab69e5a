Reset and frame-buffer repair of both levels
=============================================

Four faults of the RTL that both levels share were repaired (commits eabe040
and 2d3c87f), and both levels were laid out again from synthesis in the work
tree, at the flow's pinned thread counts. The layouts of release 1.0 and of
release 1.3's derivative are replaced.

Faults and repairs
------------------

Late frame end. When frame n + 1 ended d cycles late with d of the form
4m + 3 (3 to 99), one of its filter writes at ages 517 + d + 8i of frame n
fell on an output read of frame n at age 492 + 4k, and ``chan_fft`` skipped
the read. The read now keeps the frame buffer port and the filter write
follows in the next cycle from a hold register. Output reads never move, so
the live latency stays 620 cycles with spread 0.

Reset assertion across domains. ``axi_aresetn`` cleared the configuration
and the slave's access state at any point of a cycle, while core registers
that this reset does not clear sampled them, and the core reset cleared
``coef_ack``, ``coef_rdata``, the counters and ``hist_frame`` under the
slave's sampling edge. Every register whose output reaches another reset
domain now takes its reset synchronously from a ``reset_edge`` register that
samples the synchronized reset. The AXI ready and valid outputs are gated
with the synchronized AXI reset, so they still fall at once.

Coefficient write lost at a second AXI reset. An access that arrived while
the previous request was still ending waited in decode and was lost with
the access state. The slave now takes a new access only while ``coef_req``
and ``coef_ack`` are low, and makes the request one edge after decode, but
not at the edge at which the AXI reset is first held.

Tests
-----

Each test was run on the RTL of commit 6d1c891 and on the repaired RTL, at
two and three lanes.

============================== ========================================= ============
check                          before the repair                         after
============================== ========================================= ============
bench ``late_frames``          BENCH FAIL, 256 errors: samples lost for  BENCH PASS
(delays 1 to 112 cycles)       the 23 delays 3, 7 ... 91
bench ``resets`` (26 cut       BENCH FAIL, 26 errors: COEF[222] reads    BENCH PASS
coefficient writes at its end) 0x0059, B = 0x7EC0 not performed
``make reset-crossings``       FAIL, 70 listed (28 behind ``rst_n``, 42  PASS, 0 listed
                               behind ``axi_aresetn``)
``make l3-reset-crossings``    FAIL                                      PASS, 0 listed
============================== ========================================= ============

Lines of the first failure on the old RTL::

    ERROR 90844.8 ns cycle 10901: live frame 9 channel 9 missing: live_valid low in cycle 10901, 532 cycles after the frame's last input
    ERROR 97428.6 ns cycle 11691: history of channel 9 frame 9 replayed as i 0000 q 0000 after a pass from frame 5, live sample i fff9 q 0017
    ERROR 109880.6 ns cycle 13185: coefficient 222 reads 0059, old 0059, written 7ec0 by B, taken 10 clk cycles after a reset of 1 AXI cycles cut A and cut 3 clk cycles after its handshake

The two reset faults cannot show in zero-delay simulation, so their repair
was checked by structure. ``scripts/reset_crossings.py`` reads the RTL with
Yosys, flattens it at the level's lane count, and lists every register that
an asynchronously asserted reset clears and whose output reaches the data,
enable or synchronous reset input of a register that this reset does not
clear (rule and domain table in its report). On the old RTL it lists,
behind ``rst_n``, ``coef_ack``, ``coef_rdata``, the counters,
``hist_frame`` and ``coef_req`` into the slave's state, read data and
configuration registers, and behind ``axi_aresetn`` the configuration
registers into ``acq``, ``det`` and ``canc_sched`` and the access state
into ``coef_req`` and ``coef_we``. On the repaired RTL it lists none; the
AXI reset has no asynchronous source left, 99 registers take an edge reset
from ``rst_n`` and 143 from ``axi_aresetn``. Its own cases
(``tests/cases/reset_crossings``) pass 7 of 7, and with two expectations
made wrong it reported 5 of 7.

The bench's existing runs pass on the repaired RTL at both lane counts. The
sign-off's bench, coverage, mutants, equivalence, rtl and structure checks
on ``brx`` (``--only``, own folder) passed, with one new surviving mutant
(``u_axi_regs.u_core_rst_edge`` held at 1, a core reset that no longer
clears a waiting coefficient request), which then got a case of its own in
the ``resets`` run. That run allowed at most twelve bench runs, so the cut
writes were moved from a run of their own into ``resets``.

Layouts
-------

At release 1.0's column gap of eight gcells the placement that the repair
gave left one gcell at the gap's mouth into channel A at 29 of 28 tracks
after the global route's repair (``global_route_congestion.rpt``, vertical,
(849.6, 1087.2) to (856.8, 1094.4), bank 4's slice nets and repair
buffers). A ninth gcell cleared it. The die is derived from the cell area,
so it does not change with the gap.

======================================= ================ ================
figure                                  ``brx``          ``brx_l3``
======================================= ================ ================
synthesized cells                       65,221 (64,825)  76,439 (75,629)
die, um                                 2,824.80 x       2,903.04 x
                                        1,765.26         1,814.40
die area, um2                           4,986,535        5,267,276
global route                            no congested     no congested
                                        gcell            gcell
flow's last setup, slow, ns             +0.053           +0.045
sign-off setup / hold, ns (``--only``)  +0.105 / +0.088  +0.104 / +0.092
sign-off electrical, crossings          pass             pass
======================================= ================ ================

Figures in parentheses are the releases before the repair. The derivative's
die is 2,724 um2 under its limit of 5,270,000 um2.

Not run here: the whole sign-off of either level, which follows in the
recorded run.

A weakness of the repair is listed: each ``reset_edge`` register samples an
asynchronously asserted reset in one flop without a second stage, with a
full clock cycle for a metastable output to settle before its loads use it.
The reset crossing check accepts a register that feeds exactly one register
of its own clock as a synchronizer stage, which can hide a crossing into
such a pipeline register; on the repaired RTL no such register is behind an
asynchronous source.
