run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
layout-01,2026-12-19,bfd8cb1,ha_slice,place,-45.2,-224.8,-10.3,135,,4783.8,27537,"211 rows (56.97 um): 219.0 um wide; 11,097 router violations foreseen, 30% of the die over 100%"
layout-02,2026-12-19,bfd8cb1,ha_slice,place,-7.8,-16.5,-10.7,0,,4772.5,27306,"221 rows (59.67 um), settings variant; 1,981 router violations foreseen, 25% over 100%"
layout-03,2026-12-19,bfd8cb1,ha_slice,place,-20.9,-195.2,-10.2,0,,4768.8,27308,"221 rows with 1 um vertical macro halos, settings variant; 2,508 foreseen, 25% over 100%"
layout-04,2026-12-19,c335942,ha_slice,place,-19.0,-389.4,-9.6,0,,4775.5,27366,"220 rows (59.4 um), 210.2 um wide; 2,134 foreseen, 26% over 100%; every miss starts at rst_n or mf_req_ready"
layout-05,2026-12-19,c335942,ha_slice,place,-12.6,-26.9,-10.6,0,,4741.3,26340,"placer without resizing, then repair_timing, script variant; 11,203 foreseen, 32% over 100%"
layout-06,2026-12-19,79620fd,home_agent,place,-121.4,-230.2,-7.0,0,,5412.3,36888,"placer resizing as in the slice, script variant; 17,775 placer buffers, chains of lightly loaded ones"
layout-07,2026-12-19,79620fd,home_agent,place,-521.8,-10291.2,-7.0,0,,4340.3,26961,"no placer resizing, repair_design only, script variant"
layout-08,2026-12-19,79620fd,home_agent,place,43.6,0.0,-7.0,0,,5275.7,32083,"no placer resizing, repair_design and repair_timing; 272.16 x 544.32 um, channels 7.02 um; 4% of the die over 100%"
synth-entries12,2026-12-19,d3bb2d0,ha_slice,synthesis,,,,,,7415.0,22373,"TRACKER_ENTRIES 12 on a scratch copy of the RTL; size only"
synth-entries15,2026-12-19,d3bb2d0,ha_slice,synthesis,,,,,,7654.3,23851,"TRACKER_ENTRIES 15 on a scratch copy of the RTL; chosen, nearest 24,000 cells"
synth-slice,2026-12-19,d3bb2d0,ha_slice,synthesis,,,,,,7746.1,24564,"TRACKER_ENTRIES 16, the first synthesis"
synth-entries24,2026-12-19,d3bb2d0,ha_slice,synthesis,,,,,,8560.1,29981,"TRACKER_ENTRIES 24 on a scratch copy of the RTL; size only"
checks-01,2026-12-20,2d5bb46,home_agent,place,43.6,,-9.3,,,,,"flat timing of the top with all eight slices on the placed databases, ideal clocks and estimated parasitics, so an estimate (record: Project checks on the placed levels)"
ci-27c80d9,2026-12-20,27c80d9,ha_slice,place,90.9,0.0,-7.9,0,,4782.2,27175,"landing checks on a clean clone; hold before the clock tree; SLVT 4.3%"
signoff-slice-01,2026-12-20,27c80d9,ha_slice,signoff,40.4,,6.7,,0,5496.7,34759,"first whole sign-off: slack, routing, DRC and LVS pass; final netlist unreadable (macro_clock), 7 port buffers, 4 clock pins at 64 ps slew, gate-level runs stop on top assertions"
layout-09,2026-12-19,0851920,ha_slice,cts,-77.2,-11880.8,8.8,,,5164.0,31380,"16 entries; misses start at rst_n and slice_id; scan_en timed in the functional mode gave 8,177 violations before"
layout-09,2026-12-19,0851920,ha_slice,grt,-124.2,-16615.6,-0.6,0,,5335.1,33159,"one repair round, incremental route"
layout-09,2026-12-19,0851920,ha_slice,route,,,,0,19,5335.1,33159,"19 violations above filter 2 after 35 min; stopped"
layout-10,2026-12-19,0851920,ha_slice,cts,,,,,,,,"tree options on layout-09's placement; latest late arrival 226.1 to 272.8 ps, see the clock tree record"
layout-11,2026-12-20,8d839dc,ha_slice,place,90.9,0.0,-7.9,0,,4782.2,27175,"15 entries, reset and fabric ready registered at the boundary"
layout-11,2026-12-20,8d839dc,ha_slice,cts,20.6,0.0,8.0,0,,5256.3,32092,"SRAMs 32.1 ps ahead at SS; latest 259.0 ps"
layout-11,2026-12-20,8d839dc,ha_slice,grt,-57.8,-201.2,-6.3,0,,5418.3,33756,"one repair round, then a fresh route"
layout-11,2026-12-20,8d839dc,ha_slice,route,16.6,0.0,0.1,0,0,5418.3,33756,"closed in 2 min; final stopped, no fillers for RVT and SLVT rows"
layout-12,2026-12-20,2f28517,ha_slice,grt,-67.4,,,0,,,,"two repair rounds at margins 0 and 10 ps; stopped by the slack limit"
layout-13,2026-12-20,2f28517,ha_slice,grt,-7.1,-7.1,8.2,0,,5485.3,34499,"margins 15 and 5 ps"
layout-14,2026-12-20,2f28517,ha_slice,cts,,,,,,,,"SLVT tree on layout-11's placement: latest 229.7 ps at SS against 259.0 ps"
layout-15,2026-12-20,ad7b159,ha_slice,grt,-7.1,-7.1,8.2,0,,5485.3,34499,"as layout-13, incremental guides kept"
layout-15,2026-12-20,ad7b159,ha_slice,route,,,,0,275,5485.3,34499,"stopped after 8 rounds, M6 over the filter macros"
layout-16,2026-12-20,475a6f6,ha_slice,grt,,,,9044,,,,"M5 30% and M6 40% kept back over the macros"
layout-17,2026-12-20,475a6f6,ha_slice,grt,,,,1417,,,,"M6 15% kept back"
layout-18,2026-12-20,475a6f6,ha_slice,grt,-99.2,,8.3,0,,5485.3,34499,"layout-15 routed globally afresh"
layout-18,2026-12-20,475a6f6,ha_slice,route,,,,0,0,5485.3,34499,"closed in about 4 min"
layout-18,2026-12-20,475a6f6,ha_slice,final,4.5,0.0,6.7,0,0,5485.3,34499,"extracted, both corners; SRAMs 37 ps ahead"
layout-19,2026-12-20,475a6f6,ha_slice,grt,-75.6,,,0,,,,"SRAMs aimed 20 ps ahead, landed 13.2 ps; stopped by a -25 ps limit"
layout-20,2026-12-20,475a6f6,ha_slice,grt,-17.8,-31.9,5.3,0,,5514.9,35124,"SRAMs 19.0 ps ahead; repaired routes -7.2 ps"
layout-20,2026-12-20,475a6f6,ha_slice,final,27.6,0.0,7.8,0,0,5514.9,35124,"extracted; SRAMs 20.7 ps ahead, skew 49.0 ps with them at SS"
layout-21,2026-12-20,475a6f6,ha_slice,place,90.9,0.0,-7.9,0,,4782.2,27175,""
layout-21,2026-12-20,475a6f6,ha_slice,cts,20.6,0.0,8.0,0,,5256.3,32092,"SRAMs 32.2 ps ahead"
layout-21,2026-12-20,475a6f6,ha_slice,grt,-26.1,-47.4,4.4,0,,5485.3,34499,"repaired routes -7.1 ps, fresh route kept"
layout-21,2026-12-20,475a6f6,ha_slice,route,29.6,0.0,6.3,0,0,5485.3,34499,"closed in 1 min 45 s"
layout-21,2026-12-20,475a6f6,ha_slice,final,34.7,0.0,6.2,0,0,5485.3,34499,"extracted; sign-off slack passes at +40.4/+6.7 ps, clock slew 64.0 ps at TT and 7 bare ports fail"
layout-22,2026-12-20,475a6f6,home_agent,grt,-148.4,,,0,,,,"slice views of layout-20; cluster inputs to the acknowledgment and fill queues; stopped by the slack limit"
layout-23,2026-12-20,475a6f6,ha_slice,grt,,,,20,,,,"port buffers at placement (27 ports); the fresh route overflows, 19 tracks with 300 rounds"
layout-24,2026-12-20,475a6f6,ha_slice,route,,,,0,947,5501.2,34916,"density 0.58 and 40 um leaf clusters as well; stopped after 5 rounds"
layout-25,2026-12-20,475a6f6,home_agent,grt,,,,6411,,,,"recall, acknowledgment and fill units held to the north strip; overflow beside the slices' west edges"
layout-26,2026-12-20,475a6f6,home_agent,grt,-374.3,,,0,,,,"two repair rounds: 14,910 hold buffers, 14,230 tracks of incremental overflow; cluster ports"
layout-27,2026-12-20,475a6f6,ha_slice,final,-7.4,-11.1,6.1,0,0,5487.2,34524,"ECO on layout-21: 24 port buffers (x2) and one leaf copy; slice_id to ring_slice_id"
layout-28,2026-12-20,475a6f6,ha_slice,final,15.8,0.0,6.1,0,0,5489.0,34524,"ECO with x6f port buffers; latest clock 260.5 ps at SS"
layout-29,2026-12-20,ddf98ea,ha_slice,eco,16.3,0.0,2.1,0,0,5489.0,34524,"make from floorplan, as layout-21 up to routing; 24 port buffers and one leaf copy; placement estimate"
layout-29,2026-12-20,ddf98ea,ha_slice,final,15.8,0.0,6.1,0,0,5489.0,34524,"extracted; sign-off slack passes at +29.1/+5.4 ps, clocks and port buffers pass"
layout-30,2026-12-20,080b9ab,home_agent,place,60.5,0.0,-7.0,0,,4704.7,25427,"slice views of layout-29; slices on the 0.192 um pin grid"
layout-30,2026-12-20,080b9ab,home_agent,cts,52.1,0.0,8.0,0,,5332.7,34911,"7,284 hold buffers; slice pins 217.2 ps and top registers 454.4 ps at SS after routing"
layout-30,2026-12-20,080b9ab,home_agent,grt,-60.1,-104.0,-52.2,0,,5332.7,34911,"no repair rounds; estimate"
layout-30,2026-12-20,080b9ab,home_agent,route,51.0,0.0,8.0,0,0,5332.7,34911,"closed in 2 min 49 s; placement estimate"
layout-30,2026-12-20,080b9ab,home_agent,final,-7.3,-7.3,-11.6,0,0,5620.1,36882,"ECO with 1,971 port buffers only; extracted"
layout-31,2026-12-20,32b4a99,ha_slice,final,13.5,0.0,7.8,0,0,5493.2,34570,"make through the ECO with repair on extracted routes: 46 hold buffers"
layout-32,2026-12-20,32b4a99,home_agent,final,1.1,0.0,9.1,0,0,5982.0,41769,"ECO with repair on layout-30's routes: 5,620 hold and 1,238 port buffers; extracted"
layout-33,2026-12-20,32b4a99,home_agent,eco,,,,0,7311,,,"test controls freed for repair: 4,180 buffers on 3,922 nets; ECO route at 7,311 violations after 8 min; stopped and taken back"
layout-34,2026-12-20,32b4a99,home_agent,final,1.0,0.0,9.1,0,0,5977.4,41717,"ECO on layout-30's routes with the views of layout-31: 5,567 hold and 1,239 port buffers; extracted"
layout-31,2026-12-20,32b4a99,ha_slice,signoff,13.6,,7.6,,,,,"sign-off slack, electrical and clocks pass; only the pending rows for electrical and clocks are left to remove"
layout-32,2026-12-20,32b4a99,home_agent,signoff,4.9,,9.2,,,,,"sign-off slack and clocks pass; electrical fails on 1.1 ns of slew at the slices' scan_en and test_mode pins"
layout-35,2026-12-20,51fe693,ha_slice,final,13.9,0.0,8.6,0,0,5394.3,33364,"whole slice flow after the parity-rule RTL change, 7 min on 8 threads; sign-off groups logic, layout, decks and timing in run signoff-slice-35"
layout-35,2026-12-20,51fe693,home_agent,place,75.5,0.0,-7.0,0,,4823.9,26189,"around the slice of layout-35; 17.6 min to GDS on 8 threads"
layout-35,2026-12-20,51fe693,home_agent,cts,46.0,0.0,9.8,0,,5186.3,32854,""
layout-35,2026-12-20,51fe693,home_agent,grt,-40.2,-147.2,-71.8,0,,5186.3,32854,"estimate before repair; -14.7 ps after"
layout-35,2026-12-20,51fe693,home_agent,route,46.0,0.0,9.3,0,0,5186.3,32854,"placement estimate"
layout-35,2026-12-20,51fe693,home_agent,final,2.6,0.0,8.4,0,0,5920.3,39987,"1,645 port buffers in the ECO; its script was being changed in the working copy, so the ECO figures are indicative only"
flowc-01,2026-12-20,084bc1c,home_agent,place,60.3,0.0,-6.9,0,,4685.5,26545,"test-control trees built at the scan stitch (not kept): the later global placement spread their leaf nets over up to 190 um, worst control slew 391.5 ps at SS with the controls free"
flowc-02,2026-12-20,e404005,home_agent,place,95.5,0.0,-7.3,0,,4727.3,25606,"test-control trees built on the final global placement: worst control slew 127.0 ps, slice pins at most 99.5 ps"
flowc-02,2026-12-20,e404005,home_agent,grt,-56.7,-131.8,-21.8,0,,5175.2,33093,"repairs resized tree buffers to x2 and rebuilt some of their nets: worst control slew 277.1 ps; stopped in detailed route"
flowc-03,2026-12-20,f26e255,home_agent,place,50.9,0.0,-7.2,0,,4704.1,25607,"test-control trees kept as built: 385 buffers on scan_en, 9 on test_mode"
flowc-03,2026-12-20,f26e255,home_agent,cts,43.6,0.0,6.7,0,,5157.6,32728,
flowc-03,2026-12-20,f26e255,home_agent,grt,-134.2,-1061.3,-47.0,0,,5157.6,32728,"no repair rounds; worst control slew 183.5 ps on scan_en and 91.0 ps on test_mode, slice pins at most 106.7 ps"
flowc-03,2026-12-20,f26e255,home_agent,route,47.6,0.0,6.7,0,0,5157.6,32728,"placement estimate"
flowc-03,2026-12-20,f26e255,home_agent,final,-7.3,-14.9,8.7,0,0,5705.3,38122,"ECO with 1,176 port buffers and 474 port nets renamed, none left on a net of another name; extracted; three recall outputs miss by up to 7.3 ps"
flowc-03,2026-12-20,f26e255,home_agent,signoff,,,,,,,,"electrical: no scan_en or test_mode pin over; 11 pins over on the nets from the slices' rsp_hdr[1], worst 0.397 ns (at most 0.32)"
flowc-04,2026-12-20,f26e255,ha_slice,final,13.5,0.0,7.8,0,0,5493.2,34570,"ECO and final on layout-31's routes: 24 port buffers and 23 port nets renamed, none left on a net of another name"
flowc-03,2026-12-20,f26e255,home_agent,signoff,,,,,,,,"lvs passes; power 9.58 mW for the top's own cells with the slices at their views' power only; ir at 594 feed points a rail under C4 pads: VDD 0.87%, VSS 0.77% (at most 2.5), worst at clkbuf_1_0__f_clk"
flowc-04,2026-12-20,f26e255,ha_slice,signoff,,,,,,,,"lvs passes"
layout-31,2026-12-20,32b4a99,ha_slice,signoff,,,,,,,,"power 63.5 mW on test=workload; ir over the M6 pins: VDD 1.85%, VSS 1.90% (at most 0.5) at the line-buffer macros, cells outside the macros 0.33% and 0.32%"
layout-36,2026-12-20,474b9c6,ha_slice,final,3.2,0.0,8.8,0,0,5446.1,33845,"test_mode taken off the slice; port nets named after their ports in the ECO (f26e255)"
layout-36,2026-12-20,474b9c6,home_agent,grt,,,,1,,,,"stopped: one track of overflow on M6 beside slice 5's west pins (119% in the tightest gcell)"
layout-37,2026-12-20,e1102a4,home_agent,grt,-115.6,-3050.2,-109.8,0,,5556.9,37021,"around the slice of layout-36; slack-weighted global route left one track short twice more, routed by congestion alone with none"
layout-37,2026-12-20,e1102a4,home_agent,route,48.6,0.0,7.8,0,0,5556.9,37021,"placement estimate"
layout-37,2026-12-20,e1102a4,home_agent,final,2.6,0.0,2.2,0,0,6525.9,47563,"1,082 port buffers and hold repair in the ECO; scan_en tree; whole sign-off in run signoff-top-37"
layout-38,2026-12-20,bfcd0e6,ha_slice,grt,-133.4,,,0,,,,"stopped: worst setup -133.4 ps on global routes (limit -111); west-edge inputs carry up to seven hold buffers with +67.5 ps of hold slack left"
flowc-03,2026-12-20,d10d9af,home_agent,signoff,,,,,,,,"power 517.6 mW with each slice at its 63.5 mW (layout-31); ir at the pad feed points: VDD 11.27%, VSS 10.96% (at most 2.5) at the slices' centres, where each slice's current enters at one point; top cells in the channels 6.20% and 5.81%"
slicefix-01,2026-12-20,4e6b9cc,ha_slice,place,85.1,0.0,-10.0,0,,4762.1,26756,"netlist with the tracker fast-path term of 2359bd9; placement and tree as in slicefix-02"
slicefix-01,2026-12-20,4e6b9cc,ha_slice,cts,36.0,0.0,8.7,0,,5189.9,31216,"3,912 hold buffers, five on each request data input; SRAMs 28.9 ps ahead"
slicefix-01,2026-12-20,4e6b9cc,ha_slice,grt,-150.1,-6462.0,7.9,0,,5415.5,33678,"stopped: repaired routes -133.4 ps against the -111 ps limit after 2,084 hold buffers on global routes; figures timed again on the stopped database"
slicefix-02,2026-12-20,fddf135,ha_slice,grt,-23.7,-46.9,2.5,0,,5237.9,31751,"hold repaired only below the margin: 187 hold buffers, repaired routes -53.8 ps; 32% of the die over what detailed routing fills, 136% near (69.5, 46.7) um"
slicefix-02,2026-12-20,fddf135,ha_slice,route,60.0,0.0,2.5,0,0,5237.9,31751,"placement estimate; first call left 23 violations after 26 min, the second closed them in 6 min"
slicefix-02,2026-12-20,fddf135,ha_slice,eco,18.7,0.0,-2.3,0,5,5285.9,32254,"stopped: 467 hold buffers at a 2 ps margin that every end met, 5 shorts left above the filter macros; placement estimate"
slicefix-03,2026-12-20,0b0a2c1,ha_slice,eco,20.2,0.0,-2.3,0,0,5243.2,31787,"ECO and final on slicefix-02's routes with the hold margin at -0.1 ps: no hold buffer, 36 port buffers; placement estimate"
slicefix-03,2026-12-20,0b0a2c1,ha_slice,final,20.6,0.0,2.4,0,0,5243.2,31787,"extracted, both modes and corners; register skew 36.0 ps at SS; 13 pins over the 320 ps slew limit on nets detoured about three times their span"
slicefix-03,2026-12-20,0b0a2c1,ha_slice,signoff,16.0,,3.0,,,,,"timing groups: slack, corners, clocks, sdc, constrained and exceptions pass; electrical fails on 19 pins over 320 ps slew at SS (worst 459 ps), parasitics on a pending row with no finding left"
slicefix-04,2026-12-20,9b9886c,ha_slice,place,47.4,0.0,-10.7,0,,4795.4,27167,"main with the 200 ps output slew limit, synthesized again; whole flow 7 min on 8 threads"
slicefix-04,2026-12-20,9b9886c,ha_slice,cts,34.7,0.0,6.9,0,,5237.6,31831,"4,279 hold buffers; SRAMs 31.9 ps ahead"
slicefix-04,2026-12-20,9b9886c,ha_slice,grt,-3.4,-6.0,-4.4,0,,5295.4,32312,"314 hold buffers on global routes, repaired routes 0.0 ps; 32% of the die over what detailed routing fills, 146% at most"
slicefix-04,2026-12-20,9b9886c,ha_slice,route,50.3,0.0,0.0,0,0,5295.4,32312,"placement estimate; closed in the first call"
slicefix-04,2026-12-20,9b9886c,ha_slice,eco,8.2,0.0,-2.0,0,0,5298.3,32332,"no hold buffer, 20 port buffers; placement estimate"
slicefix-04,2026-12-20,9b9886c,ha_slice,final,17.6,0.0,1.5,0,0,5298.3,32332,"extracted, both modes and corners; 2 pins over the 320 ps slew limit, worst 356 ps"
signoff-top-37,2026-12-20,e1102a4,home_agent,signoff,-4.5,,7.5,,0,6527.0,47589,"first whole top sign-off: 21 pass; structure, crossings, equiv, rtl (entries missing), slack, electrical, ir 11.2%, levels, record fail; record signoff_top_37"
slicefix-04,2026-12-20,9b9886c,ha_slice,signoff,12.4,,1.7,,,,,"timing groups: slack, corners, clocks, sdc, constrained and exceptions pass; electrical fails on 2 pins over 320 ps slew at SS (worst 344 ps), parasitics on a pending row with no finding left"
layout-39,2026-12-20,9b9886c,ha_slice,grt,-3.4,-6.0,-4.4,0,,5295.4,32312,"RTL freeze netlist; hold repair on global routes only at ends that miss; 0.0 ps after repair"
layout-39,2026-12-20,9b9886c,ha_slice,final,17.6,0.0,1.5,0,0,5298.3,32332,"20 port buffers; whole sign-off in run signoff-slice-39"
layout-39,2026-12-20,9b9886c,home_agent,cts,94.1,0.0,6.9,0,,5303.1,34353,"around the slice of layout-39; register mean 414.8 ps at SS against 502.6 in layout-37"
layout-39,2026-12-20,9b9886c,home_agent,grt,-3.1,-5.7,-13.3,0,,5303.1,34353,"routed by congestion alone with no overflow"
layout-39,2026-12-20,9b9886c,home_agent,final,-61.5,-201.1,-3.5,0,0,5759.2,39870,"ECO estimate +6.3/+5.6 ps, extracted -61.5/-3.5 ps: slice 2 rsp_two to u_merge.reserved[1] through 389 ps of buffers; open"
irfix-01,2026-12-20,26acd9b,ha_slice,final,-21.8,-23.0,9.0,0,0,5465.4,34169,"trial grid, not landed: line-buffer macros with their own M5 straps at 1.152 um, M6 supply pins in 10.8 um pieces; netlist of 06:35 without the port-input hold change, worst setup on slice_id[1] through seven hold buffers"
irfix-01,2026-12-20,26acd9b,ha_slice,signoff,,,,,,,,"power 63.39 mW; ir over 209 pin pieces a rail: VDD 0.41%, VSS 0.40% (at most 0.5) at the line-buffer macros; routing and lvs pass; drc not finished in time"
irfix-02,2026-12-20,26acd9b,home_agent,final,-5.3,-8.7,8.9,0,0,6246.1,43580,"trial grid around irfix-01, not landed: M7 pairs centred on the slices' pin pieces, M8 and M9 2 um wide at 6 um, each pad feeding every strap under it (1,683 points a rail)"
irfix-02,2026-12-20,26acd9b,home_agent,signoff,,,,,,,,"power 518.2 mW with each slice at 63.5 mW; ir at the pad feed points: VDD 0.44% at clkbuf_0_clk, VSS 0.43% (at most 2.5); lvs passes; routing and drc not finished in time"
signoff-slice-39,2026-12-20,9b9886c,ha_slice,signoff,12.4,,1.7,,0,5298.3,32332,"whole slice sign-off of the frozen RTL: 25 pass; electrical (2 nets, 0.344 ns) fails, ir 1.90% and record open; record signoff_slice_39"
checks-39,2026-12-20,9b9886c,both,checks,-57.9,,-6.4,,,,,"make checks on layout-39: scan, reset, entries, cells pass; flat timing and clock shares fail; block insertion 463 ps and skew 94 ps at SS"
signoff-top-39,2026-12-20,9b9886c,home_agent,signoff,-37.5,,-3.5,,,5759.2,39870,"whole top sign-off around the frozen slice, DRC unfinished at the stop: 29 pass; slack (-37.5 ps setup at SS, -3.5 ps hold at FF) and ir 11.3% open; record signoff_top_39"
clock-split-01,2026-12-20,27f958c,both,checks,,,,,,,,"clock check by level on the layouts of layout-39: block 462.5/93.6 ps at SS and 280.7/62.7 at FF; trunk 212.1/20.6, slice 248.7/71.3 over all copies, top registers 1.7 ps outside the slices' span; passes the split; record clock_split"
slice-elec-01,2026-12-20,782a224,ha_slice,grt,-20.1,-57.4,3.3,0,,5327.9,32430,"tree stage: slew repair at a 60% margin after setup repair, then setup repair again (274 buffers out, 8,830 cells resized); detailed route left one V5 cut-spacing violation over filter macro 2; record layout_slice_electrical"
slice-elec-02,2026-12-20,782a224,ha_slice,place,,,,,,,,"rows above the filter macros held to 50% density: detailed placement 3,500 sites short"
slice-elec-03,2026-12-20,782a224,ha_slice,grt,5.5,0.0,-0.9,0,,5309.8,32651,"tree stage: slew repair at a 60% margin after setup repair (795 pins over, 655 cells resized, 343 buffers); -43.8 ps on the repaired global routes"
slice-elec-03,2026-12-20,782a224,ha_slice,final,23.7,0.0,6.5,0,0,5311.1,32660,"9 port buffers; worst slew at SS 279.3 ps in the flow's extraction, none over 320"
slice-elec-03,2026-12-20,782a224,ha_slice,signoff,24.9,,6.3,,0,5311.1,32660,"electrical and slack: no pin over the slew limit, worst 261.2 ps at SS; placement, routing, clocks, drc (36 of 126 windows) and lvs pass; record layout_slice_electrical"
clock-split-02,2026-12-20,782a224,both,checks,,,,,,,,"slice of slice-elec-03 under the top of layout-39: block 463.0/95.6 ps at SS; trunk 214.5/20.7, slice 248.5/74.9, top registers 0.0; fails a 72 ps slice share, passes 76"
handoff-01,2026-12-20,27f958c,both,handoff,-61.5,,-3.6,,,,,"hand-off set of layout-39: constraints per mode on reference registers, every level and mode equal to the routed database in the router's timer; slice views within 4.6 ps of flat timing in the functional mode, up to 3.5 ps optimistic on hold out of a slice; record handoff_views"
irgrid-01,2026-12-20,27f958c,ha_slice,final,34.0,0.0,6.7,0,0,5256.4,31664,"the grid of commits 691aed8 to b095641 in the flow on 27f958c: line-buffer macros' own M5 straps, M6 supply pins in 209 pieces a rail; record layout_ir_drop"
irgrid-01,2026-12-20,27f958c,ha_slice,signoff,,,,,0,,,"ir VDD 0.448%, VSS 0.436% (at most 0.5); grid, power (63.27 mW), routing and lvs pass; drc passes on 36 of 126 windows"
irgrid-02,2026-12-20,27f958c,home_agent,final,-59.3,-439.2,6.0,0,0,5784.1,39553,"top around irgrid-01 with the grid in the flow: M7 pairs centred on the slices' pin pieces, M8 and M9 2 um at 6 um; slack stays open"
irgrid-02,2026-12-20,27f958c,home_agent,signoff,,,,,0,,,"ir VDD 0.427%, VSS 0.416% (at most 2.5) at 1,683 feed points a rail; grid, power (518.0 mW), routing and lvs pass; drc passes on 308 of 1540 windows"
topcol-01,2026-12-20,27f958c,home_agent,final,-50.4,-189.0,2.3,0,0,5932.3,40865,"column repeaters (BUFx6f every 100 um) not held, not landed: repair shrank them to x2; merge paths +6.8 ps, recall message into u_recall.cl_rcl_addr[40] -50.4 ps through eight x2; record layout_top_columns"
topcol-02,2026-12-20,27f958c,home_agent,grt,27.6,0.0,-35.1,0,,5415.2,33629,"repeaters held, straight chains, not landed; ECO route stalled at 6,000 to 9,000 violations beside slice 5 and was stopped"
topcol-03,2026-12-20,44d8c6d,home_agent,grt,-73.3,-3286.0,-19.9,0,,5606.8,36279,"RTL of 8b6e934, flag registers beside the slice pins, not landed: column_avail[0] to reserved[1] -73.3 ps, wire and arbitration in one cycle; stopped"
topcol-04,2026-12-20,44d8c6d,home_agent,grt,-175.5,-13543.4,-52.5,0,,5569.3,35639,"flag registers beside the arbiter, straight chains, not landed; flag paths met; ECO route failed with 9,081 violations beside slice 5"
topcol-05,2026-12-20,ee18ff3,home_agent,grt,-38.5,-239.0,-40.9,0,,5628.8,36502,"repeater lanes 4 um apart across the column; 2.7% of the die over 100% on global routes against 4.9% in topcol-04"
topcol-05,2026-12-20,ee18ff3,home_agent,final,8.3,0.0,8.5,0,0,6076.3,41023,"around the slice of layout-39; ECO route from 2,553 violations to none; worst column path +32.6 ps; record layout_top_columns"
topcol-05,2026-12-20,ee18ff3,both,checks,,,,,,,,"make check-clock-latency fails: block 493.9/110.3 ps at SS, top registers 19.2 ps past the slices' span at SS and 8.8 ps at FF"
topcol-05,2026-12-20,ee18ff3,home_agent,signoff,12.4,,8.2,,,6076.3,41023,"signoff --only slack,electrical on the topcol-05 layout: every slack item and electrical pass, setup +12.4 ps at SS, hold +8.2 ps at FF; record layout_top_columns"
topcol-05,2026-12-20,ee18ff3,both,checks,-41.1,,-4.1,,,,,"make check-flat-timing fails: setup -41.1 ps at SS in func at cl_rcl_entry[1], 25 top ends; hold -4.1 ps at FF inside slice 4"
timing-01,2026-12-20,065b75f,ha_slice,final,12.7,0.0,1.6,,0,5298.3,32332,"ECO and final stages with the new timing on the routes of layout-39: extraction and final timing in OpenROAD as at sign-off; record timing_correlation"
signoff-timing-01,2026-12-20,065b75f,ha_slice,signoff,13.1,,1.6,,,5298.3,32332,"signoff --only slack on timing-01: within 0.5 ps of the flow on every path compared"
timing-02,2026-12-20,065b75f,home_agent,final,-29.0,-91.9,-3.3,,0,5771.9,39916,"ECO and final stages with the new timing on the routes of layout-39: the ECO left +1.6/-7.6 ps by its own view, its route took the request bus into slice 7 to -29.0 ps"
signoff-timing-02,2026-12-20,065b75f,home_agent,signoff,-29.0,,-3.4,,,5771.9,39916,"signoff --only slack on timing-02: the same worst paths as the flow, within 0.1 ps"
hold-budget-01,2026-12-20,a094fab,both,checks,-57.9,,-3.1,,,,,"flat timing of layout-39 counted from the top's own registers: hold -3.1 ps in slice 4 on mf_rsp_id[22] (-6.4 before); slice inputs at FF: core >= 39.6 ps after their slice's mean, fabric >= -2.6, scan >= 0.6"
hold-budget-02,2026-12-20,1822934,ha_slice,final,24.9,0.0,5.4,,0,5282.3,32395,"slice with hold budgets of 25 and -9 ps, main at 8aeb606: 855 port-input hold buffers (968 in layout-39), 229 on inputs from top registers (512)"
signoff-hold-budget-02,2026-12-20,1822934,ha_slice,signoff,26.3,,5.9,,,5282.3,32395,"signoff --only slack, then sdc,constrained,exceptions: all pass with the new port minimums"
hold-budget-03,2026-12-20,1822934,home_agent,final,15.6,0.0,8.4,,0,5968.9,41141,"top of main at 8aeb606 around hold-budget-02: 37 hold buffers on fabric inputs into slices (1,221 in layout-39)"
hold-budget-04,2026-12-20,798fecb,both,checks,-13.5,,5.8,,,,,"flat timing of hold-budget-02/03: hold passes in both modes (+5.8 ps at FF), setup -13.5 ps at scan_out[14]; inputs at FF: core >= 31.6, fabric >= 1.3, scan >= 21.1 ps"
signoff-hold-budget-03,2026-12-20,1822934,home_agent,signoff,14.6,,8.4,,,5968.9,41141,"signoff --only slack on hold-budget-03: every slack item passes (+14.6 ps at scan_in[10] into slice 4, flow +15.6; hold +8.4 ps, flow +8.4); only the then pending slack row failed, as having nothing under it"
topcol-06,2026-12-20,1881997,home_agent,final,-17.0,-65.4,-0.6,0,0,6090.0,42045,"main's flow around main's new slice: cluster port cl_fill_addr[30] into the fill queue -17.0 ps; record layout_top_columns"
topcol-06,2026-12-20,1881997,home_agent,signoff,-22.7,,-1.6,,,6090.0,42045,"signoff --only slack,electrical: setup -22.7 ps on 4 cluster port ends, hold -1.6 ps on mf_rsp_id[37] into slice 7, slew 0.377 ns at a clock gate's SE; clock check fails at 101.7 ps block skew"
topcol-07,2026-12-20,1881997,home_agent,final,-72.5,-89.4,7.2,0,0,6188.0,42082,"trial, not landed: port nets repeated too; the cluster acknowledgment port into its clock gate -86.4 ps at the tree"
handoff-02,2026-12-20,0af25fa,both,handoff,-91.2,,2.1,,,,,"both levels laid out again with the grid of irgrid-01/02 and the slice slew repair: every level and mode equal to the routed database; views within 3.8 ps of flat timing in the functional mode; the new top misses the clock split (block skew 124.9 ps at SS, trunk 244.1/29.8 ps); record handoff_views"
irgrid-03,2026-12-20,0af25fa,ha_slice,final,23.9,0.0,3.8,0,0,5286.3,31995,"slice of main, grid as irgrid-01, 4 threads; record layout_ir_drop"
irgrid-03,2026-12-20,0af25fa,ha_slice,signoff,,,,,,,,"ir VDD 0.744%, VSS 0.762% (at most 0.5) fed at the top's M6-M7 vias, 209 points a rail; power 63.25 mW"
flat-01,2026-12-20,dd92b15,both,checks,12.0,,5.9,,,,,"flat timing in OpenSTA on the databases of hold-budget-04: passes at SS and FF in both modes; scan_out[14] +23.1 ps as at sign-off, where the router's timer read -13.5; reference registers equal sign-off's; record flat_timing"
flat-02,2026-12-20,dd92b15,both,checks,-66.3,,2.1,,,,,"make check-flat-timing on the layouts of handoff-02: setup -66.3 ps at SS in func on 21 ends (cluster inputs, acknowledgment queue, cl_rcl_addr[49] -55.2, request bus into slice 7 -39.1); the router's timer read -90.5 at cl_rcl_addr[49]; hold +2.1 ps at FF; record flat_timing"
eco-slew-01,2026-12-20,5d767b9,ha_slice,eco,,,,,0,,,"trial ECO script on the routes of b500e1b, slew rounds with repair alone: 3, 1 and 1 misses in the router's extraction; repair put a BUFx12 between filter macros 2 and 3, routed 264.8 um to load_slew11378; record layout_slice_eco_slew"
eco-slew-02,2026-12-20,5d767b9,ha_slice,eco,,,,,0,,,"trial ECO script on the same routes with the detour buffer: 63 port buffers, one detour buffer at (59.0, 44.0) um above the filter macros, no miss on the first ECO route"
eco-slew-03,2026-12-20,2421308,ha_slice,eco,34.6,,2.5,,0,5271.0,31958,"from the floorplan on 4 threads, routes before the ECO the same file as those of b500e1b; 63 port buffers, 1 detour buffer, no slew round needed; placement estimate"
eco-slew-03,2026-12-20,2421308,ha_slice,final,34.8,0.0,2.2,,0,5271.0,31958,"extracted, both modes and corners; no slew or capacitance miss in the flow's report"
eco-slew-03,2026-12-20,2421308,ha_slice,signoff,34.1,,2.2,,,,,"signoff --only electrical,slack,routing,lvs: all pass, electrical 13 of 13, worst slew 277.9 ps at SS (was 433.1 ps and 51 bare ports at b500e1b)"
eco-slew-04,2026-12-20,6747623,home_agent,eco,,,,,0,,,"ECO stage alone on the top's routes of b500e1b: 1,047 port buffers as before, no detour buffer, no slew or load miss on the ECO routes in the router's extraction; DEF the same file as b500e1b's"
topfix-01,2026-12-20,a1b97a4,home_agent,final,14.7,0.0,-43.5,0,0,6154.2,41550,"main's flow with the stray registers of three clock gate groups moved back to their groups; slices 4 to 7 clocked about 60 ps late after routing; record layout_top_closure"
topfix-01,2026-12-20,a1b97a4,home_agent,signoff,16.1,,-43.2,,,6154.2,41550,"signoff --only slack,electrical: setup and electrical pass at every corner (+16.1 ps at SS, scan_in[14] into slice 4); hold -43.2 ps at FF on mf_rsp_id[37] into slice 7, 71 ends"
topfix-01,2026-12-20,a1b97a4,both,checks,,,,,,,,"make check-clock-latency fails: block 557.3/129.6 ps at SS, top trunk 319.3/72.4 ps; top registers inside the slices' span"
topfix-02,2026-12-20,57e9e8e,home_agent,final,-2.1,-2.1,-44.2,0,0,6159.8,41656,"clock nets of few loads held near their span on global routes: trunk net to slices 4 to 7 from 333 to 229 um; slices 4, 6 and 7 still 45 to 60 ps late"
topfix-02,2026-12-20,57e9e8e,both,checks,,,,,,,,"make check-clock-latency fails: block 550/126.4 ps at SS, top trunk 311.1/67.9 ps"
topfix-03,2026-12-20,332be9d,home_agent,final,6.8,0.0,-13.4,0,0,6068.3,40334,"tree buffers at most 60 um apart: slice pins within 21 ps after routing; hold -13.4 ps at FF on mf_rsp_id[37] into slice 7"
topfix-03,2026-12-20,332be9d,home_agent,signoff,6.1,,-13.1,,,6068.3,40334,"signoff --only slack,electrical,clocks: setup passes at every corner (+6.1 ps at SS, cl_rcl_addr[88]), electrical and clocks pass (top register skew 25.1 ps); hold -13.1 ps at FF on mf_rsp_id[37] into slice 7, 42 fabric input ends"
topfix-03,2026-12-20,332be9d,both,checks,,,,,,,,"make check-clock-latency fails only on the top trunk: 244.3/24.2 ps at SS against 230/22; block 481.2/80.5 ps at SS, 49.1 ps at FF; top registers inside the slices' span"
topfix-04,2026-12-20,332be9d,home_agent,route,,,,0,,,,"trial, not landed: tree buffers at most 80 um apart; slice pins spread over 37 ps on detailed routes against 21 ps at 60 um; stopped before the ECO"
irgrid-04,2026-12-20,0af25fa,ha_slice,final,23.9,0.0,3.8,0,0,5286.3,31995,"trial, not landed: M6 supply pins in 5.4 um pieces, 418 a rail; record layout_ir_drop"
irgrid-04,2026-12-20,0af25fa,ha_slice,signoff,,,,,0,,,"ir VDD 0.585%, VSS 0.545% (at most 0.5) fed at the 418 vias a rail of a 5.4 um top pitch; 0.496% and 0.480% fed every 2.7 um as a trial; grid, power (63.25 mW), routing and lvs pass; drc passes on 36 of 126 windows"
irgrid-05,2026-12-20,0af25fa,home_agent,final,-59.2,-240.0,-1.5,0,0,5988.4,42769,"trial, not landed: top around irgrid-04 with the slices' own M7 pairs at 5.4 um over them"
irgrid-05,2026-12-20,0af25fa,home_agent,signoff,,,,,0,,,"ir VDD 0.42%, VSS 0.40% (at most 2.5); grid, power (518.2 mW), routing and lvs pass; drc passes on 308 of 1540 windows"
irgrid-06,2026-12-20,4b3bff4,ha_slice,eco,15.1,0.0,-4.6,0,1,5292.8,32228,"trial, not landed: 2.7 um pieces and 0.216 um line-buffer M5 straps; the ECO route leaves one M4 short at (66.41, 58.70); slack and area at global route"
irgrid-07,2026-12-20,4b3bff4,ha_slice,eco,15.1,0.0,-4.6,0,1,5292.8,32228,"trial, not landed: as irgrid-06 with 5.4 um pieces; the same M4 short"
irgrid-08,2026-12-20,4b3bff4,ha_slice,final,31.2,0.0,2.4,0,0,5263.4,31907,"trial, not landed: 2.7 um pieces with 0.12 um line-buffer straps"
irgrid-08,2026-12-20,4b3bff4,ha_slice,signoff,,,,,,,,"ir VDD 0.493%, VSS 0.484% (at most 0.5) fed at the 847 vias a rail of a 2.7 um top pitch; power 63.24 mW; no other group run"
topfix-05,2026-12-20,7b12c1c,home_agent,final,46.2,0.0,8.5,0,0,6068.5,40649,"bare ports buffered at the tree stage ahead of its repairs, with main's ECO of the time; the same tree as topfix-03; record layout_top_closure"
topfix-05,2026-12-20,7b12c1c,home_agent,signoff,45.6,,8.5,,,6068.5,40649,"signoff --only slack,electrical: every slack and electrical item passes (+45.6 ps setup, +8.5 ps hold); only the pending slack row fails, as having nothing under it"
topfix-05,2026-12-20,7b12c1c,both,checks,,,,,,,,"make check-clock-latency fails: block 510.4/111.8 ps at SS, top trunk 272.7/54.4 ps, slices 6 and 7 about 30 to 50 ps late after this routing"
signoff-make-01,2026-12-20,b500e1b,ha_slice,signoff,29.3,,2.4,,0,5274.8,32175,"make signoff from a clean checkout: whole slice run 25 pass; electrical (one pin 0.433 ns, 51 ports unbuffered) and record fail; record signoff_make_01"
signoff-top-make-01,2026-12-20,b500e1b,home_agent,signoff,4.1,,4.6,,0,6096.0,41242,"whole top run alone on the layouts of signoff-make-01 after the first ran out of memory: 25 pass; slack, electrical and record fail only on stale pending rows, levels open on the slice; record signoff_make_01"
signoff-make-01,2026-12-20,b500e1b,both,checks,,,,,,,,"make checks: scan, reset, entries, cells pass; flat timing -43.6 ps in the router's timer and the top trunk's skew share (23.7 ps against 22) fail; block 439/87 ps at SS; floorplan passed by hand"
flat-03,2026-12-20,eed935e,both,checks,4.1,,2.4,,,,,"make check-flat-timing of main in OpenSTA on the layouts of signoff-make-01: passes, +4.1 ps setup at SS, +2.4 ps hold at FF"
handoff-03,2026-12-20,0617ebe,both,handoff,-12.7,,24.3,,,,,"make handoff from a clean checkout, 35 min: 22 files, every view and level read back; top func setup -12.70 ps in the router's timer and +36.75 ps in OpenSTA at SS; no sign-off on these layouts"
irgrid-09,2026-12-20,8966daf,ha_slice,final,34.8,0.0,2.2,0,0,5271.0,31958,"trial, not landed: M6 supply pins in 2.7 um pieces, 836 a rail, on the flow of main, 4 threads; routes as main's build; record layout_ir_drop"
irgrid-09,2026-12-20,8966daf,ha_slice,signoff,34.1,,2.2,,,,,"ir VDD 0.493%, VSS 0.485% (at most 0.5) fed at the 847 vias a rail of a 2.7 um top pitch; grid, power (63.28 mW), routing, lvs, slack and electrical pass"
irgrid-10,2026-12-20,8966daf,home_agent,final,13.4,0.0,5.3,0,0,6118.2,42294,"trial, not landed: top around irgrid-09 with the slices' own M7 pairs at 2.7 um; the grid moves the placement from the stitch stage on (39,471 cells on main's build)"
irgrid-10,2026-12-20,8966daf,home_agent,signoff,13.2,,7.3,,,,,"ir VDD 0.384%, VSS 0.337% (at most 2.5); grid, routing, lvs, slack and electrical pass, but setup falls from +45.6 ps (topfix-05) to +13.2 ps, so the grid stays out of the flow"
topslack-01,2026-12-20,0617ebe,home_agent,signoff,38.4,,4.4,,,,,"signoff --only slack on the top of main's build of 0617ebe, the build that irgrid-09 and irgrid-10 started from: passes; the reference for irgrid-10's slack"
trunk-01,2026-12-20,8966daf,home_agent,route,,,,0,0,,,"trial, not landed: trunk to the slice pins built by hand on four levels with a buffer beside each pin; routed slice pins 246.6 to 269.6 ps at SS; the ECO route stayed at 20 to 60 violations beside slice 5 and was stopped; record layout_top_closure"
trunk-02,2026-12-20,8966daf,home_agent,route,,,,0,0,,,"trial, not landed: one trunk buffer for each pair of slice pins; routed 210.2 to 229.6 ps at SS with 72 to 81 ps of slew at the pins; the ECO's clock slew repair stopped on the trunk"
trunk-03,2026-12-20,76d8497,home_agent,final,67.0,0.0,7.3,0,0,5910.5,39501,"trunk to the slice pins built by hand at the tree stage, two buffers at each pair's midpoint, one root buffer on the clk port's net; northern half about 12 ps late; figures from OpenSTA on the extracted DEF; record layout_top_closure"
trunk-03,2026-12-20,76d8497,home_agent,signoff,,,,,,5910.5,39501,"signoff --only slack,electrical,clocks: slack 36 of 36 and electrical 13 of 13 pass; clocks stopped unfinished after 19 min to free the machine for trunk-05"
trunk-03,2026-12-20,76d8497,both,checks,,,,,,,,"make check-clock-latency fails only on shares: block 479.3/84.5 ps at SS and 62.0 ps skew at FF pass; top trunk 231.0/19.2 ps at SS (1.0 ps over its latency share); top registers 8.1 ps outside the slices' span at FF"
trunk-04,2026-12-20,76d8497,home_agent,route,,,,0,0,,,"trunk-03's global routes detailed-routed again with seed 2: every slice pin within 0.6 ps of trunk-03's detailed routes"
trunk-05,2026-12-20,abc6e96,home_agent,final,27.9,0.0,9.2,0,0,5923.0,39441,"trunk-03 with a root buffer for each half of the trunk; figures from OpenSTA on the extracted DEF; record layout_top_closure"
trunk-05,2026-12-20,abc6e96,home_agent,signoff,27.9,,9.2,,,5923.0,39441,"signoff --only slack,electrical,clocks: slack 36 of 36, electrical 13 of 13 and clocks 16 of 16 pass; +27.9 ps setup at SS, +9.2 ps hold at FF"
trunk-05,2026-12-20,abc6e96,both,checks,,,,,,,,"make check-clock-latency fails only on the top registers, 10.1 ps before the slices' span at FF: block 462.7/74.6 ps at SS and 55.4 ps skew at FF; top trunk 214.4/9.4 ps at SS, 6.2 ps skew at FF"
trunk-06,2026-12-20,abc6e96,home_agent,route,,,,0,0,,,"trunk-05's global routes detailed-routed again with seed 2: every slice pin within 1.6 ps of trunk-05's detailed routes"
final-03,2026-12-20,662603f,home_agent,final,-23.1,-23.1,8.0,0,0,5772.6,37944,"clean checkout with 12 threads, 2.7 um grid and hand-built trunk; sign-off -21.8 ps on scan_in[10] into u_slice4 (slack only); make signoff stopped on --record with --release; clock check passes; record layout_top_closure"
eco-route-01,2026-12-20,c3071ae,home_agent,final,18.8,0.0,4.4,0,0,,38095,"final-03 from its routed database with setup repaired in the rounds after the ECO route; sign-off slack 36 of 36 and electrical 13 of 13 pass, +18.8/+4.4 ps; record layout_top_closure"
signoff-make-02,2026-12-20,c3071ae,ha_slice,signoff,34.1,,2.2,,0,5282.4,32226,"make signoff from a clean checkout: SIGNOFF PASS, 27 passed; IR 0.493%; record signoff_make_02"
signoff-make-02,2026-12-20,c3071ae,home_agent,signoff,18.8,,4.4,,0,5783.2,38111,"make signoff from a clean checkout: SIGNOFF PASS, 29 passed, levels and goals included; IR 0.360%; record signoff_make_02"
signoff-make-02,2026-12-20,c3071ae,both,checks,18.8,,2.2,,,,,"make checks 8 of 8: flat timing +18.8/+2.2 ps; clock 464/87 ps at SS, 57 ps at FF, shares met (trunk 21.5 of 22 ps); cells, floorplan, scan, reset, entries pass"
release-1.0,2026-12-20,c3071ae,ha_slice,signoff,34.1,,2.2,,0,5282.4,32226,"signoff --release on the layouts and record of signoff-make-02: SIGNOFF PASS, 28 passed, record 17 of 17; record signoff_make_02"
release-1.0,2026-12-20,c3071ae,home_agent,signoff,18.8,,4.4,,0,5783.2,38111,"signoff --release on the layouts and record of signoff-make-02 after the slice's release: SIGNOFF PASS; record signoff_make_02"
eco-hold-01,2026-12-21,c76f141,home_agent,eco,7.7,,10.1,,0,,,"ECO rounds repair hold after setup, 5 ps margin, every narrow end padded: 619 hold buffers for one end at 4.4 ps; record layout_eco_route_hold"
eco-hold-02,2026-12-21,c76f141,home_agent,final,18.8,0.0,8.0,,0,5785.7,38125,"ECO rounds repair hold after setup, only ends under the 5 ps margin: 1 hold buffer, final hold 4.4 to 8.0 ps; record layout_eco_route_hold"
portbuf-01,2026-12-21,13005ef,ha_slice,final,47.8,0.0,2.7,0,0,5342.0,32055,"port buffers fixed beside their pins at stitching: 1,040 buffers 2.7 um median and 4.6 um at most from their pins, none added by the ECO; signal input loads 1.26 to 2.11 fF in the SS view; sign-off slack passes at +45.2/+2.8 ps, electrical fails on 12 pins of one scan enable branch (334.3 ps); record layout_slice_port_buffers"
taps-01,2026-12-21,86e6391,home_agent,place,91.9,0.0,-6.7,0,,4958.9,27113,"slice taps on the column chains, around the slice views of signoff-make-02: 2,252 taps, repair buffers 6,397 against 9,457 (request bus into the slices 2,165 against 4,411); record layout_top_slice_taps"
taps-01,2026-12-21,86e6391,home_agent,final,71.8,0.0,7.7,0,0,6050.8,40343,"repair buffers 8,901 against 10,724, hold buffers 7,405 against 5,617; sign-off slack and electrical pass at +71.9/+7.7 ps; ECO rounds before be6f9b6; record layout_top_slice_taps"
tree-00,2026-12-21,c76f141,ha_slice,final,34.8,0.0,2.2,,0,5271.0,31958,"release 1.0 slice of signoff-make-02 filed by clock gate (scripts/clock_branches.tcl): 82 gates, 1,824 free registers; register skew 19.0/19.4 ps at the tree, 39.6/31.9 ps routed (SS/FF); record slice_clock_balance"
tree-01,2026-12-21,c76f141,ha_slice,final,34.8,0.0,2.2,,0,5271.0,31958,"unchanged flow from the release placement at 4 threads: same tree and final figures as the release; slice skew with SRAMs 63.4 ps SS routed; record slice_clock_balance"
tree-02,2026-12-21,c76f141,ha_slice,final,-11.9,-29.0,-0.2,,0,5391.3,33090,"tree skew limit 10 ps: register skew 8.1 ps at the tree, 45.1/41.9 ps routed, latest 312.7 ps; rejected; record slice_clock_balance"
tree-03,2026-12-21,c76f141,ha_slice,route,,,,,1,,,"clock gates copied next to their registers (285 gates): register skew 22.9 ps at the tree; detailed route left 1 violation; record slice_clock_balance"
tree-04,2026-12-21,c76f141,ha_slice,final,4.6,0.0,6.1,,0,5428.3,32618,"gate copies and 10 ps tree skew limit: register skew 14.0/15.4 ps at the tree, 32.6/25.2 ps routed, 64.4 ps with SRAMs at SS, latest 291.8 ps (+28 ps); not taken; record slice_clock_balance"
tree-05,2026-12-21,c76f141,ha_slice,final,5.7,0.0,1.3,,0,5324.4,32509,"clock slew aim 35 ps: register skew 20.8 ps at the tree, 49.0/36.6 ps routed; rejected; record slice_clock_balance"
tree-06,2026-12-21,c76f141,ha_slice,final,34.0,0.0,1.8,,0,5271.0,31958,"short clock nets held to 1.25 times their span in global route: register skew 40.1/32.2 ps routed; no gain; record slice_clock_balance"
eco-slew-01,2026-12-21,24d5056,ha_slice,final,47.8,0.0,2.7,,0,,,"ECO slew and load repair with the test controls free, on portbuf-01's routed slice: one buffer on the scan enable branch, no slew miss left (12 at 334 ps before); record layout_eco_constant_slew"
taps-02,2026-12-21,86e6391,home_agent,final,47.5,0.0,6.9,0,0,6039.3,40928,"slice taps around the views of portbuf-01, with the ECO rounds of be6f9b6: 2,299 taps, 9,260 repair buffers, one port buffer from the ECO; 6_cts +67.9/+9.0 ps; sign-off slack and electrical pass at +46.9/+6.9 ps; record layout_top_slice_taps"
tree-07,2026-12-21,c76f141,ha_slice,final,6.6,0.0,4.3,,0,5355.2,32954,"tree built with M5 wire values as the signal wire values: register skew 24.8 ps at the tree, 40.4/25.2 ps routed, 69.1 ps with SRAMs at SS; rejected; record slice_clock_balance"
eco-hold-03,2026-12-21,3024e50,home_agent,final,19.8,0.0,1.8,,0,,37449,"first ECO hold repair on missed ends only: 13 hold buffers for 807, hold +1.8 ps at final on mf_rsp_data[898] into slice 7; not taken; record layout_eco_route_hold"
eco-hold-04,2026-12-21,3024e50,home_agent,final,19.1,0.0,2.0,,0,,37468,"as eco-hold-03 with an 8 ps margin in the rounds: hold +2.0 ps at final on the same path; not taken; record layout_eco_route_hold"
chain-00,2026-12-21,c76f141,ha_slice,cts,-15.8,-17.3,8.6,0,,5233.5,31652,"release 1.0 databases measured: shift pairs after the tree 2,170 on one leaf net (none under the 10 ps margin), 601 on one gate (59 under), 5,073 across gates (2,919 under); hold buffers port/shift/functional 796/3,061/187 at the tree stage, 797/3,156/194 at final; record scan_chain_order"
chain-01,2026-12-21,8e8a21d,ha_slice,grt,-7.0,-9.4,9.4,881,,5066.9,29868,"trial stitch grouping units by clock gate, uncommitted and not kept: 182 shift path hold buffers at the tree stage, but 507,768 um of global route wire against 444,365 and 881 tracks of overflow; tree-stage figures; record scan_chain_order"
chain-02,2026-12-21,8e8a21d,ha_slice,final,39.3,0.0,5.1,,0,5163.3,29429,"uncommitted trial of the order behind the tree: 1,246 crossings, 596 latches, shift path hold buffers 43 at the tree stage and 51 at final; a latch behind a synchronizer's first stage fails sign-off's crossing check; record scan_chain_order"
chain-03,2026-12-21,8e8a21d,home_agent,final,-18.5,-35.3,7.7,,0,5746.2,37687,"top around chain-02 at four threads, flow of that trial: 739 crossings, 432 latches, shift path hold buffers 47 at the tree stage and 91 at final; setup misses on cl_ack_valid[0] to the acknowledgment queue's clock gates; record scan_chain_order"
chain-04,2026-12-21,8e8a21d,home_agent,final,-38.2,-74.2,9.3,,0,6104.7,42549,"top of release 1.0's flow and slice views at four threads, no reorder: shift path hold buffers 3,905 at the tree stage and 4,737 at final, the same cl_ack_valid[0] miss; placement leaves the release's at four threads; record scan_chain_order"
chain-05,2026-12-21,8e8a21d,both,checks,,,,,,,,"scan shift check on chain-02 and chain-03: pass, 596 latches in each slice and 5,272 in the block, chain lengths as release 1.0"
chain-06,2026-12-21,628388d,ha_slice,final,26.0,0.0,5.9,,0,5167.2,29489,"order behind the tree, no latch behind a first stage: 1,206 crossings, 557 latches; hold buffers port/shift/functional 795/59/145 at the tree stage, 878/79/191 at final; record scan_chain_order"
signoff-chain-06,2026-12-21,628388d,ha_slice,signoff,25.5,,5.9,,,5167.2,29489,"signoff --only slack,electrical,structure,crossings: all pass; setup lost 8.6 ps on slice_id[0] to ring_slice_id[0]; record scan_chain_order"
chain-07,2026-12-21,628388d,home_agent,eco,68.3,0.0,9.6,0,,5525.3,33770,"top around chain-06 at four threads: 630 crossings, 357 latches, hold buffers port/shift/functional 1,068/34/644 at the tree stage (tree-stage figures); the ECO route left 376 shorts and extraction stopped (RCX-0577); record scan_chain_order"
chain-08,2026-12-21,628388d,ha_slice,checks,,,,,,,,"scan shift check on chain-06: pass, 9 chains, 557 lockup latches, none wrong"
chain-09,2026-12-21,deba1fa,ha_slice,cts,17.4,0.0,8.9,,,,29430,"order behind the tree on main after the port buffer and ECO changes, tree stage only: 1,174 crossings, 485 latches, hold buffers port/shift/functional 524/49/210; record scan_chain_order"
integ-01,2026-12-21,3269b57,ha_slice,route,-14.0,-22.3,1.3,0,10,5231.8,29695,"every release 1.1 change together at 8 threads: 485 lockup latches, 6_cts +17.4/+8.9 ps with 524/49/210 hold buffers (port/shift/functional); detailed route leaves 10 violations above filter macro 2 after 19 minutes; grt figures"
integ-02,2026-12-21,3269b57,ha_slice,route,-14.0,-22.3,1.3,0,19,5231.8,29695,"integ-01 with two more calls that route the violations' nets afresh from their guides: 19 violations left; the change was not kept"
topeco-01,2026-12-21,3269b57,home_agent,cts,64.2,0.0,9.9,0,,5554.1,33905,"main's top around the slice of portbuf-01 at 8 threads, slice not rebuilt: 671 crossings, 338 lockup latches; hold buffers port/shift/functional 1,098/57/1,058; record layout_top_eco_route"
topeco-01,2026-12-21,3269b57,home_agent,final,56.3,0.0,9.6,,0,5806.4,36980,"ECO route with no violation and no round; hold buffers port/shift/functional 2,269/99/1,329, repair buffers 8,920, 4,459 repeaters and taps, 410 lockup latches; scan shift check passes, 18 chains; record layout_top_eco_route"
topeco-01,2026-12-21,3269b57,home_agent,signoff,56.3,,9.6,,,,,"signoff --only slack,electrical: both pass, 36 of 36 and 13 of 13 items"
topeco-02,2026-12-21,3269b57,home_agent,eco,,,,,29,,,"main's ECO stage on chain-07's routes and slice views at four threads: the first ECO route leaves 29 violations in front of slice 5's pins and extraction stops (RCX-0577, 27 faults); record layout_top_eco_route"
