Street centred, one gcell over in the column gap
================================================

With the street centred after its growth (882.54 to 924.66 um, centre
903.60 um against H/2 = 905.31 um) the floorplan check passed, and global
routing stopped on one congested gcell::

    violation type: Vertical congestion
        comment: capacity:30 usage:29 congestion:1
        bbox = (849.6000, 1087.2000) - (856.8000, 1094.4000) on Layer -

The gcell lies in the column gap between banks 2 and 3, at the gap's south
end in row 2, just below channel A. The column gap (57.6 um, eight gcells,
release 1.0's) is the only way north and south inside the field. Lane 2 sits
in the north band above channel A, and every lane reaches all eight slices
(50 to 65 nets a slice in the synthesized netlist), so lane 2's wires to
channel B come down that gap. Release 1.0 widened the gap from seven gcells
to eight for one track over at its mouth into channel A (run 11).

Setup after global routing was +0.113 ns and placed timing +0.180 ns. The
derivative's column gap becomes ten gcells (72.0 um); the field's east edge
moves 14.4 um east and nothing else in the outline changes.
