net,figure,value,limit
VDD,drop_pct,0.619,2
VDD,density_pct_of_dc,47.682,70
VSS,drop_pct,0.664,2
VSS,density_pct_of_dc,56.971,70
