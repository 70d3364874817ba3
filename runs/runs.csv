run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
1,synthesis (failed),,,,,,11982,96755
2,setup repair (stopped),-2649,-13310906,,,,,
3,detailed placement,-481,-507289,29,,,16030,115152
4,detailed placement,-7,-171,21,,,12059,84560
5,synthesis,,,,,,10966,86849
6,detailed placement,-14,-1166,19,,,12146,84824
