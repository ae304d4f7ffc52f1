# Schooner-RSU reduce-scatter unit

The reduce-scatter unit sums the local matrix unit's FP32 writeback and the peers' BF16 contributions to each 32x32 output tile that this rank owns, in the order that the tile's schedule gives, and releases the finished tile in BF16. It is built in ASAP7 for 1.0 GHz at the slow corner as a top level, `rsu_top`, with four copies of the hardened accumulation slice `rsu_slice` and 37 SRAM macros (32 banks of 256x64 in the slices, four 128x64 staging macros and one 256x32 schedule table at the top).

![Routed top of run release4: four slices (outlines), the staging and table macros (blue) and the top logic (green)](doc/images/rsu_top_routed.png)

The picture is the routed top of run release4 (`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` on its final.odb, commit 3a158f1): the four slices as outlines, the staging and table macros in blue, standard cells in green, the L-shaped die with its notch at the north-east. The band's west half, between the two west slices, is the most crowded part of the top (runs/release4.rst, The shared west trunk leg). The routed slice is in doc/images/rsu_slice_routed.png (run release2, whose slice databases release3 and release4 repeated bit for bit).

**Release 1.0 is made, and the top is not signed off: in run release4 its sign-off misses hold at SS on two port-input endpoints, and flat timing misses insertion, skew and several slice port budgets.** Release 1.0 is run release2 (runs/release2.rst): one uninterrupted `make signoff` from a clean checkout of commit 21726b4, in 5 h 1 min, then `signoff run --release` at both levels and `make handoff` on the same databases (doc/handoff.rst, Release; its manifest is runs/release-1.0-manifest.txt). The latest run is release4 (runs/release4.rst): `make signoff` from a clean checkout of commit b4fed01, carried on at commit 2e17b8a from the slice's route stage and, in the next session, at commit 3a158f1 from the top's route stage; it is the first routed run with the slices' own M6 rows and the cut supply pins of the slice abstract, and with the top's clock wire estimate fitted to extraction. Because it ran on three commits, release4 is no release at one commit and measures no clean run's time. Figures below come from release4 unless they name another run. Commits 773f649 to 7b5b478 (after release4) balance the routed clock tree by threshold steps and repair the port nets' hold in the detailed-route hook, and derive the slice's `rst_sync_n` and scan budgets again; their first routed run, release4-hook (runs/release4-hook.rst: release4's top from its global-route database), stopped in the hook on the first attempt, and its second attempt had not finished when this was written. The route patch stage of commit 7b5b478 alone on release4's routed database (run route-patch-vt, same record) shows the clock balance: flat insertion 589.1 ps and skew 84.1 ps, both met, and no new hold miss at the top.

