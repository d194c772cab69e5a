net,tap,layer,x_um,y_um,current_ma
VDD,south W/4,TopMetal1,719.29,5.00,8.6988
VDD,south 3W/4,TopMetal1,2167.87,5.00,9.9763
VDD,north W/4,TopMetal1,719.29,1805.62,3.6600
VDD,north 3W/4,TopMetal1,2167.87,1805.62,5.1000
VDD,center,TopMetal1,1443.58,905.31,12.2632
VSS,south W/4,TopMetal1,729.29,5.00,8.0650
VSS,south 3W/4,TopMetal1,2177.87,5.00,9.1263
VSS,north W/4,TopMetal1,729.29,1805.62,4.1200
VSS,north 3W/4,TopMetal1,2177.87,1805.62,5.5312
VSS,center,TopMetal1,1453.58,905.31,12.8559
