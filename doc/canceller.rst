Canceller scheduling, history banks and replay
==============================================

Three kinds of unit serve the canceller lanes (Canceller lane). Eight
``hist_slice`` units, one at the pin edge of each history bank, arbitrate the
bank's single port and perform the read, subtract and clamp, and write-back of
a pass. ``canc_sched`` takes the decision packets, keeps the pending passes,
issues the strongest one that may run, hands its channels to the lanes and
passes the finished pass to ``replay``, which reads the three cleaned spans
and streams them east. The rules they follow are those of the History-bank
protocol and of the BRX interface, sections "Decisions", "Replay",
"Canceller timing" and "Request collisions".

History slice
-------------

A slice serves one request a cycle on its bank. Requests are held by the
requester until granted, and grants are given in the cycle of the request.

===== ============================ =========================================
order requester                    access
===== ============================ =========================================
1     live write                   masked write of one half, one cycle after
                                   ``hw_valid``
2     write-back                   masked write of the word read in the
                                   previous cycle
3     lane on this bank            read, or the read of a read-modify-write;
                                   a read-modify-write is refused while a
                                   live write reaches the macro in the next
                                   cycle
4     acquisition                  read
5     replay                       read
===== ============================ =========================================

A live write and a write-back never fall in the same cycle, because the
refusal in order 3 keeps them apart. Both are the "write" of the cycle, and
``mem_wen`` is that write's own register. ``mem_req`` is one-hot: bit 0 live
write, bit 1 lane (read, read of a read-modify-write or write-back), bit 2
acquisition, bit 3 replay. A read granted in cycle t is registered beside the
macro at the end of t + 1 into ``rd_data``, which is loaded only in the cycle
after a plain read.

Live writes
~~~~~~~~~~~

The slice writes a live sample one cycle after ``hw_valid``. That cycle lets
the sample be registered together with the saturation constants, so that the
write data of either kind of write comes from one register.

====== ===================================================================
cycle  event
====== ===================================================================
M - 3  ``hw_soon`` with this bank
M - 2  ``live_near`` set
M - 1  ``hw_valid``; ``live_next`` set, so a lane read-modify-write is
       refused; sample, address and half registered
M      live write at the macro; every other request waits
====== ===================================================================

Because of that cycle, ``hist_frame`` must change no earlier than the cycle of
the frame's last ``hw_valid``. A requester that sees the new frame number then
registers its request, so its read comes after the write.

Read-modify-write
~~~~~~~~~~~~~~~~~

====== ===================================================================
cycle  event
====== ===================================================================
t      lane request granted: the macro reads the word; the correction, the
       alternative word, address, half mask and write flag are registered
t + 1  write-back: the read data arrives late in the cycle and passes the
       subtract and clamp straight into the write data; ``ln_req`` is low
       and the lane holds ``ln_addr``, ``ln_corr`` and ``ln_mask``
====== ===================================================================

The registers loaded in the cycle before a write are clocked through one gate
that opens in the ``hw_valid`` cycle of the bank and in every cycle after one
in which a lane on this bank had ``ln_rmw`` high.

============== ==== ================================= ==============================
register       bits live write                        write-back
============== ==== ================================= ==============================
correction     64   (not used)                         ``ln_corr``
alternative    64   ``hw_data`` in both halves         per part, 0x7FFF for a
                                                       negative correction, else
                                                       0x8000
write address  9    ``hw_addr``                        ``ln_addr``
write halves   2    the half ``hw_half`` names         ``ln_mask``
============== ==== ================================= ==============================

Subtract and clamp
~~~~~~~~~~~~~~~~~~

Each 16-bit part x of the read word loses its correction c as x + ~c + 1.
Generate and transmit (x AND ~c, x OR ~c) take one gate from the read data,
the carry into bit 0 is folded into the generate of bit 0, and four levels of
a Kogge-Stone prefix give every carry. A difference of two 16-bit numbers
overflows only when their signs differ, and then in the direction of the
correction's sign, so with p15 = x15 XOR ~c15 and C15 the carry into bit 15

    overflow = NOT p15 AND (C15 = c15)

and the clamp value is the alternative word, known a cycle early. The write
data is a single select per bit after the carry:

    A_DIN = (live write OR overflow) ? alternative : x + ~c + 1

No mask, reset or other logic lies between ``A_DOUT`` and ``A_DIN``; the
halves outside the span are kept by ``A_BM``.

Timing budget
~~~~~~~~~~~~~

