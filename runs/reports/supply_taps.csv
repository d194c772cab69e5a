net,tap,layer,x_um,y_um,current_ma
VDD,south W/4,TopMetal1,699.62,5.00,5.3662
VDD,south 3W/4,TopMetal1,2108.86,5.00,12.1587
VDD,north W/4,TopMetal1,699.62,1756.48,5.8838
VDD,north 3W/4,TopMetal1,2108.86,1756.48,6.8075
VDD,center,TopMetal1,1404.24,880.74,20.1911
VSS,south W/4,TopMetal1,709.62,5.00,5.5187
VSS,south 3W/4,TopMetal1,2118.86,5.00,11.0675
VSS,north W/4,TopMetal1,709.62,1756.48,6.6975
VSS,north 3W/4,TopMetal1,2118.86,1756.48,7.4813
VSS,center,TopMetal1,1414.24,880.74,19.6397
