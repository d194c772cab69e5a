include = "signoff/brx.limits.toml"
name = "brx_extra_rules"
design = "design.json"
patience = 8

# axi_aclk is divided from clk's source outside the block and timed with it
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/synth/brx.v"
def = "build/layout/brx_final.def"
gds = "build/layout/brx.gds"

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

# faults of this project
[[fault]]
patch = "tests/faults/stuck_bit.patch"
fails = "bench:run/test=mbist"

# brx with the kit's extra rules, run once with --only drc: over an hour on this die
[decks]
extra_rules = true

# each supply is fed at its five topmetal1 pins: the quarter points of the north and south edges, and the center
[power]
sources.VDD = [["TopMetal1", 701.2, 5.0], ["TopMetal1", 2113.59, 5.0], ["TopMetal1", 701.2, 1760.26], ["TopMetal1", 2113.59, 1760.26], ["TopMetal1", 1407.39, 882.63]]
sources.VSS = [["TopMetal1", 711.2, 5.0], ["TopMetal1", 2123.59, 5.0], ["TopMetal1", 711.2, 1760.26], ["TopMetal1", 2123.59, 1760.26], ["TopMetal1", 1417.39, 882.63]]

# hand-off views: make views builds them, and make views-commit copies them here from the final layout
[[rebuilt]]
committed = "views/brx.lef"
built = "build/layout/views/brx.lef"

[[rebuilt]]
committed = "views/brx_slow.lib"
built = "build/layout/views/brx_slow.lib"

[[rebuilt]]
committed = "views/brx_typ.lib"
built = "build/layout/views/brx_typ.lib"

[[rebuilt]]
committed = "views/brx_fast.lib"
built = "build/layout/views/brx_fast.lib"