The read-modify-write is the design's hardest path and cannot be pipelined,
because the pass bound fixes the turnaround (design review, R10). Figures are
at the slow corner (1.08 V, 125 C) with the slice synthesized alone beside its
macro, ideal clocks and wires estimated by fan-out.

================================================ ================
item                                             value
================================================ ================
clock period                                     8.333 ns
setup uncertainty                                0.25 ns
``A_DOUT`` delay, 13 to 19 fF, 5% derate         6.77 to 6.79 ns
``A_DIN`` setup credit at the slews seen         0.73 to 0.78 ns
cell delay left from ``A_DOUT`` to ``A_DIN``     2.03 to 2.09 ns
================================================ ================

=============================================== ======= ========= ===========
synthesis target                                cells   logic     slack
=============================================== ======= ========= ===========
the clock as given                              1,323   2.18 ns   -0.14 ns
the clock with 0.2 ns of setup margin           1,365   1.91 ns   +0.17 ns
=============================================== ======= ========= ===========

At the clock as given, synthesis stops where its own estimate of the layout
meets the clock (by 0.02 ns), which leaves the path 0.14 ns short by the
fan-out estimate. The block's synthesis must therefore keep a margin of about
0.2 ns on this path, and no buffer may be placed between the select and
``A_DIN``. Hold padding belongs on the early inputs of the select, never on
the read data.

Clock gates
~~~~~~~~~~~

========== ====================================== ==== =======================
group      registers                              bits clocked
========== ====================================== ==== =======================
load       correction, alternative, address,      139  ``hw_valid`` cycle, and
           halves                                      while a lane subtracts
                                                       on the bank
read       ``rd_data``                            64   the cycle after a plain
                                                       read
========== ====================================== ==== =======================

Rules checked
~~~~~~~~~~~~~

Assertions in the slice report: more than one lane requesting the bank; a
``hw_valid`` without its ``hw_soon``, or the reverse; a write-back meeting a
live write; a read-modify-write granted while the load gate is closed; a
write-back whose lane no longer shows the same address and mask with its
request low; and a write-back outside the running pass. The last is taken
half by half from the word address: the channel 8 (address div 128) + bank
must be one of c - 1, c and c + 1, and the frame index
2 (address mod 128) + half must satisfy (index - s) mod 256 < 4L.

Scheduler
---------

Decision port
~~~~~~~~~~~~~

The port counts the beats of a packet and knows, from the length in the first
beat, which beat must be the last (beat 1 + ceil(L / 16), counted from 0).

``dec_ready`` is low while the core is in reset and in the first cycle after
the core reset ends, and otherwise high whenever ``canc_en`` is 0, a table
entry is free, or the next beat is not the one that the length makes the last.
A first beat is taken even when the pass table is full, except in the place of
the expected last beat of a packet under way, where it waits for a free entry
like that last beat.

============================================ ===================================
packet                                       outcome
============================================ ===================================
well formed, f - s <= 250                    taken into the table
well formed, f - s > 250                     discarded, counted in DEC_LATE
length 0 or above 56                         discarded at its end, DEC_BAD
``dec_last`` before the expected beat        discarded, DEC_BAD
expected last beat without ``dec_last``      discarded at the next ``dec_last``
                                             or first beat, DEC_BAD
cut by a first beat                          discarded, DEC_BAD; the first beat
                                             opens the next packet
beat without bit 32 outside a packet         ignored, not counted
any packet while ``canc_en`` is 0            discarded, not counted
============================================ ===================================

A first beat that carries ``dec_last`` inside a packet ends two packets at
once. The second count is given in the next cycle, since the counter takes one
pulse a cycle.

Pending table
~~~~~~~~~~~~~

The table has four entries, each clocked through its own gate when it is
loaded.

=========== ==== ==============================================
field       bits content
=========== ==== ==============================================
chan        5    channel c
start       16   first frame s
len         6    L
qpsk        1    mode
freq        13   frequency
amp         16   amplitude
sym         112  symbols
=========== ==== ==============================================

Beside the entries the table keeps, for every pair, which of the two is
stronger (larger amplitude, or of equal ones the one received first) and
whether their channel triples overlap (circular distance of the channels at
most 2). Both are written when an entry is loaded and hold while it is
pending. An entry is allocated in the cycle of the packet's last beat, loaded
in the next, and joins the issue rule one cycle later, when its age flags are
fresh. No pass is chosen in between, so for the issue rule the packet is
pending from the cycle after its last beat.

Issue rule
~~~~~~~~~~

A pending pass may be issued when

