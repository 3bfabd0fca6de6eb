stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
synth,,,,,,5871.0,022e12a
3_2_global_place,-233.0,-14772.1,30.2,,,6955.7,022e12a
3_place,-184.1,-13035.2,30.4,,,6963.6,022e12a
4_cts,8.3,0.0,7.4,,,7382.5,06a5f07
5_1_global_route,9.5,0.0,15.0,0,,,5d47c0c
3_place,2.9,0.0,27.4,,,6421.6,4f17090
5_route,-68.7,-637.2,-41.3,0,11,7420.2,875de5f
5_route,-51.4,-196.6,-12.2,0,0,,8c69b78
5_eco,-5.7,,-32.7,0,0,6919.2,59772f3
5_eco,3.3,0.0,3.9,0,0,6923.4,9edb149
4_cts,5.5,0.0,-34.6,,,6926.9,142f59d
5_1_global_route,11.3,0.0,-32.0,0,,,142f59d
5_eco,17.0,,-7.3,0,0,6962.5,142f59d
5_eco,2.5,,10.9,0,0,7072.2,b625223
5_1_global_route,9.7,0.0,-32.1,0,,,25f55e8
5_eco,2.2,,11.6,0,32,7065.7,25f55e8
4_cts,5.5,0.0,-34.6,,,6926.9,b45ffb4
5_1_global_route,11.3,0.0,-32.0,0,,,b45ffb4
5_eco,2.5,,10.9,0,0,7072.2,b45ffb4
4_cts,5.3,0.0,-34.4,,,6971.9,dbfe649
5_1_global_route,1.6,0.0,-35.9,0,,,dbfe649
4_cts,5.3,0.0,-34.4,,,6971.9,745d6b8
5_1_global_route,1.6,0.0,-35.9,0,,,745d6b8
5_eco,16.8,,8.8,0,0,7111.9,09d9296
4_cts,5.3,0.0,-34.4,,,6963.4,ba6c339
5_1_global_route,8.0,0.0,-46.0,0,,,ba6c339
4_cts,5.3,0.0,-34.4,,,6971.9,fb6baff
5_1_global_route,1.6,0.0,-35.9,0,,,fb6baff
5_eco,16.8,,8.8,0,0,7111.9,fb6baff
4_cts,-1.1,-1.2,-57.3,,,,8271ff6
5_1_global_route,-0.5,-0.5,-80.4,0,,,8271ff6
4_cts,-1.1,-1.2,-57.3,,,,563a93d
5_1_global_route,-0.5,-0.5,-80.4,0,,,563a93d
5_eco,20.7,,17.7,0,0,7117.5,563a93d
4_cts,-1.1,-1.2,-57.3,,,,7a6ec66
5_1_global_route,-0.5,-0.5,-80.4,0,,,7a6ec66
5_eco,7.8,,16.4,0,0,7128.0,7a6ec66
4_cts,-1.1,-1.2,-57.3,,,,2e356f9
5_1_global_route,-0.5,-0.5,-80.4,0,,,2e356f9
5_eco,7.8,,16.4,0,0,7128.0,2e356f9
4_cts,-1.1,-1.2,-57.3,,,,4166ad7
5_1_global_route,-0.5,-0.5,-80.4,0,,,4166ad7
5_eco,7.8,,16.4,0,0,7128.0,4166ad7