- **rsu_slice** (release4, the same databases as release2 and release3): `signoff run signoff/rsu_slice.toml --record` gave **SIGNOFF PASS** (27 checks passed; setup +20.0 ps, hold +4.6 ps, IR 0.225%, 58.6 mW, register clock skew 41.5 ps); `--release` passed on release3 (28 passed). The clone had no locked limits beside it, so these runs marked `lock` not applicable; `signoff lock` in the project's checkout gives LOCK PASS.
- **rsu_top** (release4, commit 3a158f1): `signoff run signoff/rsu_top.toml --record` gave **SIGNOFF FAIL** with 27 checks passed and `slack` failed (the run's pending list still held the IR row and had no slack row). Every check but `slack` passed, among them `ir` at 1.68% (VDD) and 2.39% (VSS) on the routed top, so the IR `tool:` row is removed. `slack` fails on hold at SS, -30.3 ps (TT -7.4 ps) at `mwb_slot[0]` into `u_wb_ingress.g_entry[0].slot_q[0]`, two endpoints: that entry's half behind its clock gate's second part is clocked about 50 ps after the port's reference register on the routed wires, and the routed hold repair inserted nothing there; setup is +5.5 ps at SS after the route patch stage. The miss is on the `rsu_top:slack` pending row. Release3's top gave SIGNOFF OPEN with only the IR row open (setup +5.9 ps, hold +4.9 ps).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% derates | slice: setup +20.0 ps at SS, all modes and corners met | slice release4 sign-off |
| | | top: +6.4 ps at SS (func, `mwb_data[349]` into `u_wb_ingress.g_entry[1].data_q[349]`), all modes and corners met; flat across both levels -13.0 ps on the same inputs (`mwb_data[349]`), whose budget counts from the mean over both levels' registers (release3: -23.2 ps). Route-patch-vt: +5.8 ps in sign-off's `slack` check, +6.1 ps flat | top release4 sign-off, `make flat-timing` on release4; route-patch-vt: `signoff --only slack` and flat timing on commit 7b5b478 |
| hold at SS and FF | met | slice +4.6 ps worst; top -30.3 ps at SS (func and shift, `mwb_slot[0]` into `u_wb_ingress.g_entry[0].slot_q[0]`, 2 endpoints) and -7.4 ps at TT, missed (release3: +4.9 ps); flat -15.3 ps (func) and -21.7 ps (shift) at SS on the `mwb_slot` inputs, +5.2 ps at FF. Route-patch-vt: -30.6 ps at SS at the same two endpoints and nowhere else; flat -32.7 ps at SS on them, +5.2 ps at FF | release4 sign-off and `make flat-timing`; route-patch-vt |
| hold buffers | < 10% of cell area | top 3.34% of its own cells, 5.28% flat; slice 5.93% | `make target-checks-top` and `target-checks-slice` on release4 |
| insertion delay, `clk_core` port to any flop or SRAM clock pin | 600 ps | 608.0 ps flat, missed (release3: 561.2 ps); 589.1 ps in route-patch-vt, with the routed clock balance of commit 773f649 | `make flat-timing` on release4; flat timing on route-patch-vt |
| skew over the core domain, flat | 100 ps | 118.7 ps at SS, missed (release3: 108.2 ps), and 97.3 ps at FF; the top's registers at 554.3 ps on average against 576.4 to 585.6 ps for the four slices'. Route-patch-vt: 84.1 ps at SS and 83.3 ps at FF, the top's flip-flops at a mean of 516.0 ps against 510.5 to 516.3 ps for the slices' (mean of early and late arrivals) | `make flat-timing` on release4; flat timing on route-patch-vt |
| slice port budgets, flat | the specification's Budgets table | route-patch-vt against the current table: missed only on the `grp_` inputs' outside hold part at FF, -10.8 ps against 0 (101 pins, both modes; release4 -21.2 ps); the outputs' hold parts met against their corner minimums, the top's -27.2 ps (SS) and -13.1 ps (FF) against -40 and -20, the slice's 59.7 and 27.2 ps against 40 and 20; `rst_sync_n` 631.7 ps (650), scan 736.8 ps (750) and 3,439.9 ps (3,500). The slice meets its side on its own with the new constraints (sign-off's `sdc`, `constrained`, `timing` and `slack` checks on release4's slice: setup +7.6 ps, hold +4.6 ps) | flat timing on route-patch-vt; `signoff --only sdc,constrained,timing,slack` at the slice |
| SLVT share of cells | 25% | top 0.04%, flat 8.33%, slice 10.66% | `make target-checks-top` and `target-checks-slice` on release4 |
| accept-to-bank-write latency | 11 cycles | 10 cycles | `make test-latency` |
| sustained workload, two-way schedule in rank order | 75% of peak | local-first 100%, peer-first 100% | bench `+test=workload` |
| cells, slice (synthesised) | 75,000 (1.5 x 50,000) | 28,215 | slice release4 sign-off |
| cells, top logic (synthesised) | 42,000 (1.5 x 28,000) | 27,036 synthesised (sign-off's count), 37,193 placed with taps and repair | top release4 sign-off |
| scan chains, at most 2,000 flip-flops, one domain each | 2,000 | slice 4 x 1,553; top 6 chains on `clk_core` and 1 x 83 on `clk_reg`; shift simulation through all 23 chains passes (34,027 flops) | `make scan-sim-top` on release4 |
| static IR drop | slice 0.5%, top 2.5% | slice 0.225%; top 1.68% (VDD) and 2.39% (VSS, 16.7 mV), both worst at staging macro 3, on the routed top with the slices' own M6 rows and the cut supply pins of the slice abstract (commits a2c73bc and 22f54a2); release3, with the old rows and whole-strap pins, read 9.35% and 8.00% at the slices' nodes | release4 sign-off; release3 sign-off |
| power | | slice 58.6 mW on the workload; top 293.2 mW with each slice at its own run's 58.6 mW | release4 sign-off |
| coverage, lines and branches | 90% | top and slice 100% and 100% | release4 sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20; slice 30 of 30 and 19 of 20 | release4 sign-off |
| four-state simulation, no unknown control output after reset | none | 0 of 1,121 cycles | `make four-state` on release4 |
| DRC, LVS | clean | slice and top clean, router rules 0 violations, GDS and database agree | release4 sign-off |

## Closed

- Specification, interface, integration notes and review table (doc/), the Python reference model and two Murphi models (`make model`, outside CI).
- Full RTL of both levels, frozen at commit 796b9f0; the top-level testbench (12 runs, all passing), with line and branch coverage at 100% at both levels; the project's own tests (`make test`).
- No valid or ready input of the unit reaches a clock-gate enable or more than 16 registers: the writeback and peer ingresses clock the free entry at their write pointer, and the release output is a two-entry queue (design review, Port paths into clock-gate enables, worked case by case before the RTL). The top's global placement stage checks both rules (it fails on route3's netlist). On that RTL the bench passes 16 of 16 items with 100% of lines and branches, the mutants 30 of 30 and 18 of 20 in control (the two known survivors), the four-state simulation with idle inputs at 0 and unknown, and `make test-latency` (10 cycles); new bench checks cover a peer beat without a credit, no bubble after a release stall and the release merge's round-robin, each seen to fail on a copy of the RTL that breaks it (tests/README.rst).
- The slice from RTL to GDS (run route6) with the committed flow, its grid ties made with the grid and no route patch stage: a whole sign-off run from build/rsu_slice on commit 1affd89 gave SIGNOFF PASS (29 checks), and its shift simulation and target checks pass.
- The slice in run release2, from a clean checkout with this flow (clock gates clustered in twos and each gate balanced on its own path): 54 min to its views at 14 threads, `signoff run signoff/rsu_slice.toml --record` and `--release` on commit 21726b4 both **SIGNOFF PASS**, register clock skew 41.5 ps (route7: 95.6 ps), setup +20.0 ps, hold +4.6 ps; its shift simulation and target checks pass.
- The top from RTL to GDS on route6's views (run route3): clock-gate enable drivers copied beside far gates, leaf buffers moved to their flops, the branches balanced again on global routes. Against route2 it passes the flat skew (86.6 ps against 101.8) and the slice's clock pins are within 23 ps; its sign-off passes equivalence, RTL and gate-level simulation, power, routing, LVS, DRC and the die-area goal, and its shift simulation through all 23 chains and target checks pass.
- Release 1.0 (run release2, commit 21726b4): `make signoff` from a clean checkout, `signoff run --release` at both levels (slice SIGNOFF PASS, top SIGNOFF FAIL (26 passed; failed slack, electrical, ir)) and `make handoff` on the same databases, with its manifest in runs/release-1.0-manifest.txt and its open items in doc/handoff.rst; the integration notes' measured port arrivals and slacks, the clock arrival table and both layout pictures come from the same run.
- `make handoff` writes both levels' views in about 13 minutes without a flow stage (release2's databases, all its checks passed): the top's GDS with the slice cell defined once and placed four times, abstract LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF at each corner and the SDC of each mode, with a manifest of checksums (doc/handoff.rst).
- Flat timing writes the clock arrival table (doc/clock_arrival.rst, generated from release2) and checks every slice boundary path against the specification's port budgets; the integration notes give the measured mean arrival at the unit's port registers.
- `make ir-hierarchy`, an own IR check that draws each slice's power at the top's vias over its pins, beside the solver's own slice model.
- The slice's three mutant survivors of its last run (2, 11 and 91) are caught by new tests; the one left (92) writes only words that no output reads again.
- The top's routing, DRC and LVS (run route5): `extract_parasitics` drops the router's patches, so every extraction of a routed database that is written later runs in a child session on a written copy (`flow/common/routed_spef.tcl`). Route5's top and release2's are clean on the router's rules, the deck and the GDS against the database, where release1 failed all three.
- A setup ECO on the routed database as the top's route patch stage (`flow/rsu_top/route_eco.tcl`): it reads the SDC again on extracted parasitics, swaps the cells of paths under the setup margin from RVT to their LVT twins, checks that each swap keeps the cell's size and that no cell is added or removed (seen to fail on a copy that swapped in a larger buffer), and takes back swaps that would leave a hold path under the margin. In route5 it swapped 9 cells, and sign-off's setup went from -7.2 ps to +3.0 ps at SS on the `mwb_data` inputs.
- The top met setup, hold and every slew and capacitance limit in release3's sign-off (setup +5.9 ps at SS, hold +4.9 ps at FF, both modes); release4 meets setup (+6.4 ps) and slew but misses hold at SS on two port-input endpoints (Open). Release2's setup miss (-4.2 ps on an all-LVT path into `u_sequencer.candidate_flags_q[8]`) went to the route patch stage's steps down to SLVT (commit 500fbe7: 179 cells stepped in release3, 58 of them to SLVT, none taken back for hold). Release3's one slew miss, `clock_skew373/A` at 320.4 ps on the staging macros' clock branch, went to a new first step of the same stage (commit 6c7421d): a clock net with a load over 310 ps at SS on the flow's extraction gets its driver one threshold down in the same footprint (here the root buffer `top_macro` to SLVT, 315.5 ps in sign-off), with the swaps undone if a corner's worst hold falls under the margin, which was seen to undo 1,621 swaps of a first version that read the slews in the wrong unit. The two pending rows are removed.

