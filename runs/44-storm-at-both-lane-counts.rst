The storm at both lane counts
=============================

The ``workload`` vectors of release 1.2 sent the 32 decisions of the storm in
frames 240, 244 and 248 and took the storm from frame 260 to frame 279. The
case generator's summary on 47539a1 gave about 11,712 cycles (22.9 frames) of
back-to-back passes with three lanes, so the derivative's canceller idled
for most of the window, and brx_l3 drew 38.1 mW against brx's 48.2 mW
(run 42). Review row W1 gives the finding.

The vectors were rebuilt (737f91e). The decisions now come from frame 262,
and each first burst is as long as its deadline and the second bursts'
acquisitions allow (53 symbols down to 32). The window is input frames 265 to
284, the first 20 after the first pass begins. The generator checks the storm
before it writes the vectors and gives the passes' end, at their shortest, as
frame 287.6 with three lanes and 310.9 with two. The second bursts take all
eight slots by frame 259 and hold them until frame 333. Every case gains
``bursts.hex``. Only the workload vectors change otherwise.

The bench (19d865c) measures the storm in the ``workload`` run and fails
when it falls short. A pass holds every lane from its begin stamp to its end
stamp, and the next pass can begin two cycles after an end stamp at the
earliest, so those two cycles are the only idle time allowed. Acquisitions
are counted from the descriptor port as a lower bound. A dropped descriptor
shows all eight slots busy at its event, and a slot stays counted until its
next acquired descriptor is taken. Channels with a burst come from
``bursts.hex``, and each channel's live power over the window must be at
least 3 dB over the noise of an idle channel.

Figures
-------

Compiled with ``BRX_LANES`` = 2 and 3 from the RTL, one thread each:

=============================== =========== =========== =========== ===========
figure                          old, 2      old, 3      new, 2      new, 3
=============================== =========== =========== =========== ===========
window (input frames)           260 to 279  260 to 279  265 to 284  265 to 284
passes in the window            16          7           13          28
storm_lane_busy_pct             99.85       22.04       99.88       99.74
longest gap (cycles)            2           2           2           2
storm_lane0_job_pct             49.44       21.88       49.18       99.11
storm_lane1_job_pct             99.56       21.89       99.65       99.19
storm_lane2_job_pct             -           21.91       -           99.15
storm_min_acquisitions          8           8           8           8
storm_min_channels              32          32          32          32
storm_min_channel_power_db      5.53        5.53        7.09        7.09
pass_cycles                     775         391         917         462
verdict                         PASS        FAIL        PASS        PASS
=============================== =========== =========== =========== ===========

The old vectors (with ``bursts.hex`` added from their own generator) fail at
three lanes::

    ERROR 1776780.6 ns cycle 213197: storm ends at cycle 148607 (end of frame
    279), 7977 cycles after the last pass's end stamp (channel 29, about
    frame 264.4)
    BENCH FAIL: 1 errors

With two lanes lane 0 has one job of the pass (channel c) and waits inside
the pass while lane 1 runs its second, so its job share is about half. That
is the canceller's job split, not idle time between passes.

Checks seen to fail
-------------------

Each check failed once on a bad input at three lanes:

=================================== =================================================
input                               result
=================================== =================================================
window moved to frames 250 to 269   lanes (first pass 7,267 cycles after the start),
                                    acquisitions 0, channels 4, power 5.43 dB
channel 11's second burst removed   storm frame 265 has bursts on 31 channels
from ``bursts.hex``
noise power raised fourfold         channel 11 is 1.07 dB over the noise
``bursts.hex`` missing              bursts.hex is missing
=================================== =================================================

The first rule for the acquisitions left out the slot of the last acquired
descriptor at every drop, so it could never count eight once any descriptor
had been taken. It now leaves that slot out only when its descriptor was
taken after the samples of the drop's start frame s, since the event cannot
come before them.

Run times
---------

All eleven runs took 28.0 s with two lanes and 28.4 s with three (wall
time, the two lane counts side by side), within the sign-off tool's guideline
of 40 s. The ``workload`` run took 3.8 and 4.2 s.

Weaknesses
----------

- Lanes busy comes from the design's own stamps, which the bench also checks
  against its exact pass model for every pass. The job shares come from that
  model alone.
- The count of acquisitions is a lower bound from the descriptor port.
- Channels with a burst come from the generator's list. The live power shows
  a signal on every channel, but a channel's power includes its neighbours'
  leakage, so it does not prove a burst of its own.
- The old vectors pass at two lanes, as expected: the 32 passes took about
  twice as long there and covered their window.
