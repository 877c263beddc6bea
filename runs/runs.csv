run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r001,2026-12-22,52c39e6,place,50.2,0.0,-13.0,,,16849
r002,2026-12-22,52c39e6,place,55.3,0.0,-13.1,,,16887
r005,2026-12-22,4030fb4,final,10.0,0.0,10.3,0,0,17606
r006,2026-12-22,5a0b1e8,final,23.4,0.0,10.4,0,0,17588
r007,2026-12-22,37bc334,final,34.5,0.0,10.2,0,0,17607
r008,2026-12-22,ade60d3,final,44.6,0.0,9.4,0,0,17601
r009,2026-12-22,9810cd3,final,49.2,0.0,9.3,0,0,17618
r010,2026-12-23,b1cad0d,final,37.4,0.0,9.5,0,0,17543
r011,2026-12-23,ac98976,views,37.4,0.0,9.5,0,0,17543
r012,2026-12-23,32888b7,release,37.4,0.0,9.5,0,0,17543
r013,2026-12-23,b1cad0d,final,37.3,0.0,9.5,0,0,17543
r014,2026-12-23,d9560a9,final,22.6,0.0,9.1,0,0,17626
r015,2026-12-23,6e555f5,signoff,22.7,0.0,9.1,0,0,17626
r016,2026-12-23,dc8842b,release,22.7,0.0,9.1,0,0,17626
r017,2026-12-23,dc8842b,views,22.7,0.0,9.1,0,0,17626
r018,2026-12-23,28e11bb,checks,22.7,0.0,9.1,0,0,17626
r019,2026-12-23,1ee0db5,final,24.6,0.0,9.8,0,0,17817
r019,2026-12-23,7b6efc4,final,32.6,0.0,8.0,0,0,17711
r020,2026-12-23,8c2d963,signoff,32.8,0.0,8.0,0,0,17711
r021,2026-12-23,8baf6d7,release,32.8,0.0,8.0,0,0,17711
r022,2026-12-23,4734066,eco,32.8,0.0,8.0,0,0,17718
r023,2026-12-23,136da61,signoff,32.8,0.0,8.0,0,0,17718
r024,2026-12-23,09ce844,release,32.8,0.0,8.0,0,0,17718
r025,2026-12-24,91c12b0,signoff,31.1,0.0,7.6,0,0,17867
r026,2026-12-24,8435ba1,release,31.1,0.0,7.6,0,0,17867
r027,2026-12-24,afb168e,metal,31.1,0.0,7.6,0,0,17867
r028,2026-12-24,39e3adf,metal-signoff-900,142.1,0.0,7.6,0,0,17867
r029,2026-12-25,a9737e3,power-ss,31.1,0.0,7.6,0,0,17867
r030,2026-12-25,29957af,signoff,20.0,0.0,7.1,0,0,17855
