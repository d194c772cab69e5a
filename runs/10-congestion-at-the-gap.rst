Congestion at the column gap and the street
===========================================

Run 07 left 38 congested gcell regions after global routing and let the
detailed router clear them. The flow now requires a global route without
overflow, so the regions were read from the router's congestion report and
the causes were fixed in the floorplan and the grid. Every trial ran the flow
from the floorplan to global routing on one netlist, with four threads, and
the outline at 53%.

Causes
------

The report of run 07 held three kinds of region:

- 14 gcells in the column gap where it crosses the street, 30 to 32 tracks
  used of 30. Pin positions show that about 150 nets joined cells of channel A
  and channel B through the gap and about 90 joined the street to a channel.
  The street held 30 to 40 cells of every history slice, which reach their
  channel only through the gap.
- 11 gcells of capacity 0 to 5 at the street's edges and beside the TopMetal1
  straps: the street's edges cut gcells into a part over a macro, which has no
  Metal2 or Metal4 track, and the rails' via stacks were as wide as a strap
  (6 um) on every rail, so that a strap pair closed 12 um of Metal2 to Metal4
  in every row.
- 13 single gcells at the channels' mouths.

Trials
------

=============================================================== =================
trial                                                           congested regions
=============================================================== =================
run 07: gap 50.4 um, street 37.8 um, die 4.94 mm2                 38
gap 64.8 um, street on gcell lines, narrow rail stacks, die       528
4.80 mm2 (a lane placed north of the field)
as above, gap 50.4 um, street without cells, region east of the   5,506
field for the canceller and the acquisition
the same with the read split working (two pins)                   11,571
regions east (canceller, acquisition) and north (control units)   12,562
regions east, south (front end) and north                         13,895
no region but the north band over the field, kept for the         14
control units
no region                                                         0
=============================================================== =================

Placement regions after the plan's floorplan made it worse. With the lanes
and the acquisition held east of the field, every bus entered the channels
at their mouths, where 48 tracks were used of 23 on the gcells that straddle
a bank's edge. The plan's channel height counts on part of that traffic
entering along the channel, as it did in run 07. The regions were taken out.

Fix
---

- The street inside the field has a placement blockage: a cell there could
  reach its channel only through the column gap.
- The rails reach TopMetal1 through via stacks two cuts wide. A rail carries a
  few microamperes at each strap, so the wider stacks bought nothing.
- The banks' pin edges lie on the global router's gcell lines (7.2 um), and
  the channels are whole gcells tall (252.0 um), so no gcell at a channel's
  edge is part macro. The trials above had only the street's edges on gcell
  lines; this step was first run in run 11.
- Each read data pin of a bank whose net also reaches gates outside the
  read, subtract and write-back path drives those through one buffer placed
  at the pin (2 pins in the last trial).
- The column gap is back to 50.4 um. The wider gap filled up as well and cost
  the east third 14 um.

With the street's edges on gcell lines, global routing ended without overflow, and after repair the
slow corner met setup by 0.153 ns and hold by 0.192 ns, the fast corner hold
by 0.067 ns, and the shift mode hold by 0.087 ns at fast, with every bank's
read and write-back path at +0.20 to +0.31 ns.

Not checked here: detailed routing, extracted timing and the grid's drop with
the narrower stacks; those are in the next run.
