net,tap,layer,x_um,y_um,current_ma
VDD,south W/4,TopMetal1,720.76,5.00,14.7500
VDD,south 3W/4,TopMetal1,2172.28,5.00,15.3250
VDD,north W/4,TopMetal1,720.76,1809.40,8.8738
VDD,north 3W/4,TopMetal1,2172.28,1809.40,9.8675
VDD,center,TopMetal1,1446.52,907.20,26.0044
VSS,south W/4,TopMetal1,730.76,5.00,13.7125
VSS,south 3W/4,TopMetal1,2182.28,5.00,14.2625
VSS,north W/4,TopMetal1,730.76,1809.40,9.7163
VSS,north 3W/4,TopMetal1,2182.28,1809.40,10.5100
VSS,center,TopMetal1,1456.52,907.20,26.6130
