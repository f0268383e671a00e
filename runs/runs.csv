run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part-place-norepair,2468b05~,ire_part,3_place,-66,,,,,,,no setup repair at placement; scan flops of drive 1 on heavy loads
part-place-repair,2468b05,ire_part,3_place,24.8,0,,,,,,setup repair after resizing
part-place-outline,7d43413,ire_part,3_place,42.8,0,3.7,,,8713,29572,outline from the first synthesis; hold at FF before the tree
top-place-views,aa5e544~,ire_top,3_3_place_gp,-242.0,-12247,,,,,15997,first run on the partition's real views
top-place-regions,aa5e544,ire_top,3_place,-81.0,-152.6,,,,,16091,edge strips cut to the centre slot and a centre region
top-place-trunk,818cd74,ire_top,3_place,-45.3,-51.7,,,,,16013,reset trunk of four kept buffers
ci-92ca018-part,92ca018,ire_part,3_place,34.4,0,-5.8,,,,32649,clean clone; hold at FF before the tree; 28328 cells synthesized
ci-92ca018-top,92ca018,ire_top,3_place,-23.1,-32.2,9.6,,,,27205,clean clone; 16013 cells synthesized; one path from s_axis_in_tvalid
part-sram-leaf,d675317,ire_part,4_cts,28.6,0,10.1,,,8754,,SRAM clock pins on the nearest leaf net; bank 2 clocked 90 ps after its registers; hooks not yet committed; not routed
part-first,fc458b7,ire_part,4_cts,37.5,0,10.1,,,,,each SRAM clock pin on a BUFx12f of its own; 408 hold buffers
part-first,fc458b7,ire_part,5_1_grt,23.2,0,10.6,0,,8810,,271 hold buffers more
part-first,fc458b7,ire_part,5_route,,,,,0,8810,,
part-first,fc458b7,ire_part,6_final,32.6,0,10.8,,0,8810,31243,cells without taps and fill; area with macros
part-first,fc458b7,ire_part,signoff,36.8,0,10.4,,0,,31243,FAIL ir 2.34 % (at most 1); port_buffers on scan_en and scan_out; unread test_mode; mutants; gatesim reset_core
part-grid54,7283a3b,ire_part,3_place,8.4,0,4.7,,,8700,32694,hold with the ideal clock; cells with taps
part-grid54,7283a3b,ire_part,4_cts,22.5,0,10.0,,,8747,,skew 12.9 ps; 414 hold buffers
part-grid54,7283a3b,ire_part,5_1_grt,26.1,0,11.1,0,,8797,,410 hold buffers more
part-grid54,7283a3b,ire_part,5_route,,,,,0,8797,,
part-grid54,7283a3b,ire_part,6_final,32.8,0,9.7,,0,8797,31160,cells without taps and fill; area with macros
part-grid54,7283a3b,ire_part,signoff,38.9,0,9.4,,0,,31160,ir 0.73 %; FAIL mutants; structure (test_mode listed since); record
part-grid54,380937e,ire_part,signoff,38.9,0,9.4,,0,,31160,same layout with test_mode listed; SIGNOFF OPEN with mutants pending; ir 0.73 %; figures recorded in runs/signoff.csv
top-cts-regions,bf6613e~,ire_top,4_cts,4.4,0,,,,,,regions kept through the tree; west strip registers up to 100 ps after the centre's mean; 1447 hold buffers; hold at SS 20.1 (FF not recorded)
top-cts-noregions,bf6613e~,ire_top,4_cts,11.8,0,7.2,,,3324,21145,regions removed before the tree; clk registers 443 to 464 ps; partitions within 8 ps of their channels
top-grt-reserve,bf6613e~,ire_top,5_1_grt,,,,4112,,,,platform reserve of 25 %; GRT-0232 at the west strip beside u_part3
top-grt-xtalk,bf6613e~,ire_top,5_1_grt,-208.7,-6045.8,-9.5,0,,3972,29363,no reserve; the router's crosstalk buffering added 7752 buffers
top-grt-packed-pins,bf6613e,ire_top,5_1_grt,-118.8,-261.1,5.4,0,,3422,22343,crosstalk buffering off; second repair after global routing
top-route-packed-pins,bf6613e,ire_top,5_route,,,,,1151,,,302 west pins packed into 20 um; violations at the channel mouth beside them
top-route-keepout,7f6ec90~,ire_top,5_route,,,,,7,,,pins spread; clock wires against the keep-out's blockage
top-final-nomargin,7f6ec90~,ire_top,6_final,-15.3,-89.1,6.9,0,0,3494,23107,cells clear of the keep-out; 15 stream inputs 25 to 30 ps worse than at global routing
top-final-margin,7f6ec90~,ire_top,6_final,22.4,0,10.9,0,0,3487,23254,repair margins 30 and 10 ps; partition views without scan arcs; shift met
top-final,7f6ec90,ire_top,3_place,-452.2,-22147.0,10.1,,,3199,20460,partition views with scan arcs (lef a71d7b96 slow 3659b4af fast 002f5c8a gds 83f21719 chains fe440e5d)
top-final,7f6ec90,ire_top,4_cts,-139.2,-9082.8,10.4,,,3317,21462,746 hold buffers
top-final,7f6ec90,ire_top,5_1_grt,21.9,0,9.8,0,,3488,23234,about 2000 hold buffers more
top-final,7f6ec90,ire_top,5_route,,,,,0,3488,23234,
top-final,7f6ec90,ire_top,6_final,12.2,0,10.4,0,0,3488,23234,func at both corners from the extraction; shift met with the lockup latches borrowing; scan-check 17 of 17 and its fault case fails; area is the top's own cells
top-ir-band,dc59729~,ire_top,signoff,,,,,,,,grid rebuilt by pdngen on the routed top of 7f6ec90: M6 band over the partitions' middles; M7 5.4 um; M8 and M9 2.0 um at 7.2 um; bumps as 16 um pads on the sites; ir VDD 1.34 % VSS 1.46 %
top-ir-rows,dc59729~,ire_top,signoff,,,,,,,,same with M8 at 6.056 um over the partition rows and M9 at 6.0 um; ir VDD 1.20 % VSS 1.19 %
top-ir-oldviews,dc59729~,ire_top,5_1_grt,32.9,0,11.3,0,,3443,22837,partition views of top-final; port buffers after the placement's repair
top-ir-oldviews,dc59729~,ire_top,6_final,9.6,0,11.6,,0,3443,22837,func at both corners; shift met
top-ports-place,e02b704~,ire_top,5_1_grt,23.3,0,10.1,0,,,,partition views of cf988bc; port buffers after the placement's repair and kept
top-ports-place,e02b704~,ire_top,6_final,-3.3,-6.1,10.4,,0,,,stream inputs into u_res_buffer; ir VDD 1.25 % VSS 1.19 % with pads; 2.03 % and 1.91 % with one point a bump
top-ports-place-margin,e02b704~,ire_top,6_final,-57.6,-146.6,10.7,,0,,,same with a setup margin of 40 ps; grt 15.9 ps
top-ports-pin,e02b704~,ire_top,5_1_grt,-25.0,-28.3,9.9,0,,3484,22878,kept port buffers moved to their pins; stopped before routing
top-ports-before,e02b704~,ire_top,5_1_grt,-36.7,-134.8,10.5,,,,,port buffers ahead of the placement's repair and free to be sized; stopped before routing
top-ports-grt,e02b704~,ire_top,6_final,-10.5,-19.7,10.7,,0,,,port buffers after the last repair at global routing; grt 19.0 ps; ir VDD 1.25 %
top-ports-margin50,e02b704~,ire_top,5_1_grt,-35.3,-631.9,5.0,,,,,setup margin of 50 ps; stopped before routing
top-ir,dc59729,ire_top,3_place,-165.9,-590.1,11.5,,,3138,19992,partition views of cf988bc (lef a71d7b96 slow 101425c7 fast 1b69eeed gds 423dd657 chains fe440e5d)
top-ir,dc59729,ire_top,4_cts,-50.3,-1963.9,10.0,,,3303,21264,
top-ir,dc59729,ire_top,5_1_grt,-29.8,-734.5,10.0,0,,3454,22623,26 port buffers added and 534 kept after the last repair
top-ir,dc59729,ire_top,5_route,,,,,0,3454,22623,
top-ir,dc59729,ire_top,6_final,-14.6,-22.8,10.0,,0,3454,22623,func misses at SS on four top endpoints; shift met; flat timing 327 of 328 with every partition port in budget (bcast_data 102.9 ps); ir VDD 1.25 % VSS 1.11 % with the partitions at 51.07 mW
top-eco,cfd2c30,ire_top,7_eco,10.8,0.0,10.0,,0,3454,22623,setup ECO on 6_final of top-ir: 17 cells resized (16 to a faster Vt) and none added; 68 nets routed again; func and shift met at both corners from the extraction; not yet signed off
signoff-part-0337700,0337700,ire_part,signoff,45.8,0,10.0,,0,17425,31118,SIGNOFF PASS: ir 0.73 %; 29 of 30 mutants; coverage 100 %; 51.05 mW; utilization 51.3 %
top-eco-slew,f4eb968,ire_top,7_eco,9.7,0,10.0,,0,3454,22625,ECO repairs slew first: two load buffers on the scan-out port buffers' inputs (0.59 ns before)
top-rebuild,e286805,ire_top,7_eco,1.0,0.0,9.8,,0,,,make all from a clean build folder on a new machine; ECO (margin 10 ps) left +1.0 ps at SS
signoff-part-rebuild,e286805,ire_part,signoff,45.8,0,10.0,,0,17425,31118,SIGNOFF PASS again on the rebuilt partition; figures as signoff-part-0337700
top-repeaters,21d499d,ire_top,7_eco,-3.8,-20.0,9.9,,0,3420,22380,scan-out repeaters and renamed partition vias; -3.6 ps after ECO repair on u_out_fifo.out_data; the router's longer-repair settings gave the same
top-decks,21d499d,ire_top,signoff,-3.8,-20.0,9.9,,0,3420,22380,signoff --only lvs drc electrical levels: lvs and electrical pass but for their pending rows (short and slew gone); stopped in drc for the next layout
top-fifo-mux,4a70acf,ire_top,7_eco,13.8,0.0,8.9,,0,3481,22372,303 gates join the east strip; +28.0 ps after global routing; ECO with margin 10 ps changed nothing; flat 327 of 328 (-3.0 ps on s_axis_wgt_tdata[56])
top-eco-margin,6926817,ire_top,7_eco,40.7,0.0,8.9,,0,3481,22372,ECO margin 40 ps: 12 cells changed and 32 nets routed again with 0 violations
flat-6926817,6926817,both,flat,,,,,,,,flat timing 328 of 328 in func and shift at SS and FF; every partition port within its budget
signoff-top-6926817,6926817,ire_top,signoff,40.3,0,9.2,,0,189730,22372,SIGNOFF OPEN: 28 passed; drc open on rule M4.W.3 (tool: row; own stand-in passes 4105 of 4105); lvs clean; ir VDD 1.25 % VSS 1.11 %; 421.05 mW; record written
views-ref,6926817,both,handoff,,,,,,,,hand-off views of both levels; check 106 passed 0 failed; Liberty within 0.59 ps of the layout at table corners and 0.9 ps on clock-to-output but 5.0 ps at s_axis_in_tready (load interpolation); 10 of 10 cases as expected
tables-6926817,6926817,both,tables,,,,,,,,hand-off tables from the final layouts: every judged partition port pin within budget (1457 in func and 1593 in shift at SS and FF); every top pin on its edge; feed points match the layout; make handoff-tables 10 min
part-53,c95bc59,ire_part,6_final,33.5,0.0,9.4,0,0,16870,30965,outline at 53 % of the measured content (143.964 x 117.18 um); utilization 52.94 %; floorplan check 17 of 17; 1 min 39 s to GDS
top-53,c95bc59,ire_top,7_eco,34.3,0.0,9.5,0,0,184231,23068,top re-derived from the new abstract (479.844 x 383.94 um); grt overflow 0; ECO 0 routing violations; floorplan check 14 of 14; 3 min 55 s from floorplan to ECO
signoff-part-53,f622ea4,ire_part,signoff,40.9,0,8.7,,0,16870,30965,SIGNOFF PASS in 13 min: ir VDD 0.68 % VSS 0.69 %; 51.04 mW; 29 of 30 mutants; coverage 100 %; die_area goal passes
signoff-top-53,da4ad91,ire_top,signoff,35.0,0,9.2,,0,184231,23068,SIGNOFF PASS in 38 min: 29 passed; drc passes under signoff 1.6d (M4.W.3 row removed); lvs clean; ir VDD 1.32 % VSS 1.22 %; 421.03 mW; die_area goal passes
scan-53,da4ad91,both,scan,,,,,,,,scan shift on the final netlists: top 17 of 17 chains (592 s), partition 8 of 8 (117 s)
handoff-53,c95bc59,both,handoff,,,,,,,,hand-off views built in 21 s and checked 106 of 106; tables in 10 min 45 s; flat 328 of 328 with every judged partition port pin within budget (worst bcast_data +109.8 ps at SS)
make-signoff-a5ccb56,a5ccb56,both,signoff,35.0,0,8.7,0,0,,,make signoff from a clean checkout in 109 min: SIGNOFF PASS at both levels; own checks, views (106 of 106) and tables pass; netlists identical to c95bc59's layouts
release-part-a5ccb56,a5ccb56,ire_part,release,40.9,0,8.7,,0,16870,30965,signoff run --release: SIGNOFF PASS in 33 min
release-top-a5ccb56,a5ccb56,ire_top,release,35.0,0,9.2,,0,184231,23068,signoff run --release: SIGNOFF PASS in 64 min (beside make signoff and a CI rehearsal)
views-modes,0a18f8c,both,handoff,,,,,,,,a Liberty for each mode and corner at both levels; check 350 passed 0 failed at every load index of the tables; largest error +1.68 ps late (top scan_out) and -0.08 ps early; 15 of 15 cases as expected
top-pins-slot,f51ec04+,ire_top,7_eco,20.8,0,10.1,0,0,,,first pins.tcl with the APB band inside the centre slot's height: input buffers crowd the west strip; a weight input lost 19 ps after the ECO route; not committed
top-pins-101,d9f2add,ire_top,7_eco,30.9,0,11.8,0,0,184231,23173,APB band below the centre slot; every top pin 12 um clear of the north and south edges; 0 router violations
signoff-part-101,d9f2add,ire_part,release,40.9,0,8.7,,0,16870,30965,signoff run --release on the working build: SIGNOFF PASS in 53 min beside the top's run and the views work; figures as release 1.0
signoff-top-101,d9f2add,ire_top,release,35.9,0,11.5,,0,184231,23215,signoff run --release with its own --out: 26 passed; power ir levels errored on the partition's report in another folder and passed when run again alone (421.13 mW; drop 1.32 % and 1.22 %); own checks pass; views 396 of 396
ci-ac85581,ac85581,both,ci,,,,,,,,CI rehearsal on a clean clone with an empty HOME: 30 of 30 steps in 56 min beside make signoff (formal-mutants 1138 s of it)
make-signoff-6cb7e86,6cb7e86,both,signoff,35.9,0,8.7,0,0,,,make signoff SIGNOFF_FLAGS=--release from a clean checkout in 165 min: SIGNOFF PASS at both levels; own checks, views (396 of 396) and tables pass; files identical to d9f2add's layouts
release-part-6cb7e86,6cb7e86,ire_part,release,40.9,0,8.7,,0,16870,30965,signoff run --release in make signoff: SIGNOFF PASS in 25 min; lock passed in a separate --only lock run
release-top-6cb7e86,6cb7e86,ire_top,release,35.9,0,11.5,,0,184231,23215,signoff run --release in make signoff: SIGNOFF PASS in 75 min; lock passed in a separate --only lock run
part-gates-first,88575fa,ire_part,signoff-power,43.7,0,7.9,0,,,22264,first gated layout on the 1.0.1 outline; the workload failed on the final netlist with three SRAMs clocked below gates until the tree hook took only free leaf nets (c3032ce); then 43.00 mW
part-gates-53,07d28bf,ire_part,6_final,40.1,0,9.2,0,,15743,22270,gated partition on a 53 % outline; arrays under gated clocks made packed so that the sign-off's RTL reader maps them
signoff-part-11a,07d28bf,ire_part,signoff,45.6,0,7.7,0,0,15743,22262,27 passed; goals failed on die area 15743 under the locked 15900 and record; power 42.74 mW
signoff-top-11a,4131875,ire_top,signoff,28.5,0,8.9,0,4432,173790,12704,28 passed; DRC M4.W.3 4432 markers on the partitions' grid vias over SRAM supply pins after the ring moved the SRAMs 0.108 um off the M4 tracks; power 351.55 mW
signoff-part-11,a300fe5,ire_part,signoff,28.1,0,7.0,0,0,15938,22262,SIGNOFF PASS 28 passed; 42.83 mW; ring 1.404 um in x keeps the SRAMs on the M4 tracks
signoff-top-11,a300fe5,ire_top,signoff-partial,28.5,0,7.3,0,,177001,12755,slack power levels size placement routing passed; block 350.03 mW, own logic 7.41 mW; whole run in the release run
signoff-11,a300fe5,both,own-checks,25.0,0,7.6,0,,,,flat timing 328 of 328 with every port pin within budget (worst bcast_data +63.8 ps); scan 8 and 17 chains with capture; floorplan 17 and 14; SLVT 4.71 and 9.87 %; views 396 of 396 and 19 of 19 cases
power-11,a300fe5,both,power,,,,,,,,eight partitions 42.83 to 42.95 mW; gates saved 5.93 mW (partition) and 3.28 mW (top) against budgets of 6.77 and 3.73 mW; tree 2.00 and 2.05 mW more
release-part-e775090,e775090,ire_part,release,28.1,0,7.0,0,0,15938,26054,make signoff --release on a clean checkout beside the lock: SIGNOFF PASS 29 passed with lock and record; layouts byte-identical to a300fe5
release-top-e775090,e775090,ire_top,release,28.5,0,7.3,0,4040,177001,,make signoff --release: SIGNOFF FAIL 29 passed; DRC M4.W.3 4040 markers at the partitions' SRAM supply-pin vias (e.g. 321.79 232.66 in u_part4); the ring step of 0.432 um did not clear them; own checks, views and tables passed
signoff-top-12,a300fe5,ire_top,signoff,28.5,0,7.3,0,4040,177001,12755,SIGNOFF OPEN 29 passed; drc open on the tool: row M4.W.3 (4040 markers; make blackbox-markers finds all on grid vias over SRAM pins); ir VDD 1.21 % VSS 1.36 %; 350.03 mW; runs/signoff-top-12.txt
tag-v1.0.1-build,78463fe,both,build,,,,,,,,make all from a clean clone of tag v1.0.1 ran through (exit 0) in 29 min on this machine; no sign-off run on it
ci-945dd21,945dd21,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 31 passed 0 failed in 2890 s (formal-mutants 312 s with the store's proof; blackbox_markers_cases passed)
ci-81b7953,81b7953,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME in two lanes: 31 passed 0 failed in 1778 s (48 min serially at 945dd21)
signoff-part-111,b72d452,ire_part,signoff,49.6,0,8.2,0,0,15743,22262,signoff run --release on the working build: SIGNOFF FAIL 28 passed; record failed (setup +49.6 ps against +28.1 ps recorded); drop 0.58 % VDD 0.60 % VSS; 42.95 mW; ring 0.54 um; grid vias on SRAM pins 0.12 x 0.072 um
record-111,b72d452,both,signoff-record,,,,,,,,signoff run --record --only slack power placement routing size at both levels (part_rec top_rec): partition +49.6 ps 42.95 mW; top +48.5 ps hold +9.3 ps 351.11 mW die 173543 um2
top-drc-111-seed1,b72d452,ire_top,drc,,,,,0,,,signoff run --only drc --seed 1 -j 9: PASS; 358 of 1786 windows; no M4.W.3 marker; 3843 s
top-drc-111-seed2,b72d452,ire_top,drc,,,,,0,,,signoff run --only drc --seed 2 -j 7: PASS; 358 of 1786 windows; no M4.W.3 marker; 5353 s
release-part-cf94562,cf94562,ire_part,release,49.6,0,8.2,0,0,15743,22262,make signoff --release on a clean clone beside the lock: SIGNOFF PASS 29 passed (lock goals record); drop 0.58 % 0.60 %; 42.95 mW; DRC 36 of 168 windows; layouts of b72d452
release-top-cf94562,cf94562,ire_top,release,48.5,0,9.3,0,0,173543,12704,make signoff --release on a clean clone beside the lock: SIGNOFF PASS 30 passed; drop 1.15 % 1.31 %; 351.11 mW; DRC 358 of 1786 windows no M4.W.3; own checks views tables passed; total 7894 s
release-cf94562,cf94562,both,own-checks,,,,,,,,own checks in the release run: scan 8/8 17/17 with capture; floorplan 17/17 14/14; SLVT 5.16 % 10.50 %; macro-pin vias legal; flat 328/328 worst bcast_data +76.9 ps; views 396/396; tables made
power-eight-111,b72d452,ire_part,power,,,,,,,,make power-eight: u_part0..7 42.953 43.018 43.026 42.969 43.030 43.079 43.047 43.033 mW; sum 344.16; block with the top's own 7.49 mW = 351.65 mW
macro-pin-vias-111,b72d452,both,own-check,,,,,,,,make macro-pin-vias: partition 1824 vias VIA45_1_2_58_58_M4_72 (M4 0.120 x 0.072) legal; top 10764 V5 vias legal; on a300fe5 1824 x 0.096 FAIL (bad input); planted case fails
views-cases-111,b72d452,both,views-cases,,,,,,,,make views views-cases on the working build: 19 passed 0 failed (every planted case fails the views check); 695 s
tag-v1.1-build,d8143ab,both,build,,,,,,,,make all from a clean clone of tag v1.1 ran through (exit 0) in 564 s; no sign-off run on it; tags v1.0 v1.0.1 v1.1 were made again at 94ff4c4 78463fe d8143ab since this checkout held none
top-drc-111-seed3,b72d452,ire_top,drc,,,,,0,,,signoff run --only drc --seed 3 -j 7: PASS; 358 of 1786 windows; no M4.W.3 marker; 4476 s; four draws together about 870 distinct windows by file size
ci-f58f7c1,f58f7c1,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME in two lanes: 32 passed 0 failed in 1895 s (a 7-core DRC run beside it); new steps part_macro_pin_vias 2 s and its case 4 s
top-drc-111-default,b72d452,ire_top,drc,,,,,0,,,signoff run --only drc -j 7 (default draw): PASS; 358 of 1786 windows; no M4.W.3 marker; 4748 s
spares-12,2bf67c5,both,6_final,,,,,,,,spare stage at both levels: partition 37 groups 795 cells 71.30 um2 worst register 19.44 um (rule 20); top 45 groups 787 cells 74.29 um2 worst 27.05 um (rule 30); make spares PASS; die 15879.5 um2 53.14 %
top-rec-12,2bf67c5,ire_top,signoff,31.9,0,9.7,,0,174400,21710,signoff run --only slack,placement,routing,size --record then --only power --record: 351.22 mW; setup 16.6 ps below release 1.1.1
release-part-2722b9f,2722b9f,ire_part,signoff,54.7,0,9.8,,0,15879.5,26925,make signoff --release on a clean clone: SIGNOFF PASS 29 passed; drop 0.59/0.59 %; 42.96 mW; 1668 s
release-top-2722b9f,2722b9f,ire_top,signoff,31.9,0,9.7,,0,174399.6,21710,make signoff --release on a clean clone: SIGNOFF PASS 30 passed; drop 1.18/1.38 %; 351.22 mW; 4836 s; total 7070 s with own checks views and tables all passing
rehearsal-part-12a,3ff83e7,ire_part,eco,54.7,0,9.8,,0,,,first partition rehearsal (clone of writeback[12] on a gated leaf): signoff 28 passed; FAIL rtl (SRAM wd_in[12] in cycle 0) and record (no row); frozen 1 added 1 removed 0 moved 9 nets rerouted
rtl-clone-name,3ff83e7,ire_part,eco,,,,,,,,the same clone named writeback[12]_clone: --only rtl FAIL the same way
rtl-stage-clone,3ff83e7,ire_part,eco,,,,,,,,clone of stage[116] on a gated leaf: --only rtl FAIL at stage[68] in cycle 333; views scan_out[7] indices moved
rtl-free-clone,3ff83e7,ire_part,eco,,,,,,,,clone of slot_valid[1] on a free leaf: --only rtl PASS; views FAIL part_ready +11.3 ps (the leaf clocks a port register)
ci-ece069d,ece069d,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 36 passed 0 failed in 1680 s beside two sign-off runs; new steps part_spares part_spares_cases part_eco_base_case part_eco_samples_cases
power-eight-12,2722b9f,ire_part,power,,,,,,,,make power-eight: u_part0 to u_part7 42.960 43.022 43.032 42.973 43.036 43.085 43.052 43.038 mW; 344.20 mW together; own logic 7.54 mW; block 351.74 mW
rehearsal-flat-12,ed3dca8,both,eco,,,,,,,,make eco-flat on the final rehearsal (partition clone of work_bitmap[0]): 328 of 328; worst bcast_data +83.9 ps
rehearsal-part-12,ed3dca8,ire_part,eco,54.7,0,10.0,,0,,,final partition rehearsal (clone of work_bitmap[0] on a free leaf): signoff run --record SIGNOFF PASS 29 passed; frozen 1 added 1 removed 0 resized 0 moved 9 nets rerouted; views within 0.01 ps
rehearsal-top-12,3ff83e7,ire_top,eco,29.4,0,9.7,,0,,,top rehearsal beside the first partition rehearsal: 29 passed; FAIL levels (that partition run said FAIL); frozen 1 added 1 removed 0 moved 9 nets rerouted; drc 358 windows 6968 s
rehearsal-top-12-levels,ed3dca8,ire_top,eco,,,,,,,,--only levels with the final partition rehearsal and its passing run: PASS; the top's full sign-off not repeated
port-trace-12,2722b9f,ire_top,7_eco,27.3,,52.8,,,,,make -f flow/ire_top/Makefile port-trace on s_axis_wgt_tdata[62]: setup at SS +27.3 ps with the flow's extraction (sign-off +31.9); hold at FF +52.8 ps; first hold buffer 19 um from the pin
port-trace-111,b499b0a,ire_top,7_eco,48.6,,53.2,,,,,the same on a rebuild of release 1.1.1: setup at SS +48.6 ps (sign-off +48.5); hold at FF +53.2 ps; first hold buffer at the pin
rehearsal-part-12b,d6a8fb0,ire_part,eco,54.7,0,10.0,,0,,,make eco-rehearsal-top then signoff run signoff/ire_part_eco.toml -j 12: SIGNOFF PASS 30 passed (record within 2 %) in 1542 s; frozen 1 added 1 removed 0 resized 0 moved 9 nets rerouted; DEF and netlist equal to rehearsal-part-12
rehearsal-top-12b,d6a8fb0,ire_top,eco,29.4,0,9.7,,0,,,signoff run signoff/ire_top_eco.toml -j 14 after rehearsal-part-12b: SIGNOFF PASS 31 passed; levels reads rehearsal-part-12b; frozen 1 added 1 removed 0 moved 9 nets rerouted; drc 358 windows 3125 s; 3142 s in all
rehearsal-flat-12b,d6a8fb0,both,eco,,,,,,,,make eco-flat on rehearsal-part-12b and rehearsal-top-12b: 328 of 328; every judged partition port within budget
ci-46bb1f9,46bb1f9,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 36 passed 0 failed in 1887 s
size-part-13,0bf285e,ire_part,synth,,,,,,,22262,signoff run signoff/ire_part.toml --only lock,size after the lock's cell plans of 27000 and 14000: lock 3 of 3 and size 2 of 2 passed (22262 synthesized cells against 40500 allowed)
eco-base-part-13,28f4051,ire_part,eco,,,,,,,,make eco-base-part on the partition rebuilt after the SDC comment change: base layers equal to release 1.2's digest (70593 instances)
signoff-part-9e8984d,9e8984d,ire_part,signoff,54.7,,9.8,,,,22262,make signoff SIGNOFF_FLAGS=--record stopped: partition SIGNOFF FAIL 24 passed; bench failed test=apb seed 6 (CORE_RESET lagged rst_n in test mode) and test=reset_apb seed 8 (a START ran after an APB reset before the sixth clk edge); mutants and gatesim on the same runs
so-bench-r2,6cbf9e4,ire_top,bench,,,,,,,,signoff run signoff/ire_top.toml --only lock,design,bench on the RTL of 6cbf9e4: bench 16 of 16
top-6cbf9e4,6cbf9e4,ire_top,7_eco,40.04,0,10.46,0,0,,12204,make all: the flow's own figures after the top's repair stage
signoff-part-13,6cbf9e4,ire_part,signoff,54.7,0,9.8,,0,15879,22262,make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS 28 passed; 42.95 mW; drop 0.59 %; 1209 s
signoff-top-13,6cbf9e4,ire_top,signoff,44.9,0,10.3,,0,174400,12204,make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS 29 passed; 350.80 mW; drop 1.18 % VDD 1.38 % VSS; levels against signoff-part-13; drc 3643 s; 3650 s
flat-13,6cbf9e4,both,flat,,,,,,,,own checks of make signoff: flat timing 328 of 328; worst u_part5/bcast_data[78] +76.9 ps (budget 329.4 ps); SLVT 6.53 % and 10.51 %; top spares 44 groups 770 cells worst register 29.33 um
eco-digest-top-13,6cbf9e4,ire_top,eco,,,,,,,,make eco-digest-top: 174976 instances; eco/base/ire_top digest written for release 1.3
eco-base-top-13,ac39c6a,ire_top,eco,,,,,,,,make eco-base-top: the rebuilt top's base layers equal the committed digest (174976 instances)
ci-ac39c6a,ac39c6a,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the release run: 38 passed 0 failed in 2663 s
release-part-ac39c6a,ac39c6a,ire_part,signoff,54.7,0,9.8,,0,15879,22262,make signoff SIGNOFF_FLAGS=--release on a clean clone beside the lock: SIGNOFF PASS 29 passed incl. record; layouts byte-identical to the working build; 1460 s
release-top-ac39c6a,ac39c6a,ire_top,signoff,44.9,0,10.3,,0,174400,12204,same run: SIGNOFF PASS 30 passed incl. record and levels; 350.80 mW; own checks views and tables pass; 3757 s; 5708 s in all
ci-31dc816,31dc816,both,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: 38 passed 0 failed in 2199 s
