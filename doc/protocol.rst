History-bank protocol
=====================

Live writes, passes, acquisition reads and replays share the eight
single-port history banks, and the canceller's scheduler orders passes and
replays against a deadline set by the live writes. This section states the
rules of that protocol as they were settled by two Murphi models, checked
with rumur before the ``canc_sched`` and ``hist_slice`` RTL were written.

Rules
-----

Banks and ports
~~~~~~~~~~~~~~~

Channel c is held in bank c mod 8. A pass on channel c uses channels c-1, c
and c+1, which always lie in three different banks (channel 31 is next to
channel 0). A bank word holds two samples of one channel, the even frame in
the low half.

Each bank port serves one request per cycle in this order of priority:

===== ======================== ==============================================
order requester                access
===== ======================== ==============================================
1     live write               one half-word, at the cycle fixed by the frame
                               schedule
2     lane that owns the bank  plain reads in the estimate phase, read at t
                               and masked write-back of the same word at t+1
                               in the subtract phase
3     acquisition              plain read
4     replay                   plain read
===== ======================== ==============================================

Read data is registered beside the macro, so a read granted at cycle t
reaches its requester at t+2. The slice is told of every live write two
cycles ahead. A lane sends its correction word in cycle t-1 and its read is
then granted at t, so it plans the read in t-1 and must know then that
neither t nor t+1 carries a live write. This is why the announcement is two
cycles ahead and not one. A planned read is never refused, because only a
live write or the lane's own write-back outranks it. Lower priorities wait
and are never dropped, except a replay at its deadline.

The write-back is masked by halves. A half is written only if its frame lies
in the span, and membership is taken modulo the 256-frame history, as
(frame - s) mod 256 < 4L, because a span may wrap from frame index 255 to 0.

Passes and reservations
~~~~~~~~~~~~~~~~~~~~~~~

A decision is taken into the pending table (four entries) or dropped as late.
Of the pending passes the scheduler may start one whose three channels are
free and that no stronger pending pass shares a channel with. Of those it
starts the strongest, and of equal amplitudes the one received first. With
three lanes the lanes carry one pass at a time, so every bank has at most one
owner. The pass's channels are reserved from its start until its replay has ended
or has been dropped.

A finished pass waits for the replay unit in a queue of two. The scheduler
starts a pass only while at most one replay is outstanding, so a finished
pass always finds a place and the lanes never wait for the replay unit.
``dec_ready`` depends only on a free entry in the pending table. A pending
entry leaves the table when its pass starts or at its deadline, never later, so
``dec_ready`` can't be held low by ``rpl_ready``.

Deadlines
~~~~~~~~~

Every frame number is 16 bits and ages are taken as the 16-bit difference
f - s. The history index (frame mod 256) must not be used for ages, because a
decision that waited at the port while ``dec_ready`` was low can be more than
256 frames old and would then look fresh.

=============================================== ==============================
event                                           action
=============================================== ==============================
decision received with f - s > 256 - G          dropped, counted as late
pending pass at f - s > 256 - G                 dropped, counted as late
replay reading when frame s + 255 begins        stops, channels released
replay still queued when frame s + 255 begins   dropped, channels released,
                                                counted as aborted
=============================================== ==============================

A replay that stops at the deadline releases its channels and its queue place
at once. Its abort beat (``rpl_last`` with the abort flag) then waits in the
output register for ``rpl_ready`` like any other beat, and the next replay
starts only after it has been taken. Waiting for that beat before the release
would let a demodulator that never raises ``rpl_ready`` hold the channels for
ever.

The margin G is counted in frame boundaries. A pass started in the last cycle
of frame s + 256 - G has 512 (G - 2) + 1 cycles until frame s + 255 begins,
and in that time the pass and an unstalled replay must both finish. The
message model shows this bound to be exact: with G one frame smaller an
unstalled replay is aborted. With the planned figures the pass takes at most
600 cycles and the replay 336 beats (three spans of 112 words). With free
banks that is 940 cycles and G = 4 would leave 85 cycles. The replay,
however, reads at the lowest priority, and the next pass may sit on channels
that share all three banks (c + 8, c + 16, c + 24). Its estimate phase leaves
half of each bank's cycles and its subtract phase none. G is set to 6, which
gives 2,049 cycles. With two lanes a 56-symbol pass takes at most 981 cycles
and its replay, delayed by the next pass, about 1,000, which leaves about 50
cycles; with three lanes about 670 are left (Canceller scheduling, history
banks and replay, "Deadlines"). A pass is therefore started only while
f <= s + 250. A 224-sample span returned
24 frames after its last sample is 248 frames old, so the decision time
stated for the demodulator still holds. A shorter burst can end before its
descriptor leaves, and its decision is then due 24 frames after the
descriptor (Detector and acquisition, "Latency").

