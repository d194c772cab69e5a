Derivative routed: detailed routing, both ECO stages, GDS and views
==================================================================

``make l3-layout`` and ``make l3-views`` at commit 5ad7723 with the lock's
die area copied in, in the build folder of run 31 (every stage through
global routing unchanged, so make restarted from the global route of run
31, which had no overflow). The thread counts are the settings': 4 for the
stages, 8 for the router.

================================ =============== ===================
stage                            setup, slow     hold, fast
================================ =============== ===================
global route (run 31)            +0.029 ns       +0.072 ns
detailed route, finish           -0.132 ns       +0.059 ns
eco (flow's extraction)          +0.133 ns       +0.065 ns
signoff eco (flow's figure after +0.173 ns       +0.094 ns
the repair on sign-off's wires)
================================ =============== ===================

- Detailed routing: no violation after 17 s, 6,107,706 um of wire and
  685,221 vias on Metal2 to Metal5; no antenna violation at finish, so no
  diode was inserted.
- After detailed routing the worst path is lane 2's correlator,
  ``g_lane[2].u_canc_lane.ref_re[2]`` to ``dot_im[32]`` (-0.132 ns, two
  more endpoints of ``dot_im`` below zero). Its 7.85 ns of data path
  holds two stages of 0.45 ns each, a ``nand2_1`` and a repair inverter
  ``inv_1`` driving long wires; the eco stage, which repairs every path
  within 0.4 ns of the flow's extraction (sign-off reads about 11% more
  resistance and capacitance), sized 257 cells (251 up), added 5 buffers
  for slew and load and 5 for hold, and the path met at +0.133 ns. The
  banks' read, subtract and write-back (``A_DOUT`` to ``A_DIN``) rose
  from +0.071 to +0.154 ns after routing to +0.209 to +0.232 ns.
- Signoff eco on sign-off's own parasitics (``signoff run --only
  parasitics``): before it, func at the slow corner read -0.243 ns and the
  fast corner's hold +0.049 ns. It added one buffer for load, sized 3
  cells for setup, and sized 82 and added 284 hold buffers for the 0.05 ns
  hold margin; the clock figures needed no change in either corner's round
  (5 macro clock pins moved up the tree, leads 0.043 to 0.246 ns).
- Final layout: 88,736 standard cells, 1.2803 mm2, 53.08% of the core,
  die 2,897.28 x 1,810.62 um (5,245,879 um2, 1.6002:1, outline script);
  6,111,013 um of wire. Growth from synthesis to the final layout 1.2179
  (1.2149 to global routing).
- Views: each corner's timing view in a session of its own; the views
  check passes (LEF held to the layout, each Liberty read back).
- Own scripts on this layout: scan flush (all eight chains), four-state
  reset (RTL at three lanes and the netlist), BIST on the final netlist
  (clean, and a stuck cell named in each of the 13 macros), outline, and
  the clock report at both corners on sign-off's parasitics of run 38: all
  pass.

Run 38 signed this layout off and found three pins over the slew limit on
the scan enable's tree, which run 40 repaired.