- The top's static IR drop passes sign-off on a routed top (release4, commit 3a158f1): 1.68% on VDD and 2.39% on VSS against 2.5%, both worst at staging macro 3, with the slices' own M6 rows every 5.4 um and the slice abstract's supply pins cut to where those rows land (commits a2c73bc and 22f54a2); release3's grid and abstract read 9.35% and 8.00% at the nodes where the solver draws the slices' currents. Sign-off noted that nothing failed under the IR `tool:` row, which is removed. The VSS margin at staging macro 3 is 0.8 mV, as in every variant since release1.
- The slice's budgets for `rst_sync_n` and the scan ports are derived again from release4's measured top parts (commit 659fe6e; Specification, Budgets): `rst_sync_n` 650 ps outside and 320 ps inside (was 500 and 470), the chain ports 750 ps outside in the functional mode (650) and 3,500 ps in shift (3,400). Both slice SDCs and the slice's sign-off port entries follow the table. On release4's slice database with the new constraints, sign-off's `sdc`, `constrained`, `timing` and `slack` checks passed (SIGNOFF PARTIAL, 8 passed): setup +7.6 ps at SS at `scan_in[1]`, whose inside part is now 220 ps, and hold +4.6 ps.
- Corner-wise hold minimums for the slice's `grp_credit` and `sum_` outputs (Specification, Budgets): the top's part may go to -40 ps at SS and TT and -20 ps at FF, and the slice holds its outputs that long past its mean arrival, since the top captures them on branches beyond the shared stem, timed at their late arrival, and a minimum of 0 on both sides could not be met by any balance. The slice's SDCs give the figure of the corner that sign-off reads, and a flow session, with all corners loaded, the fast corner's. Flat timing reads a corner's own minimum and checks the slice's SDC at each corner (seen to fail on tests/cases/slice_budgets_corner.rst). On route-patch-vt's databases both output rows are met in both modes (the top's part -27.2 and -13.1 ps, the slice's 59.7 and 27.2 ps), and on release4's slice the new constraints pass sign-off's timing checks (runs/release4-hook.rst, Output hold minimums by corner). The slice's flow has not run with them yet.
- Flat timing's budget check: where a row lets the top's part of a hold path go below 0, the slice's part must make up that much, where before it had to reach only 0 (commit 2e4eb72; seen to fail on a copy of the specification with the `sum_` outputs' minimum at -100 ps: 518 pins under 100 ps at SS).
- The `rel_data` outputs meet setup: the eight release read pointers have an ungated clock branch of their own, clocked 30 ps ahead of the wanted time like the release FIFO entries, and in release2 the worst output is +21.1 ps at SS (`rel_data[106]`), where three earlier attempts left `rel_data[41]` at -14.5 ps. Its pending row is removed.
- The top's tree takes the slice's clock insertion from the slice's own build: the views step measures the mean clock arrival at the slice's registers as sign-off does (289.4 ps in release2, sign-off's figure to the 0.1 ps), where a hand-set number had to be copied from the slice's last sign-off.

## Open

- The top is not signed off: release4's sign-off fails only `slack`, on hold at SS (-30.3 ps, and -7.4 ps at TT) at `mwb_slot[0]` into `u_wb_ingress.g_entry[0].slot_q[0]` and one more endpoint, on the `rsu_top:slack` pending row. The tree stage gave that entry's half behind `u_icg_part2` five delay buffers to meet the wanted time on its estimates; on the routed wires the branch is clocked about 50 ps after the port's reference register (572.0 against 470.1 ps at SS, late and early derate), and the detailed-route hook's hold repair inserted nothing there (`RSZ-0064`), while entry 1, clocked early, holds the setup side of the same ports (+6.4 ps at `mwb_data[349]`). The branches of the top's tree drift apart between the tree's estimates and the routed wires; the next step is a balance of the branches on the routed database that needs no new wires, such as stepping their delay buffers' thresholds (runs/release4.rst, Routing). Why the hold repair left these endpoints was read after the run on its final database: the driver of their net is the port's input buffer, which the global placement stage marks dont_touch (`flow/rsu_top/global_place_post.tcl`), and `repair_timing -hold` there inserted five buffers elsewhere and none on this net, while both loads have over 300 ps of setup slack. An `HB4xp67` inserted by `insert_buffer -load_pins` on the two loads took the endpoint from -36.2 to +127.9 ps on estimates (setup +35.5 ps). From commit 773f649 the detailed-route hook, after `repair_timing -hold`, puts a delay cell in front of each endpoint still under the margin, through a port buffer's dont_touch net too, sized from `HB1xp67` up (`flow/rsu_top/route_hold.tcl`); on release4's first routed database (its second route left out) it took the three endpoints that the resizer left, with an `HB4xp67` on `mwb_slot[0]`'s two loads. No routed run has shown it yet (runs/release4-hook.rst).
- Flat timing (release4, both levels on sign-off's extracted parasitics): insertion 608.0 ps against 600, skew 118.7 ps against 100, setup -13.0 ps and hold -15.3 ps (func) and -21.7 ps (shift) at SS on the writeback port inputs. The top's registers average 554.3 ps against 576.4 to 585.6 ps for the slices': the commit 2e17b8a estimate moved the top's registers about 55 ps later than in release3, but the slice pins moved later as well. On global routes the shared west trunk leg detours through the band's most crowded stretch, between the two west slices' pin fields (on M4 three to five times the guides a column of the band's east half), and reads 60 ps late; the hook delays the east legs to match it (31.0 ps on average) and the top's root after them (25.9 ps), and on extraction the slices come out 22 to 31 ps later than the top. A trial on release4's final database with the trunk's heads, legs, tails and their delay buffers stepped from LVT to SLVT (22 cells, no wire changed; not committed) put the slices at 544.5 to 551.9 ps against 554.7 ps for the top, insertion at 594.6 ps and skew at 104.9 ps, flat setup +10.7 ps; its skew then lies inside the top's own tree, from a crossbar register of slice 2 at 594.6 ps to a release register at 489.8 ps (runs/release4.rst, Flat timing). From commit 773f649 the detailed-route hook, and after it the route patch stage, step clock buffers one threshold on extracted parasitics (`flow/rsu_top/route_clock.tcl`): the trunk's own buffers until the slices' registers meet the top's on average to within 3 ps, then buffers above the top's registers outside 500 to 590 ps. On release4's first routed database it took 23 steps: the slices from +29.0 ps after the top's on average to +2.6 ps, the top's registers from 489.3 to 594.2 ps to 505.1 to 589.2 ps (latest arrivals at SS on the flow's extraction, no derates). The first routed run with it stopped in the hook (`map::at`: the router knew no SLVT master, fixed in commit 7b5b478). The route patch stage of commit 7b5b478 alone on release4's routed database (route-patch-vt) took the same 23 steps and gave flat insertion 589.1 ps, skew 84.1 ps (SS) and 83.3 ps (FF), setup +6.1 ps; flat hold still misses at SS on the `mwb_slot` inputs (-32.7 ps), which the hook's hold cells are to repair in a full run. doc/clock_arrival.rst is still generated from release3.
- Slice port budgets, hold: the `grp_` inputs' outside part misses its minimum of 0 at FF, -10.8 ps at `u_slice2/grp_data[129]` in route-patch-vt (101 pins; release4 -21.2 ps), because the crossbar registers that launch them are clocked before the slices' mean arrival at FF. The slice can't make it up: on its own it holds those pins 4.6 ps at FF (release4's slice), and a delay there would come out of an inside setup part that is 297.6 ps of its 320 at SS; the top's tree is to clock those registers later at FF. The flat hold of these paths is met (at least 20.4 ps at FF in route-patch-vt). The outputs' rows are met since their minimums became corner-wise (Closed).
- The flow's port reference: each stage takes the register nearest the mean arrival on its own parasitics, and the registers taken at the tree stage and on global routes lie 18 ps after sign-off's on extracted parasitics, so the flow's repair saw the outputs 18 ps better than sign-off. Route5's ECO reads the SDC again on extracted parasitics before it repairs; the stages before it still count from their own registers.
- Repair on the routed database: the detailed-route hook repairs hold, slew and capacitance on parasitics extracted in a child session and calls the router again in its own session. In route5 it repaired the routed hold (-12.6 ps at SS before, +20.4 ps after; FF -2.8 and +10.0 ps) with 53 hold buffers and one slew buffer, and the repair with the router's second pass took 48 min against 79 min for the first pass. In release2 it added 95 hold buffers (FF hold -1.0 to +9.2 ps), and the repair with the second pass took 39 min; its `repair_design` ran without estimated parasitics (EST-0027), counted two slew violations and changed nothing. In release3 it added 196 cells (FF hold -9.2 to +3.0 ps) in 45 min, and its one slew miss was a clock pin, which it leaves to the route patch stage. The router routes the changed nets incrementally there, but its passes still cost most of a full route, so the hook is the third attempt at routed repair rather than a cheap ECO stage. A fourth, the route patch stage inserting hold cells and routing them in its own session (a trial on release4's routed database, 5 cells), went over the whole top: 43 min for the router's 0th iteration, which left 469 violations where there were none, and it stopped in the 2nd with `DRT-1231` on a pin of an untouched net, 80 min in (runs/release4-hook.rst); so the route patch stage adds no cells, and hold cells go into the hook, ahead of the second route that it runs anyway. Setup repair in that session crashed the tool before (signal 11 in the router's pin access), and the resizer's own threshold swap crashes in incremental global routing on a routed database (signal 11 in `GlobalRouter::addDirtyNet`), so setup is repaired by the route patch stage's script.
- `make signoff` pins the threads of each run (the slice's flow alone at 14, the top's flow at 13 beside the slice's sign-off at 2, the top's sign-off at 12 beside the checks that don't read its folder). In release2 it took 5 h 1 min from a clean checkout, over the 5 hours asked for: the slice's flow 54 min, the top's flow 3 h 9 min (global route 26 min, release1 48 min; detailed route with its hook 1 h 59 min), the top's sign-off 48 min and the checks after it 10 min (runs/release2.rst). Release3 ran beside a session's other work and was cut off, so it measures nothing (its top's sign-off took 60 min and the checks after it 19 min). From commit b4fed01 the top's route stage runs at 15 threads, since nothing else runs beside its detailed route. From commit c4eef8a the checks after the top's sign-off run flat timing's four sessions at once beside the top's target checks: on release3's databases flat timing took 4 min 49 s so, with the same figures, against 18 min 38 s for both checks one session at a time. The detailed-route hook's second pass (39 to 45 min) is the next saving to look for. From commit afb7876 the top's sign-off starts in a make of its own as soon as its database is written, with the checks beside it one at a time; in release4 it waited 7 min for a slot behind the scan simulations. Release4 ran on three commits and beside other work, so it measures no clean run either: its top route stage took 3 h 28 min (global route 1 h 1 min with a 1,877 s repair; detailed route 2 h 27 min, its first pass 5,590 s at 15 threads). With release4's stage times a clean run would take about 6.5 hours, longer than a session can land: the top's detailed route (its first pass alone 93 to 98 min, each of the router's first two iterations about 30 min over 13,086 and then 1,387 violations from the crowded west band) and its global-route repair are the parts to bring down.
- Release 1.0 was made from release2, with the top not signed off (its release bars: SIGNOFF FAIL, 26 passed; failed slack, electrical, ir). Release3 closed both of its misses, but its last stage ran on a later commit than the rest, so its databases and hand-off (runs/release3.rst) are no release at one commit. A release from one whole run with the new grid is the next step.
- Weakness: a tree or route hook that destroys cells with odb calls after the resizer has walked the netlist can leave a stale pin behind (release1's tree-stage stop). The shift buffers now wait for the global-route stage; the branch balance (`clock_tree.tcl`, `delay_pin`) still destroys delay buffers inside the tree and global-route sessions, and has not failed so far.
- Two mutant survivors at the top, both stuck-at-1 on `u_release_merge.filled_q`, can't be caught: the two slices of a pair always hold the same number of release beats, and the merge uses only the AND of their flags. The prover treats the slices as black boxes and so can't set them aside. At the slice, survivor 92 (`g_bank[1].u_write_queue.ram_write` stuck at 1) turns a bank-1 read into a write of a word that is read again only after its own write-back or a first step's plain write, so no output can show it.
- The sustained figure holds for rows sent in order with alternating halves. With halves in random order the crossbar's half conflicts bound the rate near 75% (the specification, Throughput).
- The bench judges that a local step has ended by a margin of 32 quiet cycles, because no port shows that event. A wrong guess can only cause a false stall, never hide a fault.
- The slice's mutant 91 test judges lost cycles against the specification's Pipeline rule (read first, one write waiting), which the interface chapter does not state. The bench's no-bubble check after a release stall comes from the design review's case 2, not from the interface chapter, and it met its case only twice in its run.
- Duplicates left: the top's scan stitching repeats part of flow/common/scan_stitch.tcl and its synchroniser rule. The SPEF annotation walk of the hand-off's read-back and of flat timing is now one procedure (flow/common/annotation.tcl): on release2's databases flat timing gave the same figures and boundary tables, the hand-off the same checks and views (the SPEF's date line apart, and three macro derate lines of the written top SDC in another order, which the SDC writer does not keep from run to run), and the read-back failed on a copy of the slice's SPEF without one loaded net. The `duplicates` tool also pairs the release queue's declarations and entry block with those of the other queues by shape alone. The repeated `clock_arrival` of the two levels' tree scripts is now one procedure in flow/common/clock_procs.tcl.

