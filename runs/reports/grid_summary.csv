net,figure,value,limit
VDD,drop_pct,0.596,2
VDD,density_pct_of_dc,31.198,70
VSS,drop_pct,0.621,2
VSS,density_pct_of_dc,29.505,70
