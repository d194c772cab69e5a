BRX control units
=================

Three units give software and test access to ``brx``. ``axi_regs`` is the
AXI4-Lite slave and its register file. It runs on ``axi_aclk`` and also holds
the clock-domain part of the core window (the counters), while the
coefficients are reached through a handshake with ``chan_pfb``. ``jtag_tap``
is the IEEE 1149.1 TAP on ``tck``. ``mbist`` is the March C- engine on
``clk``, which the TAP starts and reads. This document describes how the
units implement the BRX interface, sections "Registers", "Resets" and "JTAG
and memory BIST", and the BRX specification, section "Internal interfaces".
Cycles of the register file are ``axi_aclk`` cycles unless stated.

Register file
-------------

Domains
~~~~~~~

=================== ========== ================ ===================================
register            domain     cleared by       implementation
=================== ========== ================ ===================================
``ID``              none       none             constant
``CTRL``,           axi_aclk   ``axi_aresetn``  registers that drive the core
``DET_THR``,                                    directly, since the two clocks are
``NOISE_INIT``,                                 timed together
``PRE_*``
``STATUS`` bit 0    axi_aclk   ``axi_aresetn``  set in every cycle in which the
                               (to 1)           core is seen in reset
``STATUS`` bit 1    axi_aclk   none             the synchronized core state
counters            clk        core reset       16 bits, stop at 0xFFFF
``FRAME``           clk        core reset       ``hist_frame`` of ``live_out``
``COEF[k]``         clk        lost             coefficient macro, reached by the
                                                handshake below
=================== ========== ================ ===================================

The core reset is ``core_rst_n`` of ``brx``, which is low while ``rst_n``
(after its synchronizer) or the BIST hold is asserted. Reads of the counters
and of ``FRAME`` sample their ``clk`` registers at an ``axi_aclk`` edge
without a synchronizer.

Reset timing
~~~~~~~~~~~~

A reset that asserts asynchronously clears its registers at any point of a
cycle. A register of another reset domain that samples them could then take
a mix of old and new values. Every register whose output reaches logic of
another reset domain therefore takes its reset synchronously, from a
``reset_edge`` register that samples the reset's synchronized level. The
change then reaches the other domain as an ordinary timed transfer, because
``axi_aclk`` and ``clk`` are timed together.

======================================= ========================= ==========================
registers                               reset                     takes effect at
======================================= ========================= ==========================
sequencer, read data, ``CTRL`` to       ``axi_aresetn``,          the second ``axi_aclk``
``PRE_*``, ``STATUS`` bit 0             ``u_axi_rst_edge``        edge after it asserts
ready and valid outputs                 ``axi_aresetn``, gated    at once
                                        with its synchronized
                                        level
``coef_req``, ``coef_we``               core reset,               the second ``axi_aclk``
                                        ``u_core_rst_sync`` and   edge after it begins
                                        ``u_core_rst_edge``
counters, ``hist_frame``,               core reset,               the second ``clk`` edge
``coef_ack``, ``coef_rdata``            ``u_core_rst_edge`` of    after it begins
                                        ``brx``
rest of the core                        core reset                at once
======================================= ========================= ==========================

Each of these resets also ends one edge later than the synchronized level
that it samples. The AXI slave therefore leaves reset at the third rising
edge of ``axi_aclk`` after ``axi_aresetn`` rises.

Access sequence
~~~~~~~~~~~~~~~

The slave takes one access at a time. Its ready outputs come from registers.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are each high for
exactly one cycle, the cycle after the slave, while idle and with
``coef_req`` and ``coef_ack`` low, saw the matching valid. A write takes its address and its data in either order. A read is
taken only while no write address or data is held and ``s_axi_awvalid`` and
``s_axi_wvalid`` are low, so a write waiting beside a read goes first.

In the table, h is the cycle of the last handshake of the request (the read
address, or the later of the write address and data).

=============================================== =========== ====================
access                                          decoded in  response valid in
=============================================== =========== ====================
register in the AXI domain, unlisted offset     h + 1       h + 2
refused core-window access                      h + 1       h + 2, SLVERR
coefficient write without bytes 0 and 1         h + 1       h + 2, SLVERR
counter or ``FRAME``                            h + 1       h + 5
coefficient                                     h + 1       u + 4
=============================================== =========== ====================