## RTL freeze and floorplan

The RTL was frozen at commit b430727 and changed once since, for the reason recorded in runs/rsu_top-route3.rst: the writeback ingress, the peer ingress and the release output no longer let `mwb_valid`, `peer_valid` or `rel_ready` reach a clock-gate enable (doc/design_review.rst, Port paths into clock-gate enables). Commit f55775e carries that change, and commit 796b9f0 adds the release queue's read-pointer copies that the review proposed (case 13); commit 796b9f0 is the new RTL freeze. The floorplan gives this outline:

| figure | value |
|---|---|
| top die, width x height | 361.584 x 393.12 um |
| notch, north-east corner, width x height | 120.744 x 130.95 um (from x = 240.84, y = 262.17) |
| top die_area_um2, as the sign-off command measures it (the bounding box of the L) | 142,146 (the L itself 126,335) |
| slice die, width x height | 115.56 x 176.04 um (die_area_um2 20,343) |
| slice utilisation (sign-off's figure, placed) | 54.0% |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

From a clean clone of commit 21726b4 with an empty HOME it passed (coverage and mutants included) in about 16 minutes on 15 cores that were also running a slice flow. It runs the project's tests (`make test`), the bench, mutants and coverage at the top (`signoff run signoff/rsu_top.toml --only lock,design,bench,mutants,coverage`), the bench at the slice, the slice flow through global placement with its floorplan and scan check (`scripts/check_floorplan.tcl`) and early sign-off, and the top's early sign-off on its synthesised netlist.

`make signoff` rebuilds both levels to GDS, writes the slice's views, and runs the sign-off command at each level and the project's checks (`make checks`), with the thread count of each run pinned in the Makefile: the slice's flow alone, then the top's flow beside the slice's sign-off, then the top's sign-off beside the checks that don't read its folder (`make checks-beside`), then flat timing and the top's target checks (`make checks-after`). It takes hours and runs outside CI. `make release` then runs `signoff run --release` at both levels into build/signoff-release and writes the hand-off views (`make handoff`) from the same databases. Other targets: `make slice` and `make top` (to GDS), `make views-slice`, `make place-slice`, `make place-top` (each stage saves its database under build/ and reruns only when its inputs change), `make model`, `make checks` (scan shift simulation, four-state simulation, target checks, flat timing), `make ir-hierarchy`, `make handoff`, `make count-slice-lanes`.

Tools needed, used where they are installed: the `signoff` command (the project's sign-off, read with `signoff help`), OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python module ($PYTHON_EXE), jq and Python 3, and rumur for `make model`. build/ holds every run and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation models of the three SRAM macros |
| tb/ | the top-level testbench |
| tests/ | project tests, their vectors (tests/cases/) and the clock-gate model |
| model/ | Python reference model and Murphi models |
| constraints/ | SDC for each level and mode |
| flow/ | the flow library (flow/common) and each block's setup, floorplan, grid and clock scripts |
| signoff/ | sign-off configurations and the specification's locked limits |
| scripts/ | the project's own checks |
| runs/ | the run table (runs/runs.csv) and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review |
