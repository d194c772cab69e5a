unit,instances,power_mw,share_pct,level
clock tree,1476,9.316,19.3,brx
history slices and banks,11346,7.153,14.8,brx
lane 1,10073,6.646,13.7,brx
front end,6928,5.415,11.2,brx
other macros,1141,4.691,9.7,brx
repair and port buffers,13960,3.512,7.3,brx
lane 0,9893,3.384,7.0,brx
acquisition,11429,2.517,5.2,brx
detector,2853,2.011,4.2,brx
scheduler and replay,4176,1.983,4.1,brx
registers, BIST and TAP,1847,1.462,3.0,brx
other top-level cells,549491,0.301,0.6,brx
total,624613,48.390,100.0,brx
