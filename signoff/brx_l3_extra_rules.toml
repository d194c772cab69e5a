include = "signoff/brx_l3.limits.toml"
name = "brx_l3_extra_rules"
design = "design_l3.json"
patience = 8

# axi_aclk is divided from clk's source outside the block and timed with it
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/l3/synth/brx.v"
def = "build/l3/layout/brx_final.def"
gds = "build/l3/layout/brx.gds"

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

# brx_l3 with the kit's extra rules, run once with --only drc: hours on this die
[decks]
extra_rules = true

# each supply is fed at its five topmetal1 pins: the quarter points of the north and south edges, and the center
[power]
sources.VDD = [["TopMetal1", 720.76, 5.0], ["TopMetal1", 2172.28, 5.0], ["TopMetal1", 720.76, 1809.4], ["TopMetal1", 2172.28, 1809.4], ["TopMetal1", 1446.52, 907.2]]
sources.VSS = [["TopMetal1", 730.76, 5.0], ["TopMetal1", 2182.28, 5.0], ["TopMetal1", 730.76, 1809.4], ["TopMetal1", 2182.28, 1809.4], ["TopMetal1", 1456.52, 907.2]]

# hand-off views: make l3-views builds them, and make l3-views-commit copies them here from the final layout
[[rebuilt]]
committed = "views/brx_l3.lef"
built = "build/l3/layout/views/brx.lef"

[[rebuilt]]
committed = "views/brx_l3_slow.lib"
built = "build/l3/layout/views/brx_slow.lib"

[[rebuilt]]
committed = "views/brx_l3_typ.lib"
built = "build/l3/layout/views/brx_typ.lib"

[[rebuilt]]
committed = "views/brx_l3_fast.lib"
built = "build/l3/layout/views/brx_fast.lib"