u is the cycle in which the slave first sees ``coef_ack`` high. The slave
takes no new access while the previous coefficient handshake is still ending,
so a coefficient access never waits after its handshake (see "Coefficient
handshake").

The registers in the AXI domain honour ``s_axi_wstrb`` byte by byte. A
coefficient write needs bytes 0 and 1. Writes to ``ID`` have no effect and
answer OKAY. Writes to the counters and ``FRAME`` have no effect and answer
OKAY unless the core is in reset. A
coefficient read returns the coefficient in bits 15:0 and zero in bits 31:16.
Every access answered with SLVERR returns zero read data.

Core state in the AXI domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset reaches the AXI domain through a ``reset_sync`` on
``axi_aclk``, which holds even a reset of one ``clk`` cycle for two AXI
edges, and then through one register and a ``sync2`` without a reset, which follows the
core through an AXI reset.
The result is a level that is safe to sample and that is 1 while the core is
up. ``STATUS`` bit 1 reads its inverse. A core-window access is accepted
exactly when that level is 1 in its decode cycle.

========================================= ========================================
event                                     delay until the window follows
========================================= ========================================
core reset begins                         at most 3 AXI edges (1.4 to 2 cycles
                                          in simulation)
``core_rst_n`` rises                      5 AXI edges
``rst_n`` rises                           2 ``clk`` edges, then as above
``axi_aresetn`` ends                      none: the level has settled before the
                                          first access reaches decode
========================================= ========================================

Because a core reset shows on that level only some edges after it begins, a
core-window answer waits three cycles after its data is taken (the counter
value at decode, or ``coef_ack``). If the core is seen in reset in any of
these cycles, the access ends with SLVERR. This gives the following rules.

- An access decoded while the core is seen in reset ends with SLVERR and no
  effect.
- A coefficient access waiting for ``coef_ack`` ends with SLVERR in the
  cycle after the core is seen in reset.
- Any core-window access whose answer is not yet sent when the core reset
  begins ends with SLVERR. A coefficient write that ends so may or may not
  have been performed. A core reset that begins less than two AXI cycles
  before the answer is raised may leave it OKAY; a read then returns the
  value read before the reset.

Coefficient handshake
~~~~~~~~~~~~~~~~~~~~~

===== ======== ================================================================
phase side     event
===== ======== ================================================================
1     AXI      ``coef_req`` rises one edge after decode, with ``coef_we``,
               ``coef_addr`` and ``coef_wdata`` stable until phase 3
2     core     ``chan_pfb`` performs the access in a free slot and raises
               ``coef_ack`` with ``coef_rdata``
3     AXI      ``coef_req`` falls at the first AXI edge that sees ``coef_ack``,
               which also takes the read data
4     core     ``coef_ack`` falls
===== ======== ================================================================

Because the slave takes an access only while ``coef_req`` and ``coef_ack``
are low, every request finds both low. The request is cleared by the core
reset and never by ``axi_aresetn``. An AXI reset therefore leaves a request
under way to finish in the core, so a coefficient write is performed whole.
Its answer is lost with the rest of the access. No request is made at the
edge at which ``u_axi_rst_edge`` first holds the AXI reset. A write whose
handshake was followed by an ``axi_aclk`` edge before ``axi_aresetn``
asserted has made its request by then, and one whose handshake the reset
follows before the next edge makes none. A core reset clears ``coef_req`` at
the second AXI edge after it begins and holds it low until three AXI edges
after the core reset ends. ``chan_pfb`` is in reset meanwhile, so it never
sees a request from before its reset. The AXI side ignores ``coef_ack``
while the core is seen in reset.

The configuration outputs (``det_en`` to ``pre_len``) take their reset values
at the second ``axi_aclk`` edge after ``axi_aresetn`` is asserted, and the
core goes on with them.

Status and counters
~~~~~~~~~~~~~~~~~~~

``coef_lost`` is set in every cycle in which the core is seen in reset. A
write of 1 to bit 0 clears it only when the core is up, because the set wins.
The four counters count the pulses of ``acq_drop_inc``, ``dec_late_inc``,
``dec_bad_inc`` and ``rpl_abort_inc`` and stop at 0xFFFF.

JTAG TAP
--------

The TAP controller is the standard one with 16 states. It enters
Test-Logic-Reset asynchronously when ``trst_n`` is asserted (through its
``reset_sync``) and after five ``tck`` cycles with ``tms`` high. The
instruction register captures 0b0101 and holds ``IDCODE`` after
Test-Logic-Reset.

=========== ======= ======= ================================= =================
instruction code    DR bits captured                          updated
=========== ======= ======= ================================= =================
IDCODE      0b0001  32      0x0B5A_C001
MBIST_CTRL  0b1000  1       ``run`` as last updated           ``run``
MBIST_STAT  0b1001  16      the synchronized ``bist_status``
BYPASS      0b1111  1       0
            and
            others
=========== ======= ======= ================================= =================

The data registers share one 32-bit shift register. ``tdi`` enters at the
bit that the instruction's length gives, and bit 0 leaves on ``tdo``.
Instructions and ``run`` are updated at the rising edge of ``tck`` that
leaves Update-IR or Update-DR.

``run`` is cleared by ``trst_n`` alone. Test-Logic-Reset reached through
``tms`` leaves it, so a run under way goes on.

``tdo`` comes from a register on the falling edge of ``tck``. It drives bit 0
of the selected shift register in Shift-IR and Shift-DR and 0 in every other
state, since the block has no three-state output. For the constraints, the
path to ``tdo`` is launched by the falling edge, so of the 40 ns period 20 ns
minus the 16 ns port budget (4 ns) remain for the clock tree, the register
and the output. For scan, this register must be the last of the ``tck``
chain.

Every bit of ``bist_status`` passes through its own ``sync2`` on ``tck``, so
a capture shows a change two ``tck`` edges after it. Software reads
``MBIST_STAT`` until ``busy`` is 0 and then takes ``done`` and ``fail`` from
the same capture (see "Status" below).

Memory BIST
-----------

Sequence
~~~~~~~~

``bist_run`` reaches ``clk`` through a ``sync2``. A run starts when the
synchronized ``run`` rises. After a reset of the engine, ``run`` must first
be seen low, so a ``run`` left at 1 across ``rst_n`` does not start a run.

In the table, cycles are ``clk`` cycles, counted from the edge that raises
``core_hold``. That edge comes at most three cycles after ``bist_run``
changes.

========= ====================== =========== ========= =========================
step      cycles                 core_hold   bist_en   macro accesses
========= ====================== =========== ========= =========================
drain     2, longer while any    1           0         none
          ``fn_men`` is high
entry     1                      1           1         none
March C-  5,120                  1           1         one per cycle
exit      1                      1           1         none (last compare)
release   1                      1           0         none
finish    16                     0           0         none
========= ====================== =========== ========= =========================

The drain ends after two consecutive cycles in which every ``fn_men`` bit is
low, so every functional enable has been low for a whole cycle before
``bist_en`` rises. Every BIST enable is low in the cycle before and the cycle
after each change of ``bist_en``. The core is held for 5,125 cycles of a full
run, and ``done`` and ``fail`` are set at the edge that releases it, at most
5,128 cycles after ``bist_run`` changes. The core then restarts as after
``rst_n``.

While ``test_mode`` is high, ``core_hold`` is low.

March C-
~~~~~~~~

All 13 macros are tested at once. The engine sweeps addresses 0 to 511, and
macro i has ``bist_men`` high only at addresses below its depth, so a down
element reaches the smaller macros at the end of its sweep.

======= ===== ============== ================== ======
element order operations     data               cycles
======= ===== ============== ================== ======
M0      up    w0             all zero           512
M1      up    r0, w1         zero, then one     1,024
M2      up    r1, w0         one, then zero     1,024
M3      down  r0, w1         zero, then one     1,024
M4      down  r1, w0         one, then zero     1,024
M5      up    r0             all zero           512
======= ===== ============== ================== ======

A read and the write that follows it use the same address in consecutive
cycles. ``bist_data`` is the value written, which the wrapper copies to every
bit.

A read presented in cycle k is sampled by the macro at the end of k. In cycle
k + 1 ``bist_cmp`` is high with ``bist_expect``, and each wrapper registers
its ``bist_miss`` at the end of k + 1. The engine adds ``bist_miss`` to the
fail bit of every macro that was read in cycle k at the end of k + 2.

======= ===================== ======== ====== ========
index   use                   words    width  fail bit
======= ===================== ======== ====== ========
0       delay line            256      32     3
1       coefficients          256      16     4
2       FFT buffer            64       64     5
3       detector state        64       64     6
4       acquisition           256      48     7
5 to 12 history banks 0 to 7  512      64     8 to 15
======= ===================== ======== ====== ========

Status
~~~~~~

==== ========== ==============================================================
bit  name       meaning
==== ========== ==============================================================
0    busy       from the start of a run to 16 cycles after the core is released
1    done       the last run ended normally
2    fail       the last run ended normally and a read differed
15:3 macro fail a read of that macro differed in the last run
==== ========== ==============================================================

A start clears ``done``, ``fail`` and the macro fail bits. ``busy`` falls 16
cycles after ``done`` and ``fail`` are set, which is longer than a ``tck``
period plus the skew of two synchronizers, so a capture that shows ``busy``
low shows the final ``done`` and ``fail``.

Stops and resets
~~~~~~~~~~~~~~~~

``run`` falling during a run stops it. In the drain step the core is released
and ``busy`` falls at the next edge. Later, the accesses stop at the next edge, and exit,
release and finish follow as after a full run, but ``done`` and ``fail`` stay
0. The macro fail bits keep what the run found. ``trst_n`` clears ``run``, so
it stops a run the same way. ``rst_n`` resets the engine with the core:
``bist_en``, ``core_hold`` and the status fall at once, and a new run needs
``run`` written to 0 and then to 1.

Checks
------

Assertions in the RTL, which never fire in a correct run, check the rules
above.

================ ==============================================================
unit             rule
================ ==============================================================
``axi_regs``     a write and a read are never answered together
``axi_regs``     no read is taken while a write address or data is held
``axi_regs``     ``coef_ack`` is never high without ``coef_req`` while an access
                 waits for it and the core is up
``mbist``        no functional macro enable while ``bist_en`` is high
``mbist``        no BIST macro enable while ``bist_en`` is low, nor in the entry,
                 exit and release steps
``mbist``        ``bist_en`` is high only while ``core_hold`` is high
================ ==============================================================

The ``mbist`` checks are off while ``test_mode`` is high.
