run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,rqd_lane,detailed placement,1.2,0.0,0.7,0.099,,5213.4,25202
002,rqd_lane,detailed placement,1.7,0.0,1.2,0.100,,5212.4,25215
003,rqd_decider,detailed placement,-183.1,-12501.4,9.7,0.099,,3718.3,30835
004,rqd_decider,detailed placement,-224.9,-19545.9,10.8,0.100,,3925.5,33139
005,rqd_decider,detailed placement,-225.3,-18990.8,10.1,0.099,,3749.2,31166
006,rqd_lane,global placement,,,,0.100,,,
007,rqd_decider,detailed placement,-29.2,-255.5,12.7,,,2866.1,22209
008,rqd_top,detailed placement,-653.0,-1870955.9,-3.9,0.100,,4976.0,36936
009,rqd_top,detailed placement,-175.1,-507372.4,5.5,0.100,,5134.3,38358
010,rqd_top,detailed placement,-71.7,-68445.3,2.5,0.099,,5111.0,37928
011,rqd_top,detailed placement,-2.8,-16.7,0.2,0.192,,5032.1,37080
012,rqd_top,detailed placement,-3.4,-40.7,0.3,0.100,,5089.0,37776
101,rqd_lane,clock tree,0.0,0.0,10.0,,,3610.2,26253
101,rqd_lane,global route,-6.4,-56.1,10.1,0,,3626.6,26350
101,rqd_lane,sign-off,-8.3,-24.0,-15.6,0,0,3626.6,26350
013,rqd_top,clock tree,-105.5,-157198.6,7.0,,,5332.8,39737
014,rqd_top,global route,,,,48,,5332.8,39737
015,rqd_top,clock tree,-127.1,-166945.7,5.7,,,5335.1,39758
015,rqd_top,global route,,,,0,,5335.1,39758
102,rqd_lane,global route,10.3,0.0,10.1,0,,3633.7,26402
102,rqd_lane,GDS,11.9,0.0,1.3,0,0,3633.7,26402
016,rqd_top,synthesis,,,,,,3452.9,25018
017,rqd_top,detailed placement,-0.8,-2.9,5.5,,,3950.2,25592
103,rqd_lane,sign-off,11.9,0.0,1.3,0,0,3633.7,26402
018,rqd_decider,GDS,-33.2,,8.9,0,0,,23450
019,rqd_decider,detailed placement,-4.7,-14.7,13.7,,,,21707
019,rqd_decider,GDS,36.0,0.0,8.3,0,0,2912.1,22827
104,rqd_lane,global route,15.4,0.0,10.1,0,,3620.3,26345
104,rqd_lane,GDS,7.1,0.0,4.8,0,0,3620.3,26345
020,rqd_top,synthesis,,,,,,3820.7,27921
020,rqd_top,detailed placement,0.5,0.0,0.3,,,,27931
020,rqd_top,clock tree,12.9,0.0,5.4,,,,
020,rqd_top,global route,15.8,0.0,3.8,0,,,
020,rqd_top,GDS,-20.7,-73.7,-3.7,0,0,5034.7,35815
020,rqd_top,ECO and GDS,19.1,0.0,7.3,0,0,5043.0,35918
021,rqd_top,detailed placement,0.9,0.0,0.3,,,,
021,rqd_top,clock tree,11.1,0.0,6.7,,,,
021,rqd_top,global route,15.9,0.0,-26.6,0,,,
021,rqd_top,GDS,-6.9,-17.4,-11.3,0,0,5053.8,36073
021,rqd_top,ECO and GDS,-85.0,-2258.7,-23.8,0,0,5082.9,36419
023,rqd_decider,global route,1.7,0.0,8.4,0,,,
023,rqd_decider,GDS,26.9,0.0,8.5,0,0,2908.1,22735
105,rqd_lane,global route,18.4,0.0,8.6,0,,,
105,rqd_lane,GDS,11.8,0.0,3.9,0,0,3629.0,26374
024,rqd_top,clock tree,13.9,0.0,5.1,,,,
024,rqd_top,global route,14.9,0.0,-27.8,0,,,
024,rqd_top,GDS,-19.0,-54.1,-13.9,0,0,,
024,rqd_top,ECO and GDS,19.2,0.0,6.0,0,0,4765.7,31950
024,rqd_top,electrical ECO and GDS,2.8,0.0,6.0,0,0,4765.8,31950
025,rqd_top,global route,14.9,0.0,-27.8,0,,,
025,rqd_top,GDS,-19.0,,-13.9,0,0,,
025,rqd_top,ECO and GDS,16.6,0.0,6.4,0,0,,
025,rqd_top,electrical ECO and GDS,16.6,0.0,6.4,0,0,4765.8,31950
026,rqd_top,routing ECO rounds and GDS,16.6,0.0,6.3,0,0,4765.8,31950
106a,rqd_lane,GDS,16.4,0.0,2.3,0,0,3626.2,26372
106,rqd_lane,GDS,19.4,0.0,1.2,0,0,3627.0,26377
027,rqd_decider,GDS,27.6,0.0,8.7,0,0,2918.5,22840
028,rqd_top,clock tree,-44.7,-5158.0,,,,,
029,rqd_top,placement,0.0,0.0,,,,,
029,rqd_top,clock tree (stopped),-48.3,,,,,,
030,rqd_top,placement,0.0,0.0,,,,,
030,rqd_top,clock tree,7.6,0.0,6.5,,,,
030,rqd_top,global route,,,,0,,,
031,rqd_lane,GDS,19.4,0.0,1.2,0,0,3627.0,26377
031,rqd_decider,GDS,27.6,0.0,8.7,0,0,2918.5,22840
031,rqd_top,global route,15.5,0.0,6.6,0,,,
031,rqd_top,ECO and GDS,6.7,0.0,3.9,0,3,4757.0,31552
032,rqd_top,timing ECO,4.1,,0.3,0,0,,
033,rqd_top,global route,13.4,0.0,3.0,0,,,
033,rqd_top,ECO and GDS,2.2,0.0,1.1,0,0,4760.9,31712
034,rqd_lane,GDS,19.4,0.0,1.2,0,0,3627.0,26377
034,rqd_decider,GDS,27.6,0.0,8.7,0,0,2918.5,22840
034,rqd_top,ECO and GDS,2.2,0.0,1.1,0,0,4760.9,31712
035,rqd_top,global route,-4.6,-4.6,4.6,0,,,
035,rqd_top,ECO and GDS,12.7,0.0,3.8,0,0,4778.6,31829
036,rqd_lane,GDS,19.4,0.0,1.2,0,0,3627.0,26377
036,rqd_decider,GDS,27.6,0.0,8.7,0,0,2918.5,22840
036,rqd_top,ECO and GDS,12.7,0.0,3.8,0,0,4778.6,31829
038,rqd_top,ECO (ring write and scan enable),12.7,0.0,5.4,0,0,4779.0,31834
039,rqd_lane,release 1.1 make signoff (scan enable ECO),19.7,0.0,5.8,0,0,3627.3,26380
039,rqd_decider,release 1.1 make signoff (scan enable ECO),27.6,0.0,3.9,0,0,2918.6,22841
039,rqd_top,release 1.1 make signoff (ring write and scan enable ECO),12.7,0.0,5.4,0,0,4779.0,31834
040,rqd_lane,release 1.1's design rebuilt with the new checks (scan enable ECO),19.7,0.0,5.8,0,0,3627.3,26380
040,rqd_decider,release 1.1's design rebuilt with the new checks (scan enable ECO),27.6,0.0,3.9,0,0,2918.6,22841
040,rqd_top,release 1.1's design rebuilt with the new checks (ring write and scan enable ECO),12.7,0.0,5.4,0,0,4779.0,31834