- no pass runs and at most one replay is outstanding (queued or under way);
- its span is complete, f - s >= 4L, and f - s <= 250;
- none of its channels is held by the outstanding replay;
- no other pending pass that is not past its deadline, overlaps it and is
  stronger.

Of the passes that may be issued the strongest is chosen. The choice is
registered, and the pass is issued in the next cycle unless it has passed its
deadline meanwhile. Ages are 16-bit differences f - s taken as signed, with f =
``hist_frame``. A pending pass past f - s = 250 is dropped and counted in
DEC_LATE. The table is scanned one entry a cycle for such passes, so a drop
comes at most four cycles after the frame changes.

Pass timing
~~~~~~~~~~~

============ ================================================================
cycle        event
============ ================================================================
t            pass chosen
t + 1        pass issued: entry released, ``pass_*`` registered, begin stamp
t + 2        ``pass_active`` high, ``lj_start`` to the first jobs
d            last ``lj_done`` of the pass
d + 1        end stamp; the pass joins the replay queue and ``pass_active``
             falls at the end of the cycle
============ ================================================================

================ ================================ =============================
lanes            jobs                             longest pass (cycles)
================ ================================ =============================
3                lane 0 c - 1, lane 1 c, lane 2   4W + 39, 491 for W = 113
                 c + 1, all at t + 2
2                lane 0 c at t + 2; lane 1 c - 1  8W + 77, 981 for W = 113
                 at t + 2, c + 1 in the cycle
                 after its first ``lj_done``
================ ================================ =============================

Both rows are the pass bound n (4W + 38) + 1 of the BRX interface, section
"Canceller timing", with n = 1 and n = 2. W = 2L + (s mod 2) is the number of
words of a span (113 at most), and a lane job takes 4W + 29 cycles and loses
at most 8 to live writes (Canceller lane, section "Cycle count"). The one
cycle between the two jobs of lane 1 and the two cycles from the begin stamp
to the first ``lj_start`` and from the last ``lj_done`` to the end stamp make
up the rest. ``lj_nb`` is 1 with ``lj_start`` for the jobs on c - 1 and
c + 1, and in the next cycle it is 1 for c + 1 and 0 for c - 1. Any other
lane count stops elaboration. The stamps come from a 16-bit count of cycles
since the core reset ended, and the pass length is end - begin.

Replay queue
~~~~~~~~~~~~

A finished pass waits in one register for the replay unit, which takes it with
``rs_start`` when no replay is outstanding there. The waiting pass and the one
in the replay unit hold their channels. The scheduler issues a pass only while
at most one replay is outstanding, so a finishing pass always finds the
register empty. A waiting pass whose f - s reaches 255 is dropped: its channels
are released and ``rs_drop`` asks the replay unit to count it in RPL_ABORT.

``rs_drop`` is a one-cycle pulse from ``canc_sched`` to ``replay`` beside the
signals of the BRX specification, section "Internal interfaces". It is needed
because the replay unit alone drives ``rpl_abort_inc``.

Deadlines
---------

Frame s is overwritten when frame s + 256 is written. ``hist_frame`` reaches
s + 255 when the last sample of frame s + 255 has been written, and the first
live write of frame s + 256 comes about 390 cycles later, since a frame's 32
live writes take 128 of its 512 cycles. A replay is therefore stopped when
f - s reaches 255: no read of it can meet an overwritten word.

A pass is issued only while f - s <= 250, a margin of six frames
(History-bank protocol, section "Deadlines"). Issued in the last cycle of
frame s + 250, it has 4 x 512 + 1 = 2,049 cycles until f - s = 255, and in
that time the pass and its replay must finish. The pass keeps the bound of
the BRX interface, section "Canceller timing". Its replay starts two cycles
after the end stamp and sends 3 x (1 + 113) = 342 beats, which take 349
cycles from ``rs_start`` to ``rs_done`` when the banks are free. The replay
reads at the lowest priority, however, and two things can delay it.

The first is the next pass. With one replay outstanding the scheduler may
issue a pass B on channels that share all three banks (c + 8, c + 16 or
c + 24). B's lanes read every second cycle while they estimate, which leaves
the replay half of a bank's cycles, and leave it none while they subtract.
With two lanes the worst case starts B's lanes about 20 cycles after the
replay starts. The replay then reads c - 1 beside B's estimate of c + 7,
waits out B's subtract on c + 8, and still has one or two words of c + 1 to
read when B's second job (c + 9) begins to subtract, so it ends only after
B's pass, about 1,000 cycles after it started. With three lanes B's jobs run
side by side and the replay takes at most about 690 cycles. No third pass
adds to this, because B's finished pass waits behind the replay and the
scheduler issues nothing while two replays are outstanding.

