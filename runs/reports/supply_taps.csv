net,tap,layer,x_um,y_um,current_ma
VDD,south W/4,TopMetal1,701.20,5.00,5.3887
VDD,south 3W/4,TopMetal1,2113.59,5.00,12.0087
VDD,north W/4,TopMetal1,701.20,1760.26,5.8537
VDD,north 3W/4,TopMetal1,2113.59,1760.26,6.7538
VDD,center,TopMetal1,1407.39,882.63,20.1748
VSS,south W/4,TopMetal1,711.20,5.00,8.2662
VSS,south 3W/4,TopMetal1,2123.59,5.00,10.4250
VSS,north W/4,TopMetal1,711.20,1760.26,6.3175
VSS,north 3W/4,TopMetal1,2123.59,1760.26,7.1625
VSS,center,TopMetal1,1417.39,882.63,18.0092
