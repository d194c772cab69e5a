net,tap,layer,x_um,y_um,current_ma
VDD,south W/4,TopMetal1,698.08,5.00,5.2687
VDD,south 3W/4,TopMetal1,2104.24,5.00,13.0000
VDD,north W/4,TopMetal1,698.08,1752.70,5.5475
VDD,north 3W/4,TopMetal1,2104.24,1752.70,8.1937
VDD,center,TopMetal1,1401.16,878.85,19.7288
VSS,south W/4,TopMetal1,708.08,5.00,5.4037
VSS,south 3W/4,TopMetal1,2114.24,5.00,11.6900
VSS,north W/4,TopMetal1,708.08,1752.70,6.0575
VSS,north 3W/4,TopMetal1,2114.24,1752.70,8.6575
VSS,center,TopMetal1,1411.16,878.85,19.9281
