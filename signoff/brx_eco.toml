include = "signoff/brx.limits.toml"
design = "build/eco/design.json"
patience = 8

# axi_aclk is divided from clk's source outside the block and timed with it
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/eco/synth/brx.v"
def = "build/eco/layout/brx_final.def"
gds = "build/eco/layout/brx.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn", "trst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_run", "u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_mbist.macro_fail"]
reason = "the BIST run request and status are levels held for thousands of cycles, each bit through its own two-flop synchronizer"

# structure
[[allow]]
what = "constant_output"
names = ["dsc_data[61]", "dsc_data[62]", "dsc_data[63]"]
reason = "reserved descriptor bits, zero by the interface document"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite word accesses: address bits 1:0 are ignored by the interface document"

# the kit's extra rules take over an hour on this die, and a release leaves them out as well
[decks]
extra_rules = false

# each supply is fed at its five topmetal1 pins: the quarter points of the north and south edges, and the center
[power]
sources.VDD = [["TopMetal1", 701.2, 5.0], ["TopMetal1", 2113.59, 5.0], ["TopMetal1", 701.2, 1760.26], ["TopMetal1", 2113.59, 1760.26], ["TopMetal1", 1407.39, 882.63]]
sources.VSS = [["TopMetal1", 711.2, 5.0], ["TopMetal1", 2123.59, 5.0], ["TopMetal1", 711.2, 1760.26], ["TopMetal1", 2123.59, 1760.26], ["TopMetal1", 1417.39, 882.63]]

# brx's final layout, which the ECO may change only in its logic and wires
[frozen]
start = "build/layout/brx_final.def"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on the released layout: no new floorplan, pins, macro places, clock tree or placement"

# size of the change, from the comparison of the two syntheses before the run (no register's cone changed)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
