First synthesis and the choice of LANES
=======================================

The whole RTL was synthesized at 8.333 ns at the slow corner, with registers
kept by name and polarity and the clock gates kept, once with three lanes
and once with two. Cells are counted by unit instance, macros aside.

======================== ========= ============ ======================
unit                     planned   three lanes  note
======================== ========= ============ ======================
``canc_lane``            3 x 3,300 3 x 9,030    four 20 x 13 multipliers
``acq``                  5,000     8,636        two 16 x 16 multipliers, slot table
``hist_slice`` and       8 x 700   8 x 1,475    subtract and clamp merged into the
its wrapper                                     wrapper across the boundary
``chan_fft``             4,000     6,259
``chan_pfb``             2,500     3,345
``canc_sched``           2,500     3,236
``det``                  2,500     2,974
``axi_regs``             1,500     1,325
``replay``               600       1,210
``live_out``             600       505
``jtag_tap``, ``mbist``  1,800     555
``rx_in``                300       187
top level                          2,943
total                    36,800    70,841
======================== ========= ============ ======================

With two lanes the total was 61,295 cells. Both are far above the plan's
estimate of about 33,000; the multipliers of the lanes and the acquisition
and the history datapath account for most of the difference. Of the accepted
values, two lanes come nearest 33,000, so ``LANES`` is 2. With two lanes one
lane takes channel c and the other c - 1 and then c + 1, and a 56-symbol pass
takes about 980 cycles, within the requirements' 1,150 for two lanes but
above the specification's goal figure of 600, which is stated for three
lanes; that goal stays open in signoff/pending.

After the BIST compare was moved into byte groups (run 03), the two-lane
synthesis counts 58,657 cells and 832,313 um2.
