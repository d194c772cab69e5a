Where the derivative's power goes on the storm
==============================================

Release 1.2.1's layout of ``brx_l3`` was rebuilt in the work tree at commit
763852c on a replaced machine (``make l3-layout``, 25 minutes) and its power
taken with ``signoff run signoff/brx_l3.toml --only power -j 4`` (15
minutes): 72.756 mW over the storm window (1,174,673 to 1,259,747 ns),
equal to run 46's figure to the microwatt, so the rebuilt layout is release
1.2.1's. ``scripts/power_analysis.py`` read that run's ``power/instances.tsv``
and ``activity/activity.tcl`` with the synthesized netlist, the final
netlist and the final DEF; its whole output is
``runs/reports/brx_l3_power_analysis_run50.txt``. Everything below is from
that output.

By kind
-------

Of 72.76 mW, internal power is 49.96 mW, switching 22.77 mW and leakage
0.02 mW. By the sign-off's own classes: sequential 24.88 mW, combinational
20.55 mW, macros 15.84 mW, clock network 11.48 mW.

======================== ======== ========= =========
unit                     internal switching total, mW
======================== ======== ========= =========
history slices and banks 15.417   1.686     17.108
clock tree               5.359    5.863     11.223
lane 0                   3.663    2.966     6.631
lane 2                   3.639    2.874     6.514
lane 1                   3.450    2.775     6.227
repair and port buffers  1.038    4.750     5.791
front end                4.473    0.954     5.428
other macros             4.598    0.082     4.681
acquisition              2.495    0.059     2.557
scheduler and replay     2.324    0.124     2.449
detector                 1.955    0.054     2.010
registers, BIST and TAP  1.463    0.001     1.464
======================== ======== ========= =========

Macros
------

Each bank is enabled in 33.7 to 36.0% of the window's cycles: reads in
24.9 to 26.5%, writes in 8.8 to 9.6%, 1.34 to 1.50 mW each and 11.38 mW for
the eight. A write is a lane's write-back or a live write, a read a lane's
estimate or read-modify-write, an acquisition or a replay read, as the
canceller document books them; this run does not split the reads by reader.
The FFT buffer (reads and writes in 37.4% and 37.5% of cycles) draws
2.90 mW, the delay line 0.90 mW, the coefficients 0.44 mW, the detector's
state 0.21 mW; the acquisition's accumulator is idle in the window.

Clock tree and registers
------------------------

=============================================== ========= ======
part                                            instances mW
=============================================== ========= ======
clock gates, internal and leakage               62        0.188
clock gates' outputs, wire and pins             62        0.049
leaf buffers, internal and leakage              1,181     3.258
leaf nets, wire and register clock pins         1,181     3.682
upper buffers, internal and leakage             429       2.117
upper nets, wire and pins                       429       2.188
registers behind a gate, internal               5,323     8.975
registers on the free clock, internal           2,859     13.492
=============================================== ========= ======

65.1% of the registers are behind a gate. A register on the free clock draws
4.7 to 5.3 uW of internal power, most of it at its clock pin: the 1,920 of
them whose output moved by under 0.05 uW over the window draw about as much
as the others. By unit (registers, those idle, internal power): front end
825 / 243 / 4.03 mW, acquisition 460 / 457 / 2.37 mW, detector 398 / 293 /
1.93 mW, scheduler and replay 327 / 293 / 1.53 mW, registers, BIST and TAP
457 / 455 / 1.46 mW, history slices 112 / 78 / 0.60 mW, each lane 84 /
35 / 0.47 mW. Many of these load only with an enable (1,815 bits of the
free clock's registers are synthesized with one).

Gate duties (gated clock's edges over the clock's): the lanes' pipe gates
93%, work 51%, operand, energy and half 46%, head 23%; the banks' load gates
17.2 to 18.7% and read gates 16.4 to 17.7%; the replay buffers 17.4%; the
acquisition's and the scheduler's gates 0 to 0.3%.

The leaf buffers are 760 ``buf_4``, 341 ``buf_8``, 31 ``buf_16`` and 49
``buf_2``; the upper levels 204 ``buf_8`` and 126 ``buf_16``. The tree aims
at a slew of 83.6 ps at the register pins (the largest is 100.1 ps at the
slow corner) where the limit is 150 ps at typical, and the twenty nets of
highest switching power are all trunk and leaf nets of ``clk`` (23.6 to
37.9 uW each).

Repair buffers
--------------

================================ ======= ================== =========
cause (name given by the repair) buffers internal, leakage  switching
================================ ======= ================== =========
setup (rebuffering)              10,713  0.481              3.748
fanout                           1,678   0.123              0.447
hold                             2,996   0.362              0.139
slew                             391     0.028              0.337
ports                            350     0.045              0.052
capacitance and long wires       31      0.002              0.027
================================ ======= ================== =========

The setup buffers' switching is that of the long nets that they drive; they
serve mostly the history slices (2,819 buffers, 1.03 mW), the lanes (3,182,
1.92 mW) and the front end (847, 0.46 mW), and lie mostly in the north and
middle of the centre column (3,567 buffers, 2.15 mW), where the lanes meet
the banks' channels. Hold buffers serve mostly the history slices (1,653)
and port paths (793), and draw 0.50 mW in all.

Nets
----

Outside the clock trees the nets of highest switching power are the lanes'
``half_go`` and ``request`` (up to 25.6 uW) and repair buffers' outputs
toward the banks (up to 19.9 uW); none stands out, the largest being under
0.04% of the total each.

Causes in order, with what each can give
----------------------------------------

1. Registers on the free clock: 13.49 mW of internal power, 1,920 of the
   2,859 registers idle. A gate at each group's load stops the clock pin
   and the leaf wires behind it; for the groups whose loads have an enable
   and come in under half the cycles, 3 to 4 mW, with up to 1 mW more of
   leaf buffers and wires. This needs RTL: synthesis's own clock gating
   takes only 79 to 200 of these bits (the rest keep a multiplexer behind
   a reset or in small sets), and its power weight left the derivative's
   global route with two congested regions (run 51).
2. Clock tree buffers: 5.38 mW of internal power in 1,610 buffers, with
   ``buf_8`` and ``buf_16`` at most levels for a slew aim of 84 ps. A later
   aim toward the limit lets smaller buffers drive the same leaves: up to
   1 to 2 mW.
3. Bank accesses: 11.38 mW. The accesses are the passes' own (each read's
   word is taken by its reader, by the canceller document); no access
   without use was found in this run, so no saving is counted.
4. Repair buffers: 5.79 mW, of which 4.23 mW are the switching of long nets
   between the lanes and the banks' channels; moving the lanes beside their
   banks could cut part of it, but the history field's floorplan is
   release 1.2's, and no trial of it was run. Hold buffers draw 0.50 mW,
   the most that hold by skew could give.
5. Combinational switching in the lanes, 2.8 to 3.0 mW each; operand
   isolation of their products was not tried.

Not covered
-----------

The activity is from a simulation without cell delays, so glitch power is
left out. Register clock-pin power is not separated from data power inside
a flip-flop's internal power; the idle registers show that it is most of it.
