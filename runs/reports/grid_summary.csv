net,figure,value,limit
VDD,drop_pct,0.619,2
VDD,density_pct_of_dc,27.682,70
VSS,drop_pct,0.623,2
VSS,density_pct_of_dc,43.151,70
