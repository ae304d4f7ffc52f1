run,block,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-lanes8,rsu_slice,synthesis,,,,,,9530,29777,rsu_slice-synth-lanes.rst
synth-lanes6,rsu_slice,synthesis,,,,,,9150,26573,rsu_slice-synth-lanes.rst
place1,rsu_slice,global placement (failed at scan stitching),,,,,,,,rsu_slice-place-scan-tie.rst
place2,rsu_slice,detailed placement,68.6,0.0,1.4,,,10114,29388,rsu_slice-place-supplies.rst
place3,rsu_slice,detailed placement,67.8,0.0,0.2,,,9970,28019,rsu_slice-place.rst
route1,rsu_slice,detailed routing (stopped),-40.9,-219.5,-44.5,0,,10766,36150,rsu_slice-cts1.rst
ci1,rsu_slice,global placement,66.9,0.0,,,,,,rsu_slice-ci.rst
place4,rsu_slice,detailed placement,93.1,0.0,0.4,,,9967,27980,rsu_slice-cts2.rst
place1,rsu_top,global placement (failed at scan stitching),,,,,,,,rsu_top-place.rst
place2,rsu_top,detailed placement (stand-in slice views),-104.7,-38126.4,,,,5285,28752,rsu_top-place.rst
place3,rsu_top,detailed placement and setup repair (stand-in slice views),0.1,0.0,,,,5290,28695,rsu_top-place.rst
place4,rsu_top,detailed placement and setup repair (placed slice views),-0.2,-0.2,,,,5296,28826,rsu_top-place.rst
route2,rsu_slice,detailed routing (stopped in the second pass),4.4,0.0,10.0,0,9478,10313,32472,rsu_slice-cts2.rst rsu_slice-route.rst
place5,rsu_top,detailed placement and setup repair (placed slice views; six core chains),0.2,0.0,-12.3,,,5503,29052,rsu_top-place5.rst
route3,rsu_slice,detailed routing (two passes for the marker report),4.4,0.0,10.0,0,1130,10313,32472,rsu_slice-route2.rst
route4,rsu_slice,detailed routing (stopped in the fourth pass),2.2,0.0,10.0,0,437,10311,32389,rsu_slice-route2.rst
route5,rsu_slice,GDS (sign-off run: all checks pass but gatesim; gatesim passes after the bench fix),13.8,0.0,4.1,0,0,4638,30479,rsu_slice-route3.rst rsu_slice-signoff1.rst
place6,rsu_top,detailed placement (views of the routed slice; density 0.45),1.4,0.0,-12.3,,,5478,28691,rsu_top-place6.rst
cts1,rsu_top,clock tree and global route (trunk by script; official run),-115.5,-2962.6,-29.4,,,6639,41561,rsu_top-cts1.rst
signoff2,rsu_slice,GDS; whole sign-off run SIGNOFF PASS,13.8,0.0,4.1,0,0,4638,30479,rsu_slice-signoff1.rst
route1,rsu_top,GDS; whole sign-off run: setup met; equiv/rtl/gatesim/power/ir (one wrong macro input) and routing/lvs (seven pins on straps) fail and are mended by the route patch stage; hold at one scan input and slew open,1.3,0.0,-8.4,0,0,6093,39317,rsu_top-route1.rst
eco1,rsu_top,route ECO trial on route1's routed database (stopped in detailed routing),12.7,,20.4,,,,,rsu_top-route2.rst
route2,rsu_top,"GDS; whole sign-off run with --record: equiv/rtl/gatesim/power/routing/lvs/drc pass; setup at two port paths, hold at two ports, slew and IR open",-21.4,,-3.1,0,0,5913,39382,rsu_top-route2.rst
t3,rsu_top,global route trial from route2's placement (leaf buffers moved to their flops),-43.8,-1965.4,10.0,,,,,rsu_top-route2.rst
t4,rsu_top,global route trial from route2's placement (t3 and clock gates split by 32 flops),-32.2,-1010.2,8.7,,,,,rsu_top-route2.rst
route6,rsu_slice,GDS; grid ties in the grid stage; whole sign-off run: all but record pass,12.6,0.0,5.8,0,0,4837,35135,rsu_slice-route6.rst
eco2-7,rsu_top,route ECO trials on route2's routed database (repair met on extracted parasitics; detailed routing redid the whole design and was stopped),7.7,,10.0,,,,,rsu_top-route3.rst
route3,rsu_top,"GDS on slice route6; whole sign-off run with --record: all pass but setup at three port paths, hold at five ports, slew and IR",-17.3,,-6.5,0,0,,,rsu_top-route3.rst
signoff2,rsu_slice,whole sign-off run of route6 from build/rsu_slice on commit 1affd89: SIGNOFF PASS (29 checks),12.6,0.0,5.8,0,0,4837,,rsu_slice-route6.rst
route4,rsu_top,detailed route on slice route6 (12 threads): 0 violations; stopped in the routed-repair hook before its database was written; figures from the flow's extraction in that session,-8.2,,0.3,0,0,,,rsu_top-route4.rst
route7,rsu_slice,GDS at 14 threads with the new scan budgets (53 min); whole sign-off run on commit cb898c9 with --record: SIGNOFF PASS (28 checks),5.4,0.0,6.7,0,0,4889,33899,rsu_slice-route7.rst
release1,rsu_slice,"make signoff in a fresh clone (14 threads, 60 min to GDS), the same netlist and views as route7; whole sign-off run on commit 6dd9d5f with --record: SIGNOFF PASS (27 checks)",5.4,0.0,6.7,0,0,4889,,release1.rst
release1,rsu_top,"make signoff in a fresh clone, 13 threads, tree stage on commit 6dd9d5f after a stop on dcac060; whole sign-off run on 6dd9d5f with --record: SIGNOFF FAIL (21 passed; routing, drc, lvs, slack, clocks, electrical failed; ir open)",-14.5,,5.1,0,37118,6450,37295,release1.rst
route5,rsu_top,"detailed route again on release1's global route (13 threads, commit 9eae946) with the extraction outside the router's session, then the threshold-swap ECO and GDS (d88713d); whole sign-off run with --record on d88713d: SIGNOFF FAIL (26 passed; slack failed on the stale setup row and the open output row; ir open); again on 128a71d with that row removed: SIGNOFF OPEN (26 passed; slack and ir open)",-14.5,,5.1,0,0,6450,37295,rsu_top-route5.rst
tree8,rsu_slice,"tree-stage trial from route7's placement (clusters of two gates, gates balanced on their own paths), global and detailed route, measured on an extraction of the routed database; not signed off: register clock spread 41.1 ps at SS against route7's 102.3",20.0,,4.6,,,,,rsu_slice-tree-route7.rst
release2,rsu_slice,"make signoff in a fresh clone on commit 21726b4 (14 threads, 54 min to views), clock gates in twos balanced on their own paths; whole sign-off run with --record: SIGNOFF PASS (27 checks), --release: SIGNOFF PASS (28 checks); register clock skew 41.5 ps",20.0,0.0,4.6,0,0,4837,,release2.rst
release2,rsu_top,"make signoff in a fresh clone on commit 21726b4 (13 threads, 3 h 9 min to GDS, the whole make signoff 5 h 1 min); whole sign-off run with --record: SIGNOFF FAIL (25 passed; slack failed on peer_slot[3] to u_sequencer.candidate_flags_q[8] and the stale output row, electrical on one data slew pin; ir open); --release: SIGNOFF FAIL (26 passed; failed slack, electrical, ir); release 1.0 with make handoff; flat skew 117.8 ps",-4.2,-4.9,10.2,0,0,6394,36656,release2.rst
trunk9,rsu_top,"tree and global-route stages of commit abaa211 (chained trunk legs, slice pin balance after the last global route) on release2's placement, 13 threads; slice pins 13.2 ps apart on the final global route before the hook and 8.7 after (release2 routed: 36.8); not routed",-15.5,,7.6,0,,,,rsu_top-trunk9.rst
slvt-patch1,rsu_top,"route patch of commit 500fbe7 (threshold steps down to SLVT) and the final stage on release2's routed database, in a scratch folder; signoff --only lvs,slack,electrical: setup +6.2 ps (56 cells swapped, 25 to SLVT), slew open on the same pin, LVS failed on 48 SLVT cells out of place in the GDS; the merge of commit 60e43b8 then passed LVS",6.2,,10.2,,,,,release2.rst
release3,rsu_slice,"make signoff in a fresh clone on commit 60e43b8 (14 threads, 1 h 15 min to views beside other work); databases bit for bit those of release2; --record: SIGNOFF PASS (27 checks), --release: SIGNOFF PASS (28 checks)",20.0,0.0,4.6,0,0,4837,,release3.rst
release3,rsu_top,"make signoff in the same clone on commit 60e43b8 to GDS (3 h 45 min beside other work), cut off by the session's end in sign-off; the final stage again on commit 55fd606 with the route patch's clock-driver step (top_macro to SLVT); --record: SIGNOFF OPEN (27 passed; ir open on its tool: row, 9.35% and 8.00%); setup and slew closed; flat skew 108.2 ps, flat setup -23.2 ps; make handoff passed",5.9,0.0,4.9,0,0,6413,36831,release3.rst
grid-trial1,rsu_top,"M6 pairs every 5.4 um over the slices (commit a2c73bc) on release3's tree-stage database, global route only: no overflow, wire length +1.0%; on its final database signoff --only ir 5.31% and 5.58%, make ir-hierarchy slice part 0.396% and 0.418%",,,,0,,,,release3.rst
feed-trial1,rsu_top,"that grid and the slice abstract's supply pins cut to the rows (commit 22f54a2) on a top built from release3's final DEF: signoff --only ir PASS, 1.56% and 2.39% at staging macro 3; macros and grid checks pass; not routed",,,,,,,,release3.rst
release4,rsu_slice,"make signoff in a fresh clone on commit b4fed01, carried on at 2e17b8a from the slice's route stage; databases bit for bit those of release2; --record: SIGNOFF PASS (27 checks)",20.0,0.0,4.6,0,0,4837,,release4.rst
release4,rsu_top,"the same run, the top's route stage onward on commit 3a158f1 (the hook's root buffers one at a time) to GDS; --record: SIGNOFF FAIL (27 passed; slack failed on hold at SS, -30.3 ps at two mwb_slot endpoints); ir passed on the routed top (1.68% and 2.39%); flat insertion 608.0 ps, skew 118.7 ps, setup -13.0 ps",6.4,0.0,-30.3,0,0,6440,37193,release4.rst
trunk-slvt-trial,rsu_top,"release4's final database with the trunk's heads, legs, tails and their delay buffers stepped to SLVT (22 cells, no wire changed), flat timing only: insertion 594.6 ps, skew 104.9 ps, setup +10.7 ps, hold -35.4 ps; not committed",,,,,,,,release4.rst
route-patch-routing-trial,rsu_top,"release4's routed database through a first version of the route patch stage of commit 773f649: 23 clock buffers stepped, 71 cells swapped for setup, 5 hold cells inserted and routed in the stage's own session; detailed_route stopped with DRT-1231 on an untouched net after 80 min, so the stage adds no cells",5.6,,-31.1,,,,,release4-hook.rst
hook-trial,rsu_top,"the detailed-route hook of commit 773f649 on release4's first routed database in a session without a router, its second route left out: 23 clock steps (slices +29.0 to +2.6 ps from the top's registers on average, the top's registers 505.1 to 589.2 ps), 2 slew buffers, 176 cells from repair_timing -hold and 2 hold cells on the 3 endpoints that it left",,,,,,,,release4-hook.rst
release4-hook,rsu_top,"release4's top from its global-route database: detailed route of commit 7b5b478 (first attempt on 773f649 stopped with map::at in the hook), route patch of 761f29f, fill and final of b705c40 (fill first stopped with DPL-0050 for SLVT fillers); --record on commit 629fd8c: SIGNOFF PASS (28 checks); flat: setup +6.2 ps, hold +6.0 ps (FF), insertion 589.6 ps, skew 83.6 ps; slice port budgets met but for the grp_ outside hold part at FF (-10.5 ps)",6.0,0.0,9.7,,0,6440,37188,release4-hook.rst
route-patch-vt,rsu_top,"the route patch stage of commit 7b5b478 on release4's routed database (clock balance 23 steps, 71 setup swaps, no cell added); signoff --only slack: setup +5.8 ps, hold -30.6 ps at the two mwb_slot endpoints only; flat: insertion 589.1 ps, skew 84.1 ps, setup +6.1 ps, hold -32.7 ps at SS on mwb_slot; rst_sync_n and scan budgets met, grp_ and sum_ outside hold parts missed",5.8,0.0,-30.6,,,,,release4-hook.rst
release5,rsu_slice,"make slice views-slice from an empty build folder on commit d9317f8 (its first flow with the corner-wise output hold minimums of commit 95b941f): SIGNOFF PASS (28 checks in the project's checkout); 35 min to its views",13.9,0.0,10.9,0,0,4841,33425,release5.rst
release5,rsu_top,"make signoff from an empty build folder on the RTL of commit 167eb39 (slice stages on d9317f8, the rest on 58f0295, equal inputs): slice and top SIGNOFF PASS (28 and 29 checks in the project's checkout); flat: setup +17.3 ps, hold +10.0 ps (FF), insertion 563.5 ps, skew 67.3 ps, every slice port budget met; 3 h 12 min",16.0,0.0,10.0,0,0,6461,37216,release5.rst
