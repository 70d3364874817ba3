run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,wall_s,peak_mb
1,synthesis (failed),,,,,,11982,96755,,
2,setup repair (stopped),-2649,-13310906,,,,,,,
3,detailed placement,-481,-507289,29,,,16030,115152,,
4,detailed placement,-7,-171,21,,,12059,84560,,
5,synthesis,,,,,,10966,86849,,
6,detailed placement,-14,-1166,19,,,12146,84824,,
7,detailed placement,-1.7,-3,25.8,,,12275,84893,,
8,detailed placement,-32.9,-767,21.9,,,12242,84305,,
9,detailed placement,-8.4,-40,27.1,,,12359,85692,,
10,clock tree (run 6 placement),-77,-33503,-69,,,,86097,,
10,post-tree repair,-66,-4468,1,,,,91832,,
10,global route,-50,-18675,6,0,,,91844,,
10,detailed route (stopped),,,,0,28397,,91844,,
11,detailed placement,-8.4,-40,27.1,,,12359,85692,,
11,global route (lane root buffers displaced),0.0,0,5.0,0,,,91677,,
11,detailed route (stopped),,,,0,,,91677,,
12,global route (lane 1 skew 67.3 ps),0.1,0,5.0,0,,,,,
12,detailed route (stopped),,,,0,,,,,
13,clock tree,-35.5,-556,-95.7,,,,86605,,
13,post-tree repair,0.3,0,6.9,,,,91633,,
13,global route,0.0,0,5.1,0,,,91688,,
13,detailed route,,,,0,0,,91688,,
13,final (extracted; sign-off run),-3.6,-4.0,-2.0,0,30,13097,91688,,
14,detailed placement (grid rebuilt),-8.4,-40,27.1,,,12359,85692,,
14,clock tree,-38.6,-440,-95.8,,,,87234,,
14,post-tree repair,0.7,0,8.0,,,,92783,,
14,global route,8.9,0,11.9,0,,,94070,,
14,detailed route,,,,0,0,,94070,,
14,final (extracted; sign-off run),7.2,0,1.2,0,0,13398,94070,,
15,detailed placement (stopped: lane chains ended on a first synchronizer stage),,,,,,,,,
16,post-tree repair (stopped: srv_ready to srv_data),-42.7,-967.5,9.8,,,,,,
E1,ECO route on run 14 (stopped: DRT-1231),7.2,0,1.2,,,,,,
E2,ECO route on run 14 (stopped: DRT-1231),7.2,0,1.2,,,,,,
E3,ECO second route in one session (stopped: 1.09 million violations),7.2,0,1.2,,,,,,
E4,ECO second route in a new session (stopped: 1.72 million violations),7.2,0,1.2,,,,,,
17,clock tree,-36.9,-373.9,-116.3,,,,,,
17,post-tree repair,0.0,0,8.4,,,,,,
17,global route,7.6,0,12.0,0,,,89051,,
17,detailed route,,,,0,0,,89051,,
17,ECO before repair (extracted),8.5,0,1.5,0,0,,89051,,
17,final (extracted; sign-off run),14.0,0,2.6,0,0,12906,89056,,
E5,ECO phased route on run 14 (stopped: DRT-1231 twice),7.2,0,1.2,,,,,,
18,clock tree,-38.0,-160.7,-95.1,,,,,,
18,post-tree repair,-0.4,-0.4,9.7,,,,,,
18,global route,10.3,0,12.0,0,,,,,
18,detailed route,,,,0,0,,88549,,
18,ECO before repair (extracted),18.8,0,-0.6,0,0,,88549,,
18,final (extracted; sign-off run),18.9,0,3.1,0,0,12861,88562,,
19,post-tree repair (release run of 31a9fbd; stopped in global route: clock stage not repeatable),,,,,,,87941,,
20,clock tree,-38.0,-160.7,-94.8,,,,,,
20,post-tree repair,-0.4,-0.4,9.7,,,,,,
20,global route,10.3,0,12.0,0,,,88554,,
20,ECO before repair (extracted),4.7,0,-1.7,0,0,,,,
20,ECO after repair (extracted),4.7,0,3.0,0,0,,,,
20,final (extracted; sign-off run),4.7,0,3.0,0,0,12861,88566,,
21,global route (release run of f7c47b3; database equal to run 20's),10.3,0,12.0,0,,,88554,,
21,final (extracted; sign-off run with --release; databases equal to run 20's),4.7,0,3.0,0,0,12861,88566,,
22,placement trial (fanout limit 24: 2895 repair buffers; stopped),,,,,,,,,
22,clock tree trial (SRAM gates ICGx2; aligner SRAM clock 137 ps slew at SS),-40.2,,-53.9,,,,,,
22,global route trial (SRAM gates ICGx2; fanout limit 24 at global route: 1319 buffers),-7.3,,12.0,0,,,,,
22,clock tree (1.1 flow; four threads),-56.4,,-94.4,,,,,,
22,post-tree repair,20.3,0,10.0,,,,,,
22,global route (before repair),-27.9,-819.7,5.6,0,,,,,
22,global route,20.2,0,12.0,0,,,83740,,
22,global route (resistance-aware layer assignment),20.0,0,12.0,0,,,,,
22,global route (resistance-aware; BUFx4 delay stages),19.9,0,12.0,0,,,,,
23,clock tree (clean checkout of ae81bb2; scan chains reordered by leaf),-63.7,,-59.5,,,,,,
23,post-tree repair,20.0,0,10.0,,,,,,
23,global route (before repair),-14.9,-399.8,5.4,0,,,,,
23,global route,0.9,0,12.0,0,,,83701,,
23,global route (trial: setup repair of every endpoint under the margin),18.8,0,12.0,0,,,,,
23,ECO before repair (extracted),24.7,0,2.8,0,0,,,,
23,ECO after repair (extracted; func and shift),24.9,0,6.5,0,0,,,,
23,final (extracted; sign-off run with --record),24.8,0,8.2,0,0,12548,83770,,
23,clock tree trial on run 23's placement (SRAM advance 50 ps; skew 80.0 ps at SS on placement parasitics),,,,,,,,,
23,clock tree trial on run 23's placement (SRAM advance 40 ps; skew 69.0 ps at SS and 54.7 ps at FF on placement parasitics),,,,,,,,,
24,clock tree (placement parasitics; skew 69.0 ps at SS and 54.7 ps at FF),,,,,,,,,
24,global route (estimate after repair),20.5,0,12.0,0,,,,,
24,detailed route (extracted in the ECO's func round),12.3,0,3.8,,0,,,,
24,ECO func round (routed again from the guides after DRT-1231),-1.7,-1.7,8.0,,,,,,
24,ECO closing round 1 (routed again from the guides after DRT-1231),10.6,0,7.5,,,,,,
24,ECO closing round 2 (routed again from the guides after DRT-1231),15.4,0,8.1,,,,,,
24,ECO shift round (nothing to repair),67.7,0,8.1,,,,,,
25,global route (release run of ec21baf; database equal to run 24's),20.5,0,12.0,0,,,,,
25,final (extracted; sign-off run with --release; databases equal to run 24's),15.4,0,8.1,0,0,12547,83761,,
26,reader mask route trial 1 (stopped by hand; untyped held shapes),,,,,4,,,,
26,reader mask route trial 2 (stopped; shorts at the x4y2 spares' outputs),,,,,5,,,,
26,reader mask route trial 3 (extracted; setup into the mask flops),-205.7,-595.3,8.1,,0,,,,
26,reader mask route trial 4 (extracted; 13 pins over the slew limit),15.2,0,8.0,,0,,,,
26,reader mask route trial 5 (extracted; read of 0x08),-24.8,-24.8,8.2,,0,,,,
26,reader mask route trial 6 (extracted; mask flops and est_valid path),-71.1,-912.9,8.0,,0,,,,
26,reader mask route trial 7 (extracted),15.2,0,8.0,,0,,,,
26,final of release 1.2 (candidate run of ca8b87b; sign-off fails only the frozen layer list),15.2,0,8.0,0,0,12547,83761,,
27,release run of 16ee6b8 part 1: ECO func round (databases through it equal to run 25's),-1.7,-1.7,8.0,,,,,,
27,release run part 1: ECO closing round 1 (equal to run 25's; run stopped as round 2 began),10.6,0,7.5,,,,,,
27,release run part 2: ECO closing rounds again and shift round (ECO report equal to run 25's),15.4,0,8.1,,,,,,
27,release run part 2: final of 1.1 and of the change (equal to runs 25 and 26; sign-off failed: patched sources and synthesis not built),,,,,,,,,
28,sign-off of a880232 on run 27's build folder (make signoff RELEASE=1; SIGNOFF PASS; not a release run),15.2,0,8.0,0,0,12547,83761,,
29,release run of a880232 part 1: detail route (databases through it equal to run 25's),,,,,,,,,
29,release run part 1: ECO func round (equal to run 25's; part 1 ended here),-1.7,-1.7,8.0,,,,,,
29,release run part 2: ECO closing rounds and shift round (ECO report equal to run 25's),15.4,0,8.1,,,,,,
29,release run part 2: final of 1.1 and of the change (equal to runs 25 and 26; make signoff RELEASE=1: SIGNOFF PASS; release 1.2),15.2,0,8.0,0,0,12547,83761,,
30,lags 12 plan A: synthesis,,,,,,13550.3,106621,125.0,632
30,lags 12 plan A: scan insertion,,,,,,,,7.2,593
30,lags 12 plan A: floorplan,,,,,,15312.7,,6.4,543
30,lags 12 plan A: macros,,,,,,,,6.6,542
30,lags 12 plan A: pins,,,,,,,,6.7,542
30,lags 12 plan A: power grid,,,,,,,,8.9,587
30,lags 12 plan A: tap cells,,,,,,,,87.8,1965
30,lags 12 plan A: global placement,,,,,,,,990.5,1938
30,lags 12 plan A: scan stitch,,,,,,,,14.6,881
30,lags 12 plan A: electrical repair,,,,,,,,253.8,1018
30,lags 12 plan A: detailed placement,-5.5,-13.4,26.9,,,15534.3,105776,128.4,2751
30,lags 12 plan A: placement report,,,,,,,,20.9,968
30,lags 12 plan A: global route in a scratch session (make congestion),-50.4,-1919.9,,0,,,,57.6,2146
31,lags 12 plan B: macros,,,,,,,,6.6,542
31,lags 12 plan B: pins,,,,,,,,6.9,543
31,lags 12 plan B: power grid,,,,,,,,9.2,587
31,lags 12 plan B: tap cells,,,,,,,,88.3,1949
31,lags 12 plan B: global placement,,,,,,,,850.4,1937
31,lags 12 plan B: scan stitch,,,,,,,,14.4,881
31,lags 12 plan B: electrical repair,,,,,,,,290.6,1015
31,lags 12 plan B: detailed placement,-6.9,-13.7,20.9,,,15519.9,105499,127.7,2657
31,lags 12 plan B: placement report,,,,,,,,20.3,1052
31,lags 12 plan B: global route in a scratch session (make congestion),-51.2,-3121.1,,0,,,,73.2,2160
32,lags 12 plan A kept: synthesis,,,,,,13487.8,105980,119.6,630
32,lags 12 plan A kept: scan insertion,,,,,,,,7.0,591
32,lags 12 plan A kept: cells by unit (make unit-cells),,,,,,,,125.8,436
32,lags 12 plan A kept: floorplan,,,,,,15250.2,,6.6,542
32,lags 12 plan A kept: macros,,,,,,,,6.6,541
32,lags 12 plan A kept: pins,,,,,,,,6.5,542
32,lags 12 plan A kept: power grid,,,,,,,,8.8,586
32,lags 12 plan A kept: tap cells,,,,,,,,83.2,1965
32,lags 12 plan A kept: global placement,,,,,,,,905.3,1915
32,lags 12 plan A kept: scan stitch,,,,,,,,14.2,879
32,lags 12 plan A kept: electrical repair,,,,,,,,276.9,1012
32,lags 12 plan A kept: detailed placement,-3.8,-6.7,19.8,,,15459.6,104973,119.4,2747
32,lags 12 plan A kept: placement report,,,,,,,,19.9,1048
32,lags 12 plan A kept: floorplan and scan check (make check; passed),,,,,,,,14.5,711
32,lags 12 plan A kept: make test-check (passed),,,,,,,,30.3,712
32,lags 12 plan A kept: make test-constraints (passed),,,,,,,,12.3,767
32,lags 12 plan A kept: global route in a scratch session (make congestion),-42.3,-2233.4,,0,,,,49.6,2139
32,lags 12 plan A kept: signoff --early -j 4 (SIGNOFF PARTIAL; 5 passed; none failed),,,,,,,,105.9,1087
33,lags 12 frozen outline (a364a8a): placement (every database equal to run 32's),-3.8,-6.7,19.8,,,15459.6,104973,1575,2813
33,lags 12 frozen outline: clock tree (the 6-lag tree design; core_clk insertion 420.4 ps and skew 102.3 ps at SS by the project's check),-80.9,-5776.4,-28.5,,,15975.0,107593,256,2510
33,lags 12 frozen outline: repair after the tree (591 hold buffers),20.3,0.0,9.2,,,16036.4,108183,134,2635
33,lags 12 frozen outline: global route and repair of every endpoint under 20 ps,18.8,0.0,12.0,0,,,,606,3360
33,lags 12 frozen outline: detailed route at four threads under a 40 GB cap (seven passes; the 6-lag tree design),,,,,0,,,6359,36283
34,lags 12 designed core tree with the SRAM gates at their macros (insertion 332.5 ps; skew 68.6 ps at SS),-55.6,-2187.7,-28.3,,,15984.4,107408,278.7,2540
34,lags 12 post-tree repair (1370 hold buffers),20.9,0.0,9.7,,,16125.4,108783,152.6,2244
35,lags 12 designed core tree with the SRAM gates moved toward the hub (insertion 334.8 ps; skew 61.4 ps at SS),-40.5,-1561.3,-28.3,,,15981.2,107375,286.3,2529
35,lags 12 post-tree repair (721 hold buffers),20.0,0.0,9.7,,,16055.7,108097,148.6,2243
36,lags 12 planned core tree (e7a2ede) on run 33's placement: clock tree (insertion 334.8 ps; skew 61.4 ps at SS),-40.5,-1561.3,-28.3,,,,,231,2480
36,lags 12 planned core tree: repair after the tree,20.0,0.0,9.7,,,,,124,2190
36,lags 12 planned core tree: global route and repair of every endpoint under 20 ps,20.2,0.0,12.0,0,,,,511,3320
37,lags 12 flow of d58b628: global route and repair of every endpoint under 20 ps,20.4,0.0,12.0,0,,,,787,3389
37,lags 12 detailed route at four threads (774239 um; 1231875 vias),,,,,0,,,8251,35809
37,lags 12 ECO func round (leakage swaps; window route),8.9,0.0,8.1,,0,,,2494,15943
37,lags 12 ECO shift round (shift mode),19.4,0.0,8.1,,0,,,861,8337
37,lags 12 ECO closing round 1,21.0,0.0,8.1,,0,,,1439,6031
37,lags 12 ECO shift check (shift mode; not repaired),-74.6,-943.5,8.1,,,,,422,3011
38,lags 12 flow of 07c24d4 on run 37's shift round: shift paths kept (140 cells),,,,,,,,260,2990
38,lags 12 ECO closing round 1 with the kept cells,21.0,0.0,8.1,,0,,,1158,6052
38,lags 12 ECO shift check (shift mode; not repaired),19.4,0.0,8.1,,,,,267,3011
38,lags 12 sign-off (func at SS; hold at FF; 29 passed; failed rebuilt and record),21.0,0.0,8.1,,0,16113,108582,,
