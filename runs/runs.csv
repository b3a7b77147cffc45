run,stage,lanes,synth_cells,placed_cells,flops,box_um,utilization_l_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
place_01,place,2,,,7049,251.424 x 157.140,54.7,-482.6,,,,,,place_01.rst
early_01,early check,2,,,7049,251.424 x 157.140,,,,,,,,sdc_01.rst
place_02,place,2,65515,66535,7062,251.424 x 157.140,54.7,-468.5,-110301,19.3,,,17671,place_02.rst
place_03,place,2,65805,,7062,251.424 x 157.140,53.7,-1952.8,-144655,20.5,,,17358,place_03.rst
place_03b,place,2,65805,,7062,251.424 x 157.140,53.8,-1878.6,-131334,20.3,,,17255,place_03.rst
place_04,place,2,57320,55226,7061,243.648 x 152.280,53.7,-33.0,-132,19.6,,,16265,place_04.rst
bench_01,bench and mutants,2,,,,,,,,,,,,bench_01.rst
cts_01,cts,2,,,7049,251.424 x 157.140,,-495.7,-143963,9.8,,,18085,cts_01.rst
grt_01,global route,2,,,7049,251.424 x 157.140,,-636.2,-215022,9.8,0,,18242,grt_01.rst
route_01,detailed route,2,,,7049,251.424 x 157.140,,-608.2,-198863,-0.4,0,0,18242,route_01.rst
eco_01,eco,2,,,7049,251.424 x 157.140,,-608.2,-198887,5.0,,0,18242,eco_01.rst
finish_01,views,2,,,7049,251.424 x 157.140,,-608.2,-198863,-0.4,,0,18242,finish_01.rst
cts_02,cts,2,,,7061,243.648 x 152.280,,0.1,0,9.7,,,16539,cts_02.rst
grt_02,global route,2,,,7061,243.648 x 152.280,,0.1,0,9.8,0,,16593,grt_02.rst
route_02,sign-off,2,57313,58840,7061,243.648 x 152.280,53.7,-10.1,-20.1,-177.1,0,18,16478,route_02.rst
route_03,sign-off,2,57313,59617,7061,243.648 x 152.280,53.7,-1.0,-1.0,-12.8,0,0,16598,route_03.rst
route_04,sign-off,2,57313,59656,7061,243.648 x 152.280,53.7,4.2,0,-4.0,0,0,16601,route_04.rst
freeze_01,rtl freeze,2,57320,55247,7061,243.648 x 152.280,53.7,,,,,,,freeze_01.rst
cts_03,cts,2,,,7061,243.648 x 152.280,,0.7,0,9.8,,,16595,cts_03.rst
grt_03,global route,2,,,7061,243.648 x 152.280,,-18.0,-76.5,10.0,0,,16622,route_06.rst
route_05,sign-off,2,57313,,7061,243.648 x 152.280,53.7,-1.3,-1.3,,0,,16625,route_05.rst
route_06,sign-off,2,57313,58381,7061,243.648 x 152.280,53.7,6.4,0,5.1,0,0,16625,route_06.rst
grt_04,global route,2,,,7061,243.648 x 152.280,,-0.4,-0.4,10.0,0,,16628,route_07.rst
route_07a,eco round 1 (stopped),2,57313,,7061,243.648 x 152.280,53.7,14.0,0,0.5,0,,,route_07.rst
route_07,sign-off,2,57313,58470,7061,243.648 x 152.280,53.7,7.6,0,5.3,0,0,16632,route_07.rst
eco1_01,eco sign-off,2,57175,58554,7064,243.648 x 152.280,53.7,4.9,0,5.3,0,0,16640,eco1_01.rst
eco1_02,sign-off,2,57175,58554,7064,243.648 x 152.280,53.7,4.9,0,5.3,0,0,16640,eco1_02.rst
fast_trial_01,place (1.2 GHz grade LVT only),2,57182,,7064,243.648 x 152.280,54.0,-14.0,-185.9,,,,,fast_trial_01.rst
fast_trial_01,sign-off (1.2 GHz grade trial),2,57182,58507,7064,243.648 x 152.280,54.0,,,-5.1,0,0,,fast_trial_01.rst
fast_01,sign-off (1.2 GHz grade),2,57175,58507,7064,243.648 x 152.280,,6.2,0,6.3,0,0,,fast_01.rst
fast_02,place (1.2 GHz grade LVT only),2,57175,,7064,243.648 x 152.280,,-26.3,-201.7,19.5,,,,fast_02.rst
fast_02,sign-off (1.2 GHz grade),2,57175,58507,7064,243.648 x 152.280,,6.2,0,6.3,0,0,,fast_02.rst
spares_01,place (release 2.1 LVT only),2,57175,,7064,243.648 x 152.280,53.9,-26.0,-200.3,19.5,,,,spares_01.rst
spares_01,sign-off (release 2.1; netlist name fault),2,57175,59165,7064,243.648 x 152.280,,6.1,0,5.3,0,0,,spares_01.rst
spares_02,place (release 2.1 mended LVT only),2,59195,,7068,243.648 x 152.280,54.5,-47.8,-1349.8,19.9,,,,spares_02.rst
spares_02,sign-off before the fix stage (clock slew and one V1 marker),2,59195,61250,7068,243.648 x 152.280,,15.8,0,5.6,0,1,,spares_02.rst
spares_02,sign-off (release 2.1 mended),2,59195,61251,7068,243.648 x 152.280,,18.0,0,5.8,0,0,,spares_02.rst
spares_03,sign-off (release 1.0.1; one make signoff),2,57313,58470,7061,243.648 x 152.280,,7.6,0,5.3,0,0,,spares_03.rst
spares_03,sign-off (release 1.1; one make signoff),2,57175,58554,7064,243.648 x 152.280,,4.9,0,5.3,0,0,,spares_03.rst
spares_03,sign-off (release 2.1 with the fix stage's search; one make signoff),2,59195,61251,7068,243.648 x 152.280,,18.0,0,5.8,0,0,,spares_03.rst
