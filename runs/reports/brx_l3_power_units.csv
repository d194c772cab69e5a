unit,instances,power_mw,share_pct,level
history slices and banks,11631,17.264,24.0,brx_l3
clock tree,1882,9.922,13.8,brx_l3
lane 2,9936,6.554,9.1,brx_l3
lane 0,9933,6.537,9.1,brx_l3
lane 1,9938,6.137,8.5,brx_l3
repair and port buffers,16454,5.861,8.2,brx_l3
front end,7040,5.608,7.8,brx_l3
other macros,1136,4.707,6.6,brx_l3
acquisition,11371,2.548,3.5,brx_l3
scheduler and replay,4158,2.448,3.4,brx_l3
detector,2872,1.997,2.8,brx_l3
registers, BIST and TAP,1979,1.469,2.0,brx_l3
other top-level cells,583617,0.771,1.1,brx_l3
total,671947,71.825,100.0,brx_l3
