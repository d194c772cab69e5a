net,tap,layer,x_um,y_um,current_ma
VDD,south W/4,TopMetal1,719.29,5.00,14.7875
VDD,south 3W/4,TopMetal1,2167.87,5.00,15.9125
VDD,north W/4,TopMetal1,719.29,1805.62,8.7875
VDD,north 3W/4,TopMetal1,2167.87,1805.62,10.0687
VDD,center,TopMetal1,1443.58,905.31,26.2306
VSS,south W/4,TopMetal1,729.29,5.00,13.8000
VSS,south 3W/4,TopMetal1,2177.87,5.00,14.5375
VSS,north W/4,TopMetal1,729.29,1805.62,9.7287
VSS,north 3W/4,TopMetal1,2177.87,1805.62,10.8000
VSS,center,TopMetal1,1453.58,905.31,26.9298
