run,state,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc_count,core_area_um2,utilization_pct
r01_trial_place,commit fcd7925 plus placement repair (scratch),3_place + repair_timing,-1.158 (link outputs; internal +0.007),-17.3,not read,0,not routed,2919590,38.8
cts1,c6b6dfc with clock trunks and taps (working tree),4_cts,-0.05,-0.05,-0.66 (slow -1.39),,,2919587,41
cts2,cts1 with the link divider beside the link gate,4_cts,-0.05,-0.05,-0.29 (slow -0.69),,,2919587,41
cts3,cts2 with divider load buffer and 200 um repeaters,4_cts,-0.28,-0.40,+0.02 (slow +0.13),,,2919587,40
cts4,cts3 with scan_en and test_mode buffered and clock fanout split,4_cts,-0.28,-0.40,+0.02 (slow +0.12),,,2919587,40
grt1,cts4,5_1_grt,-0.67 (spi_miso; internal -0.09),-1.24,-0.14 (slow +0.14),0,,2919587,42
cts5,cts4 with the SPI gate held at its pad and tree roots beside their gates,4_cts,-0.20,-0.33,-0.04 (slow +0.06),,,2919587,40
grt2,cts5,5_1_grt,-0.14,-0.73,-0.17 (slow -0.07),0,,2919587,42
grt3,cts5 with core-to-link hold left out of the repair at global route,5_1_grt,-0.14,-0.73,-0.23 (slow -0.36),0,,2919587,42
route1,grt3 with the hold repair on the routes,5_2_route,not read,not read,not read (317 delay cells for 301 endpoints),0,0 markers (18 antenna nets open),2919587,42
final1,route1,6_final,-0.05,-0.05,+0.11 (slow +0.33),0,0,2919587,42
cts6,cts5 with the link_clk flop on an early tap,4_cts,-0.20,-0.33,-0.13 (slow -0.15),,,2919587,40
grt4,cts6,5_1_grt,,,,0,,2919587,42
route2,grt4 with the hold repair on the routes in func shift and capture,5_route,,,,0,0,2919587,42
final2,route2,6_final,+0.31,0.00,+0.12 (slow +0.34),0,0,2919587,42
full1,whole sign-off of final2,6_final,-0.178,,-0.190 (shift slow),0,DRC: density 14 windows; Slt.c 10; TV2 244,2919587,42
route3,grt4 with the hold repair timed on read-back parasitics,5_route,,,,0,0,2919587,42
eco1,route3 final with feeds narrowed and repairs on the routes,5_route,stopped in the hold repair,,,,,2919587,42
eco2,route3 final with the bracket lookup in the hold repair,5_route,stopped in the hold repair (taken cell names),,,,,2919587,42
eco3,eco2 with free names for new hold cells,6_final,-0.126 (link_clk out in shift and capture; func +),,+0.066,0,0 markers,2919587,42
full2,whole sign-off of eco3,6_final,-0.126,,+0.066,0,DRC clean,2919587,42
eco4,eco3 with the link_clk flop at 2x and a second electrical repair,5_route,-5.75 (2x scan flop's scan input timed in func),,+0.070,0,0 markers,2919587,42
eco5,eco4 with the flop at 1x and its scan load buffered; leftover nets buffered,6_final,+0.096,0.00,+0.079,0,0 markers,2919587,42
full3,whole sign-off of eco5,6_final,+0.096,,+0.079,0,DRC clean; SIGNOFF OPEN (routing top layer only),2919587,42
clean1,c523adb: clean clone and empty build folder at 8 threads,6_final (base),+0.133 (sign-off RC),0.00,+0.295 (slow func),0,0 markers,2919587,42
clean1-eco1,ECO on clean1 at c523adb,5_route,stopped: DRT-1010 after extraction in the routing session,,,,,2919587,42
clean1-eco2,ECO on clean1 at c0a0729 (extraction apart),6_final,-0.079 (SRAM read behind an ECO buffer),-0.079,+0.096,0,0 markers,2919587,42
clean1-eco3,ECO on clean1 at 33f6024 (no buffer behind SRAM outputs),6_final,+0.051,0.00,+0.093,0,0 markers,2919587,42
rel1,make signoff at 33f6024 on clean1's build (release 1.0),6_final,+0.051,0.00,+0.093,0,DRC clean; SIGNOFF OPEN (routing top layer only),2919587,42
dev11,release 1.1 patch on clean1's release 1.0 database at e8af784 (development),6_final (rel11),+0.048,0.00,+0.102,0,DRC clean; SIGNOFF FAIL (frozen: unmatched filler exception; clocks: capture port skew of rst_n registers),2919587,42
rel11,make signoff-rel11 at d75ba9d on release 1.0 rebuilt from ae79843 in an empty folder (release 1.1),6_final (rel11),+0.048,0.00,+0.102,0,DRC clean; SIGNOFF OPEN (routing top layer only); record 16 of 16,2919587,42
e1,release 1.1 sources with the release 2.0 floorplan (working tree at 2ac8e9a),3_place,-3.43 (ideal clocks),-796.4,not read,,not routed,,
e2,as e1 with timing-driven global placement,3_place,-1.93 (ideal clocks),-19.4,not read,,not routed,,
e4,release 2.0 RTL without spares (working tree at d462804),5_1_grt,-1.14 (global-route parasitics),-14.2,-0.17 (slow),0,not routed,,
dev20,make gds from a clean clone of f16d07f with later flow commits pulled in (development),5_route (base) then ECO by hand past the failed XOFF clock check,-3.416 before the ECO (link_data),-23.2,+0.255 (slow),0,0 router markers,,
e5,dev20's placement with no fast-corner hold repair at the tree stage (cd97db1),5_1_grt,-0.78 (global-route parasitics; link_data +0.07),-17.3,-0.81 (fast),0,not routed,,
dev21,make gds from a clean clone of 1cfd345 with later tree and ECO commits pulled in (development),ECO stage (eco 5_route),-0.351 at the ECO's end (link_data; -1.033 before the ECO),-0.684,+0.101 (fast),0,not read,,
dev22,make gds in a clone of 54c7d6d reusing dev21 stages to the base final stage (development),ECO stage (eco 5_route),+0.205 at the ECO's end (+0.402 at sign-off; -0.491 before the sizing round),0,+0.101 (fast),0,sign-off drc: 1 (M2Fil.h),,
dev23,make gds in a clone of 40c7699 reusing dev22 stages to the base final stage (development),ECO stage (eco 5_route),+0.168 at the ECO's end (+0.369 at sign-off; -0.534 before the sizing round),0,+0.091 (fast; flow's libraries at sign-off's parasitics; +0.112 in sign-off),0,sign-off drc: 0,,
rel20,make signoff from a clean clone of 79cd94b into an empty build folder (release 2.0),6_final (eco) and sign-off,+0.168 at the ECO's end (+0.369 at sign-off),0,+0.091 (fast; flow's libraries at sign-off's parasitics; +0.112 in sign-off),0,sign-off drc: 0; SIGNOFF OPEN (routing tool: row only),2919587,43.0
dev24,make final on the working tree of e0a1cb3 from a copy of rel20 (release 2.1 development),6_final (base); sign-off power and slack only,+0.122 at sign-off (flow: -0.053 after hold repair; +0.207 before),0,+0.113 (sign-off; flow +0.091 fast with 6 endpoints under the 0.1 ns margin),0,not run,,42
dev25,make gds and make signoff-record on af1cdce reusing dev24 base stages (release 2.1 development),6_final (eco) and sign-off,+0.356 at the ECO's end (+0.397 at sign-off; -0.053 before the ECO),0,+0.109 (sign-off),0,sign-off drc: 0; SIGNOFF FAIL (clocks) with routing tool: row open,2919587,42.8
trial25,scratch: flow/eco_clock.tcl edits and one incremental routing on dev25's ECO database (no hold repair),5_route (eco_trial); sign-off clocks and slack only,+0.556 (sign-off; p5_xoff),,-0.381 (func slow; SPI inputs; no hold repair),0,not run; sign-off clocks 30 of 30 with the front-end synchronizer offset (29 of 30 without),2919587,
dev26,make gds and make signoff-record on fd55dee reusing dev24 base stages (release 2.1 development; ECO clock edits),6_final (eco) and sign-off,+0.346 at the ECO's end (+0.559 at sign-off; -0.053 before the ECO),0,+0.110 (sign-off),0,sign-off drc: 0; SIGNOFF FAIL (grid and ir: MISO delay cell supply pins on no net) with routing tool: row open,2919587,42.9
supply26,scratch: the MISO delay cell's two supply pins tied on a copy of dev26's final database (variant eco_supply26),6_final (eco_supply26); sign-off grid and ir only,,,,0,not run; sign-off grid 11 of 11 and ir 2 of 2 (2.03 and 2.33 mV); current density 0.802 of the limit; views pass,2919587,
dev27,make gds and make signoff-record on 43bec88 reusing dev24 base stages (release 2.1 development; supply fix and SPI input delay chains),6_final (eco) and sign-off,+0.356 at the ECO's end (+0.553 at sign-off; -0.053 before the ECO),0,+0.109 (sign-off),0,sign-off drc: 0; SIGNOFF OPEN with the routing tool: row only,2919587,42.9
dev28,trial: make eco on b748fc8's ECO script (two routings fewer) on a copy of dev24's base stages,5_route (eco); no GDS or sign-off,+0.357 at the ECO's end (-0.053 before the ECO),0,+0.189 (ECO's end; hold check clean),0,not run; 7 detailed routings in 2 h 12 min,2919587,
dev29,make gds and make signoff-record with the checks and views in a clean clone of e9b0735 into an empty build folder (release 2.1 development; the flow of a release run),6_final (eco) and sign-off,+0.357 at the ECO's end (+0.557 at sign-off; -0.053 before the ECO),0,+0.109 (sign-off),0,sign-off drc: 0; SIGNOFF OPEN with the routing tool: row only; whole run 3 h 10 min,2919587,42.8
dev30,make gds and make signoff-record with the checks and views in a clean clone of 707ea4b beside the project into an empty build folder (release 2.1 development; core ring 5 um apart; the kit's extra DRC rules on),6_final (eco) and sign-off,+0.364 at the ECO's end (+0.562 at sign-off; +0.067 before the ECO),0,+0.109 (sign-off),0,sign-off drc with the extra rules: 0 (TM2.bR run); SIGNOFF OPEN with the routing tool: row only; whole run 4 h 17 min,2919587,42.8