Models
------

Both models are in protocol/ and run with ``make model``, which needs the
rumur package and gcc. Each verifier is generated for four threads and
compiled with ``-O2 -mcx16``. Idle fields are undefined so that they do not
multiply the states. A variant constant brings back one refuted rule at a
time, and the make target checks that every such variant still fails with
its own error, so each property is seen to fail on a bad input.

Message model (bank_messages.m)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demodulator, scheduler, lanes and replay unit exchange decisions, start,
pass-done, replay-request and replay-end messages through one-place
mailboxes. Every receiving rule checks the receiver's state, and a message
that the state does not expect is an error. Time is kept as the age in
frames of each span's first frame, and a frame boundary is a rule that ages
every span and applies the deadlines. The boundary waits for every message in
flight, for any pass that can start, and for a pass or unstalled replay that
has used its allotted frames, which is how the pass and replay bounds enter
the model. The demodulator may present a decision of any age up to the
deadline, one just past it and one far outside its contract, and may hold
``rpl_ready`` low at any time for as long as it likes.

======================================= =====================================
size                                    value (design)
======================================= =====================================
channels, banks                         6, 3 (32, 8)
pending table, replay queue             2, 2 (4, 2)
history                                 5 frames (256)
frames per pass, per unstalled replay   1, 1 (2, 2)
margin G                                4 = 1 + 1 + 2
amplitudes                              2
decision channels                       0, 1, 3 (sharing one, two or no
                                        channel)
======================================= =====================================

The space holds 4.3 million states and takes about 110 s on four threads.

Properties checked:

============ ================================================================
kind         property
============ ================================================================
ownership    the lanes hold at most one pass, and every bank is owned by it
ownership    running and replayed passes keep their channels reserved, and no
             two of them share a channel
data         a pass runs only while its span's first frame is in the history
data         a replay reads only while its span is in the history
order        no pass is started on a reserved channel, and no pending pass
             that shares a channel is stronger or received earlier with the
             same amplitude
order        no pass is started past its deadline
deadlock     every pending pass is started or dropped by its deadline
deadlock     every replay ends or is dropped before frame s + 256
deadlock     an unstalled replay is never aborted
deadlock     from every state ``dec_ready`` can return high and every
             reservation can be released (rumur liveness)
============ ================================================================

The bounded checks cover a demodulator that never raises ``rpl_ready``,
because they hold on every path. Rumur's liveness property only asks that
the state can still be reached from every state, so it does not cover that
case, which is why the deadlock rules are also written as bounds on age.

Covers confirm that the runs reach two pending passes on shared channels, a
stronger pass blocked by a reservation that holds back a weaker one, a pass
running beside a replay, a replay queued behind another, an abort and a late
drop.

The model leaves out the contents of the spans, the lane count (three lanes
are assumed, so passes never overlap), the replay's individual beats, decision
packets and their resets, and any pass table larger than two entries. A
strongest-first chain over three pending passes is not covered.

Slice model (slice_pipeline.m)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One bank and its ``hist_slice`` are modelled cycle by cycle, with one rule
firing per clock. The state holds every table of the slice: the bank
contents, the live-write announcement register, the pass's span register,
the planned-read flag, the write-back register, the two-stage read-data
pipeline with its requester tags, the replay's span and progress and the
acquisition request. Each half-word records who wrote it last (the live
write or the pass number). The scheduler may start a pass on either channel
of the bank whose span ends at the last complete frame, as soon as the lanes
are free and the channel's earlier replay has ended, and acquisition may ask
for any word whenever it has no read outstanding.

======================================= =====================================
size                                    value (design)
======================================= =====================================
channels in the bank                    2 (4)
history                                 8 frames, 4 words (256, 128)
cycles per frame                        8, live writes at cycles 0 and 4
                                        (512, four live writes)
span                                    1 or 2 frames (up to 224)
passes                                  2, the second beside the first's
                                        replay
wait bound for acquisition and replay   12 cycles
======================================= =====================================

The space holds 1.2 million states and takes about 45 s on four threads.

Properties checked:

============ ================================================================
kind         property
============ ================================================================
ownership    a lane read is never planned while its write-back is pending
data         every write-back lands inside the pass's span
data         the replay sees in every span half the write-back of its own
             pass
data         no live write meets a span while a pass or its replay uses it
data         every read's data reaches the requester that asked for it
order        every live write goes at its announced cycle, and no write-back
             and no planned lane read meets one
deadlock     acquisition and replay reads wait at most 12 cycles
deadlock     the pass and replay can always finish, and an acquisition read
             can always be served (rumur liveness)
============ ================================================================

The model leaves out the sample values and the subtraction itself, the other
two lanes and banks, more than two passes, and the correction-word path from
the lane. The wait bound holds at this size only, because a real subtract
phase holds a bank for about 240 cycles. The real delay is derived under
"Deadlines" above.

