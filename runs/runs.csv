run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
fdb_cache-r1,fdb_cache,place,-181.2,-56491.8,-3.1,,,29816,112075
fdb_cache-r2,fdb_cache,cts,-183.4,-86986.5,8.5,,,31253,124219
fdb_cache-r3,fdb_cache,cts,19.3,0.0,6.3,,,31162,120512
fdb_cache-r3,fdb_cache,groute,-281.1,-4107.4,6.2,6676,,31745,129317
fdb_cache-r4,fdb_cache,groute,-22.2,-94.9,-7.6,6989,,31745,127808
fdb_cache-r4,fdb_cache,route,,,,,209,,127808
fdb_cache-r5,fdb_cache,groute,-28.8,-329.7,6.2,7027,,31722,128722
fdb_cache-r5,fdb_cache,route,,,,,187,,128722
fdb_cache-r6,fdb_cache,groute,-10.9,-62.9,6.4,4995,,31634,127924
fdb_cache-r6,fdb_cache,route,,,,,4,,127924
fdb_cache-r7,fdb_cache,place,36.9,0.0,-6.3,,,29927,108327
fdb_cache-r7,fdb_cache,cts,3.0,0.0,7.0,,,31209,122048
fdb_cache-r7,fdb_cache,groute,-14.3,-83.4,5.7,3175,,31559,127274
fdb_cache-r7,fdb_cache,finish,24.5,0.0,3.4,3175,0,31559,127274
fdb_cache-r9,fdb_cache,synth,,,,,,22733,65956
fdb_cache-r9,fdb_cache,place,16.4,0.0,1.0,,,25167,74370
fdb_cache-r9,fdb_cache,cts,18.0,0.0,6.8,,,26033,83920
fdb_cache-r9,fdb_cache,groute,-35.2,-252.9,8.3,3869,,26336,88365
fdb_cache-r9,fdb_cache,finish,19.1,0.0,4.6,3869,0,26336,88365
fdb_home-r1,fdb_home,place,-34.3,-330.6,-3.2,,,68910,106233
fdb_home-r1,fdb_home,cts,0.1,0.0,-20.7,,,70055,118558
fdb_home-r1,fdb_home,groute,-9.8,-16.4,1.7,924,,,127233
fdb_home-r2,fdb_home,place,18.0,0.0,-3.1,,,68738,105029
fdb_home-r2,fdb_home,cts,0.1,0.0,6.1,,,69812,115573
fdb_home-r2,fdb_home,groute,-38.7,-141.8,1.0,551,,70717,126363
fdb_home-r3,fdb_home,place,46.6,0.0,-3.2,,,68749,105296
fdb_home-r3,fdb_home,cts,0.8,0.0,-8.5,,,69888,116890
fdb_home-r3,fdb_home,groute,-0.1,-0.1,5.9,419,,70475,125346
fdb_top-r1,fdb_top,synth,-118.8,-50258.0,,,,3682,19165
fdb_top-r1,fdb_top,place,-120.7,-7896.7,19.4,,,5046,26015
fdb_top-r1,fdb_top,cts,-177.9,-25720.6,-64.5,,,5415,29149
fdb_top-r1,fdb_top,groute,-175.8,-15772.3,-31.4,727,,5701,33993
fdb_top-r2,fdb_top,synth,-195.7,-75144.9,,,,3685,19351
fdb_top-r2,fdb_top,place,-120.8,-7782.4,19.4,,,5052,26122
fdb_top-r2,fdb_top,cts,-205.3,-35382.8,-76.4,,,5446,29363
fdb_top-r2,fdb_top,groute,-182.6,-20998.8,-31.2,1530,,5895,36135
fdb_top-r3,fdb_cache,cts,3.7,0.0,6.3,,,25990,83363
fdb_top-r3,fdb_home,cts,-70.9,-2948.4,0.8,,,68353,105818
fdb_top-r3,fdb_top,synth,-198.4,-140635.0,,,,3710,19380
fdb_top-r3,fdb_top,place,-45.8,-45.8,14.2,,,5013,25488
fdb_top-r3,fdb_top,cts,-140.1,-7710.8,-50.7,,,5287,28116
fdb_top-r3,fdb_top,groute,-82.4,-2525.8,0.8,193,,5677,33778
fdb_top-r4,fdb_home,cts,-88.9,-5662.5,0.8,,,68455,107195
fdb_top-r4,fdb_top,synth,-256.8,-197028.2,,,,3714,19496
fdb_top-r4,fdb_top,place,-65.2,-142.0,19.4,,,5005,25476
fdb_top-r4,fdb_top,cts,-159.9,-7155.3,-48.5,,,5265,27814
fdb_top-r4,fdb_top,groute,-97.1,-1879.7,-5.5,797,,5511,31842
fdb_top-r4,fdb_top,route,-70.0,-1355.9,-25.1,,0,5595,33284
fdb_home-r4,fdb_home,synth,,,,,,63365,85226
fdb_home-r4,fdb_home,place,18.0,0.0,-3.1,,,67573,98382
fdb_home-r4,fdb_home,cts,-17.9,-1135.9,1.0,,,68293,105163
fdb_home-r4,fdb_home,groute,-27.5,-2510.7,-9.4,,,68962,114366
fdb_home-r4,fdb_home,route,-28.1,-1279.6,0.8,,0,69209,118657
fdb_home-r5,fdb_home,place,22.4,0.0,-31.6,,,67525,98394
fdb_home-r5,fdb_home,cts,-19.6,-1650.7,-0.3,,,68570,105963
fdb_home-r5,fdb_home,groute,-24.7,-4508.1,-7.5,,,69251,116650
fdb_home-r5,fdb_home,route,-25.9,-3436.9,4.6,,0,69435,119816
fdb_home-r6,fdb_home,place,16.8,0.0,-64.2,,,67558,98220
fdb_home-r6,fdb_home,cts,-9.4,-1048.7,-4.0,,,68364,106152
fdb_home-r6,fdb_home,groute,-14.8,-1202.0,-0.3,257,,68997,115504
fdb_home-r6,fdb_home,route,-12.3,-167.9,5.5,,0,69192,118868
fdb_cache-r10,fdb_cache,place,34.6,0.0,-23.1,,,24519,70472
fdb_cache-r10,fdb_cache,cts,3.0,0.0,7.1,,,25261,78831
fdb_cache-r10,fdb_cache,groute,-40.3,-713.8,5.1,1726,,,82414
fdb_cache-r10,fdb_cache,route,4.7,0.0,0.1,,0,25483,82414
fdb_home-r7,fdb_home,place,-24.6,-26.7,-64.4,,,67584,98934
fdb_home-r7,fdb_home,cts,-15.6,-1597.6,-1.3,,,68478,107658
fdb_home-r7,fdb_home,groute,-21.0,-2352.7,0.3,247,,69161,116443
fdb_home-r7,fdb_home,route,-25.1,-1983.0,0.0,,0,69161,116443
fdb_home-r8,fdb_home,place,27.6,0.0,-64.8,,,67594,99056
fdb_home-r8,fdb_home,cts,-22.0,-1875.7,0.7,,,68435,107226
fdb_home-r8,fdb_home,groute,-26.9,-4822.7,0.3,306,,69131,116209
fdb_home-r8,fdb_home,route,-24.9,-3851.4,2.5,,0,69131,116209
fdb_top-r5,fdb_top,place,-18.4,-18.4,19.2,,,,24864
fdb_top-r5,fdb_top,cts,-107.6,-5777.9,-44.0,,,,26982
fdb_top-r5,fdb_top,groute,-57.2,-626.9,-1.1,103,,,30184
fdb_top-r5,fdb_top,route,-28.5,-123.5,-1.4,,0,,32598
fdb_cache-r11,fdb_cache,place,36.2,0.0,-10.6,,,,70882
fdb_cache-r11,fdb_cache,cts,3.3,0.0,8.6,,,,79023
fdb_cache-r11,fdb_cache,route,-2.2,-17.0,4.5,,0,,82769
fdb_cache-r12,fdb_cache,place,41.5,0.0,-14.7,,,,70939
fdb_cache-r12,fdb_cache,cts,1.9,0.0,7.5,,,,79316
fdb_cache-r12,fdb_cache,groute,-72.3,-488.4,6.3,1641,,,83077
fdb_cache-r12,fdb_cache,route,7.7,0.0,7.9,,0,25527,83077
fdb_home-r9,fdb_home,place,-11.7,-31.1,-64.6,,,,99161
fdb_home-r9,fdb_home,cts,-37.4,-4261.9,1.0,,,,107210
fdb_home-r9,fdb_home,groute,-51.7,-10118.0,2.3,281,,,116296
fdb_home-r9,fdb_home,route,-42.8,-7288.1,1.4,,0,69124,116296
fdb_top-r6,fdb_top,place,-32.0,-32.0,19.3,,,,24511
fdb_top-r6,fdb_top,cts,-116.2,-7181.2,-58.4,,,,26821
fdb_top-r6,fdb_top,groute,-47.2,-823.6,-8.3,76,,,30160
fdb_top-r6,fdb_top,route,-36.8,-753.3,-5.8,,0,,32270
flat_timing-r1,fdb_top,flat-slow,-2.3,-3.5,22.0,,,,482688
flat_timing-r1,fdb_top,flat-fast,122.3,0.0,-15.6,,,,482688
flat_timing-r2,fdb_top,flat-slow,-1.6,-2.0,28.6,,,,478819
flat_timing-r2,fdb_top,flat-fast,149.6,0.0,-10.3,,,,478819
fdb_top-r7,fdb_top,route,-15.1,-127.1,-0.4,,0,,30980
fdb_home-r10,fdb_home,route,-36.1,-2454.2,0.5,,0,,119328
fdb_top-r8,fdb_top,route,11.5,0.0,6.2,,0,,28893
fdb_home-r11,fdb_home,route,-14.6,-63.7,2.5,,0,,119734
fdb_home-r12,fdb_home,route,-1.6,-2.0,8.8,,0,,117118
fdb_top-r9,fdb_top,route,19.9,0.0,4.0,,0,,29321
fdb_home-r13,fdb_home,route,-0.2,-0.2,9.4,,0,,115780
fdb_top-r10,fdb_top,route,4.5,0.0,-1.8,,0,,34268
fdb_cache-r13,fdb_cache,route,-0.4,-0.4,2.0,,0,,82884
fdb_cache-r14,fdb_cache,groute,-16.0,-90.1,6.8,1895,,,82884
fdb_cache-r14,fdb_cache,route,1.0,0.0,2.0,,0,,82884
fdb_home-r14,fdb_home,groute,-13.8,-316.3,8.7,154,,,112655
fdb_home-r14,fdb_home,route,4.8,0.0,6.7,,0,,115780
fdb_top-r11,fdb_top,route,-32.7,-58.0,4.6,,0,,30928
fdb_top-r12,fdb_top,groute,13.3,0.0,8.8,1659,,,30073
fdb_top-r12,fdb_top,route,27.8,0.0,2.7,,0,,30073
fdb_cache-r15,fdb_cache,route,1.0,0.0,2.0,,0,,82884
fdb_home-r15,fdb_home,route,4.7,0.0,2.8,,0,,115780
fdb_top-r13,fdb_top,place,-13.2,-13.2,19.3,,,,24761
fdb_top-r13,fdb_top,route,-5.4,-5.4,7.9,,0,,31359
flat_timing-r3,fdb_top,flat-slow,-1.9,-2.0,28.1,,,,477461
flat_timing-r3,fdb_top,flat-fast,115.5,0.0,2.0,,,,477461
flat_timing-r4,fdb_top,flat-slow,4.3,0.0,22.8,,,,436110
flat_timing-r4,fdb_top,flat-fast,92.7,0.0,6.2,,,,436110
flat_timing-r4,fdb_top_revb,flat-slow,-11.1,-28.5,22.8,,,,435584
flat_timing-r4,fdb_top_revb,flat-fast,116.1,0.0,6.2,,,,435584
scan-order-r1,fdb_cache,cts,6.3,0.0,9.6,,,,72817
scan-order-r1,fdb_cache,route,0.5,0.0,11.7,,0,24982,74273
scan-order-r1,fdb_home,cts,0.4,0.0,6.5,,,,101694
scan-order-r1,fdb_home,route,0.5,0.0,7.5,,0,68415,106716
scan-order-r1,fdb_top,cts,-61.9,-2913.1,-13.3,,,,25049
scan-order-r1,fdb_top,route,3.1,0.0,9.9,,0,287875,26007
revb-r1,fdb_top,eco,5.8,0.0,7.7,,0,,31359
fdb_cache-r16,fdb_cache,groute,-42.2,-736.0,6.6,,,,84052
fdb_cache-r16,fdb_cache,finish,3.6,0.0,2.1,,0,42188,86686
fdb_cache-r17,fdb_cache,finish,1.9,0.0,5.3,,0,42188,86884
fdb_cache-r18,fdb_cache,finish,-2.1,-2.1,4.1,,0,42188,86424
fdb_cache-r19,fdb_cache,groute,-34.0,-582.8,7.1,685,,,74816
fdb_cache-r19,fdb_cache,finish,1.7,0.0,8.0,,0,42188,74816
fdb_cache-r20,fdb_cache,groute,-4.0,-7.6,10.2,43,,,75194
fdb_cache-r20,fdb_cache,finish,0.1,0.0,12.0,,0,42188,75183
fdb_home-r16,fdb_home,finish,-0.6,-0.6,5.5,,0,114405,118725
fdb_home-r17,fdb_home,finish,-20.0,-783.4,-15.3,,0,114405,120876
fdb_home-r20,fdb_home,finish,-18.6,-356.0,3.6,,0,114405,106959
fdb_home-r21,fdb_home,groute,-25.9,-851.0,2.4,75,,,107014
fdb_home-r21,fdb_home,finish,0.5,0.0,3.2,,0,114405,107497
fdb_top-r14,fdb_top,groute,-62.4,-1863.8,9.2,332,,,32808
fdb_top-r14,fdb_top,route,-37.2,-889.5,4.3,,0,362597,32847
fdb_top-r15,fdb_top,finish,-33.5,-1041.0,9.0,,0,362597,28521
fdb_top-r16,fdb_top,finish,-38.8,-1118.8,10.8,,0,362597,29202
fdb_top-r17,fdb_top,groute,-96.4,-1920.9,12.2,638,,,28690
fdb_top-r17,fdb_top,finish,-20.3,-160.2,10.2,,0,362597,28690
fdb_top-r18,fdb_top,groute,-83.2,-2402.9,12.0,1427,,,28308
fdb_top-r18,fdb_top,finish,-17.4,-180.3,9.8,,0,362597,28308
revb-r3,fdb_cache,eco,5.3,0.0,12.0,,0,42188,75051
revb-r3,fdb_top,eco,-15.7,-57.6,9.8,,0,362597,28308
fdb_top-t1,fdb_top,groute,-275.2,-22374.9,11.8,15,,,28602
fdb_top-t1,fdb_top,finish,-69.4,-563.9,9.9,,0,,28602
fdb_top-t2,fdb_top,groute,-276.7,-20800.7,12.1,24,,,28282
fdb_top-t2,fdb_top,finish,-161.2,-5189.5,10.7,,0,,28282
fdb_top-t3,fdb_top,groute,-91.4,-2190.1,12.0,1762,,,28209
fdb_top-t3,fdb_top,finish,-52.2,-1499.8,12.7,,0,,28209
fdb_top-t4,fdb_top,groute,-83.2,-2402.9,12.0,1427,,,28308
fdb_top-t4,fdb_top,finish,-17.4,-180.3,9.8,,0,,28308
fdb_top-t5,fdb_top,groute,-62.8,-2167.0,11.6,1713,,,27737
fdb_top-t5,fdb_top,finish,-35.4,-812.3,8.8,,0,,27737
fdb_top-t6,fdb_top,groute,-38.5,-641.2,10.7,1970,,,27809
fdb_top-t6,fdb_top,finish,-15.2,-58.9,7.6,,0,,27809
fdb_top-t7,fdb_top,groute,-54.4,-890.4,10.7,329,,,27990
fdb_top-t7,fdb_top,finish,10.1,0.0,10.3,,0,,27990
fdb_top-t8,fdb_top,groute,-42.2,-749.7,11.2,1529,,,27840
fdb_top-t8,fdb_top,finish,-11.7,-53.4,11.2,,0,,27840
fdb_top-r19,fdb_top,groute,-38.5,-641.2,10.7,1970,,,27809
fdb_top-r19,fdb_top,finish,-15.2,-58.9,7.6,,0,362597,27809
revb-r4,fdb_top,eco,5.2,0.0,7.6,,0,362597,27811
faults-t1,fdb_cache,finish,4.7,0.0,10.2,,0,,76440
faults-t1,fdb_home,finish,0.5,0.0,2.1,,0,,111251
faults-t1,fdb_top,finish,-35.4,-467.8,11.6,,0,,28100
faults-t2,fdb_home,finish,-1.1,-1.3,6.8,,0,,111649
faults-t2,fdb_top,finish,-15.3,-61.6,11.3,,0,,27298
faults-t2,fdb_cache,eco,1.7,0.0,10.2,,0,,76197
faults-t2,fdb_top,eco,-5.8,-5.8,11.9,,0,,27298
faults-t3,fdb_home,finish,-0.2,-0.2,6.7,,0,,111657
faults-t3,fdb_top,groute,-64.6,-1774.4,12.1,189,,,27658
faults-t3,fdb_top,finish,-22.3,-364.7,10.3,,0,,27658
faults-t3,fdb_top,eco,-28.3,-90.4,11.3,,0,,27692
faults-t3,fdb_top,flat-slow,3.2,0.0,23.1,,,,
faults-t3,fdb_top,flat-fast,103.7,0.0,8.0,,,,
faults-t3,fdb_top_revb,flat-slow,-14.2,-175.4,23.1,,,,
faults-t3,fdb_top_revb,flat-fast,107.8,0.0,8.0,,,,
fdb_cache-r21,fdb_cache,groute,2.0,0.0,7.9,138,,,76351
fdb_cache-r21,fdb_cache,finish,4.7,0.0,10.2,,0,42188,76440
fdb_home-r22,fdb_home,groute,-20.4,-1099.3,6.9,141,,,111678
fdb_home-r22,fdb_home,finish,0.3,0.0,0.9,,0,116364,111985
fdb_top-r20,fdb_top,groute,-72.2,-2127.9,11.2,888,,,28203
fdb_top-r20,fdb_top,finish,-17.9,-109.3,10.7,,0,365148,28203
revb-r5,fdb_cache,eco,1.7,0.0,10.2,,0,42188,76197
revb-r5,fdb_top,eco,-13.9,-38.1,10.1,,0,365148,28237
fdb_cache-r22,fdb_cache,groute,1.9,0.0,7.5,173,,,75538
fdb_cache-r22,fdb_cache,finish,4.2,0.0,9.7,,0,42188,75682
fdb_home-r23,fdb_home,groute,-20.5,-544.4,5.2,65,,,112472
fdb_home-r23,fdb_home,finish,0.3,0.0,8.9,,0,116364,112764
fdb_top-r21,fdb_top,groute,-40.5,-407.6,6.5,222,,,28684
fdb_top-r21,fdb_top,finish,-15.5,-113.5,11.0,,0,365148,28684
revb-r6,fdb_cache,eco,3.7,0.0,9.7,,0,42188,75624
revb-r6,fdb_top,eco,-27.7,-163.6,10.4,,0,365148,28684
fdb_top-r22,fdb_top,groute,-67.9,-1319.2,10.6,652,,,28655
fdb_top-r22,fdb_top,finish,-23.1,-417.4,8.7,,0,365148,28655
revb-r7,fdb_top,eco,-24.6,-209.0,10.0,,0,365148,28657
fdb_cache-r23,fdb_cache,groute,-2.6,-19.6,7.3,,,,80028
fdb_cache-r23,fdb_cache,finish,4.9,0.0,5.0,,,42862,80031
fdb_home-r24,fdb_home,groute,-33.2,-318.4,0.5,,,,110407
fdb_home-r24,fdb_home,finish,0.2,0.0,1.2,,,116923,111076
fdb_top-r23,fdb_top,groute,-60.1,-1009.3,12.2,,,,28000
fdb_top-r23,fdb_top,finish,-17.8,-154.1,11.3,,,367983,28000
fdb_home-r25,fdb_home,finish,-1.8,-3.5,2.0,,,116923,110814
fdb_home-r26,fdb_home,finish,-5.1,-5.1,8.4,,,116923,112282
clock-c1,fdb_cache,finish,0.1,0.0,8.1,,,42862,80014
clock-c2,fdb_cache,finish,13.9,0.0,7.8,,,42862,79287
clock-h0,fdb_home,finish,-4.1,-4.1,1.7,,,116923,111227
clock-h1,fdb_home,finish,0.2,0.0,8.9,,,116923,115206
clock-h2,fdb_home,finish,2.3,0.0,7.1,,,116923,112406
clock-v1,fdb_home,groute,-3.1,-5.8,6.7,116,,,110750
clock-v1,fdb_home,finish,8.9,0.0,8.3,,,116923,110750
clock-v2,fdb_home,finish,0.9,0.0,9.0,,,116923,112365
clock-v3,fdb_home,finish,0.3,0.0,7.0,,,116923,112665
clock-v4,fdb_home,finish,0.2,0.0,9.1,,,116923,111213
clock-v5,fdb_home,finish,-3.1,-3.1,8.9,,,116923,110766
clock-v6,fdb_home,finish,0.6,0.0,9.0,,,116923,112318
clock-v7,fdb_home,finish,-0.0,-0.0,8.8,,,116923,114678
clock-v8,fdb_home,finish,0.4,0.0,8.9,,,116923,111413
fdb_cache-r24,fdb_cache,groute,0.7,0.0,4.0,65,,,79287
fdb_cache-r24,fdb_cache,finish,13.9,0.0,7.8,,0,42862,79287
fdb_home-r27,fdb_home,groute,-3.1,-5.8,6.7,116,,,110750
fdb_home-r27,fdb_home,finish,8.9,0.0,8.3,,0,116923,110750
fdb_top-r24,fdb_top,groute,-34.8,-340.5,12.0,120,,,27269
fdb_top-r24,fdb_top,finish,-6.1,-11.7,12.7,,0,367983,27306
revb-r8,fdb_cache,eco,1.6,0.0,7.8,,,42862,79136
revb-r8,fdb_top,eco,-1.3,-1.3,8.3,,,367983,27308
fdb_home-r28,fdb_home,groute,-1.0,-2.5,8.5,133,,,110907
fdb_home-r28,fdb_home,finish,6.6,0.0,7.2,,0,116923,110909
fdb_top-r25,fdb_top,groute,-46.0,-524.3,12.0,52,,,28056
fdb_top-r25,fdb_top,finish,10.6,0.0,12.3,,0,367983,28056
revb-r9,fdb_cache,eco,1.6,0.0,7.8,,,42862,79136
revb-r9,fdb_top,eco,6.9,0.0,12.3,,,367983,28058
fdb_cache-r25,fdb_cache,finish,0.1,0.0,0.4,,0,43538,79578
fdb_cache-r27,fdb_cache,finish,5.1,0.0,0.4,,0,43538,79562
fdb_cache-r28,fdb_cache,groute,-1.5,-1.6,10.2,54,,,79543
fdb_cache-r28,fdb_cache,finish,4.9,0.0,10.0,,0,43538,79574
fdb_top-r26,fdb_top,finish,-11.8,-27.0,14.2,140,0,370818,31099
fdb_top-r28,fdb_top,finish,-2.1,-2.4,12.5,53,0,370818,27461
fdb_top-r35,fdb_top,finish,7.6,0.0,11.9,76,0,370818,31176
fdb_top-r37,fdb_top,groute,-58.2,-1237.3,11.0,76,,,31176
fdb_top-r37,fdb_top,finish,11.0,0.0,11.9,,0,370818,31176
revb-r10,fdb_cache,eco,-0.9,-0.9,0.4,,,43538,79413
revb-r14,fdb_cache,eco,4.1,0.0,10.0,,,43538,79449
revb-r14,fdb_top,eco,8.6,0.0,11.9,,,370818,31178
revb-r15,fdb_cache,eco,4.0,0.0,10.0,,,43538,79379
revb-r15,fdb_top,eco,13.9,0.0,11.9,,,370818,31178
fdb_cache-r29,fdb_cache,groute,-0.5,-0.5,4.1,93,,,80036
fdb_cache-r29,fdb_cache,finish,5.0,0.0,8.4,,0,43605,80058
fdb_top-r38,fdb_top,groute,-81.5,-1083.4,1.7,587,,,27674
fdb_top-r38,fdb_top,finish,1.5,0.0,6.0,,0,371102,27674
revb-r16,fdb_cache,eco,1.2,0.0,8.4,,,43605,79803
revb-r16,fdb_top,eco,24.6,0.0,3.6,,,371102,27676
revb-r17,fdb_top,eco,26.4,0.0,3.8,,,371102,27678
