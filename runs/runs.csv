run,date,rtl,lanes,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record,note
slice-s1,2026-12-22,unhashed,16,synthesis,,,,,,8716,52739,2026-12-22-slice-synthesis.rst,first synthesis of the slice RTL
slice-s2,2026-12-22,unhashed,8,synthesis,,,,,,7904,45786,2026-12-22-slice-synthesis.rst,same RTL as slice-s1
slice-p1,2026-12-22,unhashed,16,placed,-19.2,-721.4,-13.9,0,,11209,68837,2026-12-22-slice-placement.rst,scan_en timed at the core clock in the layout view; 4167 cells in its tree
slice-p2,2026-12-22,unhashed,16,placed,-38.7,-204.9,-13.6,0,,11134,66303,2026-12-22-slice-placement.rst,scan_en setup dropped from the layout view; no setup repair at placement
slice-p3,2026-12-22,unhashed,16,placed,36.2,0.0,-13.6,0,,11182,66130,2026-12-22-slice-placement.rst,setup repair after detailed placement (before it -38.7 ps)
slice-p4,2026-12-22,unhashed,16,placed,36.3,0.0,-15.4,0,,11319,66197,2026-12-22-slice-placement.rst,new RTL (before repair -41.9 ps)
slice-p5,2026-12-22,unhashed,16,placed,,,,,,,,2026-12-22-slice-placement.rst,stage report lost: the views step deleted it (fixed)
slice-p6,2026-12-22,4f7195efaf92,16,placed,37.1,0.0,-13.6,0,,11143,63994,2026-12-22-slice-placement.rst,before repair -17.2 ps; early sign-off PARTIAL with 5 groups passed
slice-p7,2026-12-22,4a2c98373ee8,16,placed,18.4,0.0,-13.6,0,,10960,62746,2026-12-22-slice-placement.rst,rebuilt through the cluster's dependency on the slice views; before repair -53.3 ps
slice-s3,2026-12-22,4a2c98373ee8,16,synthesis,,,,,,8621,51338,2026-12-22-slice-synthesis.rst,
slice-s4,2026-12-22,4a2c98373ee8,8,synthesis,,,,,,7829,44755,2026-12-22-slice-synthesis.rst,
slice-p8,2026-12-22,6f8106099711,16,placed,35.5,0.0,-15.2,0,,11188,64195,2026-12-22-slice-placement.rst,before repair -23.9 ps; early sign-off PARTIAL with 5 groups passed; views and picture
slice-s5,2026-12-22,6f8106099711,16,synthesis,,,,,,8620,51288,2026-12-22-slice-synthesis.rst,synthesis of slice-p8
slice-s6,2026-12-22,6f8106099711,8,synthesis,,,,,,7806,44437,2026-12-22-slice-synthesis.rst,
slice-p9,2026-12-22,6f8106099711,16,placed,33.8,0.0,-15.2,0,,10994,62855,2026-12-22-slice-placement.rst,clock-path slew limit left out of the SDC; before repair -71.1 ps; early sign-off PARTIAL with 5 groups passed; check passed; views and picture
slice-p10,2026-12-22,6f8106099711,16,placed,33.8,0.0,-15.2,0,,10994,62855,2026-12-22-slice-placement.rst,repeat of slice-p9 with the thread count fixed at 8 in the tool settings; same figures and DEF; early sign-off PARTIAL with 5 groups passed
cluster-s1,2026-12-22,d6b2544c9083,16,synthesis,,,,,,8980,49304,2026-12-22-cluster-synthesis.rst,spine only; slices bound to their slow view; estimate 32000 cells
cluster-p1,2026-12-22,unhashed,16,placed,53.2,0.0,-11.3,0,,14638,83363,2026-12-22-cluster-floorplan.rst,development slice view of 141 x 226 um with M5 pins moved; early sign-off failed sdc on shift-mode port shares (fixed)
cluster-f1,2026-12-22,unhashed,16,floorplan,,,,,,,,2026-12-22-cluster-floorplan.rst,slice view's M5 pins off the cluster's tracks (MPL-0005); the slice must move its M5 tracks to 9 nm
cluster-p2,2026-12-22,d6b2544c9083,16,placed,43.5,0.0,-12.0,0,,14059,79875,2026-12-22-cluster-floorplan.rst,slice view of 160 x 256 um with M5 pins moved 3 nm; before repair -46.1 ps; floorplan check passed; early sign-off FAIL on slice derates only
cluster-ir1,2026-12-22,unhashed,16,placed,,,,,,,,2026-12-22-cluster-early-ir.rst,early IR attempt on the placement before cluster-p2 (same outline and grid) with estimated powers; not usable for sizing the M9 landing
slice-c1,2026-12-22,c23148eeba20,16,clock,6.9,0.0,5.3,,,12298,77270,2026-12-22-slice-clock.rst,first clock stage; SRAM gates two or three levels up the tree; 11289 hold buffers
slice-g1,2026-12-22,c23148eeba20,16,global route,-21.0,-25.3,5.1,0,,12689,81759,2026-12-22-slice-export-stages.rst,exp_in_valid to the first export gate; both export stages placed south
slice-g2,2026-12-22,c23148eeba20,16,global placement,,,,,,,,2026-12-22-slice-export-stages.rst,failed: export regions inside the corridor's 40% density limit refused by the placer (build/vbw_slice/scratch/fence)
slice-g3,2026-12-22,c23148eeba20,16,global route,12.8,0.0,-99.9,66,,11781,68372,2026-12-22-slice-export-stages.rst,failed: regions at 0.4; overflow 26 at placement and 66 at global route; hold repair found no room (figures at the clock stage)
slice-g4,2026-12-22,c23148eeba20,16,global route,7.7,0.0,6.5,0,,12904,81610,2026-12-22-slice-export-stages.rst,regions at 0.2; export branches up to 40 ps late
slice-g5,2026-12-22,c23148eeba20,16,global route,13.9,0.0,4.1,0,,12997,83405,2026-12-22-slice-export-stages.rst,port gates taken up the tree
slice-r1,2026-12-22,c23148eeba20,16,detailed route,9.0,0.0,5.2,0,0,12997,83405,2026-12-22-slice-route.rst,first stage report had no wires (176 ps clock latency); figures from the SPEF read back
slice-f1,2026-12-22,c23148eeba20,16,fill,,,,,,,,2026-12-22-slice-route.rst,failed: no SLVT filler named
slice-f2,2026-12-22,c23148eeba20,16,final,9.0,0.0,5.2,0,0,12997,83405,2026-12-22-slice-route.rst,sign-off FAIL: ir 2.247%; slew at 19 pins; 5 unbuffered inputs; 36 unread inputs not allowed; sign-off setup +13.7 hold +5.1
slice-t1,2026-12-22,c23148eeba20,16,global route,-169.5,-4613.7,-32.4,0,,13374,86857,2026-12-22-slice-route.rst,rejected: four corridor supply pairs and a buffer on every input (build/vbw_slice/scratch/fence)
slice-t2,2026-12-22,c23148eeba20,16,global route,-223.1,-6194.7,-17.7,0,,12892,83109,2026-12-22-slice-route.rst,rejected: a buffer on every input crowds the corridor ends (build/vbw_slice/scratch/fence)
slice-t3,2026-12-22,c23148eeba20,16,detailed route,-134.9,-900.8,6.4,0,,,,2026-12-22-slice-route.rst,failed: four corridor supply pairs with buffers on logic inputs only; figures at global route; 180 layout faults at extraction
slice-f3,2026-12-22,c23148eeba20,16,final,8.1,0.0,6.7,0,0,13282,86437,2026-12-22-slice-route.rst,buffers on the 5 inputs that meet logic; ECO repaired 71 slew pins and left 3
slice-f4,2026-12-22,c23148eeba20,16,final,2.0,0.0,6.5,0,0,12943,83320,2026-12-22-slice-route.rst,input buffers kept; --only slack electrical: setup +6.9 hold +6.3; slew at 10 pins (SS) including two SRAM gate clock pins at 168 ps
slice-f5,2026-12-22,c23148eeba20,16,final,3.5,0.0,6.0,0,0,13035,84141,2026-12-22-slice-route.rst,gate moves held to the 50 ps slew aim; --only slack electrical: setup +14.5 hold +5.8; slew at 9 pins (SS); no whole run yet
slice-f6,2026-12-22,2c4ff917d8a5,16,final,3.5,0.0,6.0,0,0,13035,84141,2026-12-22-slice-route.rst,rebuilt by make with the committed scripts (same as slice-f5); flow report SS setup +3.5 ps and FF hold +6.0 ps; whole sign-off FAIL on clocks (port skew 42.75 ps against 35.45) and open on ir (2.407% VDD) and electrical (9 slew pins), slack +14.5 ps setup and +5.8 ps hold
cluster-p3,2026-12-22,2c4ff917d8a5,16,placed,55.4,0.0,6.6,0,,13868,80531,2026-12-22-cluster-floorplan.rst,on the routed slice's views with M5 tracks at 9 nm; before repair -37.1 ps; floorplan check 7 of 7; early sign-off PARTIAL with 5 groups passed
slice-p11,2026-12-22,8d6e969e95f1,16,placed,32.9,0.0,-13.9,0,,11232,63634,2026-12-22-slice-placement.rst,committed scripts as CI rebuilds them (two CI runs gave the same figures); before repair -32.0 ps; SLVT 11.0%; outline 159.138 x 254.880 um at 62.9%
cluster-f1,2026-12-22,8b0e8fe,16,routed,-66.6,-226.3,-2.0,0,0,18373,128875,2026-12-22-cluster-route.rst,first routed cluster: clock tree balanced to the slices' insertion delay; input-port paths miss setup at SS
slice-f7,2026-12-22,57a9df1,16,final,0.9,0.0,4.6,0,0,12877,81074,2026-12-22-cluster-ports.rst,export first stage ungated and 40 ps extra hold on exp_in (commit d52637e); port registers -14.0 to +18.4 ps at SS; preview sign-off run FAIL only on a pending row with nothing under it (clocks) and the record
cluster-f2,2026-12-22,57a9df1,16,final,-38.6,-3642.7,3.9,0,0,18863,134073,2026-12-22-cluster-ports.rst,R pin registers ungated (commit d52637e); misses exp_in_data at the column tops and axi_bvalid; flat timing SS setup -43.2 ps, hold met at every corner, clock slew 113.5 ps at TT
slice-f8,2026-12-22,57a9df1,16,final,0.8,0.0,7.6,0,0,13113,84168,2026-12-22-cluster-ports.rst,far clock gates buffered (4 buffers) (commit 4e69a2e)
cluster-f3,2026-12-22,57a9df1,16,final,-47.1,-25435.0,2.5,0,0,18426,128054,2026-12-22-cluster-ports.rst,same scripts as the slice-f8 build (commit 4e69a2e); flat timing SS setup -28.9 ps (670 endpoints), hold -6.7 ps at FF (3 spine input ports), clock slew 48.5 ps at TT
slice-t4,2026-12-22,53bb7c1,16,global route,0.0,0.0,6.3,0,,13033,84923,2026-12-22-slice-ir.rst,M5 supply columns every 0.288 um in the export corridor and three pairs in each pin channel; corridor 15.82 um; port registers -36.6 to +28.4 ps at SS after the tree; IR estimate 2.33 mV on slice-f8's power
slice-t5,2026-12-22,53bb7c1,16,global route,1.7,0.0,4.5,0,,13008,83503,2026-12-22-slice-ir.rst,scratch: slice-t4 with the corridor held at 16.09 um (not committed)
slice-t6,2026-12-22,1725f7a,16,global route,0.4,0.0,4.0,0,,12901,81450,2026-12-22-slice-ir.rst,slice-t4 with the export stages' clock buffers placed inside their regions; port registers -18.2 to +23.9 ps at SS after the tree
slice-t7,2026-12-22,1725f7a,16,detailed placement,,,,,,,,2026-12-22-slice-ir.rst,failed: M3 supply columns in the corridor; legalization placed none of the 1079 cells of the export regions (scratch change not committed)
slice-f9,2026-12-22,1725f7a,16,final,3.2,0.0,4.1,0,0,13078,83818,2026-12-22-slice-ir.rst,slice-t6 routed; sign-off ir slack electrical drc: IR 0.297% VDD and 0.259% VSS (pass); setup +10.1 ps hold +3.6 ps; DRC pass; slew at 20 pins (SS); second run: routing grid placement LVS pass and port-register skew 36.2 ps (at most 35.45)
slice-f10,2026-12-22,471279c,16,final,0.1,0.0,6.9,0,0,13219,87401,2026-12-22-slice-ir.rst,"slice-f9's grid with only the second export stage's clock buffers in its region, built at 8 threads; sign-off ir slack electrical clocks: IR 0.296% VDD and 0.257% VSS (pass), setup +11.0 ps, hold +6.2 ps, slew at 6 pins (SS), port-register skew 40.1 ps (at most 35.45)"
cluster-t4,2026-12-22,065f450,16,final,-78.8,-60431.7,1.3,0,0,17300,119072,2026-12-22-cluster-port-bands.rst,port bands and a buffer on every switching port (4300) on slice-f8
cluster-t5,2026-12-22,83538ff,16,final,-94.0,-71353.7,8.2,0,0,17180,115816,2026-12-22-cluster-port-bands.rst,"port bands and port buffers on slice-f10; flat timing SS setup -60.9 ps (1055 endpoints), hold -7.0 ps at TT, -5.3 ps at FF, clock slew 52.3 ps at TT"
cluster-c1,2026-12-22,57a9df1,16,final,-25.1,-6899.7,3.8,0,0,18384,127530,2026-12-22-cluster-clock.rst,slice pins balanced on the middle of their registers (commit 6309f92) with slice-f8; column tops -25.1 ps; flat timing SS setup -29.7 ps (836 endpoints) and hold met at every corner
slice-c2,2026-12-22,57a9df1,16,final,0.2,0.0,4.3,0,0,13051,83621,2026-12-22-cluster-clock.rst,estimates from the extraction rules behind the tree (not kept); export inputs' hold 13.8 to 42.0 ps at FF; taken back
cluster-c2,2026-12-22,57a9df1,16,groute,-88.7,-79726.0,4.0,0,,17381,120827,2026-12-22-cluster-clock.rst,with slice-c2 (not kept); the global-route stage's own estimates put the clock about 75 ps late; taken back
slice-c3,2026-12-22,57a9df1,16,final,2.1,0.0,7.3,0,0,12813,80856,2026-12-22-cluster-clock.rst,hold repair behind the tree on a global route (not kept); export inputs' hold 17.2 to 37.0 ps at FF; 7 export outputs over 150 ps; taken back
cluster-c3,2026-12-22,57a9df1,16,final,-19.2,-190.5,3.1,0,0,18113,122497,2026-12-22-cluster-clock.rst,with slice-c3 (not kept); column tops -4.9 ps and column ends' export outputs -19.2 ps; 1067 slew violations on the export bus; flat timing SS setup -7.5 ps (74 endpoints); taken back
cluster-f4,2026-12-22,f5260ea,16,final,-78.2,-55660.6,8.2,0,0,17783,118811,2026-12-22-cluster-port-bands.rst,"port bands and buffers, wider upper straps, slices balanced on the middle of their registers, on slice-f10; flat timing SS setup -71.4 ps (1450 endpoints), hold met at every corner, clock slew 52.3 ps at TT"
cluster-f5,2026-12-23,8d87f39,16,final,-78.3,-55722.1,8.2,0,0,17783,118804,2026-12-23-cluster-bumps.rst,"cluster-f4 with the bump grid's offset from the slices' middles, on slice-f10; grid-stage drop 13.37 mV VDD in the sign-off's model; whole sign-off run: setup -84.3 ps at SS, IR 4.20% VDD in the port bands (1.89% at the slice pins), 29 DRC markers inside the slices; flat timing SS setup -72.4 ps (1537 endpoints), hold met at every corner"
slice-f11,2026-12-23,709844c,16,final,0.1,0.0,6.9,0,0,13219,87401,2026-12-23-signoff.rst,"slice-f10 with an ECO that removes the V5 cuts at the ends of four corridor supply columns (8 cuts); whole sign-off run in runs/2026-12-23-signoff.rst"
cluster-f6,2026-12-23,3990068,16,final,-71.1,-48422.1,9.3,0,0,17778,122887,2026-12-23-signoff.rst,"cluster-f5 on slice-f11, with the scan ports' nets repaired again; flow slews 1019 (cluster-f5: 1126), no capacitance miss; flat timing SS setup -65.1 ps (1119 endpoints), hold met at every corner (+6.9 ps at FF); no sign-off run"
slice-s2,2026-12-23,c867edd,16,final,-5.5,-5.5,6.4,0,0,13258,86124,2026-12-23-slice-skew-trial.rst,"trial branch slice-skew: late port-register branches moved up the tree, ECO upsizes the drivers of slews left; sign-off timing: port registers -22.3 to +24.4 ps at SS, setup -2.9 ps, 2 slews; not merged"
cluster-p1,2026-12-23,4646ec0,16,final,-72.7,-48677.6,8.9,0,0,17595,119771,2026-12-23-cluster-scan-ports.rst,"trial branch cluster-ports: scan port buffers moved to their ports, on slice-f11; flow slews 990 (cluster-f6: 1019), scan_out[4] 27.7 ps; not merged, no sign-off run"
slice-s4,2026-12-23,135b8e0,16,final,-0.7,-0.7,6.0,0,0,13192,84733,2026-12-23-slice-skew-trial.rst,"trial branch slice-skew: late port-register leaves moved up the tree, latest first; sign-off timing: port registers -17.0 to +34.1 ps at SS, setup +3.0 ps, hold +5.9 ps, no slew miss; whole sign-off run SIGNOFF PASS (27 checks, branch commit 9368df9); not merged"
cluster-c1,2026-12-23,unhashed,16,final,-50.2,-14465.5,9.0,0,1,17004,110821,2026-12-23-clock-trunk.rst,"core_clk on the west edge and the H-tree trunk at the least width, slice pins and spine registers on one tap a row; one router marker at the M6 pin (width table)"
cluster-c2,2026-12-23,unhashed,16,final,-43.2,-9090.0,7.6,0,0,16964,111366,2026-12-23-clock-trunk.rst,"c1 with the trunk at 0.12 um on M4 and M5 and 0.16 um on M6; flow mean register arrival 524.0 ps"
cluster-c4,2026-12-23,0288511,16,final,-53.6,-1387.3,8.0,0,0,15946,98603,2026-12-23-clock-trunk.rst,"separate slice and spine taps, spine taps delayed to the slices' registers, scan order by clock leaf at both levels (first version, its slice later failed equivalence); mean 513.0 ps"
cluster-c5,2026-12-23,unhashed,16,final,-53.2,-14166.9,8.9,0,0,16000,99849,2026-12-23-clock-trunk.rst,"c4 with a buffer at every slice export pin; slews at slice exp_in pins 325 ps against 75 ps; not kept"
slice-f12,2026-12-23,856c94e,16,final,9.8,0.0,8.2,0,0,12359,75319,2026-12-23-clock-trunk.rst,"SLVT clock buffers and ICGx2 SLVT gates, scan order by clock leaf with the last flop kept last, ECO upsizes export registers; flow slews 2; 9,379 hold buffers (slice-f11: 20,722)"
cluster-f7,2026-12-23,2bf2bb9,16,final,-28.4,-6451.6,8.4,0,0,15435,95158,2026-12-23-clock-trunk.rst,"west-edge clock pin, H-tree trunk, spine gates ICGx2 SLVT, on slice-f12; flow mean register arrival 491.4 ps at SS (cluster-f6: 816.8), flow slews 753, 9,468 hold buffers (cluster-f6: 36,700)"
slice-e1,2026-12-24,unhashed,16,final,0.3,0.0,6.8,0,0,12337,75491,2026-12-24-export-buffers.rst,"a BUFx4f at every export pin in an 11.88 um band at each corridor end; flow slews 0"
slice-k1,2026-12-24,unhashed,16,final,0.3,0.0,6.0,0,0,12339,75491,2026-12-24-export-buffers.rst,"e1 with ECO upsizing of clock drivers over 50 ps at register pins; flow SS clock slew 64.5 ps; not kept"
slice-k2,2026-12-24,unhashed,16,final,0.8,0.0,-4.9,0,0,12340,75491,2026-12-24-export-buffers.rst,"e1 with ECO upsizing of any clock net's driver over 50 ps, three rounds; hold miss at 18 endpoints; not kept"
slice-k3,2026-12-24,unhashed,16,final,21.9,0.0,6.9,0,0,12368,75464,2026-12-24-export-buffers.rst,"e1 with the tree's slew aim at 40 ps; port registers +61.5 ps at SS; not kept"
slice-k4,2026-12-24,unhashed,16,final,0.9,0.0,7.4,0,0,12410,76232,2026-12-24-export-buffers.rst,"k3 with gates moved at 50 ps; second export stage 60 ps late; not kept"
slice-k5,2026-12-24,unhashed,16,final,7.0,0.0,8.7,0,0,12392,76302,2026-12-24-export-buffers.rst,"e1 with 301 slow leaves split, 20 ps export hold margin; port registers +41.4 ps at SS; not kept"
slice-f13,2026-12-24,1f6363f,16,final,9.1,0.0,8.6,0,0,12209,74208,2026-12-24-export-buffers.rst,"export pin buffers and 20 ps of extra hold on exp_in; 8,445 hold buffers (slice-f12: 9,379); TT clock slew 45.8 ps in a typical-only session"
cluster-f8,2026-12-24,aa16cc6,16,final,39.0,0.0,9.0,0,0,16190,97335,2026-12-24-export-buffers.rst,"on slice-f13, output port buffers at their ports; flow slews 8 (cluster-f7: 753); flat timing passes at every corner and mode, mean register arrival 487.5 ps at SS"
cluster-i1,2026-12-24,unhashed,16,final,-38.6,-2455.0,8.8,0,0,15737,98919,2026-12-24-cluster-ir-bands.rst,"cluster-f7's scripts with M5 columns over the corridors' port bands and the spine's M6 straps through the bands; grid analysis (not sign-off) worst band cell 11.0 mV VDD, slices' pins 13.4 mV; sign-off ir stopped by the memory limit"
cluster-f9,2026-12-24,7b6ab69,16,final,40.2,0.0,8.1,0,0,16053,97194,2026-12-24-export-buffers.rst,"cluster-f8 with the port-band supply; flow slews 8 (trunk entry and slice taps); SIGNOFF PASS in release 1.0 (2026-12-24-release-1.0.rst)"
cluster-t1,2026-12-24,unhashed,16,final,31.8,0.0,8.5,0,0,16061,97134,2026-12-24-clock-trunk-trials.rst,"cluster-f9 with the trunk's nets held to M4-M6 in both routers; tap slews 61.2-72.8 ps (f9: 61.0-96.3); not merged"
cluster-t2,2026-12-24,unhashed,16,final,30.2,0.0,8.0,0,0,16208,98838,2026-12-24-clock-trunk-trials.rst,"t1 with a 100 um trunk segment; only the two entry slews left; mean register arrival at SS +27.3 ps; not merged"
cluster-t3,2026-12-24,unhashed,16,global route,-19.4,-601.9,-12.7,,,16120,98064,2026-12-24-clock-trunk-trials.rst,"t1 with the trunk's rule at 0.216 um (M4, M5) and 0.288 um (M6); taps balanced on an estimate blind to width; stopped at global route"
cluster-t4,2026-12-24,unhashed,16,final,46.8,0.0,7.0,0,0,15836,96502,2026-12-24-clock-trunk-trials.rst,"t2 with entry rows and a pin buffer at the middle channel's west end (grid halo 1 um there, band columns removed from that channel); no clock-path slew; mean register arrival at SS 501.5 ps; not merged, scripts not kept, no sign-off"
slice-t1,2026-12-24,unhashed,16,final,12.9,0.0,6.7,0,0,12285,75921,2026-12-24-clock-trunk-trials.rst,"slice-f13 with its corridor columns on their M5 tracks (they stood 12 nm west); slice tree 13 ps deeper in this draw; scripts not kept, no sign-off"
cluster-t5,2026-12-24,unhashed,16,final,7.9,0.0,7.6,0,0,15581,98696,2026-12-24-clock-trunk-trials.rst,"cluster-t4 on slice-t1; mean register arrival at SS 526.6 ps in the flow's report; scripts not kept, no sign-off"
slice-f14,2026-12-25,6d7d4de,16,final,5.7,0.0,7.8,0,0,12651,77101,2026-12-25-write-buffer-axi-reset.rst,"ten-entry write buffer with two drains; outline of RTL freeze, 63.6% starting utilization; ECO setup repair at 5 ps (-0.1 ps at 0 ps); first export stage's leaves up to 60.6 ps after the mean"
cluster-f10,2026-12-25,6d7d4de,16,final,-47.7,-13215.2,8.2,0,0,16000,99511,2026-12-25-write-buffer-axi-reset.rst,"AXI4 valids forced low by core_rst_n, on slice-f14; column ends miss through the slice's exp_in setup arc (ten hold buffers); flow mean register arrival 551.7 ps at SS"
slice-f15,2026-12-25,0cbf678,16,final,8.3,0.0,7.8,0,0,12564,76041,2026-12-25-write-buffer-axi-reset.rst,"slice-f14 with 1,075 surplus exp_in hold buffers listed for removal by the ECO; sign-off FAIL on port-register skew (62.0 ps at SS, first export stage)"
cluster-f11,2026-12-25,0cbf678,16,final,-0.5,-0.5,8.4,0,0,16052,99954,2026-12-25-write-buffer-axi-reset.rst,"on slice-f15; column end exp_in_data[199] misses behind a cluster hold buffer with 52.2 ps of FF hold slack"
cluster-f12,2026-12-25,2abd142,16,final,0.6,0.0,8.4,0,0,15979,99016,2026-12-25-write-buffer-axi-reset.rst,"cluster-f11 with 938 surplus column-end hold buffers taken out in the database; worst path axi_bvalid into u_mem_write.b_resp[0]; flow slews 15"
slice-f16,2026-12-25,6d1537e,16,final,12.8,0.0,7.6,0,0,12612,76980,2026-12-25-write-buffer-axi-reset.rst,"slice-f15 with late port-register leaves moved up the tree and delayed (six leaves, nine BUFx4f); port registers -32.6 to +20.1 ps about the mean in the flow; SIGNOFF PASS, 28 checks (setup +18.1 ps, hold +7.4 ps, port skew 30.2 ps, IR 0.278%, 94.23 mW), again in release 1.1"
cluster-f13,2026-12-25,6d1537e,16,final,4.6,0.0,8.7,0,0,16238,98775,2026-12-25-write-buffer-axi-reset.rst,"on slice-f16, built by the CI rehearsal of 6d1537e; 1,309 surplus column-end hold buffers removed; flat timing passes (setup +8.8 ps SS, hold +7.6 ps FF); SIGNOFF PASS in release 1.1 (make signoff at 839380d), 29 checks: setup +6.3 ps, hold +8.4 ps, port skew 26.4 ps, IR 1.824% VDD, 802.04 mW; --release run on the same build, 30 checks"
