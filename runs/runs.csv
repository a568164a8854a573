run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells_without_taps,record
r01,2026-12-22,uncommitted RTL before e6a0c08,ipe_tile,place,-0.0869,-17.252,,,,2898,21756,r01_tile_lane_outputs.rst
r02,2026-12-22,e6a0c08 + a8b9869,ipe_tile,place,+0.0336,0.000,+0.0001 ideal,,,2867,21109,r01_tile_lane_outputs.rst
r03,2026-12-22,e6a0c08 + a8b9869,ipe_top,place,-0.0626,-0.172,,,,6176,41359,r03_top_credit_loop.rst
r04,2026-12-22,f55f3c7 + f94a1a3,ipe_top,place,+0.0597,0.000,,,,,,r03_top_credit_loop.rst
r05,2026-12-22,b24f387 (flow before global_connect in placement),ipe_tile,signoff,+0.0070,0.000,+0.0035 FF,0,0,3324,25932,r05_tile_first_pass.rst
r06,2026-12-22,f5bc403,ipe_top,place,+0.0291,0.000,,,,7175,43230,r06_top_scan_place.rst
r08,2026-12-22,ea0065a,ipe_top,mutants,,,,,,,,r08_mutants.rst
r07,2026-12-22,68f4994,ipe_tile,signoff PASS,+0.0044,0.000,+0.0035 FF,0,0,3324,25932,r07_tile_signoff.rst
r09,2026-12-22,9333ed2,ipe_tile,signoff FAIL (electrical),+0.0072,0.000,+0.0047 FF,0,0,2835,25810,r09_tile_outline.rst
r10,2026-12-22,f836c65,ipe_tile,signoff PASS,+0.0072,0.000,+0.0050 FF,0,0,3310,25811,r10_tile_slew_eco.rst
r11,2026-12-22,c4142f8,ipe_top,cts and global route (not converged),-0.0280,-0.028,-0.0038 FF,4714,,,48575,r11_top_first_pass.rst
r12,2026-12-22,8e2db2d,ipe_top,cts and first global-route pass,-0.0153,-0.233,+0.0036 FF,19275,,,48600,r12_top_uturn_corridor.rst
r13,2026-12-22,990600a,ipe_tile,signoff PASS (rebuilt from main),+0.0072,0.000,+0.0050 FF,0,0,3310,25811,r13_top_routed.rst
r13,2026-12-22,f9fe835,ipe_top,global route (slack); detailed route stopped at 40 violations after 9 iterations,-0.1352,-0.431,+0.0038 FF,0,40,7791,46948,r13_top_routed.rst
r14,2026-12-22,22b22a9 (scratch build),ipe_top,cts and global route,-0.0194,-0.051,-0.0031 FF,0,,,,r14_top_gate_enables.rst
r15,2026-12-23,4e8faf3,ipe_top,global route (slack); detailed route killed by the kernel (out of memory) in its stubborn-tiles iteration 8 at 51 violations,-0.0194,-0.051,-0.0031 FF,0,51,,,r15_top_route_memory.rst
r15,2026-12-23,4e8faf3 with four-cut grid stacks (scratch build),ipe_top,global route (slack); detailed route stopped by the kernel in iteration 2 (3024 after iteration 1),-0.0005,-0.001,-0.0049 FF,0,3024,,,r15_top_route_memory.rst
r16,2026-12-23,f90eae9,ipe_top,detailed route (0 violations) and sign-off timing and layout groups (not a whole run),+0.0076,0.000,-0.0284 SS shift,0,0,7764,46646,r16_top_routed_clean.rst
r17,2026-12-23,fc40107 to 515ac53 (make signoff),ipe_tile,signoff PASS (rebuilt from an empty build),+0.0072,0.000,+0.0050 FF,0,0,3310,,r17_make_signoff.rst
r17,2026-12-23,fc40107 to 515ac53 (make signoff),ipe_top,detailed route (0 violations) and whole sign-off (FAIL; drc and lvs pass),-0.0129,-0.013,+0.0029 FF,0,0,7784,46923,r17_make_signoff.rst
r18,2026-12-23,40bb9c8 (make signoff),ipe_tile,signoff PASS (tile stages taken from r17),+0.0072,0.000,+0.0050 FF,0,0,3310,,r18_top_rebuild.rst
r18,2026-12-23,40bb9c8 with c722b1f/b5e8e18 timing ECO,ipe_top,detailed route (1 violation; route ECO stopped) and sign-off stopped after 30 min (slack rtl equiv pass; routing and lvs failed on a database without the router's patches),+0.0198,0.000,+0.0009 FF,0,1,,,r18_top_rebuild.rst
r19,2026-12-23,bd6417e (make signoff) with 2825d9c's hold ECO,ipe_tile,signoff PASS (rebuilt from an empty build on a new machine; first sign-off failed hold by 2.1 ps before the hold ECO),+0.0094,0.000,+0.0016 FF,0,0,3310,,r19_new_machine.rst
r19,2026-12-23,bd6417e (make signoff) with 2825d9c (make -o after the tile hold ECO),ipe_top,detailed route (0 violations) and whole sign-off recorded (FAIL: slack electrical record; drc lvs routing pass),-0.0555,-0.386,+0.0036 FF,0,0,7677,,r19_new_machine.rst
r20,2026-12-24,322451a (tile hold ECO at a 6 ps margin; make ipe_tile-views on r19's build),ipe_tile,signoff PASS (19 registers swapped to RVT),+0.0094,0.000,+0.0061 FF,0,0,3310,,r20_port_budgets.rst
r20,2026-12-24,07dd063 (make ipe_top-gds on r19's build; tree stage onward),ipe_top,global route (repair in three passes),-0.0134,-0.013,+0.0101 FF,0,,,,r20_port_budgets.rst
r20,2026-12-24,07dd063 (make ipe_top-gds on r19's build; tree stage onward),ipe_top,detailed route (0 violations after seven iterations) and whole sign-off recorded (OPEN: parasitics tool; clocks 60.176 ps at TT),+0.0062,0.000,+0.0023 FF,0,0,7684,,r20_port_budgets.rst
r21,2026-12-24,07dd063 with 2fe29a7 (make ipe_top-gds on r20's routed top; clock ECO onward),ipe_top,clock ECO (one leaf buffer to SLVT) and whole sign-off recorded (OPEN: parasitics tool only),+0.0065,0.000,+0.0023 FF,0,0,7684,,r21_clock_eco.rst
r22,2026-12-24,16f25a8 (make ipe_top-grt on a copy of r20's build; tree stage onward),ipe_top,global route (repair in two passes; clock trunks on M4 and M5),+0.0100,0.000,+0.0100 FF,0,,,,r22_clock_trunks.rst
r22,2026-12-24,16f25a8 (make ipe_top-gds ipe_top-route-image),ipe_top,detailed route (0 violations after nine iterations) and ECOs (flow extraction; sign-off stopped unfinished at the session limit),+0.0208,0.000,+0.0064 FF,0,0,,,r22_clock_trunks.rst
r22,2026-12-24,3cd56a5 (flow files of 16f25a8; signoff run --record on r22's build),ipe_top,whole sign-off recorded (OPEN: parasitics tool only),+0.0207,0.000,+0.0064 FF,0,0,7682,,r22_clock_trunks.rst
r23,2026-12-24,9b42f98 (make ipe_top-gds on a copy of r22's build; clock ECO onward) with fe28bea for the scan flush,ipe_top,clock ECO with skew pass (21 clock cells to SLVT) and whole sign-off recorded (OPEN: parasitics tool only),+0.0211,0.000,+0.0064 FF,0,0,7682,,r23_clock_skew.rst
r24,2026-12-24,9b42f98 with 646130d's flow files (make ipe_tile-gds on a copy of r22's tile build; hold ECO onward),ipe_tile,signoff PASS (lane group 8.6 ps at SS after five leaf swaps; not recorded; top not rebuilt),+0.0094,0.000,+0.0061 FF,0,0,3310,,r24_tile_lane_group.rst
r25,2026-12-24,a912c07 (make ipe_top-gds on a copy of r23's build; tile hold ECO onward),ipe_tile,signoff PASS recorded (lane group 8.6 ps at SS; database as r24's),+0.0094,0.000,+0.0061 FF,0,0,3310,,r25_lane_tile_rebuild.rst
r25,2026-12-24,a912c07 (make ipe_top-gds on a copy of r23's build; tree stage onward; routed database r23's byte for byte) with the sign-off recorded at 2711187,ipe_top,whole sign-off recorded (OPEN: parasitics tool only); flat timing passes at SS and FF; model against flat fails at the U-turn (31.44 ps),+0.0211,0.000,+0.0064 FF,0,0,7682,,r25_lane_tile_rebuild.rst
r26,2026-12-25,cf07851 (make ipe_top-gds on a copy of r25's build; global route stage onward),ipe_top,detailed route 49 min (0 violations after seven iterations); 7 clock pins over 60 ps at TT after the clock ECO; flat timing stopped on the U-turn stubs' SPEF names,,,,0,0,,,r26_top_uturn_route.rst
r27,2026-12-24,edb6f10,ipe_top,mutants (29 of 30 and 17 of 20 caught),,,,,,,,r27_bench_survivors.rst
r28,2026-12-25,8c41305 (make ipe_top-gds on a copy of r25's build; global route stage onward),ipe_top,routed and final (route 51 min); model against flat and flat timing pass; timing sign-off FAIL on U-turn slew (509.5 ps) and clock-pin slew (60.866 ps),+0.0185,0.000,+0.0054 FF,0,0,,,r28_top_uturn_model.rst
r29,2026-12-25,4440217 (global route stage on a copy of r28's build; then uncommitted),ipe_top,global route stage only (repair +2.1 ps setup; the detailed route was stopped before its first report),+0.0021,0.000,+0.0100 FF,,,,,r30_first_empty_build.rst
r30,2026-12-25,4440217 (make signoff from an empty build),ipe_top,routed and final; setup -26.2 ps from u_walker.valid to the beat clock gates; sign-off stopped in its slow corner timing (FAIL); routing DRC and LVS pass,-0.0262,-0.026,+0.0051 FF,0,0,7826,,r30_first_empty_build.rst
r30,2026-12-25,4440217 (make signoff from an empty build),ipe_tile,whole sign-off (SIGNOFF PASS),+0.0094,0.000,+0.0061 FF,,0,3310,,r30_first_empty_build.rst
r31,2026-12-25,1621131 (make signoff from an empty build; b1381ae from the top's sign-off on),ipe_tile,whole sign-off (SIGNOFF PASS),+0.0094,0.000,+0.0061 FF,,0,3310,,r31_release_1_0.rst
r31,2026-12-25,1621131 (make signoff from an empty build; b1381ae from the top's sign-off on),ipe_top,routed and final (route 1 h 04 min; timing ECO found no failing path); scan flush passes; the machine was stopped during the top's sign-off (no verdict),+0.0273,0.000,+0.0022 FF,,0,,,r31_release_1_0.rst
r32,2026-12-25,714f542 (make signoff from an empty build),ipe_tile,whole sign-off (SIGNOFF PASS),+0.0094,0.000,+0.0061 FF,,0,3310,,r31_release_1_0.rst
r32,2026-12-25,714f542 (make signoff from an empty build),ipe_top,routed and final in 2 h 50 min with sign-off and checks; sign-off FAIL on one slew pin (329.9 ps at SS); flat skew 101.6 ps at SS (a miss); model against flat and scan flush pass,+0.0267,0.000,+0.0022 FF,0,0,7815,,r31_release_1_0.rst
r33,2026-12-25,a362e9e (make ipe_top-final on a copy of r32's build; timing ECO onward),ipe_top,routed and final; sign-off's electrical slack and clocks checks alone pass (worst slew 297.5 ps at SS); flat timing in func passes at SS (skew 98.8 ps) and FF,+0.0272,0.000,+0.0022 FF,,,,,r31_release_1_0.rst
r34,2026-12-25,134eacd (make ipe_top-grt on a copy of r32's build),ipe_top,global route stage only; tile input pins over 224 ps at the placement estimate 6 (r32 35); repair pass 1 +17.7 ps; not routed,+0.0177,,,,,,,r31_release_1_0.rst
r35,2026-12-25,fc02647 (make signoff from an empty build),ipe_tile,whole sign-off (SIGNOFF PASS),+0.0094,0.000,+0.0061 FF,,0,3310,,r35_release_1_0.rst
r35,2026-12-25,fc02647 (make signoff from an empty build),ipe_top,routed and final in 2 h 31 min with sign-off and checks; sign-off OPEN on the parasitics tool row alone; flat skew 101.1 ps at SS (a miss); model against flat and scan flush pass,+0.0223,0.000,+0.0024 FF,0,0,7819,,r35_release_1_0.rst
r36,2026-12-25,975b68f (make signoff from an empty build; release 1.0),ipe_tile,whole sign-off (SIGNOFF PASS),+0.0073,0.000,+0.0060 FF,,0,3310,,r35_release_1_0.rst
r36,2026-12-25,975b68f (make signoff from an empty build; release 1.0),ipe_top,routed and final in 2 h 40 min with sign-off and checks; sign-off OPEN on the parasitics tool row alone; flat timing passes (skew 98.2 ps at SS); model against flat and scan flush pass,+0.0188,0.000,+0.0029 FF,0,0,7823,,r35_release_1_0.rst
r37,2026-12-26,0d3dc75 (make signoff from an empty build; tile sign-off again at 635d715 with the new bench),ipe_tile,whole sign-off (SIGNOFF PASS),+0.0094,0.000,+0.0061 FF,,0,3310,,r37_issue25_rebuild.rst
r37,2026-12-26,0d3dc75 (make signoff from an empty build; top sign-off and checks at 1774159 with the same flow inputs; release 1.1),ipe_top,routed and final in 5 h 38 min with sign-off and checks; sign-off OPEN on the parasitics tool row alone; flat timing passes in func and shift with every register clocked (skew 84.8 ps at SS); model against flat and scan flush pass,+0.0198,0.000,+0.0055 FF,0,0,7828,,r37_issue25_rebuild.rst
