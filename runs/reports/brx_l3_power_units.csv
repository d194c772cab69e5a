unit,instances,power_mw,share_pct,level
history slices and banks,11246,17.108,23.5,brx_l3
clock tree,1597,11.223,15.4,brx_l3
lane 0,9958,6.631,9.1,brx_l3
lane 2,9857,6.514,9.0,brx_l3
lane 1,9999,6.227,8.6,brx_l3
repair and port buffers,16159,5.791,8.0,brx_l3
front end,6926,5.428,7.5,brx_l3
other macros,1135,4.681,6.4,brx_l3
acquisition,11456,2.557,3.5,brx_l3
scheduler and replay,4160,2.449,3.4,brx_l3
detector,2863,2.010,2.8,brx_l3
registers, BIST and TAP,1826,1.464,2.0,brx_l3
other top-level cells,581393,0.673,0.9,brx_l3
total,668575,72.756,100.0,brx_l3
