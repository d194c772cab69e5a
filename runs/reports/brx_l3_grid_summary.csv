net,figure,value,limit
VDD,drop_pct,0.817,2
VDD,density_pct_of_dc,54.557,70
VSS,drop_pct,0.862,2
VSS,density_pct_of_dc,54.453,70
