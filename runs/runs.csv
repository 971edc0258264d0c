run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,notes
2026-12-24-rru_link-place,rru_link,place,-0.105,-10.256,0.001,0.194,,5709,b0d09d5,run 1 without placement repair; rx crossing into core_clk fails through CRC terms; core_clk +0.052
2026-12-24-rru_link-place,rru_link,place,-0.015,-0.166,-0.002,0.194,,5725,b0d09d5,run 2 with setup repair before detailed placement; core_clk +0.064; 31 crossing endpoints remain
2026-12-24-rru_top-place,rru_top,place,-0.307,-1111.671,0.001,0.195,,12706,b0d09d5,run 1; scan_en at 30% of the core period starts 10342 failing paths; earlier RTL
2026-12-24-rru_top-place,rru_top,place,-0.291,-109.729,0.000,0.195,,12830,b0d09d5,run 2; scan_en setup over ten cycles; top M6 straps out of the bands; core reset synchronizer to up ports fails
