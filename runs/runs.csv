run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r001,2026-12-22,52c39e6,place,50.2,0.0,-13.0,,,16849
r002,2026-12-22,52c39e6,place,55.3,0.0,-13.1,,,16887
