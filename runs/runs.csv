date,block,commit,netlist,stage_reached,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,router_drc,utilization_start_pct,utilization_end_pct,std_cells,design_area_um2,notes
2026-12-19 23:40,lapua_toe,pre-commit,synthesis 23:26 (OOO_ENTRIES 16),place,71.6,0,,0,,39.9,41.1,62986,,ideal clocks; no scan flops; trial global route only
2026-12-20 00:44,lapua_toe,pre-commit,synthesis 00:39 (OOO_ENTRIES 8),final,,0,,0,0,39.8,43.8,,,first routed layout; see doc/backend.rst
2026-12-20 01:06,lapua_toe,pre-commit,synthesis 00:54 (access lane),final,,0,4.4,0,0,39.8,,,,sign-off read +1.1 ps hold at FF; ECO hold margin raised to 5 ps
2026-12-20 01:40,lapua_toe,pre-commit,synthesis 00:54,final,100.3,0,11.6,0,0,39.8,44.2,60532,,
2026-12-20 01:41,lapua_toe_strip,pre-commit,base placement 01:38,final,69.0,0,8.3,0,0,47.1,49.6,59197,,
2026-12-20 02:07,lapua_toe,4f2e256,synthesis 00:54,final,100.3,0,11.6,0,0,39.8,,,,make final on the committed flow; sign-off run of 02:11 reads this layout
2026-12-20 02:10,lapua_toe_strip,4f2e256,base placement 02:04,final,69.0,0,8.3,0,0,47.1,,,,pin comparison PASS
2026-12-20 03:10,lapua_toe,0e36c20,synthesis 00:54,final,64.9,0,7.6,0,0,39.8,43.4,58124,,scan reorder fixed and logic kept; connectivity 0 cells changed at every stage
2026-12-20 03:17,lapua_toe_strip,0e36c20,base placement 03:06,final,34.0,0,10.2,0,0,47.1,49.5,59980,,connectivity 0 cells changed at every stage; pin comparison PASS
2026-12-20 06:35,lapua_toe,8856740,synthesis 06:29 (older-ACK rule),final,42.5,0,9.2,0 short (442 tracks over the adjusted capacity),0,39.89,43.86,,,second-reading layout; sign-off run of 08:03 (stopped at 09:37) found one slew pin over at SS
2026-12-20 06:38,lapua_toe_strip,8856740,base placement 06:30,final,20.2,0,8.2,0 short (420 tracks over the adjusted capacity),0,47.10,51.78,,,chain order kept from the base; pin comparison PASS; sign-off run of 08:03 (stopped at 09:24) found one slew pin over at SS
2026-12-20 09:41,lapua_toe,fd90792,synthesis 06:29,final,42.5,0,9.2,0 short (442 tracks over the adjusted capacity),0,39.89,43.86,,,ECO slew limit 288 ps; whole sign-off run of 09:41 reads this layout
2026-12-20 09:25,lapua_toe_strip,fd90792,base placement 06:30,final,20.2,0,8.2,0 short (420 tracks over the adjusted capacity),0,47.10,51.78,,,ECO slew limit 288 ps; whole sign-off run of 09:29 reads this layout
2026-12-20 13:49,lapua_toe,e104e34,synthesis 13:37,final,42.5,0,9.2,0 short (442 tracks over the adjusted capacity),0,39.89,43.86,59574,,"rebuilt from a clean build folder as the starting point of the closure trials; HB cells 4,027"
2026-12-20 13:45,lapua_toe_strip,e104e34,base placement 13:44,final,,0,,0 short (76 tracks over the adjusted capacity),0,47.10,51.78,68497,,"starting point of the closure trials; HB cells 12,894"
2026-12-20 14:57,lapua_toe,938b50d,synthesis 14:53,final,33.2,0,9.3,0 short (374 tracks over the adjusted capacity),0,40.19,43.78,60169,27137,"one reset per domain, SRAM clocks scheduled 20 ps ahead, chains by clock gate; HB cells 3,676 (10 at SRAM inputs); whole sign-off run of 16:11 reads this layout: SIGNOFF PASS"
2026-12-20 15:00,lapua_toe_strip,938b50d,base placement 14:55,final,66.5,0,9.9,0 short (185 tracks over the adjusted capacity),0,47.50,49.85,60983,27211,"chain order kept from the base (by clock gate); HB cells 4,320; the whole sign-off run of 16:11 on it failed ir only: 3.07% on VDD at the west end of the rows east of the payload macros"
2026-12-20 17:55,lapua_toe_strip,509e244,base placement 14:55,final,39.7,0,8.0,0 short (271 tracks over the adjusted capacity),0,47.50,49.37,59368,27111,"extra M5 supply pair at x 224.16 um; HB cells 2,645; whole sign-off run of 17:56 reads this layout: SIGNOFF PASS"
2026-12-20 20:29,lapua_toe,90a3d12,synthesis 20:26 (clean clone),final,33.2,0,9.3,0 short (374 tracks over the adjusted capacity),0,40.19,43.78,60169,27137,"release 1.0: make release from a clean clone; DEF identical in sha256 to the layout of 14:57; signoff run --release of 20:45: SIGNOFF PASS"
2026-12-20 20:33,lapua_toe_strip,90a3d12,base placement 20:27 (clean clone),final,39.7,0,8.0,0 short (271 tracks over the adjusted capacity),0,47.50,49.37,59368,27111,"release 1.0: make release from a clean clone; DEF identical in sha256 to the layout of 17:55; signoff run --release of 20:45: SIGNOFF PASS"
2026-12-21 04:26,lapua_toe,1593166,synthesis of the same netlist (kept),final,33.2,0,9.3,0 short (374 tracks over the adjusted capacity),0,40.19,43.78,60169,27137,"side pins' top a fixed figure (136.20625 um); DEF identical in sha256 to release 1.0's"
2026-12-21 04:31,lapua_toe_strip,1593166,base placement 04:22,final,30.6,0,8.6,0 short (221 tracks over the adjusted capacity),0,48.05,50.95,62704,27316,"strip of 37 rows; clk tree 8 to 11 levels deep; HB cells 5,331 (48 at SRAM inputs); whole sign-off run of 04:39 reads this layout: SIGNOFF PASS"
2026-12-21 06:52,lapua_toe,23f93b2,synthesis 06:49 (clean clone),final,33.2,0,9.3,0 short (374 tracks over the adjusted capacity),0,40.19,43.78,60169,27137,"release 1.1: make release from a clean clone; DEF identical in sha256 to release 1.0's; signoff run --release of 07:10: SIGNOFF PASS"
2026-12-21 06:56,lapua_toe_strip,23f93b2,base placement 06:50 (clean clone),final,30.6,0,8.6,0 short (221 tracks over the adjusted capacity),0,48.05,50.95,62704,27316,"release 1.1: make release from a clean clone; DEF identical in sha256 to the layout of 04:31; signoff run --release of 07:10: SIGNOFF PASS"
2026-12-21 09:35,lapua_toe_eco,0bf95cc,released final layout of lapua_toe with the ECO patch,eco,32.7,0,9.5,,0,40.19,44.01,60711,,"ECO stage (GAP requests): 542 cells added, 0 moved, 582 nets rerouted by the stage; DEF rebuilt identical at 14:21 and in the clean-clone build of 6222270; signoff run --record of 14:22: SIGNOFF PASS"
2026-12-21 09:37,lapua_toe_strip_eco,0bf95cc,released final layout of lapua_toe_strip with the ECO patch,eco,30.1,0,8.6,,0,48.05,51.22,63264,,"ECO stage (GAP requests): 560 cells added, 0 moved, 541 nets rerouted by the stage; DEF rebuilt identical at 14:21 and in the clean-clone build of 6222270; signoff run --record of 14:22: SIGNOFF PASS"
2026-12-22 21:28,lapua_toe,2e2bd1a,synthesis 21:17 (mended RTL of release 2.0),final,18.4,0,9.3,,0,40.16,44.01,60680,,"release 2.0: make final; rebuilt identical (sha256 of odb, DEF and GDS) in a second build folder at 21:54; signoff run --record of 21:36: SIGNOFF PASS, setup +20.2 ps, hold +9.2 ps; std_cells counted from the DEF without tap cells and fillers; signoff run --release of 2026-12-23 11:56 (commit 99c58bb): SIGNOFF PASS, 29 checks, record 20 of 20"
2026-12-22 21:35,lapua_toe_strip,2e2bd1a,base placement of the same build,final,52.6,0,9.0,,0,48.06,49.89,59722,,"release 2.0: make final; signoff run --record of 21:36: SIGNOFF PASS, setup +55.0 ps, hold +8.9 ps; std_cells counted as for the base; signoff run --release of 2026-12-23 11:56 killed by the out-of-memory killer at 13:33 (18 checks passed), run of 14:17 not ended (stopped)"
2026-12-22 21:37,lapua_toe_eco,2e2bd1a,final layout of lapua_toe of 21:28 with the ECO patch,eco,3.6,0,,,0,40.16,44.25,,,"setup on the ECO's endpoints (flow); ECO stage (GAP requests) on release 2.0's base: 563 cells added, 0 moved, 540 nets rerouted by the stage; repair stopped at +3.6 ps (flow); signoff run --record of 21:59 not ended (stopped); signoff run --record of 2026-12-23 03:21 (commit 7c654be): SIGNOFF PASS, setup +17.4 ps, hold +9.7 ps; signoff run --release of 2026-12-23 13:24 killed by the out-of-memory killer at 13:35 (5 checks passed), run of 14:17 not ended (stopped)"
2026-12-22 21:38,lapua_toe_strip_eco,2e2bd1a,final layout of lapua_toe_strip of 21:35 with the ECO patch,eco,51.5,0,,,0,48.06,,,,"setup on the ECO's endpoints (flow); ECO stage (GAP requests) on release 2.0's strip: 563 cells added, 0 moved, 527 nets rerouted by the stage; signoff run --record of 21:59 not ended (stopped); signoff run --record of 2026-12-23 03:21 (commit 7c654be): SIGNOFF PASS, setup +55.0 ps, hold +8.9 ps; signoff run --release of 2026-12-23 13:24 (commit 724e965): SIGNOFF PASS, 30 checks, record 20 of 20"
