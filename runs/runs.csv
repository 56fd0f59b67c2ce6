run,date,commit,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
synth-1,2026-12-24,52996e3+edits,synth,,,,,,15580,119313,first synthesis of the RTL; cells by unit in synth-1.rst; 18236 flops; SLVT 13.7%
place-1,2026-12-24,98bf539,place,-404.6,-367265,,1.22% tiles (global placement),,18000,132169,first placement; utilization 52.13%; place-check failed on rst_n/presetn without input delay; GP timing weights hidden by unbuffered scan_en
place-1-repair,2026-12-24,98bf539,place (setup repair),-300.8,-321420,,,,,,repair_timing -setup on place-1 stopped after 430 iterations (6 min)
place-2,2026-12-24,26e3071,place (detailed),-4015.1,-432536,,,,,,test controls held through placement; clk WNS -467.2; worst is presetn to pready max_delay against a 5 ns output delay; repair stalled on it and was stopped
floorplan-2a,2026-12-24,26e3071,floorplan (speed script),-195.7,,,,,,117008,trellis endpoints only; ideal wires
floorplan-2b,2026-12-24,26e3071,floorplan (ABC_AREA=1),83.5,,,,,,120858,trellis endpoints only; ideal wires; adopted
place-3,2026-12-24,26e3071,place,-4008.7,-154738,,,,17753,132443,ABC_AREA=1; clk WNS -237.2 (rate select from front end); state loop -208.6; place-check PASS; utilization 51.60% (miss); growth estimate set to 0.073
place-4,2026-12-24,26e3071,place,-4013.5,-169241,,,,17710,131946,ABC_AREA=1; outline at growth 0.073 (die 255.150 x 182.250); utilization 52.91%; check-floorplan 0 misses; clk WNS -235.9 (state loop); place-check PASS
place-h1,2026-12-24,3142d3f,place (no repair),-64.9,-2991,,,,19498,,first placement with the carry-save loop; worst is the rate select's copy select from pd_copy; utilization 51.10% (miss); place-check FAIL: 4 cells above the keep-out without ground (PSM-0069)
place-h1r,2026-12-24,3142d3f,place (setup repair),2.0,0,,,,19499,152585,same with setup repair after detailed placement; timing met at placement; SLVT 19.3% of instances; utilization 51.10% (miss); same ground fault
place-h3r,2026-12-24,521a5e0,place (setup repair),7.2,0,,,,19525,152773,outline at growth 0.024 (die 263.466 x 188.190); utilization 52.95%; check-floorplan 0 misses; place-check PASS (ground fault gone); SLVT 19.4%; latest placed database
route-trial,2026-12-24,a0c9091,detailed route (stopped),-274.4,-239813,-119.7,0,7630,,,place-4 database (old RTL) through the new stages; test controls unbuffered at first (-109 ns); global route 0 overflow; detailed route stopped at 30% of iteration 0 at 30 GB with 7630 violations; figures of the tree before repair
grt-h1t,2026-12-24,d505de9,global route,,,,0,,,151877,tree of cts-h1r before timing repair; no overflow (M2 46.7% M5 5.0% M6 12.7% M7 0.03%); wirelength 1123006 um; clock trunks on M5 and M6 apart from pin access; own skew check SS 89.1 ps (miss) TT 68.3 FF 60.3
cts-h1r,2026-12-24,a0c9091,clock tree and repair,-22.2,-45.7,-45.8,,,21678,168303,place-h1r database; macros on the register tree; 193 gate balancing buffers; setup repair 7 min then 15314 hold buffers in 54 min; SS hold -71.2 and FF hold -45.8 (bin_data into the context store on a loaded leaf); FF hold TNS -11924; area +12%
grt-h1r,2026-12-24,9f175be,global route,-56.0,-16585,-49.3,0,,21678,168303,repaired tree of cts-h1r without repair at global route; no overflow (M2 48.0%); wirelength 1142557 um; SS hold -72.9; timing not near enough for detailed routing
eco-trial,2026-12-24,9f175be,ECO script to detailed route,-22.2,-22.2,-45.8,,,,,flow/eco.tcl on the grt-h1r database with placement parasitics and hold repair off; 18 nets changed; ran clean up to detailed routing; routing and later steps not run
cts-r1,2026-12-24,b3d0668,clock tree and repair,-4.0,-8.3,-32.0,,,,165613,place-h3r database; stock tree with late gates moved up a level and early gates delayed; HB delay cells for hold; setup repair 6 min and hold repair 48 min; SS hold -41.0; skew (own check; placement estimate) 70.3 ps SS 52.4 TT 47.4 FF
grt-r1,2026-12-24,b3d0668,global route with repair,-21.9,-11517,10.0,0,,,,cts-r1 database; 0 overflow (M2 49.5%); wirelength 1139521 um; setup -68.9 before repair; 393 hold buffers; 35 min
route-d3,2026-12-24,156ac13,detailed route (first pass) to GDS,-26.6,-437,-10.1,0,42769,21897,166115,"one router pass only; 5073 shorts; sign-off run recorded in runs/signoff.csv; own checks: scan pass, xprop pass, slvt 18.85% pass, skew 83.3 ps SS miss, rules miss"
grt-g2,2026-12-24,9cf27be+edits,global route and 30% of the first router pass,,,,0,5450 at 30%,,,cts-r1 database; layer reserves M2 0.55 M3 0.40 M4 0.30 M5-M7 0.15; M2 57.8% of its reduced capacity; router violations at 30% 5450 against 8844 for route-d3; stopped there
cts-c2a,2026-12-24,9cf27be+edits,clock tree (tree only; crashed),,,,,,,,place-h3r database; jemalloc preloaded; macro buffer in the halo with the leaf's master; signal 11 in estimate_parasitics during gate balancing
cts-c2b,2026-12-24,9cf27be+edits,clock tree (tree only; crashed),,,,,,,,place-h3r database; jemalloc preloaded; BUFx12 macro buffer at the leaf's place; same crash
cts-c2t,2026-12-24,9cf27be+edits,clock tree (tree only),,,,,,,,place-h3r database; glibc allocator; no crash; clock slew sizing 7 drivers resized in round 1 and 7 left over the target at the largest size or behind a gate
ir-g1,2026-12-24,2738103,static IR (scratch analysis),,,,,,,,route-d3 database with rebuilt grids; adopted grid 1.90% VDD 1.70% VSS worst against 8.34% and 7.78%; estimates
place-s1,2026-12-24,2738103,place (setup repair),3.4,0,,,,,,clean run from synthesis with the new grid (M8/M9 at 5.4 um; M7 pairs every second period; macro M5 straps); utilization 52.95%; place-check PASS; check-floorplan 0 misses; early sign-off PASS on exceptions after b9bebcf
cts-s1,2026-12-24,2738103,clock tree and repair,-0.5,-0.5,-27.1,,,,,place-s1 database; macro buffers beside their pins; 13 tree buffers sized up for slew and 8 left over 55 ps at the slow estimate; 93 balancing buffers; setup -79.5 before repair; SS hold -20.3; 56.5 min under glibc; own skew check at the placement estimate 73.6 ps SS 53.5 TT 45.5 FF
grt-s1,2026-12-24,2738103,global route with repair,0.1,0,10.0,0,,,165625,cts-s1 database; layer reserves 0.55/0.40/0.30/0.15; no overflow (M2 57.8% M4 42.1% M5 10.3% M6 19.5%); setup -29.1 before repair; 394 hold buffers; 29.6 min at 14 threads; SLVT 18.80%
route-s1,2026-12-24,b9bebcf,detailed route (passes 0 and 1) to GDS and sign-off,7.9,0,-0.27,0,3551,21850,,"grt-s1 database; 14 threads; 31718 violations after pass 0 and 3551 after pass 1; 61 min; peak 47.9 GB; sign-off run recorded in runs/signoff.csv: SIGNOFF OPEN with 22 checks passed (gatesim and ir 1.89% among them) and routing (2659 checker markers; 186 traced shorts) drc lvs slack clocks electrical open; own checks: scan xprop slvt 18.80% pass, skew 86.4 ps SS miss, rules miss"
grt-mend9,2026-12-24,1fdfbf7+edits,steps after global route (trial),-34.0,-203.1,-12.2,0,,,,copy of grt-s1; data slew repair at 20% margin (69 buffers in 42 nets); clock drivers of pins over 55 ps sized up (4) or given a BUFx4 at their far pins (3); one scan_in port link given a delay cell; global route again; 65 clock pins over 55 ps (worst 84.2); not kept
grt-mend10,2026-12-24,1fdfbf7+edits,steps after global route (mend),-41.8,-186.0,5.5,0,,,,copy of grt-s1; as grt-mend9 without the clock changes; 107 clock pins over 55 ps at the slow estimate (worst 87.7)
grt-mend11,2026-12-24,535a3b5,steps after global route (repair),0.5,0,9.7,0,,,,grt-mend10 database; repair_timing in the router's incremental mode: 66 hold buffers; 180 cells resized; 107 s; this is variant s2's global route
route-s2,2026-12-25,d549fb6,detailed route to GDS and sign-off,-8.2,-13.8,-0.17,0,0,21865,165751,grt-mend11 database; 14 threads; router violations 31426/3683/2309/36/5/5/0 after passes 0 to 6; 105 min; peak 47.9 GB (first attempt stopped by the memory watch at pass 1; repeat with a 16 GB swap file that stayed unused); sign-off SIGNOFF OPEN with 26 passed: routing drc lvs electrical pass; slack (setup -8.2 ps SS on 3 endpoints; hold -0.17 ps FF on a macro address pin) and clocks (5 pins up to 61.9 ps TT) open
eco-s2,2026-12-25,86e1a21,ECO by threshold-voltage swaps and sign-off,9.4,0,1.8,0,0,21865,165751,route-s2 database; 25 cells to SLVT for setup and one BUFx3 L to R for hold; no wire changed; sign-off recorded in runs/signoff.csv: SIGNOFF OPEN with 27 passed and clocks open (5 pins up to 61.9 ps TT); setup +9.4 ps; hold +1.8 ps SS +2.8 ps FF; IR 1.89%/1.71%; 80.0 mW; own checks: scan xprop slvt (18.90%) pass; skew 89.0 ps SS miss; rules miss (1056 trunk shapes M1-M4; 39 trunk nets on M7)
cts-reach1,2026-12-25,83cba6d+edits,clock tree (tree only; trial),-79.5,-9455.3,-61.7,,,,,copy of place-s1; RDOQ_CLOCK_SINK_REACH=40: 55 of 157 registers beyond 40 um moved to a nearer leaf and 102 left; skew 74.7/54.7/45.4 ps SS/TT/FF on placement estimates as cts-s1; see cts-reach.rst
cts-reach2,2026-12-25,83cba6d+edits,clock tree (tree only; trial),-79.5,-9461.8,-49.7,,,,,as cts-reach1 and the 102 on 21 new BUFx4; no register beyond 40 um; 21 clock pins over 55 ps at slow (cts-s1 72); skew 74.7/54.7/44.2 ps
cts-reach3,2026-12-25,90aa159,clock tree (tree only; trial),-79.5,-9461.8,-49.7,,,,,as cts-reach2 and two BUFx16f leaves split; no clock pin over 55 ps at slow on placement estimates; skew 74.7/54.7/44.2 ps; not routed
cts-reach6,2026-12-25,3ba9105,clock tree (trial),-9.2,-20.7,-27.1,,,,,copy of place-s1; whole clock stage with RDOQ_CLOCK_SINK_REACH=40; 43 hold buffers (cts-s1 46); no register beyond 40 um of its driver (cts-s1 158); 61 min on 4 threads; see cts-reach.rst
grt-reach6,2026-12-25,3ba9105,global route (trial),0.7,0,10.0,0,,,,cts-reach6 database; global route with the steps after it; 4 threads; 58 min; clock pins over 55 ps at slow on global-route parasitics 4 (worst 56.6 ps) against 94 (87.7 ps) in signoff-c1; not detail-routed
signoff-c1,2026-12-25,83cba6d,make signoff from a clean checkout,13.9,0,1.8,0,0,21864,165742,"one command from synthesis to GDS and sign-off on 14 threads; 4 h 43 min; placement and clock tree bit for bit place-s1 and cts-s1; router violations 31378/3606/2269/53/3/3/0 after passes 0 to 6 in 98 min (peak 47.7 GB); ECO one hold swap; sign-off SIGNOFF OPEN with 26 passed and clocks open (5 pins up to 64.8 ps TT); lock N/A in the clean folder so sign-off was repeated on the same database with the lock: 27 passed, clocks open (runs/signoff.csv); own checks: scan xprop slvt (18.91%) pass; skew 89.7 ps SS miss; rules miss (973 trunk shapes M1-M4; 40 trunk nets on M7); see signoff-c1.rst"
cts-collapse1,2026-12-25,4bff429+edits,clock tree (tree only; trial),-79.5,-9463.8,-49.7,,,,,copy of place-s1; reach mend on and RDOQ_BALANCE_COLLAPSE_FANOUT=4; 7 late gates collapsed; gate means 483.2 to 517.8 ps (cts-reach6 484.0 to 544.3); skew at the tree SS 57.0 core / 45.2 registers (cts-reach6 74.7); see cts-balance.rst
cts-collapse2,2026-12-25,4bff429+edits,clock tree (tree only; trial),-79.5,-9407.2,-49.7,,,,,as cts-collapse1 and RDOQ_CLOCK_SLEW_TREE=1; 20 tree drivers sized up; skew at the tree SS 47.7 core / 45.5 registers; tree input pins over 55 ps at slow 24 (cts-reach6 143); see cts-balance.rst
cts-collapse2f,2026-12-25,264c091,clock tree (trial),-12.0,-44.9,-27.1,,,,,copy of place-s1; whole clock stage with the reach mend RDOQ_BALANCE_COLLAPSE_FANOUT=4 and RDOQ_CLOCK_SLEW_TREE=1 (variant m2); 41 hold buffers; 70 min on 4 threads; see cts-balance.rst
grt-collapse2,2026-12-25,264c091,global route (trial),0.0,0,10.0,0,,,,cts-collapse2f database; global route with its steps; stopped once by the memory watch beside signoff-c2's router and run again; clock pins over 55 ps at slow 4 (56.6 ps); register skew at SS on global-route parasitics 61.8 ps (grt-reach6 81.2); tree input pins over 55 ps 123 (209); not detail-routed
trunk-alone,2026-12-25,264c091,detailed route (trial),,,,,998,,,scratch copy of grt-reach6 with only the clock trunk nets; first router pass in 23 min on 6 threads (17 GB); 411 trunk shapes on M1-M4 beyond pin access and 33 nets on M7: the router leaves the trunk layers with no other net; with routing layers M5-M6 it found no path to the pins (DRT-0255); see trunk-guides.rst
trunk-obstructed,2026-12-25,5a51de2,detailed route (trial),,,,,,,,as trunk-alone with M2-M4 obstructed but 0.6 um around the trunk pins; stopped by the memory watch at 60% of the first pass (772 violations) beside signoff-c2; no result
signoff-c2,2026-12-25,4bff429,make signoff from a clean checkout,9.1,0,-12.7,0,0,21866,165747,"clock reach mend on; one command on 14 threads with trials beside it; 5 h 36 min; placement bit for bit place-s1 and clock tree bit for bit cts-reach6; router violations 30573/3541/2305/35/2/2/0 in 119 min (peak 46.4 GB); ECO 33 SLVT swaps and 3 hold swaps; SIGNOFF FAIL with 25 passed: clock pin slew passes (47.2 ps TT; signoff-c1 64.8), hold misses (-12.7 ps SS on scan_in[5] with no port buffer; -3.7 ps FF), 136 data pins over the slew limit (0.4353 ns); clocks failed only on the stale pending row; own checks: skew 87.8 ps SS miss, rules miss (1018 shapes, 33 M7 nets); scan xprop slvt pass; see signoff-c2.rst"
drt-mem-base,2026-12-25,570562b,detailed route (trial),,,,,,,,scratch copy of m2 5_1_grt.odb; flow route step on 8 threads with jemalloc and heap sampling; stopped at 50% of pass 0; group peaks 34.5 and 38.2 GB (VmHWM); 86% of live heap at the peak from worker set-up (rule checker 65% and maze grid 13%); see drt-memory.rst
drt-mem-upper,2026-12-25,570562b,detailed route (trial),,,,,,,,as drt-mem-base without the grid on M5 to M9 and the V5 to V8 arrays (1.06 M router shapes); stopped after the first group; group peak 32.0 GB (base 34.5); see drt-memory.rst
ir-v1pitch,2026-12-25,570562b,grid analysis (trial),,,,,,,,scratch static drop of m2's grt database rebuilt with V1 cut pitch 0.54 um (4.25 M to 0.28 M cuts); slow corner with default activity and M8/M9 given M7's sheet resistance; worst VDD 79.8 mV against 66.4 mV as built (0.108 um 77.9 mV; 0.216 um 79.1 mV); median change +0.14 mV; not sign-off figures; see drt-memory.rst
drt-mem-v1pitch,2026-12-25,570562b,detailed route (trial),,,,,,,,as drt-mem-base on a copy whose grid was rebuilt with add_pdn_connect M1 M2 -cut_pitch 0.54 (V1 cuts 4.25 M to 0.28 M; no other grid shape changed); stopped after the first group; group peak 23.7 GB (base 34.5); whole route at 14 threads estimated at about 36 GB (not run); change not in pdn.tcl pending sign-off ir; see drt-memory.rst
trunk-route-a,2026-12-25,c6492aa+edits,detailed route (trial),,,,,68,,,scratch copy of grt-collapse2 (variant m2) with only the 1282 clock trunk nets and the cells near their pins; M2-M4 obstructed but 0.6 um around each trunk pin; routing layers M2-M6; two router passes in 53 min on 6 threads (25.2 GB); violations 1504/68; trunk shapes on M1-M4 beyond pin access 610 (signoff-c2 1018) and 0 nets on M7 (33): windows of neighbouring trunk pins merge into corridors; see trunk-route.rst
trunk-hold-w1,2026-12-25,c6492aa+edits,detailed route (trial),,,,,,,,the trunk wires of trunk-route-a held as special nets in a session from DEF on a 25 x 25 um window; the router stopped with DRT-0218 and DRT-0222 since route.guide no longer fits the cut-down nets; splice and import of the spliced DEF kept all 1282 trunk nets' wiring identical; see trunk-route.rst
trunk-hold-w2,2026-12-25,c6492aa+edits,detailed route (trial),,,,,0,,,as trunk-hold-w1 with a global route of the window's own; the flow's detailed route around the held trunk wires: violations 966/80/47/0 in 2 min 24 s on 6 threads (3.9 GB); 2871 window nets routed; after the splice all 1282 trunk nets' wiring identical to trunk-route-a; see trunk-route.rst
place-n1,2026-12-25,1209d7e,place (setup repair),0.2,0,,,,,,synthesis and floorplan bit for bit place-s1's; scan_in ports buffered after stitching; placer trees limited to fanout 40 (360 fanout violations; 2984 buffers in 633 nets); utilization 52.92%; place-check PASS; check-floorplan 0 misses; early sign-off 5 passed; see closure-n1.rst
cts-n1,2026-12-25,1209d7e,clock tree and repair,-10.5,-43.7,-18.7,,,,,place-n1 database; gate collapse 4 and tree slew sizing on; tree builder inserted 76 delay buffers; 89 gates collapsed; latest gated group 626.1 ps against ungated 513.6; 1489 hold buffers; 53 min; own skew check on placement estimates 108.6 ps SS 76.2 TT 58.2 FF; see closure-n1.rst
cts-n1t,2026-12-25,1209d7e+edits,clock tree (tree only; trial),,,,,,,,place-n1 database; delay-buffer trim 6 passes (3 removed) gate collapse 4 advancing 4 passes; latest gated group 601.1 ps against ungated 513.6; see closure-n1.rst
cts-n1u,2026-12-25,1209d7e+edits,clock tree (tree only; trial),,,,,,,,as cts-n1t with the collapse off; latest gated group 603.0 ps; see closure-n1.rst
cts-n1x,2026-12-25,1209d7e+edits,clock tree (tree only; trial),,,,,,,,as cts-n1 with collapse trim and tree slew sizing off and 2 advancing passes (the settings of cts-reach6); latest gated group 607.7 ps; see closure-n1.rst
grt-n1,2026-12-25,1209d7e,global route (trial),-48.4,-160.7,8.9,0,,,,cts-n1 database; 68 min; after the mend's reroute a collapsed ICGx1 drove 35.5 fF at 554 ps (setup -107.2 hold -152.1 before repair); scan port mend 1 delay cell on global-route parasitics; after repair 6 slew violations all on the two collapsed group-25 gates and their loads; no data pin over the limit; not detail-routed; see closure-n1.rst
ci-t,2026-12-25,c6492aa,.ci/run on a fresh clone,,,,,,,,5 passed 0 failed in 1617 s with other runs loading the machine (load 13 to 16 on 15 cores); placement without its setup repair on 10 cores; function checks 6 min on 4 cores; placement 24.6 min; early 2 min
eco-ins1,2026-12-25,4d19930+edits,ECO with delay cells (trial),9.4,0,5.4,0,0,,,scratch copy of route-s2's routed database; vt swaps then 11 HB1 delay cells at 6 ps of margin; 22 nets routed again in a session of their own with the other nets held as special wiring (82 s of routing; 7.5 GB); other 164751 nets unchanged; hold +10.4 SS +5.4 FF after fresh extraction; the router's patch rectangles were not yet held; not signed off
cts-n2,2026-12-25,4d19930+edits,clock tree and repair,-6.9,-72.3,-33.5,,,,,placement redone by make with both corners loaded since pdn.tcl had changed (not what make signoff builds); gate collapse off and tree slew sizing on; 82 delay buffers from the tree builder; gated group means 500.0 to 540.5 ps after balancing; own skew check on placement estimates 69.2 ps SS 50.1 TT 45.1 FF; 56 min
grt-n2,2026-12-25,4d19930+edits,global route (trial),-0.4,-0.4,10.0,0,,,,cts-n2 database; 37 min; scan port mend 1 delay cell on global-route parasitics; no slew capacitance or fanout violation after its steps; clock pins over 55 ps at slow 12 (worst 65.8 ps); register and macro clock skew on global-route parasitics 71.9 ps SS (grt-reach6 81.2); not detail-routed
route-m2v,2026-12-25,9cc026f,detailed route to GDS,7.9,0,-3.2,0,0,,,grt-collapse2's global route (placement of place-s1) with the grid rebuilt at the 0.54 um V1 pitch; 14 threads; violations 31525/3572/2181/24/14/4/0 in 89 min; peak 35.8 GB (process 36.7 GB) with swap never touched; see route-m2v.rst
signoff-m2v,2026-12-25,9cc026f,ECO with delay cells and sign-off,7.9,0,1.5,0,2,21870,,route-m2v database; vt swaps (3) and 11 delay cells; 22 nets routed again in 141 s at 9.0 GB; sign-off SIGNOFF FAIL with 25 passed: routing and drc fail on 2 corner-to-corner spacing violations on nets the ECO routed again; slack and electrical failed only on stale pending rows; hold +5.1 SS +6.2 TT +1.5 FF; IR 1.90%/1.78%; 79.99 mW; own checks: skew 63.5 ps SS pass; scan xprop slvt (19.10%) pass; rules miss (1068 shapes; 34 M7 nets); see route-m2v.rst
ci-u,2026-12-25,2617e59,.ci/run on a fresh clone,,,,,,,,5 passed 0 failed in 1241 s with nothing else running; function checks 4.9 min on 4 cores; placement (synthesis to detailed placement without the setup repair) 18.4 min on 10 cores; early 2.3 min beside the floorplan check
eco-fixed,2026-12-25,6305300+edits,ECO route session (trial),,,,,,,,"run m2v's route session input with every held net kept as regular FIXED wiring in place of special wiring; 8 threads; pin access over every instance 6 min; first router pass at 10% after 6 min at 21.4 GB; stopped, no result; see eco-spacing.rst"
m2w,2026-12-25,b502353,ECO with delay cells and partial sign-off,7.9,0,1.5,0,1,,,"copy of route-m2v's routed database; ECO stage with the rerouted nets at twice the minimum spacing: 3 swaps, 11 delay cells, 22 nets in 327 s at 7.4 GB; sign-off --only drc,routing,slack,electrical: slack and electrical pass, 1 corner-to-corner marker left (M2.S.6 at 147.12 75.23 at a pin access patch; m2v had 2); see eco-spacing.rst"
eco-nbr,2026-12-25,b502353+edits,ECO route session (trial),,,,,,,,"m2w's route session input with twice the spacing and the 1254 held nets that pass within 1 um of a cell on a changed net kept as regular FIXED wiring; 6 threads; 186/18/12/6/6/0 violations in 1660 s at 22.9 GB; the M2 corner marker's pin access patch came out the same; see eco-spacing.rst"
trunk-route-b1,2026-12-25,6305300,detailed route (trial),,,,,,,,"scratch copy of grt-collapse2 (variant m2) with only the 1282 clock trunk nets and the cells near their pins, no obstructions; set_routing_layers -signal M5-M6 with detailed_route -via_access_layer M1 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1; access points on all 5076 cell pins, then 128 DRT-0255 (no path from the M1 pins up to M5) within about 1 min of pass 0 while memory rose to 26.7 GB; stopped there; no result; see trunk-route.rst"
trunk-route-c,2026-12-25,6305300,detailed route (trial),,,,,554,,,"as trunk-route-a with windows of 0.15 um around each trunk pin (trunk_prep.py --window 0.15); 3266 of 5078 windows still touch a window of another net within 0.1 um; two router passes in 54 min on 6 threads (23.7 GB); violations 2294/554; trunk shapes on M1-M4 beyond pin access 222 (trunk-route-a 610) and 0 nets on M7; 191 of the 222 lie only in other nets' windows; see trunk-route.rst"
trunk-route-b2,2026-12-25,b502353+edits,detailed route (trial),,,,,,,,"scratch copy of grt-collapse2 (variant m2) with only the 1282 clock trunk nets; M2-M4 obstructed but a square of 0.1 um half-size at each trunk pin's access point (trunk_prep.py --access 0.1); routing layers M2-M6; two passes asked; stopped by the memory watch 24 min into pass 0 (80% with 13783 violations) beside other jobs; no result; see trunk-route.rst"
trunk-route-b3,2026-12-25,3bb3daa+edits,detailed route (trial),,,,,18442,,,"as trunk-route-b2 with one router pass; 27.8 min on 6 threads (23.3 GB); violations 18442 (14464 on M4), 14854 of the 17630 report entries against an obstruction; trunk shapes on M1-M4 beyond pin access 307 (296 of them over an obstruction) and 0 nets on M7; no time for a second pass; see trunk-route.rst"
signoff-r1,2026-12-26,b502353,make signoff from a clean checkout,7.4,0,-6.8,0,0,21892,166051,"release 1.0 build; one command on 14 threads, no swap, 4 h 28 min; detailed route 82.5 min at 36.6 GB (31295/3543/2307/33/4/4/0); ECO 10 delay cells (wider route session left 3 shorts, default one clean); SIGNOFF FAIL with 25 passed: slack (hold -6.8 ps SS on scan_in[4]), routing and drc only on stale pending rows; own checks: skew 104.0 ps SS and rules (1060 shapes, 33 M7 nets) miss; views and view checks pass; see signoff-r1.rst"
release-r1,2026-12-26,71ca0f0,signoff --release on signoff-r1's database,7.4,0,-6.8,0,0,21892,166051,"signoff run --release from the repository with the pending list after signoff-r1 (slack, check-skew, check-rules) on base-eco of signoff-r1; 12 cores, 1714 s; SIGNOFF FAIL with 28 passed, slack failed (hold -6.8 ps SS on scan_in[4]); routing and drc pass; record matches runs/signoff.csv"
ci-v,2026-12-26,f94a12b,.ci/run on a fresh clone,,,,,,,,5 passed 0 failed in 1219 s with nothing else running
hr1,2026-12-26,c749784,ECO on signoff-r1's routed database,7.4,0,10.4,,3,,,"ECO reads the constraints again after the routed parasitics (reference u_lane[1].u_rate_select.next_sig_rate[30]); 19 delay cells, 38 nets rerouted; sign-off --only drc,routing,slack,electrical: slack passes (hold +10.4 ps SS on scan_in[4], +2.5 ps FF), routing fails on 3 M3 corner spacing markers between rerouted and held nets; see eco-reference.rst"
signoff-s2,2026-12-26,c749784,make signoff from a clean checkout,,,,,,,,"started 04:09 UTC, stopped during the clock tree stage at 04:50: its ECO would repeat trial hr1, whose routing check failed"
hr2,2026-12-26,c749784+edits,ECO on signoff-r1's routed database,,,,,,,,"clock swaps in the ECO: 10 swaps took the arrival spread at the slow corner from 104.0 to 67.7 ps; the stage stopped before writing its database (the swap step reused the output folder's variable); see eco-skew.rst"
hr3,2026-12-26,c749784+edits,ECO on signoff-r1's routed database,,,,,,,,"clock swaps and the route mend with the rule check in the ECO's own session: round 1 found 5 M3 corner spacing markers, round 2 reported the same 5 because the router's check keeps the design of its first call; stopped after the stage; see eco-drc.rst"
hr4,2026-12-26,c749784+edits,ECO on signoff-r1's routed database,7.4,0,6.0,,0,,,"clock swaps (10) and the route mend with the check in a session of its own: 3 rounds, 5 then 1 then 0 markers, 32 nets rerouted, 4047 s on 14 threads; own check-skew 67.8/51.3/46.4 ps SS/TT/FF, SLVT 19.11%, rules unchanged (1060 shapes, 33 M7 nets); sign-off --only routing,drc,slack,clocks,electrical: all 5 pass (hold +6.0 ps SS, +2.5 ps FF; setup +7.4 ps); see eco-skew.rst and eco-drc.rst"
signoff-hr4,2026-12-26,c1b5818,sign-off of hr4's repaired database,7.4,0,6.0,0,0,21892,166054,"whole signoff run without --record, 12 cores, 1739 s: SIGNOFF PASS with 29 passed (frozen, antenna, rebuilt, levels, faults not applicable); hold +6.0/+5.8/+2.5 ps SS/TT/FF, skew 64.2 ps (sign-off) and 67.8 ps (check-skew), IR 1.90%, power 79.96 mW; check-rules still misses; not a make signoff; see signoff-hr4.rst"
hr5,2026-12-26,6b61dfb,ECO on signoff-r1's routed database,7.4,0,,,,,,"hr4 repeated with later route rounds at the default spacing alone, 14 threads beside a CI run: same markers per round, final DEF and netlist identical to hr4's, 2447 s against 4047 s"
ci-w,2026-12-26,6b61dfb,.ci/run on a fresh clone,,,,,,,,"5 passed 0 failed in 1334 s, beside ECO trial hr5 on 14 threads"
views-hr4,2026-12-26,2d8bcf6,views and own checks on hr4's repaired database,,,,,,,,"make views check-views FLOW_VARIANT=hr4: 976 s, check_lef PASS, check_liberty SS/TT/FF PASS (96 figures each); check-scan and check-xprop pass"
signoff-r2,2026-12-26,bf74f4e,make signoff on a clean checkout,7.4,0,2.5,0,0,21892.6,166054,"make signoff with no swap, 14 threads: SIGNOFF PASS with 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); hold +6.0/+5.8/+2.5 ps SS/TT/FF, sign-off skew 64.2 ps, IR 1.90%, 79.96 mW; detailed route 91.6 min at 36.6 GB; ECO 42 min, final DEF and netlist identical to trial hr4's; own checks: check-rules misses (1060 shapes, 33 M7 nets), the rest pass; views and their checks pass; see signoff-r2.rst"
release-r2,2026-12-26,bf74f4e,release bars on signoff-r2's database,7.4,0,2.5,0,0,21892.6,166054,"signoff run --release, 12 cores beside the views, 1894 s, own output folder, no --record: SIGNOFF PASS with 29 passed (record 19 of 19 against runs/signoff.csv); the pending row check-rules keys an own check, which the release bars do not judge"
ci-x,2026-12-26,0432f9d,.ci/run on a fresh clone,,,,,,,,"5 passed 0 failed in 1390 s, nothing else running"
trunk-escape-w,2026-12-26,23897f6,trunk route trial in a 25 x 25 um window,,,,,0,,,"193 trunk pins of signoff-r2's global route; escapes clean at first; the M5/M6 route kept 2 then 3 violations (stubs under M6 straps, non-default-rule spacing beside stubs) until both stub rules were added, then 0 after two passes; joined wiring 0 shapes beyond pin access; see trunk-escape.rst"
trunk-escape-1,2026-12-26,23897f6,trunk route and held detailed route from signoff-r2's 5_1_grt.odb (stage by stage),0.3,0,-4.5,0,0,,,"escapes 30.7 min 18.6 GB (8 threads), 0 violations; M5/M6 trunk route 34.8 min 9.5 GB, 1 non-default-rule spacing marker; other nets 29.3 min 35.6 GB, 0 violations; trunk_layers 0 of 45426 shapes beyond pin access, 0 nets on M7; first merge cut 458 pins off 282 trunk nets in extraction (stubs as patches), fixed and spliced again; WNS/hold from the final report before the ECO; see trunk-escape.rst"
trunk-escape-1-eco,2026-12-26,23b7766,ECO and sign-off on trunk-escape-1's routed database (stage by stage),6.2,0,5.1,0,130,,,"ECO 79 min with final report and GDS: clock skew 90.6 to 69.8 ps (6 swaps), 35 delay cells, 5 rule-check rounds; ECO figures after: slow setup +6.2, hold +10.9 slow / +5.1 fast; own checks all pass: check-rules 0 shapes beyond pin access, 0 M7 nets; skew 69.7/50.0/41.9 ps; SLVT 19.11%; sign-off (no --record, still running when recorded): 24 passed, drc FAIL (M2.S.6 3, M3.S.6 32 in 103 windows) and routing FAIL (130 corner-spacing markers signal vs trunk nets); see trunk-escape.rst"
trunk-clean-1,2026-12-27,28e159d,rule check and reroute after the trunk splice on trunk-escape-1's 5_2_route.odb (scratch folder),,,,,66,,,"whole-die check in 4 x 3 tiles (227 s): 130 corner markers between signal and trunk nets on 122 signal nets (a first try saw 66: the marker parsing dropped escaped names); rounds with the gaps blocked: 948 s 27.3 GB (17 violations, 2 shorts to trunk wires beside blocked gaps), 684 s 21.8 GB, 720 s 22.3 GB; real markers 135 / 85 / 66 while the rerouted set grew 122 / 128 / 187 / 236 nets, new corners against held signal wires about one for every two rerouted nets; stopped in round 4, not converging; see trunk-escape.rst"
trunk-escsig-w,2026-12-27,28e159d,window trial (25 x 25 um) of the escapes routed with the signal nets against the held M5/M6 trunk route,,,,,274,,,"scratch variant of trunk_hold.py, not committed: stub pins against the held trunk wiring gave at least 49 shorts and 132 end-of-line markers between escapes and their own trunk nets after pass 0, and 274 violations after six passes, stopped; the same window routed the old way and spliced had 12 corner markers between signal and trunk nets; see trunk-escape.rst"
eco-r2x,2026-12-27,28e159d,ECO stage with the shared route mend on a copy of signoff-r2's build,7.4,0,2.5,0,0,,,"make eco-step, 14 threads, window trials beside it for part of the time: same markers in each round as signoff-r2 (5, 1, 0), final database, DEF and netlist identical to signoff-r2's (equal SHA-1), GDS checksum differs and was not compared; 39.1 min with report and GDS (signoff-r2: 42 min); see eco-drc.rst"
trunk-obs-w,2026-12-27,bb81ea4,window trial (25 x 25 um) of the held route with the trunk wiring as routing blockages,,,,,0,,,"trunk_hold.py holding the window's trunk wiring as blockages: routed in 134 s to 0 violations (238 s with special wires); after the splice 0 corner markers between signal and trunk nets (12 with special wires); see trunk-escape.rst"
trunk-obs-1,2026-12-27,bb81ea4,held route with the trunk wiring as blockages on trunk-escape-1's trunk wiring (later half of trunk_steps.sh),,,,0,0,,,"14 threads: held route 0 violations after 7 passes, 31.7 min, peak 37.3 GB; seed check 1 corner and 1 end-of-line marker between signal and trunk nets (130 corner markers with special wires); trunk_clean rerouted 3 signal nets in 2 rounds to 0 markers (854 s); trunk_layers and trunk_connected pass; 53 min and 38.2 GB from the held route to 5_2_route.odb; see trunk-escape.rst"
trunk-obs-1-eco,2026-12-27,a4f0c46,fill and final report and ECO on trunk-obs-1's routed database (stage by stage),5.9,0,5.2,0,7,,,"final report setup +3.1 ps at SS; ECO 14 threads: skew 90.8 ps at the start, 8 clock swaps, 35 delay cells, 69 nets rerouted; rule-check rounds 10 / 6 / 7 / 7 markers, 7 left (5 corner markers between signal nets on M2 and M3, 2 on one net at the check's tile edge); after: slow setup +5.9, hold +10.7 slow / +5.2 fast; see trunk-escape.rst"
trunk-obs-1-signoff,2026-12-27,a4f0c46,own checks and sign-off on trunk-obs-1-eco's database,5.9,0,5.2,0,5,,,"own checks all pass (check-rules 0 of 45426 trunk shapes beyond pin access, 0 M7 nets; skew 68.3/50.0/41.9 ps; SLVT 19.12%; check-scan passed on a rerun in a clean folder after two copies of the script had built in one); signoff run, 11 cores, no --record: SIGNOFF FAIL, routing 5 corner markers between signal nets left by the ECO (M2 1, M3 4), drc M3.S.6 1 in 103 windows, no marker on a trunk net, every other check passed; see trunk-escape.rst"
trunk-obs-1-eco2,2026-12-27,732b474,ECO on trunk-obs-1's routed database with the route session holding the other nets as blockages (make eco-step),6.3,0,5.2,0,0,,,"14 threads, nothing beside it for the route rounds: same changes as trunk-obs-1-eco (8 clock swaps, 3 hold swaps, 35 delay cells, 69 nets); round 1 route session left one end-of-line marker on M2 against a blockage, 3 held signal nets found near it; round 2 routed 72 nets with 0 violations and the rule check found 0 markers (10/6/7/7 with special wires); route sessions 456 to 474 s at 24.3 GB peak (12.2 GB with special wires); stage 30.0 min without report and GDS (60.7 min before); hold +11.3 slow / +5.2 fast; sign-off and own checks not run on it; see eco-drc.rst"
trunk-make-1,2026-12-27,732b474,make signoff on a clean checkout with signoff-r2's stages up to global route copied in (interrupted),,,,0,,,,"14 threads, first trunk route through make: escapes 0 violations (25 min), trunk route on M5/M6 with the same passes as trunk-escape-1 (about 50 min), trunk wiring and escapes identical to trunk-escape-1's, trunk_layers and trunk_connected pass, held route with the same violation counts per pass as trunk-obs-1 at 37.3 GB; the machine was shut down about 2 h 15 min in, during the held route or just after it, and no later stage ran"
signoff-r3,2026-12-27,938f5eb,make signoff on a clean checkout,6.3,0,4.6,0,0,21893.9,166086,"make signoff with no swap, 14 threads, TRUNK_ROUTE on and the ECO route session with held nets as blockages: SIGNOFF PASS with 27 passed (lock not compared: no locked limits beside the clean checkout; frozen, antenna, rebuilt, levels, faults, record not applicable), pending list empty; setup +6.3 ps SS, hold +11.3/+7.2/+4.6 ps SS/TT/FF, sign-off skew 64.3 ps, IR 1.90%, 79.98 mW; trunk route 100.7 min, held route peak 37.4 GB; ECO 37.5 min, 72 nets in two rounds, 0 markers; all seven own checks pass (check-rules 0 of 45426 trunk shapes beyond pin access, 0 nets above M6; skew 68.3/49.9/41.8 ps; SLVT 19.12%); see signoff-r3.rst"
lock-r3,2026-12-27,938f5eb,signoff run --only lock from a checkout beside the locked limits,,,,,,,,"own output folder: PASS lock 2 of 2 items passed; the signoff folder is the same as that of 938f5eb"
release-r3,2026-12-27,938f5eb,release bars on signoff-r3's database,6.3,0,4.6,0,0,21893.9,166086,"signoff run --release from a checkout beside the locked limits, 12 cores beside the views, 1402 s, own output folder, no --record: SIGNOFF PASS with 29 passed (lock 2 of 2, record 19 of 19 against signoff-r3's runs/signoff.csv)"
ci-y,2026-12-27,ad78606,.ci/run on a fresh clone,,,,,,,,"5 passed 0 failed in 2762 s at nice 10 beside signoff-r4 on 14 threads (clock tree and global route); check-floorplan on the placement without setup repair: outline as frozen, 53.07% utilization"
signoff-r4,2026-12-27,da540f2 (ad78606 from placement on),make signoff on a clean checkout (stopped in the clock trunk route),0.0,0,10.0,0,,,144954,"first layout of the H.266 context-update and chroma last-position repair with the outline fixed in the flow configuration; 14 threads, no swap; stages 1.5 to 2.6 times as long as signoff-r3's (clock tree 98.3 min, its hold repair 4418 s; global route 74.7 min); after global route setup 0.0 ps SS, hold +18.7/+10.0 ps SS/FF, no overflow, no slew/cap/fanout violation; stopped at 01:12 UTC after 4 h 53 min, in pass 1 of the trunk route on M5/M6 (escapes of 5163 trunk pins done in 51 min with 0 violations; 2313 violations after pass 0 of the trunk route); slack, hold and cells are global-route figures, cells are the synthesized count; see signoff-r4.rst"
signoff-r5,2026-12-28,9e9f735 (flow stages of da540f2),make signoff resumed from the global route of signoff-r4,11.7,0,1.8,0,1,21954.9,167235,"make signoff in the checkout and build folder of signoff-r4 beside the locked limits, 14 threads, no swap: make found synthesis to global route up to date and the trunk steps kept the escapes; trunk route on M5/M6 84.5 min with 0 violations, held route 68.4 min (37.7 GB), rule-check step 18 markers on trunk nets and 0 signal nets in them; ECO 94.4 min (2 clock swaps, skew 85.0 to 69.9 ps; 85 delay cells; route sessions 40199 and 40681 MB, machine used 47448 of 48327 MB); SIGNOFF FAIL with 27 passed, failed routing (one corner-spacing marker on M5 between trunk nets clknet_leaf_10_clk and delaynet_54_clk); lock passed; setup +11.7 ps SS, hold +15.4/+9.1/+1.8 ps SS/TT/FF; own checks all pass (skew 69.8 ps SS, SLVT 17.38%, check-rules 0 of 46352 trunk shapes); drc value is the router marker count; see signoff-r5.rst"
signoff-r6,2026-12-28,ae2bb5d to the final stage; f80004a from the ECO (flow stages of da540f2 to global route),make signoff resumed from the global route of signoff-r4 with the trunk check and mend,12.1,0,1.8,0,0,21954.9,167234,"make signoff in a new checkout beside the locked limits on signoff-r4's kept databases and escapes, 14 threads, no swap, in two sessions on one build folder; trunk route on M5/M6 95.5 min (violations as in signoff-r5, 0 at the end); the new check found signoff-r5's two markers between trunk nets (the sign-off corner lies between two M5 stubs on beside tracks, 30 nm apart along them); the mend cut one stub back and routed one net again, and a second check found none; held route 74.8 min (37.6 GB); rule-check step 16 markers on trunk nets, all within single nets; ECO 56 min (2 clock swaps, skew 85.0 to 69.9 ps; 84 delay cells; one route session of 166 nets, 39954 MB, 0 markers; machine used 46141 of 48327 MB); SIGNOFF PASS with 28 passed and an empty pending list; setup +12.1 ps SS, hold +15.5/+9.1/+1.8 ps SS/TT/FF; own checks all pass (skew 69.9 ps SS, SLVT 17.38%, check-rules 0 of 46352 trunk shapes); see signoff-r6.rst"
release-r6,2026-12-28,f80004a,release bars on signoff-r6's database,12.1,0,1.8,0,0,21954.9,167234,"signoff run --release from the checkout of signoff-r6 beside the locked limits, 8 cores beside the views, 2983 s, own output folder, no --record: SIGNOFF PASS with 29 passed (lock 2 of 2, record 19 of 19 against signoff-r6's runs/signoff.csv)"
ci-z,2026-12-28,870354a,.ci/run on a fresh clone,,,,,,,,5 passed 0 failed in 2613 s at nice 10 beside signoff run --release on 8 cores (release-r6) and the integration notes' OpenROAD sessions on 4 threads
