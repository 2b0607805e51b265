run,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,cell_area_um2,utilisation
p1-first-pass,detailed placement,-458.0,-843331,7.7,not captured,not run,18822,0.479
p2-core-margin,global route estimate,-464.9,-798078,5.3,0,not run,18802,0.484
p3-virtual-repair,stopped in global placement,,,,,not run,,
p4-one-timing-round,global route estimate,-631.0,-1159203,5.7,0,not run,19032,0.468
p5-flow-ci,global route estimate,-118.3,-42063,4.6,0,not run,18540,0.456
p6-trial-final,global route estimate,-127.3,-59174,4.1,0,not run,18680,0.459
r1-trial-route,routed and signed off (sign-off figures),-0.5,-0.5,-26.4,0,156 (M6.W.2; 0 router violations),19897,0.489
p7-freeze,global route (frozen RTL),-0.2,-0.2,4.7,0,not run,20237,0.508
grid-study,IR and DRC on r1-trial-route with the grid replaced,,,,,3 (old signal wires on new straps),19676,0.489
ci-0550931,global route estimate (make ci with the M7 grid),-41.9,-439,5.2,0,not run,18751,0.470
r2-freeze-route,routed and signed off (sign-off figures),1.9,0.0,-93.9 (shift; -3.9 func FF),0,0 judged markers,20069,0.509
r3-closure,routed and signed off (sign-off figures; finished from the detailed route),8.1,0.0,-108.0 (shift; -8.3 func FF),0,0 judged markers,20174,0.536
r5-signoff,routed and signed off (sign-off figures; finished from the detailed route),13.2,0.0,-3.3 (func and shift FF; 38 slew pins),0,0 judged markers,20336,0.540
r6-release,routed and signed off (sign-off figures; finished from the route ECO),13.2,0.0,7.9 (func and shift FF),0,139 router and 62 deck markers (corner spacing),20367,0.541
r7-held-check,held-route check trial on r6-release's route ECO databases (no stage rebuilt; router check markers only),not timed,not timed,not timed,not run,stage markers: base 151 (first check); clip-drop 19 then 6,not measured,not measured
r8-release,routed and signed off (sign-off figures of chakwal_dea; finished from the route ECO with the held route's check),13.2,0.0,7.9 (func and shift FF),0,1 router marker (corner spacing M2); 0 deck markers,20367,0.541
r9-release,routed and signed off (SIGNOFF PASS on chakwal_dea and chakwal_dea_eco; sign-off figures of chakwal_dea),13.2,0.0,7.9 (func and shift FF),0,0 router markers; 0 deck markers,20367,0.541
r10-route-drift,measurement on r9-release's finished block (route ECO session against sign-off's parasitics; no stage rebuilt),not timed,not timed,session minus sign-off at most +0.97 (FF) and +0.76 (SS),not run,not run,not measured,not measured
r10-release,routed and signed off (one make signoff: SIGNOFF PASS on chakwal_dea and chakwal_dea_eco; sign-off figures of chakwal_dea),13.2,0.0,6.0 (func and shift FF),0,0 router markers; 0 deck markers,20328,0.540
r11-clock-study,clock tree stage on placement estimates (no repair; best tree of the study),not timed,not timed,not timed,not run,not run,not measured,not measured
r11-groute,global route (release 1.1 work: one-level gating and the new clock structure; flow estimates),0.1,0.0,10.0 (func and shift FF; the margin),0,not run,20267,0.522
r11-route,routed and signed off (release 1.1 base: SIGNOFF FAIL on goals alone with the cells at 12.57 mW; sign-off figures),19.0,0.0,6.3 (func and shift FF),0,0 router markers; 0 deck markers,20043,0.522
r12-clock-power,routed and signed off (release 1.1 base with the clock buffers sized down: SIGNOFF FAIL on electrical (6 pins at FF 321.7 ps) with goals open at 10.99 mW; sign-off figures),16.9,0.0,8.7 (func and shift FF),0,0 router markers; 0 deck markers,19696,0.513
r13-repairs,detailed route (control repairs and the re-derived outline; route ECO unfinished; timing from the global-route estimates),0.0,0.0,10.0 (func and shift FF; the margin),0,0 router violations (detailed route),not measured,0.497 (placed)
r14-release,sign-off (release 1.1 base: SLVT clock tree; held route with hot-spot release and corner patches; clock-pin slew buffers; SIGNOFF OPEN on the cell-power goal),15.4,0.0,5.1 (func FF),0,0 router violations; 0 deck violations,19863,0.528
r14-release,clip-drop sign-off (release 1.1 clip-drop revision on r14-release's base: 8 cells added; 1 removed; 0 moved; SIGNOFF PASS; sign-off figures),15.3,0.0,5.1 (func FF),0,0 router violations; 0 deck violations,19864,0.528
