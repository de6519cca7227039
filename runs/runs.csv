run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,cells,notes
syn_trial,c7c7fcf,synthesis,-29,,,,,17326,113935,NUM_BANKS 6; RTL uncommitted (content 63cde5539699); slack is the synthesis estimate at SS; SLVT 9.2%; equivalent to RTL
syn_trial_nb5,c7c7fcf,synthesis,-23,,,,,15870,102822,NUM_BANKS 5 in a scratch copy of the same RTL; estimate at SS; SLVT 8.9%
syn_trial_nb4,c7c7fcf,synthesis,-24,,,,,14244,89810,NUM_BANKS 4 in a scratch copy of the same RTL; estimate at SS; SLVT 7.4%
syn_trial_nb3,c7c7fcf,synthesis,-19,,,,,12783,78754,NUM_BANKS 3 in a scratch copy of the same RTL; estimate at SS; SLVT 8.4%; nearest to 88000 placed instances
place_r1,c7c7fcf,placement,-72.5,-1089.6,12.0,5229,,20453,125910,NUM_BANKS 6 netlist b806be1aec77 (111207 cells); stock placement without setup repair; H/W 0.92; 135318 placed instances; RTL and flow uncommitted; SS with ideal clocks; overflow is global route tracks
place_r2,c7c7fcf,placement,0,0,11.8,4008,,20562,127662,NUM_BANKS 6 netlist 0959231fdd76 (112799 cells); trial N: setup repair after resize; H/W 1.1; notch column 16 um; own scan_en tree; 40% density within 40 um of the notch corner; worst slack +54.1 ps; 137265 placed instances
place_r3,a2387b0,placement,0,0,11.9,1168,,15268,86592,NUM_BANKS 3 netlist 34a0aa80e7d0 (79616 cells); H/W 1.3; clock gate test enables on scan_mode; worst slack +51.3 ps; 93409 placed instances; floorplan check passes; flow uncommitted
power_r1,d8132e8,power,,,,,,,,routed netlist 661e2fa9868c; typical corner; idle 4.9% of full-load cell power; quarter 92.6% cell and 88.2% total (limit 40%); per-group root gate trial not kept
place_r4,35dd657,placement,0,0,11.5,921,,15470,88007,netlist 80929 cells of the RTL then in the work tree; 33 flops behind tied-off clock gates left out of the chains; early run passes (SIGNOFF PARTIAL 5 passed); worst slack +50.1 ps; SS ideal clocks; flow uncommitted
place_r5,35dd657,placement,0,0,,6,,,,best trial pF of the same netlist: slice pin order; macro grid M6 straps; 20 um slice channel; M6 margin 0.15; worst slack +41.1 ps on global routes; scratch folders; flow uncommitted
cts_r1,35dd657,clock tree,,,,,,,,first trees; reg_clk 190 ps early then balanced by a root chain; hold margin 15 ps stopped at 19405 buffers and 5 ps took 7681; slacks not recorded; not routed; flow uncommitted
route_r1,a864c46,routing,0,0,2.0,0,0,,,route 11 of eleven; notch pin shorts (835) then macro spacing (15) then one wire at the notch mended; flow check passes with setup +17.8 ps; cell figures not kept; netlist 80925 cells; flow uncommitted
route_r2,0507e5d,routing,0,0,2.4,0,0,16664,102732,netlist 80653 cells; setup +49.9 ps and hold on extracted wires at both corners; 189325 instances with fill; overflow 1 track at placement and 0 after the repairs on global routes; GDS written; flow uncommitted
so_r1,c173321,signoff,,,-49.5,,,,,whole sign-off on the 05:45 layout stopped at 35 min during DRC; placement grid routing macros corners lvs pass; shift hold and electrical and parasitics fail; final-netlist checks not run (name clash)
route_r3,0507e5d,routing,0,0,4.4,0,0,16741,104546,scan inputs through a buffer and two hold cells; slew and hold repaired after the global-route repair; sign-off slack group passes and one scan input 4 ps over the slew limit; layout group passes; flow uncommitted
route_r4,0507e5d,routing,0,0,5.8,0,0,16741,104545,last slew repair at 90% of the limit; setup +34.1 ps on extracted wires; no overflow in any round of global routing; rebuilt from an empty build folder at 12 threads with the same figures; flow uncommitted
so_r2,cdffc7e,signoff,41.8,0,7.6,,356,16741,104545,whole run: 19 passed; ir 50.7% at bank 2 register files; drc 356 M6.W.2; structure and crossings listed since; stale pending rows removed
power_r2,c8e0114,routing,34.2,0,3.0,0,0,,,flow at 4 threads in a separate build; quarter load 51.6% cells and 44.5% total; sustained 805
so_r3,c20cb67,signoff,38.0,0,2.9,1,346,16914,106514,whole run with --record at 10 threads: 23 passed; structure and crossings rows stale; ir 72.9% VDD at bank 2 register files; drc 346 M6.W.2; own checks pass but the quarter-load ratios
pdn_r1,2ec9bd6,signoff (ir and drc),40.9,0,,24,0,,,power grid steps: stacks over macros (ir 11.0%); M8 and M9 every 5 um with macro M5 at 2.16 um and pad feed points (ir 2.03% VSS and 1.77% VDD); 3 router opens on one scan-enable net; setup from the flow
pdn_r2,9bfe07f,routing,42.1,0,,18,0,16963,106926,grid without M6 straps and reroute of marked nets; overflow on M6 over the macros; flow at 12 threads; setup from the flow
so_r4,9bfe07f,signoff,45.4,0,2.2,18,0,16963,106926,whole run with --record at 12 threads: SIGNOFF PASS 27 passed; ir 1.88% VSS; drc 0 on 104 of 520 windows; own checks pass but the quarter-load ratios (51.6% cells and 44.5% total)
pdn_r3,fe4f418,routing,,,,1,0,,,macro grid M5 straps 0.312 um with one-row stacks; drop trial 12.2 VDD and 12.9 VSS mV; flow to detailed routing at 4 threads in a scratch build
so_r5,fe4f418,signoff,35.2,0,6.6,1,0,,107577,whole run with --record at 12 threads: SIGNOFF PASS 27 passed; ir 1.89% VSS; mutants 29 of 30 and 17 of 20; own checks pass but the quarter-load ratios (51.2% cells and 44.3% total)
ci_e2f7fd8,e2f7fd8,routing,30.2,0,-1.8,1,0,,,CI dry run at 12 threads: 5 of 6 steps passed; flow check failed on hold at one data pin of bank 2 data SRAM (one extraction for both corners); sign-off hold of the same layout +6.6 ps; row added to signoff/pending
route_r5,3bf976b,routing,24.6,0,7.0,,0,,,hold repair on extracted wires after detailed routing with a 5 ps margin and every signal net routed again; 1040 hold cells; trials in runs/route_r5.rst; flow at 12 threads in a scratch build
so_r6,cc19da4,signoff,28.5,0,7.2,1,0,17030,108617,whole run with --record at 12 threads: SIGNOFF FAIL 26 passed; electrical failed on the slew of one hold buffer of the repair after routing (0.39 ns against 0.32); own checks as so_r5; views built; record not committed
route_r6,70f449a,routing,,,,1,,,,build from empty at 12 threads stopped in detailed routing: after the hold repair on extracted wires the second routing left an open at the scan_out[5] buffer by the south pins; repair withdrawn
route_r7,007e095,routing,28.4,0,9.6,1,0,,,hold repair on the extracted wires of a first route as a stage of its own and a second routing stage in a fresh session; 1038 cells; both routes closed with no marker; flow from the tree at 4 threads in a scratch build on the placement of so_r5; sign-off electrical and slack groups passed on it
so_r7,1b6b962,signoff,35.1,0,9.2,1,0,17030,108615,whole run with --record at 12 threads: SIGNOFF PASS 27 passed; hold repair stage of route_r7 (1038 cells); ir 1.89% VSS; mutants 29 of 30 and 17 of 20; own checks pass but the quarter-load ratios (51.2% cells and 44.3% total); views built
power_r3,1b6b962,power,,,,,,,,split of cell power by clock domain on the netlist of so_r7: 8.0 mW of 19.1 mW at quarter load runs in every cycle; trial with -max_bits 256 on synthesis clock gating gave 45.9% cells and 41.6% total but failed the scan-enable slew and left a routing open; not kept
route_r8,2d14712,routing,45.9,0,9.8,0,0,,,M6 global-route adjustment 0 in place of 0.10: no overflow in any round (1 track before); hold repair stage 959 cells; one marked net rerouted; flow from empty at 6 threads in a scratch build
so_r8,49fd273,signoff,46.7,0,8.6,0,0,17003,107911,whole run with --record at 12 threads: SIGNOFF PASS 27 passed; no M6 reserve in global routing (no overflow); hold repair 959 cells; ir 1.89% VSS; mutants 29 of 30 and 17 of 20; own checks pass but the quarter-load ratios (51.8% cells and 44.6% total); views built
ci_49fd273,49fd273,routing,45.9,0,9.8,0,0,,,CI dry run at 12 threads from a clean clone: 6 of 6 steps passed in 15 min 34 s
views_r1,3bc57d5,views,,,,,,,,timing models of so_r8 in a one-instance top against flat timing of the netlist and SPEF: largest difference 19.9 ps (typical; AXI4-Lite outputs) against a tolerance of 25 ps; slow setup at most 16.1 and fast hold at most 8.5; fails on a slow model without parasitics (130.0 ps) and on the fast model read as slow (254.2 ps); outline DEF read back with 6 points and 1375 pins
route_r9,a4de36a,routing,9.7,0,8.8,0,0,,,router markers after the root-gate change: reroute hook removed (it turned markers into opens at port pins); scan-enable leaf runs 48 to 24; root gates by group; 0 markers in both routing stages at 12 threads; worst root gate enable slack +39.6 ps
power_r4,a4de36a,power,,,,,,,,root-gate enables that follow register updates and the wait of far failed lookups: quarter-load cell power 12.89 of 34.64 mW (37.2%) on a trial route of a4de36a at 12 threads; 39.0% with the enables alone and 16-register synthesized gates; so_r8 51.8%
so_r9,a4de36a,signoff,19.2,0,8.7,0,0,17529,,whole run with --record at 12 threads and the lock beside it: SIGNOFF FAIL on one scan input slew (0.3227 ns against 0.32); lock and die-area goal pass; own checks pass with quarter 37.2% cells and 33.7% total; views check failed on 38.5 ps of model pessimism
mut_final,3f71519,mutants,,,,,,,,bench coverage and mutants only at 4 threads on the frozen RTL with the new bench: default draw 30 of 30 and 18 of 20 (3 equivalent); mutant check 477 s
mut_seed2,3f71519,mutants,,,,,,,,the same with --seed 2: 29 of 30 (1 set aside) and 20 of 20 (1 equivalent); mutant check 431 s
so_seed2c,11a57e8,mutants,,,,,,,,bench coverage and mutants only at 3 threads with --seed 2 on the RTL after the root-gate change: 27 of 30 (1 set aside) and 19 of 20 (1 equivalent); survivors listed in the verification document section 6.2
so_r10,11a57e8,signoff,19.2,0,5.6,0,0,17529,119530,release run: make signoff from a clean checkout with the lock beside it at 12 threads; SIGNOFF PASS 28 passed; every project check passes (quarter 37.2% cells and 33.7% total; idle 3.9%); views check passes; ir 1.79% VSS; mutants 30 of 30 and 18 of 20
release_1_0,11a57e8,signoff,19.2,0,5.6,0,0,17529,119530,release run: signoff run --release without --record on the build of so_r10: SIGNOFF PASS 29 passed (record 54 of 54 against runs/signoff.csv; lock; die-area goal); signoff/pending empty
ci_2c056d2,2c056d2,routing,9.8,0,6.4,0,0,,,CI dry run at 12 threads from a clean clone: 6 of 6 steps passed in 16 min 2 s; worst root gate enable slack +38.9 ps
hold_t3,c51982c,routing,30.0,0,8.4,0,0,,,flow check of a scratch build with the chains stitched along the tree (flow uncommitted); 6 ps hold margin at every stage; every port buffer BUFx2; 8218 hold cells of which 349 on stitches and 2946 ahead of output buffers (runs/stitch_r1.rst)
hold_t5,0093cf6,routing,31.4,0,8.4,0,0,16055,95841,flow check of a scratch build; output port buffers HB1xp67 and input port buffers BUFx2; 6419 hold cells of which 377 on stitches (runs/stitch_r1.rst)
hold_t6,6bc55d0,routing,33.4,0,8.5,0,0,16029,95618,flow check of a scratch build; no flow hold margin at the tree and global routes and 6 ps at routing; 6310 hold cells of which 386 on stitches (runs/stitch_r1.rst)
hold_t7,1025803,routing,,,,,3,,,scratch build with the scan_mode slew repair on routed wires: second route left a dead end on a clock leaf net and two marker repair rounds moved the markers (last route 2 shorts and 1 dead end); flow check failed on drc
hold_t8,d4d854b,routing,34.6,0,7.8,0,0,16027,95555,scratch build with the clock routing rule on the 1301 trunk nets alone; both routes clean; 6235 hold cells of which 382 on stitches; sign-off electrical item 13 of 13
hold_t9,d4d854b,routing,28.7,0,8.5,0,0,15954,94428,the same with no clock routing rule (trial not kept); both routes clean; 5174 hold cells of which 364 on stitches
so_r11,6bc55d0,signoff,,,,0,0,16029,95618,whole run from a clean checkout with the lock beside it stopped during the constraint audit: electrical failed (18 pins of the scan_mode tree over the slew limit at SS in both modes); lock and the items up to rtl passed; flow check setup 33.4 ps hold 8.5 ps; no figures recorded (runs/so_r11.rst)
so_r12,d4d854b,signoff,39.3,0,8.3,0,0,16027,95555,whole run from a clean checkout with the lock beside it: SIGNOFF PASS 28 passed but make signoff non-zero as check-clocks could not read the clock report's new tree section; csv not committed (runs/so_r12.rst)
so_r13,6f8ce2a,signoff,39.3,0,8.3,0,0,16027,95555,release 1.1 run: make signoff from a clean checkout with the lock beside it at 12 threads in 34 min; SIGNOFF PASS 28 passed; every project check passes (quarter 37.3% cells and 33.8% total; idle 3.9%); views check passes; ir 1.79% VSS; 6235 hold cells of which 382 on stitches; mutants 30 of 30 and 18 of 20
release_1_1,6f8ce2a,signoff,39.3,0,8.3,0,0,16027,95555,release run: signoff run --release without --record on the build of so_r13 in 27 min: SIGNOFF PASS 29 passed (record 54 of 54 against runs/signoff.csv; lock 3 of 3; die-area goal); signoff/pending empty
ci_c0b30a7,c0b30a7,routing,34.6,0,7.8,0,0,16027,95555,CI dry run at 12 threads from a clean clone beside the release run: 6 of 6 steps passed in 19 min 19 s; worst root gate enable slack +34.6 ps
place_r6,986a6ac,placement,-38.6,-171.1,13.6,4,,20498,128298,amrum_ppf6 trial g kept: 288.090 x 247.860 um at H/W 0.86 with 30% of the triangle port on the vertical notch edge; 2 tracks within 40 um of the notch corner against 1 for release 1.1; trials a to f overflowed 16 to 196 tracks at the corner (runs/place_r6.rst); slack at SS with ideal clocks
route_r10,8a24fb7,routing,-16.0,-30.3,9.0,0,0,,,amrum_ppf6 first route at 12 threads from trial g; setup missed on head to bank slice paths (runs/route_r10.rst)
route_r10_setup,82885fc,routing,6.6,0,8.9,0,0,21573,138822,amrum_ppf6 with setup repair on the first route's wires at 10 ps; 8996 hold cells; SLVT 16.2%
route_r10_port,df06287,routing,0.8,0,1.9,0,0,21573,138823,amrum_ppf6 with a port buffer on scan_out[8]; flow check passes; check-scan check-enables check-xprop check-slvt pass on its netlist
so6_d2,986a6ac,signoff,24.0,0,4.8,0,0,21541,,"amrum_ppf6 early whole run on a trial-b route at 4 jobs with patience 4: every check finished in 78 min 31 s at 14.1 GB; SIGNOFF FAIL on bench and coverage (BIST window, D1), electrical (scan_out[9] port buffer) and record (no row); ir 1.37%; mutants 29 of 30 and 17 of 20 (runs/so6_d2.rst)"
so_r14,52881f0,signoff,39.3,0,8.3,0,0,16027,95555,release 1.2 run of amrum_ppf: make signoff-level from a clean checkout with the lock beside it at 12 build threads and 6 jobs in 55 min beside so6_r1; SIGNOFF PASS 28 passed; every project check and the views check pass; netlist and routed DEF equal release 1.1's; figures equal so_r13's (runs/so_r14.rst)
so6_r1,52881f0,signoff,6.1,0,3.6,0,0,21573,138823,"release 1.2 run of amrum_ppf6: make signoff-level from a clean checkout with the lock beside it at 12 build threads and 6 jobs in 80 min; SIGNOFF FAIL 27 passed, electrical failed (slew 0.334 ns at 2 pins of chain 2's scan input net, limit 0.32); every project check passes (quarter 35.6% cells and 31.1% total; idle 4.1%); views check passes; ir 1.33%; 8997 hold cells of which 515 on stitches; mutants 30 of 30 and 17 of 20 (runs/so6_r1.rst)"
release_1_2,52881f0,signoff,39.3,0,8.3,0,0,16027,95555,release run of amrum_ppf: signoff run --release without --record on the build of so_r14 in 46 min at 6 jobs: SIGNOFF PASS 29 passed (record 54 of 54; lock 2 of 2); the amrum_ppf6 release run was not made since its electrical item is open (runs/release_1_2.rst)
so_r15,2fd20ad,signoff,39.3,0,8.3,0,0,16027,95555,amrum_ppf after the scan input driving buffer commit (its setting unset at this level): make signoff-level from a clean checkout with the lock beside it at 12 build threads and 12 jobs in 52 min; SIGNOFF PASS 28 passed; release run at 6 jobs SIGNOFF PASS 29 passed with record 54 of 54 in 50 min; netlist and routed DEF equal release 1.1's; figures unchanged (runs/so_r15.rst)
so6_r2a,2fd20ad,signoff,,,,,,,,amrum_ppf6 with SCAN_INPUT_REACH 50 (15 of 16 chains get a BUFx4): make signoff-level from a clean checkout; electrical reported that nothing fails under the two pending slew rows; stopped without a verdict (its later checks were killed); led to clearing the rows in 3da2859
so6_r2,3da2859,signoff,9.8,0,8.6,0,0,21628,139479,release 1.2 run of amrum_ppf6: make signoff-level from a clean checkout with the lock beside it at 12 build threads and 6 jobs in 86 min; SIGNOFF PASS 28 passed; worst slew at SS 0.271 ns; every project check passes (SLVT 13.18%; quarter 35.5% cells and 31.1% total; idle 4.0%); views check passes; ir 1.33%; 9376 hold cells of which 557 on stitches; mutants 30 of 30 and 17 of 20 (runs/so6_r2.rst)
so_r16,3da2859,signoff,39.3,0,8.3,0,0,16027,95555,release 1.2 run of amrum_ppf: make signoff-level from a clean checkout with the lock beside it at 12 build threads and 4 jobs in 78 min beside so6_r2; SIGNOFF PASS 28 passed; netlist and routed DEF equal release 1.1's; figures unchanged (runs/so_r15.rst)
rel12_ppf6,3da2859,signoff,9.8,0,8.6,0,0,21628,139479,release 1.2 release run of amrum_ppf6: signoff run --release without --record on the build of so6_r2 at 6 jobs in 64 min: SIGNOFF PASS 29 passed (record 54 of 54; lock 2 of 2) (runs/release_1_2.rst)
rel12_ppf,3da2859,signoff,39.3,0,8.3,0,0,16027,95555,release 1.2 release run of amrum_ppf: signoff run --release without --record on the build of so_r16 at 4 jobs in 60 min beside rel12_ppf6: SIGNOFF PASS 29 passed (record 54 of 54; lock 2 of 2) (runs/release_1_2.rst)
x3a,dc5f6c8,route,,,,4,0,,97283,trial of the power changes A (plain) D E in a scratch copy at three banks; full-load cells 32.63 mW; A's gate dropped by synthesis (runs/power_r6.rst)
x6d,dc5f6c8,route,,,,1280,160152,,,trial of A D E at six banks; global route 45.8% against 40.5%; stopped in detailed routing (runs/power_r6.rst)
x3b,dc5f6c8,route,,,,,0,16222,96613,trial of A (both buses kept) D2 E at three banks; full-load cells 31.27 mW; power recovery on global routes resized nothing (runs/power_r6.rst)
x6a,dc5f6c8,route,,,,,0,21629,138141,trial of A (plain) D2 E at six banks; full-load cells 43.65 mW; the only six-bank trial that routed (runs/power_r6.rst)
x6b,dc5f6c8,route,,,,,1001,,,trial of A (both buses kept) D2 E at six banks; 15% of the die over capacity at the notch corner (runs/power_r6.rst)
so_r17a,fe1914e,signoff,,,,,17,,,whole run of amrum_ppf at 4 jobs; stopped after 23 checks passed to free the machine; its route left the 17 violations of so_r17 (runs/so_r17.rst)
so6_r3a,fe1914e,route,,,,513,567,,,whole run of amrum_ppf6; detailed routing left 567 violations, 9% of the die over capacity near the notch corner; stopped at finishing (runs/power_r6.rst)
x6c,fe1914e,route,,,,322,97,,,fe1914e at six banks with the notch corner's placement density at 30% (runs/power_r6.rst)
x6e,fe1914e,global route,,,,803,,,,D2 E C without A at six banks; global route 44.5% with 16% of the die over capacity; stopped (runs/power_r6.rst)
x6f,fe1914e,global route,,,,116531,,,,fe1914e at six banks with the ring in a region under the bank tiles; stopped (runs/power_r6.rst)
x6g,fe1914e,global route,,,,101417,,,,x6e with the same region; stopped (runs/power_r6.rst)
x6h,22e01a4,route,,,,1079,25,,,fe1914e RTL at six banks with the corner density limit reaching 60 um (runs/power_r6.rst)
x6i,22e01a4,route,,,,1091,8,,,x6h with a density of 30%; a third marker round by hand left 8 (runs/power_r6.rst)
so_r17,58027a5,signoff,21.3,0,3.7,,17,16200,97935,whole run of amrum_ppf at 4 jobs beside so6_r3: SIGNOFF FAIL (routing: 17 router violations after the trunk nets' taper); full-load cells 31.72 mW; views check failed on 20 comparisons (runs/so_r17.rst)
so6_r3,58027a5,signoff,14.3,0,1.3,,0,21662,140064,whole run of amrum_ppf6 at 6 jobs on the layout of a first run killed out of memory: SIGNOFF PASS 28 passed; built without the power changes (POWER_GATES); full-load cells 45.07 mW; views check passed (runs/so_r17.rst)
r18a,3202184,signoff slack,-11.9,,,,0,,,amrum_ppf6 at the first status repair: routed clean; sign-off setup -11.9 ps at a data SRAM's write data (6 endpoints); flow check -29.0 ps; three banks routed clean with setup +22.8 and hold +8.9 on the flow's extraction (runs/so_r18.rst)
r18b,b5c8c53,route,18.1,0,-5.1,,0,,,amrum_ppf at the idle repairs: routed clean; flow hold -5.1 ps; sign-off hold -8.8 ps at a link file's write mask and slew 0.3326 ns at a scan input (runs/so_r18.rst)
r18c,b5c8c53,route,,,,,33,,,amrum_ppf6 at the idle repairs: marker rounds 90 and 65 left 33 (30 opens at the AXI R pins) and the final report stopped on the opens; a third round by hand in a scratch copy left 41 near the notch corner (runs/so_r18.rst)
r18d,b5c8c53,route ECO,6.2,,8.6,,0,,,r18c's third round with flow/route_eco.tcl in a scratch copy: 37 marked nets and 771 changed nets routed again; no marker left (runs/so_r18.rst)
r18e,b5c8c53,route ECO,,,,,47,,,worst of five route ECO trials on r18b in a scratch copy: hold repair at 12 ps (1499 cells) left 4 opens; at 4 ps 31; at 0 ps 47; a second round 26; one delay cell for each of 6 nets 18; the opens on port nets (runs/so_r18.rst)
r19a,b3b8717,route ECO,,,,,11,,,scratch: amrum_ppf routed database with a BUFx4 after chain 6's scan input cells and one HB1xp67 on the ring_data[12][111] stitch; routing only the four nets left 11 opens at port nets along the west edge (tile_desc, scan_mode) and two others; a second route made 20 (runs/so_r19.rst)
r19b,b3b8717,route ECO,,,,,1,,,scratch: amrum_ppf6 with output1652 as BUFx2 left an open on scan_out[2]'s net 88 um away in every trial (seed, first nets, nets held); as BUFx3 none (runs/so_r19.rst)
r19c,23284f7,route,27.1,0.0,8.7,,0,16247.7,98332,amrum_ppf at the sizes and clock swaps with SCAN_INPUT_REACH 50: nothing to size; 2 data and 0 clock swaps; sign-off setup +18.3 hold +3.9 ps (run so_r19, SIGNOFF PASS)
r19d,23284f7,route,3.5,0.0,8.6,,0,,,amrum_ppf6 at the sizes and clock swaps: limit ECO variants 0 and 1 left 1 marker each (a short at the notch corner, an open on scan_out[2]'s net), variant 2 routed clean with 5 buffers sized (output1652 BUFx4) (run so6_r5)
r19e,95b18b9,signoff,18.3,0.0,3.9,,0,16247.7,98332,amrum_ppf rebuilt from a clean checkout on a replaced machine after CI (4193 s for both levels): same figures as so_r19; SIGNOFF PASS with 29 checks (runs/so_r19.rst section 6)
r19f,95b18b9,signoff,11.6,0.0,8.5,,0,21541.2,137516,amrum_ppf6 rebuilt in the same checkout: same figures as so6_r5; SIGNOFF PASS with 29 checks (runs/so_r19.rst section 6)
