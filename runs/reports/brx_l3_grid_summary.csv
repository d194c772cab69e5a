net,figure,value,limit
VDD,drop_pct,0.849,2
VDD,density_pct_of_dc,41.198,70
VSS,drop_pct,0.920,2
VSS,density_pct_of_dc,55.234,70