The second is an earlier replay. A may be issued while the replay of an
earlier pass on the same three banks is outstanding. A's own lanes then hold
that replay back in the same way, and A's replay starts only when it has
ended: up to 15 cycles after A's end stamp with two lanes, and up to about
200 with three, where A's pass is shorter.

These figures come from a count of the requests on the three banks, cycle by
cycle (live writes, lane reads and read-modify-writes, replay reads), over
every start of B from the first cycle it can be issued, and agree with a
simulation of the RTL with both lane counts. The table adds the worst of
each part, in cycles.

====== ====== =================== ======== ======== ======
lanes  pass   end stamp to        replay   sum      left
              ``rs_start``
====== ====== =================== ======== ======== ======
3      491    201                 691      1,383    666
2      981    15                  1,001    1,997    52
====== ====== =================== ======== ======== ======

The acquisition's reads take further cycles from the replay on the same
banks: the correlator's fetch, which goes first, about once in 72 cycles, and
the timing search one cycle each time the replay's request rises (Detector
and acquisition, section "History reads"). Over a replay of 1,000 cycles
that is about 17 cycles, so about 35 cycles are left with two lanes. That
margin rests on the pass bound of the interface. A pass that used the 1,150
cycles that the specification allows would overrun the deadline.

The scheduler and the replay unit register their age flags, so they see
``hist_frame`` one cycle late. That cycle is inside the margins above.

Replay
------

On ``rs_start`` the unit takes the pass and reads channels c - 1, c and
c + 1 (modulo 32) in turn. For each it sends a header beat and then the words
floor(s / 2) to floor((s + 4L - 1) / 2) of the channel, word w at address
128 (c div 8) + (w mod 128) of bank c mod 8. The header carries the channel,
s, L, mode, lane (0 for c - 1) and the pass's begin and end stamps, and
``rpl_last`` marks the last word of each channel.

Headers and reads pass through a two-stage tag pipe, so that a header follows
the last word of the previous channel. A read granted in cycle t delivers its
word from ``rd_data`` in t + 2, which enters the output buffer at the end of
that cycle, and the head of the buffer drives ``rpl_*``. The request for the
next cycle is registered and counts the words held, those in flight and the
beat leaving in the current cycle. At one beat a cycle one word is on the
port, two are in flight and one is granted, so the buffer holds four words.
With three, the replay would send three beats in four cycles.

=============================== ==========================================
event                           action
=============================== ==========================================
last beat of c + 1 taken        ``rs_done`` in the next cycle
f - s reaches 255 under way     the beat on the port stays; buffer and reads
                                in flight are discarded; the abort beat
                                (``rpl_last``, bit 65, zero data) follows;
                                ``rs_done`` and ``rpl_abort_inc`` at once
``rs_start`` while an abort     the replay waits until the abort beat is
beat waits                      taken; if f - s reaches 255 first it is
                                dropped without a beat, with ``rs_done``
                                and ``rpl_abort_inc``
``rs_drop``                     ``rpl_abort_inc``
=============================== ==========================================

A replay counts as finished only when its last beat has been taken, so a
stopped ``rpl_ready`` can lead to an abort after the last read. Two counts in
one cycle (an abort and a drop) are spread over two cycles. ``rpl_valid``
comes from registers with the core reset, and falls with it.

Size and timing
---------------

Each unit was synthesized alone at the slow corner against the 8.333 ns clock
with 5% derate and 0.25 ns uncertainty. Slacks are by ideal clocks and wires
estimated by fan-out. The east ports are constrained to their 3.8 ns budget.

============== ====== ======= ========== =========================================
unit           lanes  cells   registers  worst slack
============== ====== ======= ========== =========================================
``hist_slice`` 3      1,323   210        -0.14 ns, ``A_DOUT`` to ``A_DIN`` (see
                                         "Timing budget")
``hist_slice`` 2      1,200   210        -0.08 ns, the same path
``canc_sched`` 3      3,283   1,174      +0.66 ns, ``dec_valid`` to the staging
``canc_sched`` 2      3,278   1,175      +0.51 ns, the same path
``replay``     any    1,432   382        +0.41 ns, buffer to ``rpl_data``
============== ====== ======= ========== =========================================

These figures come before placement. The slice's count is near twice that of
the plan, mostly the lanes' correction select, the 64-bit datapath and the
three 64-bit registers. The scheduler's is set by the four entries, the
staging and the pass register (1,174 registers).
