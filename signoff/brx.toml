include = "signoff/brx.limits.toml"
design = "design.json"
patience = 4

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
