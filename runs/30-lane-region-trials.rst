Lanes held between the channels' mouths
=======================================

A review of the derivative's sections (review table, row E1) asked to place
lane 2 with lanes 0 and 1 east of the field, between the two channels'
mouths, since every lane reaches the slices of both channels alike. Two
trials ran global placement from run 29's power grid in scratch folders,
with an inclusive region (other cells may share it) from the field's east
edge plus its keep-out to the core's east edge, and from channel B's bottom
to channel A's top:

============================ ======== ======================= ===================
lanes in the region          setup    lane 0, median x / y    acquisition, median
============================ ======== ======================= ===================
none (run 29)                +0.054   1,829 / 1,538 um        2,390 / 1,259 um
lane 2                       -0.781   666 / 1,667 um          2,120 / 1,572 um
all three                    -3.416   2,195 / 919 um          1,965 / 1,580 um
============================ ======== ======================= ===================

Setup is the global placement stage's after its design repair, slow corner,
ideal clocks. With lane 2 held east, lane 0 takes its place west of it over
the field. With all three held there, the acquisition is pushed into the
north band and away from the lanes with which it shares the banks' read
data. At the placement density of 60% the east third holds two lanes beside
the acquisition and the scheduler, so one lane lies outside it however the
lanes are numbered, and the timing-driven placement puts it where the nets
it shares with lane 0 and the acquisition are shortest. The lanes stay
unconstrained, and the column gap is widened for lane 2's vertical wires
(run 29). The region code was a scratch copy of the global placement script
and is not part of the flow.
