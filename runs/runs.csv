run,date,commit,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,core area um2,note
01-first-synthesis,2026-12-20,a5b9ced,synthesis,,,,,,,"70,841 cells with three lanes, 61,295 with two; LANES = 2"
02-first-placement,2026-12-20,before a5b9ced,detailed placement,-0.573,,,,,5187000,"three lanes; BIST compare from A_DOUT fails"
03-placement-two-lanes,2026-12-20,8fbe462,detailed placement,0.013,0.000,,,,4844000,"two lanes, byte-group BIST compare; A_DOUT to A_DIN +0.077 to +0.153"
