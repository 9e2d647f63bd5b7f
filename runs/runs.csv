run,date,rtl_commit,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
place-1,2026-12-23,f67ca16,detailed placement,+0.84,0.00,+0.05,not routed,not routed,670000,46.7,runs/place_1.rst
cts-1/grt-1,2026-12-23,f67ca16,global route,+0.089,0.00,+0.160,0,not routed,2356474 (with macros),41 (rows),runs/cts_grt_1.rst
place-2,2026-12-23,1ddffd3,detailed placement,+0.51 (ideal clocks),0.00,+0.01,not routed,not routed,670000,46.7,runs/cts_2.rst
cts-2,2026-12-23,1ddffd3,clock tree (trunk 4),+0.744 (functional),0.00,+0.092,not routed,not routed,,,runs/cts_2.rst
grt-2,2026-12-23,1ddffd3,global route,+0.324 (functional),0.00,+0.175,0,not routed,738000,48.1,runs/route_1.rst
route-1,2026-12-23,1ddffd3,detailed route and GDS,-0.361 (sign-off),-4.63,-0.070,0,0,672360 (placed cells),48.1,runs/signoff_1.rst
route-2,2026-12-24,1ddffd3,detailed route (outline at freeze),-0.331 (extracted),-1.25,-1.159 (removal),0,0,,45.3,runs/signoff_3.rst
eco-1,2026-12-24,1ddffd3,timing ECO and GDS,+0.129 (sign-off),0.00,-0.011 (removal at tt),0,0,686152 (placed cells),45.3,runs/signoff_3.rst
eco-2,2026-12-24,1ddffd3,timing ECO with antenna rounds and GDS,-1.071 (sign-off),-2.80,met,0,0,,45.4,runs/signoff_3.rst
signoff-4,2026-12-24,1ddffd3,make signoff from a clean checkout of 945387a,-1.071 (sign-off),-2.80,met,0,0,690438,45.4,runs/signoff_4.rst
route-3,2026-12-24,1ddffd3,detailed route (clock nets on met3 and met4),+0.074 (route stage),0.00,+0.139,0,0,,45.4,runs/signoff_4.rst
route-4,2026-12-24,1ddffd3,detailed route (branch drivers); ECO stopped by DRT-1231,+0.048 (route stage),0.00,,0,0,,,runs/signoff_4.rst
eco-3,2026-12-24,1ddffd3,timing ECO in two passes and GDS,-0.991 (sign-off),-1.25,met,0,0,689753,45.4,runs/signoff_4.rst
eco-4,2026-12-24,1ddffd3,timing ECO in two passes on route-4 (first pass rerun after DRT-1231),-1.132 (eco stage),-1.13,+0.056,,0 (detailed route),,,runs/eco_recovery.rst
cts-3,2026-12-24,1ddffd3,tree stage and global route (trees cut by load; core_clk 2.84 to 3.64 ns on the estimate),+1.400 (cts stage),,+0.11,0,not routed,,,runs/cts_3.rst
route-5,2026-12-24,1ddffd3,detailed route (branch nets held on met3 and met4),+1.321 (route stage),0.00,+0.152,0,0,,,runs/signoff_6.rst
eco-5,2026-12-24,1ddffd3,timing ECO in two passes (first pass rerun after DRT-1231) and GDS,+1.568 (sign-off),0.00,+0.057,0,0,684663,45.3,runs/signoff_6.rst
cts-4,2026-12-24,1ddffd3,"tree stage and global route (inverting top levels, balance on the placement estimate; core_clk 2.58 to 3.02 ns on the estimate)",+1.403 (cts stage),,+0.12,0,not routed,,,runs/cts_4.rst
route-6,2026-12-24,1ddffd3,detailed route of cts-4 (core_clk 2.60 to 3.56 ns at ss; no ECO),+1.366 (route stage),0.00,+0.152,0,0,,,runs/cts_4.rst
cts-5,2026-12-24,1ddffd3,tree stage and global route (balance on the global route of the tree nets; core_clk 2.67 to 3.09 ns),+1.403 (cts stage),,,0,not routed,,,runs/cts_4.rst
route-8,2026-12-24,1ddffd3,"detailed route of cts-5 (core_clk 2.60 to 3.38 ns at ss, late spread 0.78 ns; no ECO)",+1.330 (route stage),0.00,,0,0,,,runs/cts_4.rst
signoff-7,2026-12-24,1ddffd3,make signoff from a clean checkout of 490d028 (release run),+1.568 (sign-off),0.00,+0.057,0,0,684663,45.3,runs/signoff_7.rst
eco-8,2026-12-25,1ddffd3,"two-pass ECO of route-8 with clock delay cells (core_clk 2.90 to 3.36 ns at ss, late spread 0.47 ns, 0.742 ns with the derates; layer check 43 nets)",+1.239 (ECO stage),0.00,+0.054,0,0,,,runs/eco_clock.rst
eco-7,2026-12-25,1ddffd3,first pass of the ECO with wire priced at routed length (release run's route; stopped in its first antenna round; 101 slew pins before it against 259),not measured,,not measured,,,,,runs/eco_slew.rst
signoff-8,2026-12-25,1ddffd3,make signoff from a clean checkout of b2e3359; SIGNOFF FAIL (27 passed; rebuilt and record failed; electrical open); own checks stopped by the landing; core_clk 2.584 to 3.373 ns after the ECO,+1.322 (ECO stage),0.00,+0.053,0,0,,,runs/signoff_8.rst
signoff-9,2026-12-25,6ccf872,"make signoff from a clean checkout of 0cbe6f8 stopped by the landing in the drc check of its sign-off run (25 checks passed before it, LVS among them; rebuilt failed; electrical open with 110 slew and 2 capacitance pins at ss); route-9 clean; final ECO core_clk 2.723 to 3.178 ns, skew with derates 0.694, media_clk 0.676; scan-shift and check-routed pass on its final database",+1.421 (ECO stage),0.00,+0.076,0,0,,45.3,runs/signoff_9.rst
eco-9,2026-12-25,1ddffd3,one more ECO pass on eco-8 with the delay window from the skew with derates (branch clock-ocv de1dd60); core_clk 3.118 to 3.457 ns; skew with derates 0.634,+0.833 (ECO stage),0.00,+0.050,0,0,,,runs/eco_ocv.rst
eco-10,2026-12-25,1ddffd3,"second pass of the OCV-derived delay step (795be8e) on eco-9; core_clk 3.103 to 3.365 ns, skew with derates 0.555; media_clk 0.434; host_clk 0.461; clock caps met; layer check 57 nets",+0.831 (ECO stage),0.00,+0.056,0,0,,,runs/eco_ocv.rst
eco-11,2026-12-25,6ccf872,"one ECO pass of eef3fe9 (nets over the slew or SRAM load target cut on their routed path) on signoff-9's first pass; sign-off electrical at ss 19 slew and 1 capacitance pins (signoff-9: 110 and 2); hold at ff -0.001 ns behind delay cells of the clock step",+1.330 (ECO stage),0.00,-0.001,0,0,,,runs/eco_11.rst
eco-12,2026-12-25,6ccf872,"eco-11 again with e56d09c (drivers of cut nets sized by repair_design); flow count at ss 6 slew and 0 capacitance pins on its own extraction; finish and sign-off not run; hold at ff -0.009 ns on the same scan stitch",+1.339 (ECO stage),0.00,-0.009,0,0,,,runs/eco_11.rst
eco-13,2026-12-25,6ccf872,"first ECO pass on route-9 with the clock branch nets held in the incremental global route (b70c85f); no branch net of route-9 lost its wire before the ECO route (signoff-10 first pass: 305 of 653); ECO route clean, layer misses after it 71 nets and 532 um on routed nets (signoff-10: 69, 2206); antenna rounds not ended when recorded",not measured,,not measured,,0 (ECO route),,,runs/eco_13.rst
signoff-10,2026-12-25,6ccf872,"make signoff from a clean checkout of aef4c7c (first whole run of the delay step from the skew with derates) stopped by the landing in the antenna rounds of its second ECO pass; route-10 equal to route-9; first ECO pass core_clk 2.947 to 3.616 ns at ss (insertion over the cap), skew with derates 0.950, 305 of 653 branch nets rerouted by the incremental global route; layer check 78 nets and 2957 um; no sign-off run",+1.360 (first ECO pass),0.00,"-0.147 (first ECO pass, flow count)",0,0,,,runs/signoff_10.rst
route-11,2026-12-25,6ccf872,"route stage of 69e1bba on route-10's grt.odb: clock branch nets detail-routed alone on met3 and met4 first (0 layer misses), then the main route with them unheld; layer check 29 nets and 326 um (route-10: 47, 248) as the main route rerouted 107 of 653 branch nets; 335 s and 7,476 s at 3 threads",+0.391 (route stage),0.00,+0.131,0,0,,,runs/route_11.rst
signoff-11,2026-12-25,6ccf872,"make signoff of 4f3b4bd (first whole run of the repeater step and of the branch nets held in the ECO's global route) from signoff-10's stages up to route-10, copied with equal stamps, so not a clean-checkout run; first ECO pass cut 731 nets with 895 buf_8 and held 648 of 653 branch nets; its ECO route started from 49,464 violations (signoff-10: 24,564); stopped by the landing in that pass; no sign-off run",not measured,,not measured,,not measured,,,runs/signoff_11.rst
eco-14,2026-12-25,6ccf872,"first ECO pass of 48060c3 (cut step only on nets with at least 300 um of routed path or a macro driver) on route-11 at 3 threads, stopped after the first iteration of its ECO route: 378 nets cut with 544 buf_8, 348 left to sizing, 1,877 new or resized cells, 39,800 violations after iteration 0",not measured,,not measured,,not measured,,,runs/eco_14.rst
signoff-12,2026-12-26,6ccf872,"make signoff from a clean checkout of e8bae5e, moved to 19cde8f (ECO route from the guides) after its route stage with equal stamps; route-12 byte-identical to route-11 (0 violations, functional setup +0.391 ns at ss); first ECO pass 512/93/1 delay cells, 544 buf_8 on 378 nets, 1,877 new or resized cells, no DRT-1231; stopped by the landing in its ECO route; no sign-off run",+0.391 (route stage),0.00,+0.11 (route stage),0,0 (route stage),,,runs/signoff_12.rst
eco-15,2026-12-26,6ccf872,"ECO route from the guides (19cde8f): eco-14's checkpoint at 4 threads, stopped in iteration 3, and signoff-12's first pass at 11 threads; 14 to 32% fewer violations than signoff-11's incremental route from iteration 4 on, 1,688 after iteration 9; markers after iteration 1 in the loop's slot logic north of the ps macro 7,262 of 19,121, against 1,492 of 15,441 on the route stage",not measured,,not measured,,not measured,,,runs/eco_15.rst
route-13,2026-12-26,6ccf872,"global stage of route-repair-2 (7d8ec70, one round of slew and load repair on the router's estimate) on signoff-12's tree: 72 slew and 11 capacitance pins on that estimate against 455 and 55; functional setup +0.583 ns at ss as before; detailed route not run",+0.583 (grt stage),0.00,+0.12 (grt stage),0,not measured,,,runs/route_13.rst
eco-16,2026-12-26,6ccf872,"signoff-12's ECO checkpoint routed for two iterations at 4 threads from the guides of a full global route with the 648 branch nets held, in place of the incremental route's: 67 overflows, 13,220 violations after iteration 1 with 1,370 markers in the slot logic north of ps, against 34,271 and 7,262 with the incremental guides and 15,441 and 1,492 on the route stage",not measured,,not measured,67 (global),not routed,,,runs/eco_16.rst
signoff-13,2026-12-26,6ccf872,"make signoff of route-repair-2 (b0fd37f) from signoff-12's stages up to the tree and route-13's global stage, not a clean-checkout run; route-14 clean in 14 iterations (190 slew pins at ss on its extraction against 1,116); first ECO pass on d358bb7 routed clean in 10 iterations from full-global-route guides, stopped with DRT-0352 in its first antenna round and finished by a scratch resume on b6b4eaa; second pass 312 cells, incremental; sign-off run SIGNOFF FAIL with 26 passed (DRC, LVS, corners, antennas, IR 0.39%), slack failed only on the obsolete pending row (setup +0.611 ns, hold +0.047 ns), rebuilt on the old views, record on signoff-7's figures, electrical open with 23 slew pins at ss and no capacitance pin; clock report passes skew and insertion (core_clk 0.563 and 3.238 ns), layer check fails with 63 nets and 514 um",+0.611,0.00,+0.047,55 (ECO global),0,2394445,45.8,runs/signoff_13.rst
eco-17,2026-12-26,6ccf872,"second ECO pass run again at 4 threads on signoff-13's first-pass database with the sizing on the extraction (f814316 without its later inv_16 exclusion and second sizing): 120 drivers sized on the extraction, repair_design 53 slew nets against 171, 314 new or resized cells, routed clean in 8 iterations and one antenna round of 12 diodes; 2 pins over 0.75 ns at ss on its own extraction against 23 at sign-off on signoff-13, no capacitance pin; cells_next[13] rerouted in its pins' box, 462 um against 3,382 um; clock layer check still 63 nets",+0.569,0.00,+0.050,not reported,0 (router),,,runs/eco_17.rst
signoff-14,2026-12-26,6ccf872,"make signoff from a clean checkout of b85e1e1, moved to f814316 (ECO sizing on the extracted wire) when its first ECO pass started, and to the Makefile of 91980f5 (sign-off run with -j) when its sign-off run started; cts, grt and route byte-identical to signoff-13's; first ECO pass 1,133 cells, 47 global overflows, clean in 13 iterations and two antenna rounds; second pass 343 cells; sign-off run SIGNOFF FAIL with 27 passed (DRC, LVS, slack, corners, antennas), rebuilt on signoff-13's views, record on signoff-7's figures, electrical open with 8 slew pins at ss and none at tt or ff; clock report passes skew and insertion (core_clk 0.546 and 3.229 ns), layer check fails with 54 nets and 701 um",+0.314,0.00,+0.050,47 (ECO global),0,2395000 (check-routed),45.8,runs/signoff_14.rst
eco-18,2026-12-26,6ccf872,"second ECO pass run again at 4 threads on signoff-14's first-pass database with 4e27f97 (cut buffers take the loads beyond them along the path; nets with a resized cell sized to 0.45 ns): 146 buf_8 on 71 nets, 111 drivers sized, 73 more on 76 nets with a resized cell, 418 new or resized cells, routed clean in 13 iterations and two antenna rounds of 10 and 1 diodes; no pin over 0.75 ns or over the capacitance limit at ss on its own extraction, against 8 slew pins on signoff-14",+0.322,0.00,+0.050,not reported,0 (router),,,runs/eco_18.rst
signoff-15,2026-12-26,6ccf872,"make signoff from a clean checkout of 9dd660d, not stopped or moved (3 h 33 min on a new machine); route repeats signoff-13's sequence; first ECO pass 1,263 cells, 44 global overflows, clean in 11 iterations and two antenna rounds; second pass 319 cells, DRT-1231 in its first attempt and clean in the scripted second; sign-off run SIGNOFF FAIL with 27 passed, electrical passing every item (no slew, capacitance or fanout pin over at any corner) and failing only its now empty pending row, rebuilt on signoff-14's views, record on signoff-7's figures; clock report passes skew and insertion (core_clk 0.550 and 3.238 ns at ss), layer check fails with 55 nets and 680 um; every other own check passes; a sign-off run of 7553982 (its views, record figures and pending list) on its build ended SIGNOFF PASS with 30 passed",+0.629,0.00,+0.054,44 (ECO global),0,2395000 (check-routed),45.8,runs/signoff_15.rst
signoff-16,2026-12-27,9e8a3cf,"make signoff of aff1852 on the reset repair's RTL, its stages up to the tree from a first attempt on 9e8a3cf (same files) that stopped in the global route stage with one overflow above the ps pins (GRT-0116); aff1852 lets the stage's later global routes carry overflow to the detailed router; route clean in 13 iterations; first ECO pass 1,014 cells, 45 global overflows, clean in 11 iterations and two antenna rounds; second pass 398 cells; sign-off run SIGNOFF FAIL with 25 passed (DRC, LVS, equivalence, gatesim, clocks), failing slack (-0.188 ns on lb0 dout1[21] to p1_rdata[21]), electrical (ps dout1[4] 45.5 fF, two pins at 0.769 ns), antenna (one net), crossings (an entry renamed by the repair, corrected in dc11157 and passing on the same build), rebuilt and record (signoff-15's files, renewed from this run); clock report passes skew and insertion (core_clk 0.540 and 3.246 ns at ss), layer check fails with 50 nets and 680 um; every other own check passes",-0.188,-0.188,+0.049,"45 (ECO global), 1 (route stage after the SRAM buffers)",0,709657,45.8,runs/signoff_16.rst
reset-repair,2026-12-27,9e8a3cf,"RTL repair of the host FIFO's commit and the media link's core-half reset, with the host reset sweep (15 errors before, none after), the media reset bench's edge check (141 to 170 failures a seed before, none after), the reset-crossing listing (53 registers before, 10 under entries after) and a skew copy of the host FIFO (6,660 torn lines on f468b0e, none on 9e8a3cf)",,,,,,,,runs/reset_crossings.rst
eco-19,2026-12-27,9e8a3cf,"patch stage eco_patch (17545e3) on a copy of signoff-16's eco.odb: three detoured repeater chains (16, 12 and 12 repeaters) rebuilt as 5 buf_8, one SRAM output and one SRAM input buffered at the pin, one slew net buffered at its driver, one diode; detailed route 167 violations to none in four iterations, the diode's route 11 to none in three; 19 min at eleven threads; signoff run --only of 16 checks: 13 passed (DRC, LVS, routing, corners, clocks, rebuilt), slack, electrical and antenna failing only on their now removed pending rows; clock report as signoff-16 (layer check 50 nets, 680 um)",+0.109,0.00,+0.048,not run (no global route),0,709472,not run,runs/eco_19.rst
signoff-17,2026-12-27,9e8a3cf,"make build/pvce/eco.odb from a clean checkout of 9173744, then make signoff on c2fab41 (the patch stage, views, record figures and pending list of eco-19) on the same build; synthesized netlist and every database to the second ECO pass byte for byte equal to signoff-16's, the patch stage and the final database, DEF and netlist to eco-19's; sign-off run SIGNOFF PASS with 31 passed (frozen, levels, faults not applicable), rebuilt 9 of 9 and record 16 of 16; own checks all pass but the clock report's layer check (50 nets, 680 um), so make ended with status 2",+0.109,0.00,+0.048,"45 (ECO global), as signoff-16",0,709472,45.8,runs/signoff_17.rst
signoff-18,2026-12-27,9e8a3cf,"make signoff of 8db6514 on a copy of signoff-17's build from the patch stage on, whose new section routed 57, 6 and 5 clock branch nets again with met1 and met2 guides only at their pins; first sign-off run SIGNOFF FAIL on rebuilt alone (Liberty views of the host ports), second run on b8e7ccf with its views SIGNOFF PASS with 31 passed; own checks all pass but the clock report's layer check at 4 nets and 31 um (signoff-17: 50 nets, 680 um); core_clk skew 0.563 ns and media_clk insertion 2.897 ns at ss",+0.110,0.00,+0.048,"45 (ECO global), as signoff-16",0,709470,45.8,runs/signoff_18.rst
flush-mix,2026-12-27,9e8a3cf,"search of every state of an abstract core side of the response FIFO (scripts/flush_mix.py, make flush-mix, in CI): 5,400 states, 2,184 cases of a push on a mixed sample that reads ahead of the read pointer, no push onto a queued response; fails with --reset (a flush that may clear the read pointer) on the push at write pointer 8",,,,,,,,runs/flush_mix.rst
eco-20,2026-12-27,9e8a3cf,"patch stage with ca81ece on a copy of signoff-18's eco.odb: clock branch nets with met1 or met2 wire away from their pins 57, 6, 1, 0, with 67 and 1 signal nets beside them routed again from the second route on (784 violations to none in four iterations); two diode rounds (6 and 2 diodes), no antenna left; 2,476 s at eleven threads on four cores; sign-off run 29 passed, drc and lvs failing on signoff-18's GDS and passing on one streamed from the new DEF; clock report and layer check pass (core_clk 0.552 and 3.264 ns at ss)",+0.108,0.00,+0.048,not run (no global route),0,709489,not run,runs/eco_20.rst
signoff-19,2026-12-27,9e8a3cf,"make signoff of 367bd34 from a clean checkout, not stopped or moved, 2 h 44 min; every database to the second ECO pass byte for byte equal to signoff-18's, the patch stage, final database, DEF and netlist to eco-20's; sign-off run SIGNOFF PASS with 31 passed (frozen, levels, faults not applicable), rebuilt 9 of 9, record 16 of 16; every own check passes, the clock layer check among them; make ended with status 0",+0.108,0.00,+0.048,"45 (ECO global), as signoff-16",0,709489,45.8,runs/signoff_19.rst
