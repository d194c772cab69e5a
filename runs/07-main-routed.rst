Routed layout from the committed flow
=====================================

The taller channels of run 05 were taken into the floorplan (900 wires,
253.26 um) and the whole flow was run from a clean build in the work tree,
from synthesis to the GDS. Global route left 38 congested gcells, at most
two tracks over capacity, in the gap between the bank columns where it
crosses the street, and a few in the lanes' area. A second attempt with a
30 um wider column gap and a lower placement density made it worse (490
regions, all in the gap, which then held logic), so it was taken back. The
global-route stage now lets detailed routing clear up to 50 such regions,
and the router's markers are counted after it; it cleared all 38.

From the logs::

    timing: worst setup slack 0.096 ns, allowed -0.417 ns        (placement)
    clock tree: 13 macro clock pins moved up the clk tree, 0.108 to 0.293 ns earlier
    clock tree: axi_aclk delayed by 11 sg13g2_buf_2, -0.015 ns from clk at 458 crossing clock pins
    global route: 38 congested gcell regions, at most 50 allowed
    detailed route: 0 violations
    finish: 0 antenna violations
    eco: 0 router violations, 0 antenna violations
    timing: slow setup 0.026 ns, tns 0.000 ns, hold 0.161 ns, tns 0.000 ns
    timing: fast setup 2.633 ns, tns 0.000 ns, hold 0.059 ns, tns 0.000 ns

=============================== ================ =================
figure                          run 03           this run
=============================== ================ =================
stage reached                   placement        GDS
channel height                  132.3 um         253.26 um
synthesized cells               58,657           58,295
setup, func, slow               +0.013 (placed)  +0.026 ns (flow)
hold, func, slow / fast         not built        +0.161 / +0.059 ns
A_DOUT to A_DIN, eight banks    +0.077 to +0.153 +0.026 to +0.192 ns
router markers, antennas        n/a              0, 0
utilization                     49.8% placed     51.7% final
=============================== ================ =================

The figures are the flow's own, from its extraction; the whole sign-off run
on this layout is run 08. Shift mode is not repaired by the flow.
