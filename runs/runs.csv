date,run,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC,cell area um2,cells
2026-12-20,synth-rows (R = 8),synthesis estimate,6,0,not timed,not routed,not run,6711.4,41607
2026-12-20,synth-rows (R = 16),synthesis estimate,8,0,not timed,not routed,not run,9340.6,58611
2026-12-20,r01-macro-access,detailed route (stopped),62.7,0.0,15.0,4,not run,9036.3,52912
2026-12-20,r02-first-final,final and sign-off slack,42.1,0.0,8.2,1,0,8810.0,50001
2026-12-20,r03-both-modes,final and whole sign-off,55.2,0.0,4.4,1,0,8779.7,49898
2026-12-20,r04-gate-copies,final and whole sign-off,39.5,0.0,3.0,1,0,8718.3,49195
2026-12-20,r05-stitch-order,final (not signed off),34.7,0.0,-6.4,1,0,8777.5,49583
2026-12-20,r06-new-synthesis,final and whole sign-off (PASS),107.6,0.0,2.0,2,0,8769.0,49277
2026-12-20,r07a-lead-tap (trial),routed repair (stopped),not timed,not timed,not timed,2,not run,9037.5,53025
2026-12-20,r07b-root-tap (trial),routed repair (flow figures),109.3,0.0,11.2,2,not run,9158.7,54027
2026-12-20,r07c-full-rounds (trial),final and whole sign-off (FAIL: lvs wells; faults),116.2,0.0,10.9,0,0,9164.0,53997
2026-12-20,r07d-maps-west (trial),global route (stopped),not timed,not timed,not timed,2,not run,not counted,not counted
2026-12-20,r07e-corridor (trial),global route (stopped),not timed,not timed,not timed,3,not run,not counted,not counted
2026-12-20,r07-closure,final and whole sign-off (PASS),116.2,0.0,10.9,0,0,9164.0,53997
2026-12-21,release-1.0 (fresh clone of b7db414),make signoff from empty build (PASS; record judged),116.2,0.0,10.9,0,0,9164.0,53997
2026-12-21,r08a-branch-chains (trial),final (global-route stop passed by hand),108.6,0.0,12.0,1,not run,8784.5,51313
2026-12-21,r08b-grouped-scan (trial),final and sign-off timing (PASS),109.7,0.0,12.5,0,not run,8567.6,47224
2026-12-21,r08c-quiet-handover (trial),final (flow figures; setup under 100 ps),92.0,0.0,12.5,0,not run,8605.7,47336
2026-12-21,r08d-lockup-taps (trial),global route (stopped),not timed,not timed,not timed,2,not run,not counted,not counted
2026-12-21,r08-leads-and-hold,final and whole sign-off (PASS),115.4,0.0,11.9,0,0,8567.6,47224
2026-12-21,release-1.1 (fresh clone of 1a5752f),make signoff from empty build (PASS; record judged),115.4,0.0,11.9,0,0,8567.6,47224
2026-12-21,r09a-spares-first-place (trial),global route (stopped),not timed,not timed,not timed,1,not run,not counted,not counted
2026-12-21,r09b-spares-after-place (trial),global route (stopped),not timed,not timed,not timed,1,not run,not counted,not counted
2026-12-21,r09c-read-pin-keepout (trial),global route (stopped),not timed,not timed,not timed,1,not run,not counted,not counted
2026-12-21,r09d-mouth-rows-free (trial),global route (stopped),not timed,not timed,not timed,3,not run,not counted,not counted
2026-12-21,r09e-fence-below-mouth (trial),global route (stopped),86.2 (GR),0.0,not timed,1,not run,not counted,not counted
2026-12-21,r09f-mirrored-references (trial),global route (stopped),109.5 (GR),0.0,not timed,21,not run,not counted,not counted
2026-12-21,r09g-fence-across-mouth (trial),final (flow figures; setup under 100 ps),82.5,0.0,13.4,0,not run,8729.3,48353
2026-12-21,r09h-narrow-fence 4 threads (trial),final (flow figures; setup under 100 ps),83.1,0.0,not kept,0,not run,not kept,not kept
2026-12-21,r09i-no-fence (trial),global route (stopped),104.7 (GR),0.0,not timed,1,not run,not counted,not counted
2026-12-21,r09j-mouth-density-50 (trial),global route (stopped),67.1 (GR),0.0,not timed,2,not run,not counted,not counted
2026-12-21,r09k-mouth-density-30 (trial),global route (stopped),65.5 (GR),0.0,not timed,2,not run,not counted,not counted
2026-12-21,r09l-m2-derate-0.25 (trial),global route (stopped),98.6 (GR),0.0,not timed,1,not run,not counted,not counted
2026-12-21,r09m-m4-derate-0.15 (trial),global route (stopped),102.2 (GR),0.0,not timed,2,not run,not counted,not counted
2026-12-21,r09n-shared-region (trial),ECO (stopped on a 39.7 ps root-tap lead),83.8 (GR),0.0,not timed,0,not run,not counted,not counted
2026-12-21,r09o-small-fence (trial),global route (stopped),72.9 (GR),0.0,not timed,1,not run,not counted,not counted
2026-12-21,r09p-repair-aim-90 (trial),global route (stopped),126.1 (GR),0.0,not timed,1,not run,not counted,not counted
2026-12-21,r09-spares-and-channel,final and whole sign-off (PASS),116.3,0.0,11.8,0,0,8805.7,48756
2026-12-21,release-1.2 (fresh clone of 0d6f256),make signoff from empty build (PASS; record judged),116.3,0.0,11.8,0,0,8805.7,48756
2026-12-21,r10a-or16-per-bank (trial),metal-only change (flow timing),-94.2,-217.5,-3.0,0,not run,8805.7,48756
2026-12-21,r10b-pairs-unqualified (trial),metal-only change (unknown STATUS[6] in the four-state bench),105.5,0.0,7.4,0,not run,8805.7,48756
2026-12-21,r10c-pairs-qualified (trial),metal-only change (flow timing),-14.3,-14.3,9.4,0,not run,8805.7,48756
2026-12-21,r10d-nor-or-form (trial),metal-only change (flow timing),78.1,0.0,9.4,0,not run,8805.7,48756
2026-12-21,r10e-strongest-tap (trial),metal-only change (flow timing),82.7,0.0,9.4,0,not run,8805.7,48756
2026-12-21,r10f-ao22-complements (trial),metal-only change (flow timing),95.7,0.0,9.4,0,not run,8805.7,48756
2026-12-21,r10-clip-status-eco,metal-only change and whole sign-off (PASS; frozen judged),109.5,0.0,9.3,0,0,8805.7,48756
2026-12-21,release-1.3 (fresh clone of ca09fbf),make signoff from empty build (PASS; frozen and record judged),109.5,0.0,9.3,0,0,8805.7,48756
2026-12-21,r10 at 832 ps (timing plan),release 1.3's final layout timed at 832 ps (flow extraction),-60.9,-26441.8,9.4,0,not run,8805.7,48756
2026-12-21,r11a-first-layout (trial),global route (overflow),44.1,0.0,8.8,1 edge 1 track,not run,8739.0,47434
2026-12-21,r11b-taller-fence (trial),global route (overflow),not kept,not kept,not kept,2 edges 1 track,not run,not kept,not kept
2026-12-21,r11c-m5-shift (trial),final; sign-off slack and electrical (electrical FAIL),39.4,0.0,12.0,0,not run,8831.7,48594
2026-12-21,r11d-electrical-after-setup (trial),final; sign-off slack and electrical (electrical FAIL),40.8,0.0,12.0,0,not run,8841.1,48701
2026-12-21,r11-speed-grade,final and whole sign-off of the 1.2 GHz grade (PASS; frozen judged against release 1.3),43.6,0.0,12.0,0,0,8838.9,48669
2026-12-21,r10 re-signed (configuration of the two grades),whole sign-off of release 1.3's rebuilt layout (PASS; frozen and faults 9 of 9 judged),109.5,0.0,9.3,0,0,8805.7,48756
2026-12-22,release-1.4 first clone (a5fc77a),make signoff from empty build (release 1.3 PASS; grade FAIL: rebuilt found no views of its own),43.6,0.0,12.0,0,0,8838.9,48669
2026-12-22,release-1.4 (fresh clone of 003f763) release 1.3,make signoff from empty build (PASS; frozen and record judged),109.5,0.0,9.3,0,0,8805.7,48756
2026-12-22,release-1.4 (fresh clone of 003f763) grade,make signoff from empty build (PASS; frozen against release 1.3 and record judged),43.6,0.0,12.0,0,0,8838.9,48669
2026-12-22,r12 synthesis (R = 16),synthesis estimate,-38,0,not timed,not routed,not run,9656.9,58414
2026-12-22,r12a (array region over the whole middle band),global route (first route 1 edge over; 9 after the repair),99.8,0.0,28.5,1,not run,11775.4,65623
2026-12-22,r12c (array gap of 6.48 um under roots 1 and 2),global route (first route clean; 3 after the repair),93.1,0.0,26.9,0,not run,11725.1,65404
2026-12-22,r12d (r12c with M2 and M4 derated 0.28 and 0.18),ECO stage (stopped: map 2's SRAM lead 30.4 ps at FF),78.6,0.0,25.9,0,0,11715.8,65323
2026-12-22,r12m (r12d with clk_core in the middle band's middle),global route (2 edges over; 4 after the repair),84.8,0.0,28.5,2,not run,11762.5,65695
2026-12-22,r12 (r12m with the scan-enable settings),final and whole sign-off in the working build (faults configuration error; faults alone 11 of 11 after its change),111.3,0.0,11.9,1,0,12002.2,68164
2026-12-22,release-1.5 (fresh clone of 26495af) release 1.3,make signoff from empty build (PASS; frozen and record judged),109.5,0.0,9.3,0,0,8805.7,48756
2026-12-22,release-1.5 (fresh clone of 26495af) grade,make signoff from empty build (PASS; frozen against release 1.3 and record judged),43.6,0.0,12.0,0,0,8838.9,48669
2026-12-22,release-1.5 (fresh clone of 26495af) derivative,make signoff from empty build (PASS; record judged; global route 1 and 2 edges over as in r12),111.3,0.0,11.9,1,0,12002.2,68164
2026-12-22,r13a (split read path with release 1.5's derivative settings),global route (0 edges over; 0 after the repair),97.1,0.0,27.9,0,not run,11705.8,65363
2026-12-22,r13b (r13a with the default derating; 4 threads from r13a's tree),global route (0 edges over; 0 after the repair),106.8,0.0,27.2,0,not run,11715.9,65406
2026-12-22,r13c (r13b without the gap under roots 1 and 2; trial),global route (0 edges over; 0 after the repair),88.7,0.0,28.4,0,not run,11780.3,65959
2026-12-22,r13 (r13b at 8 threads),final and whole sign-off in the working build (PASS; record written),117.5,0.0,11.2,0,0,11857.1,67020
2026-12-22,release-1.6 (fresh clone of 31bd236) release 1.3,make signoff from empty build (PASS; frozen and record judged),109.5,0.0,9.3,0,0,8805.7,48756
2026-12-22,release-1.6 (fresh clone of 31bd236) grade,make signoff from empty build (PASS; frozen against release 1.3 and record judged),43.6,0.0,12.0,0,0,8838.9,48669
2026-12-22,release-1.6 (fresh clone of 31bd236) derivative,make signoff from empty build (PASS; record judged; no gcell edge over in either global route),117.5,0.0,11.2,0,0,11857.1,67020
2026-12-23,r14 release 1.7 (1.0 GHz metal-only change on the release 1.2 base),final and whole sign-off in the working build (PASS; record written),116.2,0.0,9.2,0,0,8805.7,48756
2026-12-23,r14 grade,final and whole sign-off in the working build (PASS; record written),46.9,0.0,10.1,0,0,8870.6,48860
2026-12-23,r14 derivative,final and whole sign-off in the working build (PASS; record written),90.8,0.0,9.9,0,0,11972.4,67987
2026-12-23,release-1.7 (fresh clone of ae1a2d7) release 1.7,make signoff from empty build (PASS; frozen and record judged),116.2,0.0,9.2,0,0,8805.7,48756
2026-12-23,release-1.7 (fresh clone of ae1a2d7) grade,make signoff from empty build (PASS; frozen against release 1.3 and record judged),46.9,0.0,10.1,0,0,8870.6,48860
2026-12-23,release-1.7 (fresh clone of ae1a2d7) derivative,make signoff from empty build (PASS; record judged; no gcell edge over in either global route),90.8,0.0,9.9,0,0,11972.4,67987
