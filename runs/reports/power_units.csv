unit,instances,power_mw,share_pct,level
clock tree,1461,8.860,18.4,brx
history slices and banks,11303,7.186,14.9,brx
lane 1,9868,6.622,13.7,brx
front end,7040,5.656,11.7,brx
other macros,1134,4.689,9.7,brx
repair and port buffers,14001,3.456,7.2,brx
lane 0,9930,3.337,6.9,brx
acquisition,11425,2.520,5.2,brx
detector,2835,2.010,4.2,brx
scheduler and replay,4176,2.008,4.2,brx
registers, BIST and TAP,1969,1.472,3.1,brx
other top-level cells,551493,0.357,0.7,brx
total,626635,48.172,100.0,brx