Counterexamples
---------------

Each counterexample below was found against the rule first planned. The
variant that brings the rule back is kept in the model.

======== =================================================================
case     M1: late decision looks fresh
======== =================================================================
trace    Stamps were taken as the history index, frame mod 256 (mod 5 in
         the model). A decision 6 frames old is presented, seen as 1 frame
         old, taken into the table and left pending past its deadline.
broken   every pending pass is started or dropped by its deadline
fix      Frame numbers are 16 bits, and ages are the 16-bit difference.
======== =================================================================

======== =================================================================
case     M2: abort beat holds the channels
======== =================================================================
trace    A pass on channel 1 finishes and its replay starts. ``rpl_ready``
         goes low. At frame s + 255 the replay stops and waits to send its
         abort beat. ``rpl_ready`` stays low, so the replay never ends and
         channels 0 to 2 stay reserved.
broken   every replay ends or is dropped before frame s + 256
fix      The replay releases its channels and queue place when it stops.
         Only the abort beat waits for ``rpl_ready``.
======== =================================================================

======== =================================================================
case     M3: queued replay outlives its span
======== =================================================================
trace    Replay A is stalled by ``rpl_ready`` and aborted. Its abort beat is
         not taken. Pass B on other channels finishes and its replay queues
         behind the beat. The deadline rule applied only to a running
         replay, so B's replay stays queued past frame s + 256.
broken   every replay ends or is dropped before frame s + 256
fix      A replay still queued when frame s + 255 begins is dropped and
         counted as aborted.
======== =================================================================

======== =================================================================
case     M4: margin without the abort frame
======== =================================================================
trace    With G equal to the pass and replay frames plus one, a pass is
         started at the last allowed age. The pass crosses one frame boundary
         and its replay another, and the replay is aborted at frame s + 255
         although ``rpl_ready`` was never low.
broken   an unstalled replay is never aborted
fix      G counts the pass, the replay, the frame of the start check and
         the frame that the abort takes away. G = 6 in the design (see
         "Deadlines").
======== =================================================================

======== =================================================================
case     S1: announcement one cycle ahead
======== =================================================================
trace    The lane plans a read-modify-write in cycle 6 with only cycle 7
         known to be free. The read is granted at 7 and its write-back falls
         on cycle 0 of the next frame, the live write's slot.
broken   no write-back meets a live write
fix      Live writes are announced two cycles ahead, and a lane plans a
         read only when both following cycles are free of live writes.
======== =================================================================

======== =================================================================
case     S2: span mask without wrap
======== =================================================================
trace    A pass on frames 7 and 0 (the history wraps after frame 7) builds
         its mask by comparing s <= frame <= s + length - 1. Frame 0 is left
         out, the pass writes only frame 7, and the replay reads frame 0
         without the pass's write-back.
broken   the replay sees in every span half the write-back of its own pass
fix      Span membership is (frame - s) mod 256 < 4L, in the mask and in
         the slice's span assertion alike.
======== =================================================================

Testbench cases
---------------

Each counterexample is repeated at the ports of ``brx``. The cases belong to the
bench runs named beside them.

==== ============== ===========================================================
case run            stimulus and expected result
==== ============== ===========================================================
M1   overflow       Fill the pass table with four passes whose replays are
                    held by ``rpl_ready`` low, then present a decision with
                    f - s = 300 and keep it at the port until ``dec_ready``
                    rises. It is dropped as late, and no pass or replay
                    follows for it.
M2   backpressure   Hold ``rpl_ready`` low from the second beat of a replay
                    until 10 frames after s + 255. A decision on the same
                    channel presented after s + 255 is started while
                    ``rpl_ready`` is still low. When ``rpl_ready`` rises the
                    abort beat comes first, then the new pass's replay.
M3   backpressure   Passes on channels 4 and 7 back to back, with ``rpl_ready``
                    low from the first replay's second beat until after
                    frame s + 255 of the second pass. No packet of the
                    second replay is sent, and the abort counter rises by 2.
M4   cancel         A 224-sample burst returned at f = s + 250, with
                    ``rpl_ready`` high and a second decision on channel c + 8
                    started right after it: both replays complete. The same
                    burst returned at f = s + 251 is dropped as late.
S1   cancel         A pass on a channel whose live-write slot falls inside the
                    pass, in every phase of the 2-cycle read-modify-write
                    against that slot. The live output and the cleaned
                    history match the model, and the slice's write-back
                    assertion holds.
S2   cancel         A 64-sample burst with s = 251, so that its span wraps
                    from frame index 255 to 0 and starts on an odd frame. The
                    replayed words match the model in all 64 frames, and
                    frames s - 1 and s + 64 keep their live values.
==== ============== ===========================================================
