net,figure,value,limit
VDD,drop_pct,0.486,2
VDD,density_pct_of_dc,25.484,70
VSS,drop_pct,0.527,2
VSS,density_pct_of_dc,34.479,70
