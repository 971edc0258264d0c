run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,notes
2026-12-24-rru_link-place,rru_link,place,-0.105,-10.256,0.001,0.194,,5709,b0d09d5,run 1 without placement repair; rx crossing into core_clk fails through CRC terms; core_clk +0.052
2026-12-24-rru_link-place,rru_link,place,-0.015,-0.166,-0.002,0.194,,5725,b0d09d5,run 2 with setup repair before detailed placement; core_clk +0.064; 31 crossing endpoints remain
2026-12-24-rru_top-place,rru_top,place,-0.307,-1111.671,0.001,0.195,,12706,b0d09d5,run 1; scan_en at 30% of the core period starts 10342 failing paths; earlier RTL
2026-12-24-rru_top-place,rru_top,place,-0.291,-109.729,0.000,0.195,,12830,b0d09d5,run 2; scan_en setup over ten cycles; top M6 straps out of the bands; core reset synchronizer to up ports fails
2026-12-24-rru_link-cts,rru_link,place,0.015,0.000,0.006,,,5488,12ce59c,placement again on the registered rx head word; no crossing miss; ideal clocks
2026-12-24-rru_link-cts,rru_link,cts,0.000,0.000,0.010,,,6316,12ce59c,run 3; 5113 HB4 hold buffers 8.16% of area over 8%; core_clk spread 132 ps at SS over 80; banks 20 and 39 ps early
2026-12-24-rru_link-route,rru_link,grt,0.001,0.000,0.010,0,,6398,12ce59c,no overflow on M2 to M6; M6 use 1.3% outside the bands; 255 more hold buffers
2026-12-24-rru_link-route,rru_link,route,0.015,0.000,-0.003,0,0,6398,12ce59c,detailed route clean after 8 iterations in 49 min; hold from the stock report with one SPEF read; views written from 6_final
2026-12-25-rru_link-pass2,rru_link,grt,0.000,0.000,,0,,,e12b6b2,run s2 with the PHY input register; 5289 hold buffers at the tree (4116 on scan hops between gate groups); spread 46 ps after trim; stopped in detailed route for run s3
2026-12-25-rru_link-pass2,rru_link,grt,-0.019,-0.354,,0,,,e12b6b2,run s3 with chains stitched by gate group; 702 hold buffers; input ports behind late port registers; stopped in detailed route
2026-12-25-rru_link-pass2,rru_link,cts,,,,,,,e12b6b2,run s4 with the port-register trim; trim raised the spread from 85 to 235 ps (moves onto shifted nets); stopped
2026-12-25-rru_link-pass2,rru_link,route,-0.027,-0.643,0.005,0,0,6246,49b8264,run s5 final report; signoff setup -0.053 ns on 228 input endpoints and slew 0.341 ns on tx resets; hold buffers at the tree 1487; every other check passes
2026-12-25-rru_link-pass2,rru_link,eco,-0.004,-0.018,,0,0,6239,49b8264,run s5e ECO round 1: 67 hold buffers off input paths; signoff setup -0.030 ns on 162 endpoints; hold buffers 4.46%; skew 75.1 ps
2026-12-25-rru_top-pass1,rru_top,place,-0.075,-2.427,,,,,32a087b,run s5 setup repair before detailed placement; 99 endpoints in the window compare; 69161 cells
2026-12-25-rru_link-pass2,rru_link,eco,-0.025,-2.179,0.005,0,0,6239,49b8264,run s5f ECO round 2 (weaker HB cells and five drivers sized up): flow WNS 0.000; signoff setup -0.025 ns on 150 endpoints; slew at SS fixed; 12 FF slew pins open; recorded in runs/signoff.csv
2026-12-25-rru_link-pass3,rru_link,eco,0.002,0,0.005,0,0,6233,49b8264,run s5g ECO round 3 on the sign-off extraction: 17 hold buffers off and 139 delay cells weaker on input paths; one transmit net split; SIGNOFF PASS recorded in runs/signoff.csv
2026-12-25-rru_top-pass2,rru_top,place,-0.039,-0.246,,,,,32a087b,run s6 without port buffers; 13 endpoints in the window compare
2026-12-25-rru_top-pass2,rru_top,cts,-0.309,,-0.043,,,,32a087b,run s6 after hold repair (1746 buffers); global routing did not converge (PHY pin jogs) and was stopped
2026-12-25-rru_top-pass2,rru_top,place,-0.061,-1.658,,,,,32a087b,run s7 with PHY pins straight below the partition pins; 73 endpoints in the window compare
2026-12-25-rru_top-pass2,rru_top,cts,-0.318,,-0.086,,,,32a087b,run s7 after hold repair (2696 buffers); tree spread 146 ps after the trim
2026-12-25-rru_top-pass2,rru_top,grt,,,,0,,,32a087b,run s7 global routing with 10% of each layer held back: no overflow in 7 minutes
2026-12-25-rru_top-pass2,rru_top,route,,,,0,0,,32a087b,run s7 detailed routing: 54556 violations after the first iteration, 0 after the last, 94 minutes at 10 threads
2026-12-25-rru_top-pass2,rru_top,final,-0.376,-270.9,-0.132,0,0,14037,32a087b,run s7 sign-off (clocks, sdc, constrained and exceptions unfinished): routing, LVS and DRC pass; setup and hold open (tree); 6265 unbuffered ports; slew up to 0.536 ns; IR 9.63% VDD
2026-12-25-rru_top-pass3,rru_top,cts,-0.118,-14.881,,,,,a87b627,run s8 after setup repair (hold repair stopped with the run); trunk at 50 um spans: partition pins 455 ps; registers behind 9 chain buffers at 864 ps; port buffers lost to the flow's buffer removal
2026-12-25-rru_top-pass3,rru_top,place,-0.024,-0.306,,,,,a87b627,run s9 with port buffers and the new grid; 3 endpoints at u_window/stage_hit
2026-12-25-rru_top-pass3,rru_top,cts,-0.259,-42.784,-0.174,,,,a87b627,run s9 after repair (3630 hold buffers); partition pins 392 to 394 ps on their trunk; registers behind 5 chain buffers at 786 ps against 792 ps
2026-12-25-rru_top-pass3,rru_top,grt,-0.299,,-0.189,0,,,a87b627,run s9 global routing: no overflow in 114 s
2026-12-25-rru_top-pass3,rru_top,final,-0.293,-30.36,-0.187,0,0,,a87b627,run s9 sign-off subset (ir slack electrical): IR 1.27% VDD 1.21% VSS pass; 0 router violations; slew up to 0.391 ns; 4128 PHY data ports without a top buffer (tool row)
2026-12-25-rru_top-pass4,rru_top,final,-0.293,-30.36,-0.187,0,0,13974,a87b627,run s9 full sign-off run (recorded): SIGNOFF FAIL; 24 pass; gatesim fails on the retrain fault; size slack clocks electrical open
2026-12-25-rru_top-pass4,rru_top,cts,-0.174,,-0.026,,,,a87b627,run s10 from run s9's placement with the clock network held through repair (1426 hold buffers)
2026-12-25-rru_top-pass4,rru_top,final,-0.281,-37.79,-0.038,0,0,,a87b627,run s10 sign-off subset (slack electrical): output setup -0.046; hold -0.027 at FF; slew up to 0.459 ns on 42 window scan-enable pins
2026-12-25-rru_top-pass4,rru_top,final,-0.281,-37.79,-0.038,0,0,14383,a87b627,run s10 full sign-off run (recorded): SIGNOFF OPEN; 24 pass; port skew 59.4 ps SS; clock slew 138.3 ps TT
2026-12-25-rru_top-pass5,rru_top,eco,,,,,,,c3d3991,run s10f: ECO round on run s10 alone; same changes as s10e (2867 hold buffers); reroute of 14585 touched nets stopped three times on DRT-1231 and was ended; no database
2026-12-25-rru_top-pass5,rru_top,place,-0.106,-0.275,-0.068,,,12655,bf6d163,run s11 from the fixed ingress RTL; ingress query of slice 0 into u_window/stage_hit (run s9: -0.024 on the same path)
2026-12-25-rru_top-pass5,rru_top,cts,-0.211,,-0.034,,,,bf6d163,run s11 after the tree and repair (6179 hold buffers; hold miss on tag bank address pins that also miss setup); clock network unchanged by repair
2026-12-25-rru_top-pass5,rru_top,grt,,,,0,,,bf6d163,run s11 global routing: no overflow in 6 minutes
2026-12-25-rru_top-pass5,rru_top,place,-0.014,-0.072,-0.068,,,13545,858963a,run s12: window query in three cycles with a fourth ingress register; worst path the window's retire scan into its count
2026-12-25-rru_top-pass5,rru_top,cts,-0.097,,-0.051,,,,858963a,run s12 after the tree and repair (2420 hold buffers); hold miss on the header bank write data of slice 0 whose bank clock arrives after the register mean
2026-12-25-rru_top-pass5,rru_top,grt,,,,0,,,858963a,run s12 global routing: no overflow in 10 minutes at four threads
2026-12-25-rru_top-pass5,rru_top,route,,,,0,0,,bf6d163,run s11 detailed routing: 0 violations after 2 h 08 min at ten threads (peak 20.5 GB)
2026-12-25-rru_top-pass5,rru_top,final,-0.223,-24.44,-0.044,0,0,,bf6d163,run s11 sign-off subset (gatesim size equiv slack electrical): gate simulation passes both netlists; setup on the two-cycle query loop; output setup -0.057
2026-12-26-rru_top-pass6,rru_top,route,,,,0,,,858963a,run s12 detailed routing killed by the kernel for memory 58 min in (first optimization iteration at 30%) while a partition routing and a flat timing run shared the machine; not run again
2026-12-26-rru_top-pass6,rru_top,cts,-0.071,,-0.036,,,,858963a,run s13 (run s12's placement) with the new clock structure: top registers at 672 ps SS and 415 ps FF and partition pins at 274 and 166 ps (estimate); 238 hold buffers against run s12's 2420
2026-12-26-rru_top-pass6,rru_top,grt,-0.121,,-0.086,0,,,858963a,run s13 global routing: no overflow; slew repair on the global routes added 31 buffers; worst setup on the ingress clock gate enables (gate clocked 200 ps before its registers) and hold on the egress input registers from the partitions
2026-12-26-rru_link-pass4,rru_link,cts,0.005,0.000,0.010,,,,1b04ad5,run p4 on the 2:1 die (86.94 x 173.88 um); tree t7 with the trunk rule; 264.8 ps insertion at SS before repair (estimate); 1175 hold buffers
2026-12-26-rru_link-pass4,rru_link,route,,,,0,612,,1b04ad5,run p4 tree t7; detailed routing stopped after five iterations at 612 violations (549 Rect Only around the double-width trunk wires)
2026-12-26-rru_link-pass4,rru_link,cts,0.001,0.000,0.010,,,6064,eae89af,run p4 tree without the trunk rule; insertion 275.2 ps and skew 32.5 ps at SS (estimate); banks 51.0 and 48.1 ps early; 1229 hold buffers
2026-12-26-rru_link-pass4,rru_link,grt,0.010,0.000,0.010,0,,6201,eae89af,run p4; no overflow; 90 more hold buffers; detailed routing 13491 then 1805 then 1365 violations after three iterations then ended by the out-of-memory killer at 14.6 GB
2026-12-26-rru_top-pass6,rru_top,route,,,,0,17962,,858963a,run s13 detailed routing stopped after 1 h 40 min in the second optimization iteration: 7534 Rect Only on M5 from the double-width clock wires did not fall
2026-12-26-rru_link-pass4,rru_link,route,,,,0,0,,eae89af,run p4 detailed routing from its global routes: 0 violations in about 10 minutes at ten threads
2026-12-26-rru_link-pass4,rru_link,final,,,,0,0,6145,eae89af,run p4 routed: insertion 257.0 ps and skew 44.1 ps at SS (31.2 ps FF); banks 56.9 and 52.7 ps early; hold buffers 3.74%; sign-off subset passes slack clocks placement; slew 0.353 ns on 62 tx scan-enable pins; ECO round stopped on DRT-1231
2026-12-26-rru_top-pass6,rru_top,cts,-0.083,,-0.005,,,,858963a,run s14 (fresh placement on run s5g's views) with reset trunks and gates at their registers: partition pins 216 to 219 ps and top registers 591 ps (estimate); 2839 hold buffers; register spread 121 ps after the trim
2026-12-26-rru_top-pass6,rru_top,grt,-0.248,,-0.254,0,,,858963a,run s14 global routing: no overflow; slew repair 123 buffers on 88 nets; setup -248 ps and hold -254 ps on the global routes against -83 and -5 ps after the tree, cause not yet traced
2026-12-26-rru_link-pass5,rru_link,route,,,,0,0,6147,c4ec397,run p5 make layout-rru_link from an empty build folder with 20% slew and capacitance margins: 13711 to 0 violations in 2001 s; electrical passes; setup -3.2 ps on 22 endpoints; 2128 supply pins of held tree cells open; one register clock pin at 69.8 ps at TT
2026-12-26-rru_link-pass5,rru_link,eco,0.0059,,0.0062,0,0,6147,b27fd0e,round eco4: 36 threshold swaps and one leaf clone then every net routed again from new global routes (13707 to 0 violations); sign-off passes all but grid and ir
2026-12-26-rru_link-pass5,rru_link,signoff,0.0226,,0.0062,0,0,6147,efb9631,round eco5: supply pins of 1065 held cells connected and 28 threshold swaps without routing; SIGNOFF PASS (28 checks) recorded; insertion 260.3 ps; skew 54.6 ps SS and 32.7 ps FF; hold buffers 3.75%; SLVT 18.37%
2026-12-26-rru_top-pass7,rru_top,cts,-0.075,,-0.046,,,,1ed1bce,run s15 on run p5's views: partition pins 243 to 246 ps and top registers 509 ps against 513 ps (estimate); 1161 hold buffers; banks on buffers of their own with header banks 40 ps late and tag banks 20 ps early
2026-12-26-rru_top-pass7,rru_top,grt,-0.149,-18.309,-0.079,0,,,9783990,run s15 global routing with the tree rule off and clock nets on M5 to M7: no overflow; module means 566 to 646 ps against 509 ps estimated; header bank inputs lead setup
2026-12-26-rru_top-pass7,rru_top,route,-0.151,-13.75,-0.079,0,0,15174,9783990,run s15 routed: 53024 to 0 violations in 66 min at 12 threads with no Rect Only; signoff subset: setup -0.151 ns SS; hold -0.079 ns FF on 2961 egress inputs; insertion 604.9 ps; partition pins 266 to 290 ps; level skew 181.3 ps SS; hold buffers 4.99%
2026-12-26-rru_top-pass7,rru_top,grt,-0.179,,-0.069,0,,,f8fe591,run s16 (run s15 placement; clock estimate M6 horizontal and M5 vertical): 1565 hold buffers after the tree; module means 565 to 625 ps on the global routes; not routed
2026-12-26-rru_top-pass7,rru_top,eco,,,,0,5089,,6042522,run s15e ECO round on run s15: 3354 hold buffers touched 67647 nets; detailed routing passed pin access without DRT-1231; 64809 then 7608 violations; still routing (5089 at 70% of the second iteration) when the work stopped
2026-12-26-rru_top-pass8,rru_top,eco,-0.0143,,-0.0456,,,,9302d84,run s15t ECO round on run s15: chain buffer clkchain_1 cut and 1326 tree buffers one flavour slower (registers 604.9 to 519.6 ps against 542.0 ps); 5248 hold buffers; 106 threshold swaps; stopped before routing (run s15 holds run s5g's partition abstract)
2026-12-26-rru_top-pass8,rru_top,cts,-0.0604,,-0.0379,,,,0ba82c5,run s17 on run p5's abstract (synthesis database written again): partition pins 230.8 to 233.5 ps; two chain buffers; top registers 506.6 ps against 499.9 ps (estimate); 1745 hold buffers
2026-12-26-rru_top-pass8,rru_top,grt,-0.1154,,-0.0309,0,,,d62e96c,run s17 global routes: no overflow; registers 561.5 ps against 552.5 ps; no chain buffer cut; 62 tree buffers one flavour faster; repair on the global routes taken out (EST-0104; hold repair too slow)
2026-12-26-rru_top-pass8,rru_top,route,-0.112,-14.18,-0.0377,0,0,15204,d62e96c,run s17 routed on run p5's abstract: 53947 to 0 violations in 81 min at 14 threads; signoff subset setup -0.112 ns SS (header bank addresses); hold -0.038 ns FF on 1152 endpoints; top registers 535.0 ps; skew across levels 108.9 ps SS and 87.5 ps FF; boundary skew 17.7 to 41.5 ps; no ECO round
2026-12-27-rru_top-pass9,rru_top,eco,-0.015,-0.163,-0.0242,0,0,15749,9d21b09,round s17e ECO round on run s17 (full sign-off run): 15 clock-gate chain buffers; 196 threshold swaps; hold delay cells +5079 (8.11% of area); every net routed again (54785 to 0 violations in 88 min at 14 threads); output setup -0.021 ns; skew across levels 182.2 ps SS (gated registers 122.6 ps late) and boundary skew 55.2 to 96.7 ps (clock nets routed again)
2026-12-27-rru_top-pass9,rru_top,eco,-0.001,,0.0069,,,,da5faa0,round s17f on run s17 before routing (round's estimate): clock-gate chains bounded at 50 ps after the partitions' registers (5 buffers); 1782 untouched clock nets keep their wires; 1424 hold insertions reported; routing not finished in this pass
2026-12-27-rru_top-pass10,rru_top,eco,-0.023,,-0.0002,0,0,15747,55b234c,round s17f ECO round on run s17 (full sign-off run): clock-gate chains bounded at 50 ps (5 buffers on 4 gates); 1782 untouched clock nets keep their wires; split buffers half way from the driving instance (u_link7 ring_out splits misplaced: slew 0.646 ns); 54642 to 0 router violations in 112 min at 14 threads; output setup -0.012 ns; skew across levels 110.9 ps SS; 90.0 ps FF; boundary skew 24.4 to 45.2 ps
2026-12-27-rru_top-pass11,rru_top,eco,-0.0225,,-0.0027,0,,15739,ad997df,round s17g ECO round on run s17 (sign-off subset without clocks and sdc): split point from the driver pin (u_link7 ring_out splits legalised into the west channel: slew 0.662 ns on 13 pins); clock-gate buffers counted before insertion (8 on 5 gates); no upstream input register 20 ps early; 54271 to 0 router violations in 133 min at 14 threads; skew across levels 113.6 ps SS; 92.1 ps FF; boundary skew 21.8 to 47.5 ps
2026-12-27-rru_top-pass12,rru_top,eco,-0.0028,,0.0150,,6143,,04c481a,"round s17h closing round on round s17g (round's own estimate before routing, on the s17g sign-off extraction): 16 ring_out chains collapsed to their port buffers north of u_link7 (79 buffers out); slice 7 header bank clock +63.1 to +56.8 ps; 11 hold buffers one flavour faster; 1 port register clock buffer; 252 hold buffers; touched-scope routing of 23115 nets stopped twice on DRT-1231 and ended at 6143 violations against kept wires"
2026-12-27-rru_top-pass13,rru_top,eco,-0.0169,,-0.000028,,0,15810,d7dc6bb,"round s17j closing round on round s17g with every net routed again (full sign-off run): 16 ring_out chains collapsed to port buffers north of u_link7 (slew 0.667 ns on their inputs; 24 pins over); slice 7 header bank +57.3 ps (offset table met); 252 hold buffers; 54095 to 0 router violations in 82 min at 14 threads with no DRT-1231 stop; port skew 50.5 ps; clock slew 68.0 ps TT; skew across levels 104.2 ps SS; boundary skew 22.1 to 52.2 ps"
2026-12-27-rru_top-pass13,rru_top,eco,-0.0142,,0.0088,,0,15840,3db9e34,"round s17k closing round on round s17j (sign-off subset without DRC, clocks and constraint audit): u_link7 drives its 16 ring_out ports itself (32 buffers out; ring_out slew closed); slew 0.343 ns on 8 loads of u_window/net23864; hold met at every corner; 223 hold buffers; 53267 to 0 router violations in 82 min at 14 threads; first start killed by the out-of-memory killer beside a sign-off and a CI run; skew across levels 102.7 ps SS; boundary skew 13.5 to 33.4 ps"
2026-12-28-mends,rru_link,route,-0.006,-0.006,,,0,15023,da325ac,run q1 make layout-rru_link on the mended RTL at eight threads: flow to GDS in 123 min with 0 router violations; flow estimate -5.5 ps setup before the ECO round
2026-12-28-mends,rru_link,signoff,0.016,0,0.004,,0,15023,da325ac,run q1 after its ECO round (10 threshold swaps): SIGNOFF PASS (28 checks) recorded; IR 0.48%; insertion 265.4 ps at SS; 31007 synthesized cells
2026-12-28-mends,rru_top,synth,,,,,,,da325ac,synthesis of the mended RTL: 87226 cells (bar 100500)
2026-12-28-mends,rru_top,place,-0.022,-0.269,,,,,da325ac,run t1 placement on run q1 views at four threads: setup -22.1 ps after repair (estimate) on the ingress ready register whole_if_pass_q that now carries the posted-write count; tree and routing not run
2026-12-29-tests-t1,rru_top,cts,-0.0675,-3.527,,,,,da325ac,run t1 clock tree on run q1 views at twelve threads (52 min): partition pins 228.8 to 231.5 ps and their registers 506.8 ps; two chain buffers; 1055 hold buffers; setup after the bounded repair -67.5 ps on g_slice[3].u_ingress/whole_if_pass_q (launch from a p_data register behind its ingress clock gate about 150 ps after the capture register)
2026-12-29-tests-t1,rru_top,grt,-0.1647,-31.05,-0.062,0,,,da325ac,run t1 global routes: no overflow (M2 26.4% M3 29.9%); top registers 524.2 to 662.9 ps against the partitions' 556.0 ps before the trim (449 tree buffers one flavour faster; 524.2 to 638.2 ps after); worst on ingress ready registers and window write_slot (launch 93 ps late through a second branch and a hold buffer of the scan hop on the functional stem)
2026-12-29-tests-t1,rru_top,route,,,,0,13869,,da325ac,run t1 detailed routing at twelve threads beside CI and bench runs: 68007 violations after the first iteration and 13869 after the second (3 h 2 min); stopped unfinished in the third; no routed database
2026-12-29-top-t2,rru_link,route,-0.006,-0.006,,,0,15023,8cfbf21,"run q2 make layout-rru_link at eight threads on a new build machine (RTL and flow of run q1): 82 minutes to the views, 0 router violations, the ECO round's log equal to run q1's (-5.5 to +15.6 ps, FF hold 3.7 ps, 10 threshold swaps); not signed off again"
2026-12-29-top-t2,rru_top,cts,-0.0874,,-0.0186,,,,6e0f86e,"run e1 on the partition's tree views (variant early, five threads), read for causes only: hold buffers on setup paths (HB4xp67 of 115 ps at SS on a path 92 ps short, for another load) and header-write clock-gate enables (gate clock 77 to 83 ps before its registers); global-route figures not used (partition clock latency of its tree database)"
2026-12-29-top-t2,rru_top,place,-0.0317,-0.345,,,,,6e0f86e,run t2 placement on run q2's views at eight threads from synthesis
2026-12-29-top-t2,rru_top,cts,-0.0445,-2.08,-0.0399,,,,6e0f86e,"run t2 tree (31.5 min): trim spread 101.6 to 66.5 ps; 489 hold buffers; hold_split moved 63 loads and removed 46 buffers; late-enable selection found push_state1 alone (88 registers), so the eight go gates stayed"
2026-12-29-top-t2,rru_top,grt,-0.1848,-25.2,-0.0839,0,,,6e0f86e,"run t2 global routes: no overflow (M2 27.0% M3 30.5%); top registers 573.5 to 704.5 ps against the partitions' 578.3 ps (tree estimate 511 ps); worst on u_window/count through 960 ps of logic; no repair at this stage"
2026-12-29-top-t2,rru_top,place,,,,,,,d6331cd,"run t3 from synthesis at eight threads with every go-enabled register out of its gate (158 gates): timing-driven global placement stopped on RSZ-3006 (port buffer output6639 held dont_touch on u_ring_node/_027_); commit 40459e2 names push_state1 alone again"
2026-12-30-link-q3,rru_link,route,-0.0537,,,,0,14930,ab163e2,"run q3 make layout-rru_link at eight threads on the flag-21 TRAIN mend: flow's final report -53.7 ps; ECO round 205 threshold swaps to +16.4 ps; sign-off SIGNOFF FAIL on slew (27 pins, 0.3283 ns, u_tx_pipe/net2951 with 124 loads and ring_out[7] on an HB1xp67)"
2026-12-30-link-q3,rru_link,signoff,0.017,0,0.0023,,0,14930,092465f,"run q3 ECO round again with net2951 split in halves (slew plan of 092465f): 0 router violations; SIGNOFF PASS (28 checks) recorded; 30908 synthesized cells; insertion 259.0 ps, skew 66.0 ps at SS"
2026-12-30-top-t4,rru_top,place,-0.0097,,,,,,6b06e5f,"run t4 on run q3's views at twelve threads (RTL of e92584c): detailed placement first failed on the 16 ring_out port buffers in the strip east of link 7 (DPL-0036); rows there end at link 7's east edge since 6b06e5f"
2026-12-30-top-t4,rru_top,cts,-0.0457,,-0.0252,,,,6b06e5f,"run t4 tree: register spread trimmed from 137.2 to 67.1 ps; stopped at the start of global routing at the session's landing time"
