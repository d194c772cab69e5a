net,figure,value,limit
VDD,drop_pct,0.595,2
VDD,density_pct_of_dc,31.120,70
VSS,drop_pct,0.619,2
VSS,density_pct_of_dc,29.401,70
