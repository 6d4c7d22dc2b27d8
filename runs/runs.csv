run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,commit,date
first-placement,4_place,-1102.5,-2200295.0,not run,0.10,not routed,28396,85266,52.00 (57 placed),uncommitted,2026-12-22
buffers-and-scan-enable,4_place,-783.2,-1298673.4,not run,0.10,not routed,28602,87207,52.00 (58 placed),uncommitted,2026-12-22
clock-tree-srams,5_cts,-745.1,-2314844.8,-48.6 FF func / -6.3 FF shift,not routed,not routed,31143,104422,63 placed,uncommitted,2026-12-22
first-route (trial on 4_place; flat 0.25),groute,not run,not run,not run,0 after 30 extra passes,not routed,28602,87207,58 placed,uncommitted,2026-12-22
first-route (0.5/0.4 on M2/M3; clock rules kept),groute,not run,not run,not run,overflow left after 9 extra passes (stopped),not routed,31143,104422,63 placed,uncommitted,2026-12-22
first-route (0.25 on M2/M3; clock rules kept),groute,not run,not run,not run,overflow left after 30 extra passes (stopped),not routed,31143,104422,63 placed,uncommitted,2026-12-22
first-route (0.25 on M2/M3; clock rules taken off),groute,-731.2,not run,-49.1 FF / -33.2 SS,0 (29.36% used),not routed,31143,104422,63 placed,uncommitted,2026-12-22
drain-and-ready-rework,4_place,-273.8,-176549.1,not run,not routed,not routed,25238,61826,52.00 (57 placed),144781a,2026-12-22
rtl-timing-closure,4_place,-2.8,-3.6,not run,not routed,not routed,not reported,61779,52.00,792e551,2026-12-22
clock-tree-current,5_cts/groute,-134.1,-10621.9,-13.1 FF after tree / -29.4 FF at groute,0,not routed,not reported,not reported,52.00,792e551,2026-12-22
clock-tree-rework,5_cts,-13.7,-2.7 (placement parasitics),-21.6 FF func / -0.01 FF shift,not routed,not routed,not reported,not reported,52.00,905e88e,2026-12-23
route-a0 (global route and repair),6_groute,-21.2,-88.5,-15.8 FF / -3.5 SS,0 (32.2% used),not routed,12498 cells + SRAMs,69669,58.9,905e88e,2026-12-23
route-a0 (detailed route),6_route,-57.4 (flow report on 6_final),-881.2,-21.7 FF,0,39 router (M3 and M4 spacing),12498 cells + SRAMs,69669,58.9,905e88e,2026-12-23
signoff-a0,6_final,-57.4,-956 (56 endpoints),-21.7 FF func / -4.1 TT,0,39 routing; 17246 V6.S.1-2-3 DRC,12498 cells + SRAMs,69669,58.9 (51.99 at floorplan),4d99a0c,2026-12-23
clock-tree-slew,5_cts,-2.2,-3.5,-2.4 FF func / +1.1 SS,not routed,not routed,not measured,82636,not measured,uncommitted,2026-12-23
eco-a0 (repair only; route not finished),6_eco_unrouted,+10.1 (repair session over three corners; not extracted),0,+8.0 over three corners and both modes (repair session),0,not routed,not measured,80066 instances (888 added),not measured,uncommitted,2026-12-23
a0-build2-route,6_route,-35.1 (global route repair report),-292.7,-10.9 FF (groute report),0,0 router,not measured,not measured,not measured,7043346,2026-12-23
a0-build2-eco,6_eco,-13.5,-49.5,-5.9 FF,0,0 router,not measured,not measured,not measured,924347b,2026-12-23
signoff-a0-build2,6_final,-13.5,-49.5 (7 endpoints),-5.9 FF,0,0 routing; DRC pass,14062,77319,52.01 at floorplan,ec49e25,2026-12-23
estimate-gap (extraction; global-route estimate -35.4 with the kit's RC and -24.3 with the proposed RC),6_route,-26.7,-188.1,not run,not run,not run,not measured,not measured,not measured,9acdfa6,2026-12-23
views-a0-build2,views (delivered netlist SPEF and SDC in OpenSTA),-13.5,-48.5 (6 endpoints),-5.9 FF,not measured,not measured,not measured,not measured,not measured,306390d,2026-12-23
b0-rtl (make b0-synth; A0 same script 62291 cells 23150 um2),1_synth,not run,not run,not run,not placed,not routed,23155 (synthesis),62215,not placed,7220153,2026-12-23
eco-incremental (changed nets only),6_eco,-0.6,-1.0,-4.8 FF,0,0 router,not measured,86516 instances (514 added),not measured,47de3ed,2026-12-23
a0-build3-place,4_place,+2.7 (SS ideal clock),0,not run,not routed,not routed,11357,65178,55.92 (cells and SRAMs over core),6d61c33,2026-12-23
a0-build3-cts,5_cts,-2.4 (SS estimate),-62.3,-11.9 FF (estimate),not routed,not routed,13938,77241,61.64,6d61c33,2026-12-23
a0-build3-groute,6_groute,+7.9 (SS estimate),0,-34.0 FF (estimate with 15 ps more at SRAM pins),0,not routed,14126,79081,62.06,6d61c33,2026-12-23
a0-build3-route,6_route,-51.7 (extracted),not measured,-14.9 FF,0,5 router,14126,79081,62.06,6d61c33,2026-12-23
a0-build3-eco,6_eco,-27.1,-768.1,+2.8 shift FF,0,0 router,14174,79537,62.16,6d8ce67,2026-12-23
signoff-a0-build3,6_final,-27.1,-768.1 (55 endpoints),+7.6,0,0 routing; DRC pass,14174,79537,62.16,6d8ce67,2026-12-23
a0-build4-place,4_place,+2.7 (ideal clock),0.0,not run,not routed,not routed,11358,65190,55.92,c1dd9cd,2026-12-23
a0-build4-groute,6_groute,-0.7,-0.7,-33.1 FF (with SRAM margin),0,not routed,14126,79089,62.06,c1dd9cd,2026-12-23
a0-build4-route,6_route,-34.3 (extracted),not measured,-15.8 (with SRAM margin),0,8 router,14126,79089,62.06,c1dd9cd,2026-12-24
a0-build4-eco-flawed,6_eco,-17.7,-157.7,+2.9 FF,0,0 router,not counted (database replaced),not counted,not counted,c1dd9cd,2026-12-24
a0-build4-eco,6_eco,+11.6,0.0,+2.8 FF,0,0 router,14178,79589,62.17,b1dd396,2026-12-24
b0-eco-first,6_final (B0),-166.9 (extracted),-4609.5,-12.0 shift FF,0,0 router,not counted,79634,not counted,356a28e,2026-12-24
b0-eco-second,6_final (B0),+11.6 (extracted),0.0,+2.8 FF,0,0 router,14186,79646,62.19,2b62832,2026-12-24
signoff-b0,6_final (B0),+11.6,0.0,+2.8,0,0 routing; DRC pass,14186,79646,62.19,2b62832,2026-12-24
a0-build5-place (release run of b5110c9),4_place,+2.7 (ideal clock),0.0,not run,not routed,not routed,not counted,not counted,52.01 at floorplan,b5110c9,2026-12-24
a0-build5-route,6_route,not measured,not measured,not measured,0,2 router (M3 spacing and short with VDD),not counted,not counted,not counted,b5110c9,2026-12-24
a0-build5-eco,6_eco,+8.7 (extracted),0.0,+5.0 shift SS; +9.1 FF,0,2 router (M3 shorts of net24071 with VSS),not counted,not counted,not counted,b5110c9,2026-12-24
signoff-a0-build5 (signoff --record at 1165f7a with 20dd144's views),6_final,+8.7,0.0,+8.1,0,0 routing; DRC pass,14180,not counted,not counted,1165f7a,2026-12-24
b0-build5-first (slew miss),6_final (B0),+8.9 (extracted),0.0,+5.0 shift SS,0,0 router; 1 slew pin 342.4 ps at SS,not counted,not counted,not counted,1165f7a,2026-12-24
b0-build5-repeater,6_final (B0),+8.9 (extracted),0.0,+5.0 shift SS,0,0 router; 0 slew pins,not counted,not counted,not counted,021e781,2026-12-24
release-1450bec (make signoff --release; own floorplan bad-input test crashed),6_final A0 and B0,+8.7 A0 / +8.9 B0,0.0,+8.1 A0 / +9.1 B0,0,0 routing in both; DRC pass,14180 A0 / 14188 B0,79602 / 79659,not counted,1450bec,2026-12-24
release-179a171 (make signoff --release; B0 routing rule tile OOM-killed),6_final A0 and B0,+8.7 A0,0.0,+8.1 A0,0,0 routing A0; B0 rules check not run,14180 A0,79602,not counted,179a171,2026-12-25
b0-release-179a171 (signoff --release alone),6_final (B0),+8.9,0.0,+9.1,0,0 routing; DRC pass,14188,79659,not counted,179a171,2026-12-25
release-a5d5087 (make signoff --release; release 1.0),6_final A0 and B0,+8.7 A0 / +8.9 B0,0.0,+8.1 A0 / +9.1 B0,0,0 routing in both; DRC pass,14180 A0 / 14188 B0,79602 / 79659,not counted,a5d5087,2026-12-25
power-classes-1.0 (make power-classes on the release database; measurement only),6_final A0,not run,not run,not run,not run,not run,14180,79602,not counted,687227f,2026-12-25
release-1.0.1 (make signoff --release from an empty build folder; stopped once and resumed; B0 sign-off again after its record renewal),6_final A0 and B0,+16.3 A0 / +15.0 B0,0.0,+8.6 A0 / +8.7 B0,0,0 routing in both; DRC pass,14204 A0 / 14212 B0,79852 / 79907,62.23 / 62.25,814decf,2026-12-25
"hold-causes-run1 (SRAM taps within 30 ps of setup; 3,389 hold cells)",6_groute,+10.1,0.0,-12.2,0,not routed,13734,75216,61.19,61fde13,2026-12-25
"hold-causes-run2 (SRAM taps within 80 ps of setup; 2,959 hold cells)",6_groute,+16.2,0.0,-11.4,0,not routed,13691,74800,61.09,1235769,2026-12-25
"hold-causes-run4 (run 2 repeated with the final scripts; 2,959 hold cells)",6_groute,+16.2,0.0,-11.4,0,not routed,13691,74800,61.09,fa179e7,2026-12-25
clock-tree-groups A (release 1.0.1 placement; cts and groute at 4 threads),6_groute,-30.9,-40.7,-22.1 FF / -1.1 SS,0,not routed,12541,74955,58.54 placed,4221275,2026-12-25
clock-tree-groups B (release 1.0.1 placement; cts and groute at 4 threads),6_groute,-27.0,-116.4,-28.8 FF / -7.2 SS,0,not routed,12511,74647,58.48 placed,739c327,2026-12-25
clock-tree-groups D (release 1.0.1 placement; cts and groute at 4 threads),6_groute,-32.6,-48.8,-10.4 FF / -1.2 SS,0,not routed,12579,75028,58.63 placed,6f13672,2026-12-25
power-area-1.1-groute (clock tree and hold fixes merged; release 1.0.1 placement; cts and groute at 6 threads),6_groute,+0.9,0.0,-14.5 FF / -3.1 SS,0,not routed,12263,71901,57.93,3c75799,2026-12-25
release-1.1-first (make signoff at 0d95170 from an empty folder; groups gathered; stopped in the ECO stage),6_route,not measured,not measured,not measured,0,"2,409 router (M2 to V4, table column)",12263,71901,57.93,0d95170,2026-12-26
gathered-groups-route (groups not gathered; the same 4_place as release 1.0.1; cts and groute at 8 threads),6_groute,+15.7,0.0,-8.3 FF / +1.7 SS,0,not routed,12250,71822,57.90,926d13f,2026-12-26
gathered-groups-route (groups not gathered; detailed route of that 6_groute at 8 threads),6_route,not measured,not measured,not measured,0,25 router (M1 to M3 and one on M6),12250,71822,57.90,926d13f,2026-12-26
release-1.1-ef2255b (make signoff at ef2255b from an empty folder; first ECO round then a second; stopped when B0's ECO placement failed),6_final,+16.8 (sign-off SS),0.0,+8.6 (sign-off FF),0,0 router; sign-off routing and DRC pass,12301,72305,58.01,ef2255b,2026-12-26
release-1.1-24dff20 (make signoff at 24dff20 from an empty folder; wide gated leaves as BUFx12f; stopped in the first ECO round),6_groute,+18.9,0.0,-13.7 FF / -6.7 SS,0,not routed,not measured,not measured,not measured,24dff20,2026-12-26
release-1.1-24dff20 (detailed route of that 6_groute at 8 threads),6_route,not measured,not measured,not measured,0,6 router,not measured,not measured,not measured,24dff20,2026-12-26
tree-power (delay buffers as BUFx4f; cts and groute on the 24dff20 run's 4_place at 7 threads),6_groute,+16.7,0.0,-9.1 FF / +3.5 SS,0,not routed,not measured,not measured,not measured,tree-power branch,2026-12-26
atomic-send-1 (make signoff of the atomic-send RTL from an empty folder; gated groups halved to 40 um; stopped in the first ECO round),6_groute,+3.7,0.0,-54.1 FF / -18.5 SS,0,not routed,not measured,not measured,not measured,95168ee,2026-12-26
atomic-send-1 (its detailed route at 8 threads; trunks up to 355 ps and port registers up to 84.5 ps off the mean at TT from the extraction),6_route,not measured,not measured,-54.1 FF (shift; TT -37.7),0,6 router,not measured,not measured,not measured,95168ee,2026-12-26
atomic-send-2 (the same run again from the tree stage with the groups of 24dff20; detailed route stopped at the session end),6_groute,+10.5,0.0,-17.1 FF / +10.2 SS,0,not routed,not measured,not measured,not measured,e13e551,2026-12-26
atomic-send-3 (make signoff of the atomic-send RTL from an empty folder on a new machine; two repair rounds),6_fix2,-24.1 (extracted),-50.9,+9.4 FF,0,0 router,not measured,not measured,not measured,d390058,2026-12-27
atomic-send-3 (closing round: 14 clock leaves given an on-time input; 46 endpoints repaired to 65 ps on the estimate),6_fix3,+1.1 (extracted),0.0,-17.4 FF (one scan input),0,0 router,not measured,not measured,not measured,9a2e556,2026-12-27
atomic-send-3 (hold round),6_fix4,+2.1 (extracted),0.0,+9.6 FF,0,0 router,not measured,not measured,not measured,fab21f2,2026-12-27
signoff-a0-atomic-send (signoff --record on the views of atomic-send-3; failed crossings only),6_final,+2.1,0.0,+9.6,0,0 routing; DRC pass,12651,74582,58.79,260f71d,2026-12-27
signoff-a0-atomic-send-release (signoff --release on the views of atomic-send-3; SIGNOFF PASS),6_final,+2.1,0.0,+9.6,0,0 routing; DRC pass,12651,74582,58.79,1565dcc,2026-12-27
b0-atomic-send-1 (B0's ECO on atomic-send-3's A0; hold loop times on A0's SPEF; new nets on pin loads alone),6_final (B0),-15.0 (own timing; starve_active),-15.0,+7.8 FF,0,0 router,not measured,not measured,not measured,7e35e74,2026-12-27
b0-atomic-send-2 (new and changed nets on their estimate merged into A0's SPEF; 65 ps setup margin),6_final (B0),+4.3 (own timing),0.0,+7.8 FF,0,0 router,12659,74634,58.80,bc9abca,2026-12-27
signoff-b0-atomic-send (signoff --record on B0 of b0-atomic-send-2; SIGNOFF PASS),6_final (B0),+4.3,0.0,+7.8,0,0 routing; DRC pass,12659,74634,58.80,95c80d2 (its tree before the commit),2026-12-27
release-atomic-send (make signoff --release in a clean clone; A0 and B0 stages up to date by content; SIGNOFF PASS for A0 and B0),6_final (A0; B0),+2.1; +4.3,0.0,+9.6; +7.8,0,0 routing; DRC pass,12651; 12659,74582; 74634,58.79; 58.80,95c80d2,2026-12-27
b0-on-repeated-a0 (make signoff --release at 95c80d2 on the build folder of make final from empty; B0 views equal the committed ones; A0 sign-off failed rebuilt on the SDC derate order and was stopped),6_final (B0),+4.3 (own timing),0.0,+7.8 FF,0,0 router,12659,74634,58.80,95c80d2,2026-12-27
release-empty-folder (make signoff --release from an empty build folder in a clean clone; A0 at 8 threads and B0 at 12; SIGNOFF PASS for A0 and B0; views and figures equal the committed ones),6_final (A0; B0),+2.1; +4.3,0.0,+9.6; +7.8,0,0 routing; DRC pass,12651; 12659,74582; 74634,58.79; 58.80,44b9e89,2026-12-27
