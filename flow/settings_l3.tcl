source flow/settings.tcl

# design
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/l3/layout"}]

# floorplan: outline
# growth from synthesis to the globally routed layout, measured on the derivative's first layout (run 27:
# 1,051,256 um2 synthesized, 1.2770 mm2 placed); the growth of 1.239 that brx then used left that layout at 52.57%
set final_growth 1.2147

# floorplan: history field
# lane 2 sits in the north band and reaches both channels' slices down the column gap, where eight gcells
# left one over capacity at the gap's south end in row 2 (run 29)
set column_gap 72.0

# a third lane brings about 84 more nets into each channel's east mouth, so the channels keep brx's
# ratio of 900 wires for 717 nets
set channel_wires 1005

# placement
set channel_gate_clones 1

# eco on sign-off's parasitics: the scan enable's and test mode's trees are constant in both modes, and an
# inverter of the scan enable's tree drove 0.43 pF at 3.25 ns against 2.51 ns at sign-off (run 38)
set constant_repair_ports {scan_en test_mode}

# clock tree: at the libraries' slew aim of 84 ps the tree drew 11.2 mW over the storm, with buf_8 and buf_16
# at most levels (run 50); an aim of 120 ps at the slow corner and no buf_16 below the root build it of smaller
# buffers, 1.7 mW less, with setup and hold met (run 51); 150 ps left the banks' read paths short of setup
set cts_max_slew 0.12
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
