Bench at three lanes
====================

The bench takes its lane count from ``BRX_LANES``, which the derivative's
design file defines (default 2), and every run that issues passes prints
its longest pass. Sign-off groups on commit 18cf9f2's bench, each with its
own output folder, at four threads:

=============================================== ============== ==============
``signoff run ... --only``                      ``brx_l3``     ``brx``
=============================================== ============== ==============
design, bench                                   PASS, 16 of 16 PASS, 16 of 16
``bench_pass_cycles`` (storm)                   391            775
``bench_max_pass_cycles`` (any run)             491            981
limits                                          600 each       1,150 on the
                                                               storm's
mutants, all / control                          29 of 30,      29 of 30,
                                                17 of 20       17 of 20
coverage, lines / branches                      98.8% / 97.5%  98.8% / 97.5%
simulation time of the eleven runs              13.5 s         15.9 s
the bench check, compilation included           311 s          329 s
=============================================== ============== ==============

The longest pass of any run is the 56-symbol pass of ``cancel`` on channel
2 with an odd start (W = 113), 491 cycles at three lanes, exactly the bound
4W + 39. The committed vectors pass unchanged at both lane counts, replay
data and order compared word for word. The case of a replay under the next
pass follows the lane count: at three lanes pass B's jobs run side by side,
and the replay is longest (691 cycles, its limit) when B starts 16 cycles
into it, the earliest that a decision sent after A's header allows; starts
from 16 to 400 cycles were tried. The four surviving mutants at three lanes
are those of release 1.0 (three in the acquisition, one in a lane's channel
load).

Checks seen to fail: the three-lane bench on the two-lane RTL fails on the
600-cycle limit, the bound and the exact length; the two-lane bench on the
three-lane RTL on the exact length; a replay limit of 690 at three lanes
fails (``took 691 cycles``).

Release 1.0's recorded figures
------------------------------

The new ``pass_cycles`` lines of the runs other than ``workload`` raise
release 1.0's ``bench_max_pass_cycles`` from 775 to 981 (its 56-symbol pass)
and set ``bench_min_pass_cycles`` to 125. Neither figure is among those that
release 1.0's record in ``runs/signoff.csv`` compares, whose
``bench_pass_cycles`` stays 775 from the workload run. Release 1.0's
limits bound only the storm's figure (1,150 cycles); 981 is within the
requirements' two-lane bound as well.

The earlier figure of about 55 s for the bench was not taken the same way;
the sign-off's logs give 15.9 s of simulation at two lanes, against the
guideline of 40 s.
