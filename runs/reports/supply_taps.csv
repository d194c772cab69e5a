net,tap,layer,x_um,y_um,current_ma
VDD,south W/4,TopMetal1,699.62,5.00,5.3900
VDD,south 3W/4,TopMetal1,2108.86,5.00,12.1188
VDD,north W/4,TopMetal1,699.62,1756.48,5.8438
VDD,north 3W/4,TopMetal1,2108.86,1756.48,6.7550
VDD,center,TopMetal1,1404.24,880.74,20.1449
VSS,south W/4,TopMetal1,709.62,5.00,5.5437
VSS,south 3W/4,TopMetal1,2118.86,5.00,11.0312
VSS,north W/4,TopMetal1,709.62,1756.48,6.6550
VSS,north 3W/4,TopMetal1,2118.86,1756.48,7.4263
VSS,center,TopMetal1,1414.24,880.74,19.5983
