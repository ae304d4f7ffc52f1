# Schooner-RSU reduce-scatter unit

The reduce-scatter unit sums the local matrix unit's FP32 writeback and the peers' BF16 contributions to each 32x32 output tile that this rank owns, in the order that the tile's schedule gives, and releases the finished tile in BF16. It is built in ASAP7 for 1.0 GHz at the slow corner as a top level, `rsu_top`, with four copies of the hardened accumulation slice `rsu_slice` and 37 SRAM macros (32 banks of 256x64 in the slices, four 128x64 staging macros and one 256x32 schedule table at the top).

![Routed top of run release5: four slices (outlines), the staging and table macros (blue) and the top logic (green)](doc/images/rsu_top_routed.png)

The picture is the routed top of run release5 (`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` on its final.odb): the four slices as outlines, the staging and table macros in blue, standard cells in green, the L-shaped die with its notch at the north-east. The routed slice is in doc/images/rsu_slice_routed.png (run release2).

**Release 2.0 is made: both levels pass their release bars (SIGNOFF PASS) on run release5, and flat timing across both levels meets every target and every slice port budget.** Run release5 (runs/release5.rst) is `make signoff` from an empty build folder on the RTL frozen at commit 167eb39: the slice's stages on commit d9317f8 and the rest on commit 58f0295, with the same inputs for every slice stage, in 3 h 12 min, then `signoff run --record` at both levels in the project's checkout on commit 7eeac9a, which changes no flow input. `make release` on the same databases gave SIGNOFF PASS at both levels' release bars (commit 1e46f8b) and wrote the hand-off views (doc/handoff.rst, Release; manifest runs/release-2.0-manifest.txt, commit 6223ddb). Figures below come from release5 unless they name another run.

- **rsu_slice**: **SIGNOFF PASS** (28 checks; setup +13.9 ps, hold +10.9 ps at FF, IR 0.237%, 58.5 mW, register clock skew 50.9 ps).
- **rsu_top**: **SIGNOFF PASS** (29 checks; frozen, antenna, rebuilt and faults not applicable): setup +16.0 ps at SS, hold +10.2 ps at SS and +10.0 ps at FF in both modes, IR 2.39% (16.8 mV) against 2.5%, DRC 0 and LVS clean, 291.5 mW.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% derates | slice +13.9 ps, top +16.0 ps at SS, all modes and corners met; flat across both levels +17.3 ps | release5 sign-off and flat timing |
| hold at SS and FF | met | slice +10.9 ps worst (FF); top +10.2 ps at SS and +10.0 ps at FF; flat +10.2 ps at SS and +10.0 ps at FF | release5 sign-off and flat timing |
| hold buffers | < 10% of cell area | top 3.25% of its own cells, 5.58% flat; slice 6.36% | `make target-checks-top` and `target-checks-slice` on release5 |
| insertion delay, `clk_core` port to any flop or SRAM clock pin | 600 ps | 563.5 ps flat | flat timing on release5 |
| skew over the core domain, flat | 100 ps | 67.3 ps at SS and 61.9 ps at FF; the mean arrival of the top's flip-flops 530.4 ps against 528.4 to 531.4 ps for the four slices' (SS) | flat timing on release5 |
| slice port budgets, flat | the specification's Budgets table | all met in both modes; nearest: the `grp_` inputs' outside hold part at FF +2.7 ps (minimum 0), the `sum_` outputs' outside hold part -35.6 ps at SS and -13.1 ps at FF (minimum -40 and -20), `rst_sync_n` 594.1 ps (650), scan 720.8 ps (750) and 3,425.1 ps (3,500) | flat timing on release5 |
| SLVT share of cells | 25% | top 0.05%, flat 8.32%, slice 10.62% | target checks on release5 |
| accept-to-bank-write latency | 11 cycles | 10 cycles | `make test-latency` |
| sustained workload, two-way schedule in rank order | 75% of peak | local-first 100%, peer-first 100% | bench `+test=workload` |
| cells, slice (synthesised) | 75,000 (1.5 x 50,000) | 28,215 | release5 sign-off |
| cells, top logic (synthesised) | 42,000 (1.5 x 28,000) | 27,401 synthesised (sign-off's count), 37,216 placed with taps and repair | release5 sign-off |
| scan chains, at most 2,000 flip-flops, one domain each | 2,000 | slice 4 x 1,553; top 6 chains on `clk_core` and 1 x 83 on `clk_reg`; shift simulation through all 23 chains passes (34,073 flops) | `make scan-sim-top` on release5 |
| static IR drop | slice 0.5%, top 2.5% | slice 0.237%; top 2.39% (16.8 mV) on the routed top with the slices' own M6 rows and the cut supply pins of the slice abstract | release5 sign-off |
| power | | slice 58.5 mW on the workload; top 291.5 mW with each slice at its own run's figure | release5 sign-off |
| coverage, lines and branches | 90% | top and slice 100% and 100% | release5 sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20 (29 of 30 and 18 of 20 by the bench alone, without its extra runs); slice 30 of 30 and 19 of 20 | release5 sign-off |
| four-state simulation, no unknown control output after reset | none | 0 of 1,121 cycles | `make four-state` on release5 |
| DRC, LVS | clean | slice and top clean, router rules 0 violations, GDS and database agree | release5 sign-off |


## Closed

- Specification, interface, integration notes and review table (doc/), the Python reference model and two Murphi models (`make model`, outside CI).
- Full RTL of both levels, frozen at commit 167eb39; the top-level testbench (12 runs, and 4 more as an extra bench, all passing), with line and branch coverage at 100% at both levels; the project's own tests (`make test`).
- Three faults of the top's RTL mended (commit 167eb39), each with a bench run that fails on the RTL of commit d9317f8 and passes after the mend (tests/README.rst): a register access to the schedule table now waits while any slot has a schedule copy waiting, so a `SCHED_NEXT` write behind a commit no longer changes a schedule that a later slot of that commit takes (`+test=commit_rewrite`); the core keeps its own copy of a table access's write flag, address and data, and an access whose request fell no longer acknowledges the next one, so a register reset during a waiting table access no longer writes a word that no access named (`+test=reg_reset_window`); the release merge counts release-bound beats for each half, and a tile-ending staged drain starts only while each half holds fewer than 8, so it no longer stops the writeback while the release is stopped (`+test=drain_room`). The bench already has the twelve runs that sign-off allows, so the three are an extra bench in signoff/rsu_top.toml, which coverage and mutants count (they catch mutant 10 of `window_live_q`, which the twelve runs left), and `make test` judges them too, since a release does not count an extra bench. The top's SDCs derate the staging and table macros' hold checks by 1.10 as well as their setup checks (runs/release5.rst, Macro hold derate).
- The register port's four-phase handshake with a requester that keeps `reg_req` high after `reg_ack` rises, which the interface chapter allows: `+test=reg_slow_requester` (in the extra bench, and judged by `make test`) holds `reg_req` for 0 to 23 `clk_reg` cycles after the acknowledge, and the bench's port monitor fails any run in which `reg_ack` falls while `reg_req` is still high. Both fail on a copy of the RTL whose register block lowers its request on the acknowledge alone, which the other fifteen runs pass (tests/README.rst). The RTL is unchanged.
- A clean `make signoff` (run release5) takes 3 h 12 min: the slice's flow 35 min, the top's flow 1 h 58 min with the slice's sign-off beside it, the top's sign-off 34 min and the checks after it 3 min (runs/release5.rst, Stage times).
- No valid or ready input of the unit reaches a clock-gate enable or more than 16 registers: the writeback and peer ingresses clock the free entry at their write pointer, and the release output is a two-entry queue (design review, Port paths into clock-gate enables, worked case by case before the RTL). The top's global placement stage checks both rules (it fails on route3's netlist). On that RTL the bench passes 16 of 16 items with 100% of lines and branches, the mutants 30 of 30 and 18 of 20 in control (the two known survivors), the four-state simulation with idle inputs at 0 and unknown, and `make test-latency` (10 cycles); new bench checks cover a peer beat without a credit, no bubble after a release stall and the release merge's round-robin, each seen to fail on a copy of the RTL that breaks it (tests/README.rst).
- The slice from RTL to GDS (run route6) with the committed flow, its grid ties made with the grid and no route patch stage: a whole sign-off run from build/rsu_slice on commit 1affd89 gave SIGNOFF PASS (29 checks), and its shift simulation and target checks pass.
- The slice in run release2, from a clean checkout with this flow (clock gates clustered in twos and each gate balanced on its own path): 54 min to its views at 14 threads, `signoff run signoff/rsu_slice.toml --record` and `--release` on commit 21726b4 both **SIGNOFF PASS**, register clock skew 41.5 ps (route7: 95.6 ps), setup +20.0 ps, hold +4.6 ps; its shift simulation and target checks pass.
- The top from RTL to GDS on route6's views (run route3): clock-gate enable drivers copied beside far gates, leaf buffers moved to their flops, the branches balanced again on global routes. Against route2 it passes the flat skew (86.6 ps against 101.8) and the slice's clock pins are within 23 ps; its sign-off passes equivalence, RTL and gate-level simulation, power, routing, LVS, DRC and the die-area goal, and its shift simulation through all 23 chains and target checks pass.
- Release 1.0 (run release2, commit 21726b4): `make signoff` from a clean checkout, `signoff run --release` at both levels (slice SIGNOFF PASS, top SIGNOFF FAIL (26 passed; failed slack, electrical, ir)) and `make handoff` on the same databases, with its manifest in runs/release-1.0-manifest.txt and its open items in doc/handoff.rst; the integration notes' measured port arrivals and slacks, the clock arrival table and both layout pictures come from the same run.
- `make handoff` writes both levels' views in about 13 minutes without a flow stage (release2's databases, all its checks passed): the top's GDS with the slice cell defined once and placed four times, abstract LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF at each corner and the SDC of each mode, with a manifest of checksums (doc/handoff.rst).
- Flat timing writes the clock arrival table (doc/clock_arrival.rst, generated from release5) and checks every slice boundary path against the specification's port budgets; the integration notes give the measured mean arrival at the unit's port registers.
- `make ir-hierarchy`, an own IR check that draws each slice's power at the top's vias over its pins, beside the solver's own slice model.
- The slice's three mutant survivors of its last run (2, 11 and 91) are caught by new tests; the one left (92) writes only words that no output reads again.
- The top's routing, DRC and LVS (run route5): `extract_parasitics` drops the router's patches, so every extraction of a routed database that is written later runs in a child session on a written copy (`flow/common/routed_spef.tcl`). Route5's top and release2's are clean on the router's rules, the deck and the GDS against the database, where release1 failed all three.
- A setup ECO on the routed database as the top's route patch stage (`flow/rsu_top/route_eco.tcl`): it reads the SDC again on extracted parasitics, swaps the cells of paths under the setup margin from RVT to their LVT twins, checks that each swap keeps the cell's size and that no cell is added or removed (seen to fail on a copy that swapped in a larger buffer), and takes back swaps that would leave a hold path under the margin. In route5 it swapped 9 cells, and sign-off's setup went from -7.2 ps to +3.0 ps at SS on the `mwb_data` inputs.
- The top met setup, hold and every slew and capacitance limit in release3's sign-off (setup +5.9 ps at SS, hold +4.9 ps at FF, both modes); release4 meets setup (+6.4 ps) and slew but misses hold at SS on two port-input endpoints (Open). Release2's setup miss (-4.2 ps on an all-LVT path into `u_sequencer.candidate_flags_q[8]`) went to the route patch stage's steps down to SLVT (commit 500fbe7: 179 cells stepped in release3, 58 of them to SLVT, none taken back for hold). Release3's one slew miss, `clock_skew373/A` at 320.4 ps on the staging macros' clock branch, went to a new first step of the same stage (commit 6c7421d): a clock net with a load over 310 ps at SS on the flow's extraction gets its driver one threshold down in the same footprint (here the root buffer `top_macro` to SLVT, 315.5 ps in sign-off), with the swaps undone if a corner's worst hold falls under the margin, which was seen to undo 1,621 swaps of a first version that read the slews in the wrong unit. The two pending rows are removed.

- The top's static IR drop passes sign-off on a routed top (release4, commit 3a158f1): 1.68% on VDD and 2.39% on VSS against 2.5%, both worst at staging macro 3, with the slices' own M6 rows every 5.4 um and the slice abstract's supply pins cut to where those rows land (commits a2c73bc and 22f54a2); release3's grid and abstract read 9.35% and 8.00% at the nodes where the solver draws the slices' currents. Sign-off noted that nothing failed under the IR `tool:` row, which is removed. The VSS margin at staging macro 3 is 0.8 mV, as in every variant since release1.
- The slice's budgets for `rst_sync_n` and the scan ports are derived again from release4's measured top parts (commit 659fe6e; Specification, Budgets): `rst_sync_n` 650 ps outside and 320 ps inside (was 500 and 470), the chain ports 750 ps outside in the functional mode (650) and 3,500 ps in shift (3,400). Both slice SDCs and the slice's sign-off port entries follow the table. On release4's slice database with the new constraints, sign-off's `sdc`, `constrained`, `timing` and `slack` checks passed (SIGNOFF PARTIAL, 8 passed): setup +7.6 ps at SS at `scan_in[1]`, whose inside part is now 220 ps, and hold +4.6 ps.
- The top is signed off on a routed database (run release4-hook, runs/release4-hook.rst): release4's hold miss at `mwb_slot[0]` into `u_wb_ingress.g_entry[0].slot_q[0]` (-30.3 ps at SS), whose entry is clocked about 50 ps after the port's reference register, is repaired by the detailed-route hook's delay cell on the port net (commit 773f649; an `HB4xp67` on its two loads, routed by the hook's second route) and the route patch stage's clock steps (commit 761f29f: a hold endpoint still under the margin gets the buffers of its own clock branch stepped one threshold down, nearest the register first, each step kept only if no other endpoint or corner's setup gets worse; on release4's database alone it took that endpoint from -31.1 to -11.6 ps). In release4-hook the hook's repair left hold at +14.1 ps at SS and +5.2 ps at FF on the flow's extraction, and the route patch stage four clock steps for three endpoints under 10 ps at FF; sign-off: setup +6.0 ps, hold +20.1 ps (SS) and +9.7 ps (FF), **SIGNOFF PASS**.
- Flat timing meets every target of the requirements on release4-hook, both levels on sign-off's extracted parasitics: setup +6.2 ps at SS, hold +17.1 ps (func) and +21.2 ps (shift) at SS and +6.0 ps at FF, insertion 589.6 ps against 600, skew 83.6 ps (SS) and 82.7 ps (FF) against 100. The routed clock balance (commit 773f649) stepped 23 buffers in the hook and one in the route patch stage, and left the slices' registers +3.6, +2.3, -2.8 and +1.4 ps from the top's on average; doc/clock_arrival.rst is generated from this run. Release4 had missed insertion (608.0 ps), skew (118.7 ps) and setup and hold (-13.0 and -21.7 ps).
- The top's fill stage places SLVT fillers too (commit b705c40): with the hook's clock steps SLVT cells reach the rows before the fill stage, which stopped with DPL-0050 in release4-hook without them.
- Corner-wise hold minimums for the slice's `grp_credit` and `sum_` outputs (Specification, Budgets): the top's part may go to -40 ps at SS and TT and -20 ps at FF, and the slice holds its outputs that long past its mean arrival, since the top captures them on branches beyond the shared stem, timed at their late arrival, and a minimum of 0 on both sides could not be met by any balance. The slice's SDCs give the figure of the corner that sign-off reads, and a flow session, with all corners loaded, the fast corner's. Flat timing reads a corner's own minimum and checks the slice's SDC at each corner (seen to fail on tests/cases/slice_budgets_corner.rst). On route-patch-vt's databases both output rows are met in both modes (the top's part -27.2 and -13.1 ps, the slice's 59.7 and 27.2 ps), and on release4's slice the new constraints pass sign-off's timing checks (runs/release4-hook.rst, Output hold minimums by corner). Release5's slice is the first built with them.
- Flat timing's budget check: where a row lets the top's part of a hold path go below 0, the slice's part must make up that much, where before it had to reach only 0 (commit 2e4eb72; seen to fail on a copy of the specification with the `sum_` outputs' minimum at -100 ps: 518 pins under 100 ps at SS).
- The `rel_data` outputs meet setup: the eight release read pointers have an ungated clock branch of their own, clocked 30 ps ahead of the wanted time like the release FIFO entries, and in release2 the worst output is +21.1 ps at SS (`rel_data[106]`), where three earlier attempts left `rel_data[41]` at -14.5 ps. Its pending row is removed.
- The top's tree takes the slice's clock insertion from the slice's own build: the views step measures the mean clock arrival at the slice's registers as sign-off does (289.4 ps in release2, sign-off's figure to the 0.1 ps), where a hand-set number had to be copied from the slice's last sign-off.

## Open

- The slice port budgets are met in release5 with little room on two parts: the `grp_` inputs' outside hold part at FF (+2.7 ps, where release4-hook missed by -10.5 ps) and the `sum_` outputs' outside hold part at SS (-35.6 ps against -40). At FF the top's registers are clocked 9 to 12 ps before the slices' (327.7 ps against 336.9 to 340.1 ps), and no stage of the flow aims at these parts; they follow from the trees' balance at SS.
- The flow's port reference: each stage takes the register nearest the mean arrival on its own parasitics, and the registers taken at the tree stage and on global routes lie 18 ps after sign-off's on extracted parasitics, so the flow's repair saw the outputs 18 ps better than sign-off. Route5's ECO reads the SDC again on extracted parasitics before it repairs; the stages before it still count from their own registers.
- Repair on the routed database: the detailed-route hook repairs hold, slew and capacitance on parasitics extracted in a child session and calls the router again in its own session. In route5 it repaired the routed hold (-12.6 ps at SS before, +20.4 ps after; FF -2.8 and +10.0 ps) with 53 hold buffers and one slew buffer, and the repair with the router's second pass took 48 min against 79 min for the first pass. In release2 it added 95 hold buffers (FF hold -1.0 to +9.2 ps), and the repair with the second pass took 39 min; its `repair_design` ran without estimated parasitics (EST-0027), counted two slew violations and changed nothing. In release3 it added 196 cells (FF hold -9.2 to +3.0 ps) in 45 min, and its one slew miss was a clock pin, which it leaves to the route patch stage. The router routes the changed nets incrementally there, but its passes still cost most of a full route, so the hook is the third attempt at routed repair rather than a cheap ECO stage. A fourth, the route patch stage inserting hold cells and routing them in its own session (a trial on release4's routed database, 5 cells), went over the whole top: 43 min for the router's 0th iteration, which left 469 violations where there were none, and it stopped in the 2nd with `DRT-1231` on a pin of an untouched net, 80 min in (runs/release4-hook.rst); so the route patch stage adds no cells, and hold cells go into the hook, ahead of the second route that it runs anyway. Setup repair in that session crashed the tool before (signal 11 in the router's pin access), and the resizer's own threshold swap crashes in incremental global routing on a routed database (signal 11 in `GlobalRouter::addDirtyNet`), so setup is repaired by the route patch stage's script.
- `make signoff` pins the threads of each run (the slice's flow alone at 14, the top's flow at 13 beside the slice's sign-off at 2, the top's route stage at 15, the top's sign-off at 12 beside the checks that don't read its folder). Release5 took 3 h 12 min on this machine (runs/release5.rst), where release2 took 5 h 1 min and release4's stage times gave an estimate of 6.5 hours on the machine of those runs; the top's detailed route with its hook (1 h 17 min) is still the longest stage.
- Release 2.0 comes from one run on one RTL freeze, but its flow stages ran on commits d9317f8 (the slice) and 58f0295 (the top) and its sign-off and hand-off on later commits that change records only; a stage's inputs were the same on each, as the stage hashes show, but no single commit ran it from end to end.
- Weakness: a tree or route hook that destroys cells with odb calls after the resizer has walked the netlist can leave a stale pin behind (release1's tree-stage stop). The shift buffers now wait for the global-route stage; the branch balance (`clock_tree.tcl`, `delay_pin`) still destroys delay buffers inside the tree and global-route sessions, and has not failed so far.
- Two mutant survivors at the top, both stuck-at-1 on `u_release_merge.filled_q`, can't be caught: the two slices of a pair always hold the same number of release beats, and the merge uses only the AND of their flags. The prover treats the slices as black boxes and so can't set them aside. At the slice, survivor 92 (`g_bank[1].u_write_queue.ram_write` stuck at 1) turns a bank-1 read into a write of a word that is read again only after its own write-back or a first step's plain write, so no output can show it.
- The bench's core-reset runs keep one schedule per slot throughout, so their restart (commit and `ENABLE` again) never meets the case that the integration notes' restart procedure covers, a next schedule that software had already changed before the reset; that procedure is not simulated.
- The sustained figure holds for rows sent in order with alternating halves. With halves in random order the crossbar's half conflicts bound the rate near 75% (the specification, Throughput).
- The bench judges that a local step has ended by a margin of 32 quiet cycles, because no port shows that event. A wrong guess can only cause a false stall, never hide a fault.
- The slice's mutant 91 test judges lost cycles against the specification's Pipeline rule (read first, one write waiting), which the interface chapter does not state. The bench's no-bubble check after a release stall comes from the design review's case 2, not from the interface chapter, and it met its case only twice in its run.
- Duplicates left: the top's scan stitching repeats part of flow/common/scan_stitch.tcl and its synchroniser rule. The SPEF annotation walk of the hand-off's read-back and of flat timing is now one procedure (flow/common/annotation.tcl): on release2's databases flat timing gave the same figures and boundary tables, the hand-off the same checks and views (the SPEF's date line apart, and three macro derate lines of the written top SDC in another order, which the SDC writer does not keep from run to run), and the read-back failed on a copy of the slice's SPEF without one loaded net. The `duplicates` tool also pairs the release queue's declarations and entry block with those of the other queues by shape alone. The repeated `clock_arrival` of the two levels' tree scripts is now one procedure in flow/common/clock_procs.tcl.

## RTL freeze and floorplan

The RTL was frozen at commit b430727 and changed once since, for the reason recorded in runs/rsu_top-route3.rst: the writeback ingress, the peer ingress and the release output no longer let `mwb_valid`, `peer_valid` or `rel_ready` reach a clock-gate enable (doc/design_review.rst, Port paths into clock-gate enables). Commit f55775e carries that change, and commit 796b9f0 adds the release queue's read-pointer copies that the review proposed (case 13); commit 796b9f0 was the RTL freeze up to run release4-hook. Commit 167eb39 mends three faults of the top's RTL that were shown at its ports after layout (Closed) and is the RTL freeze now; the slice's RTL has not changed since commit 796b9f0. The floorplan gives this outline:

| figure | value |
|---|---|
| top die, width x height | 361.584 x 393.12 um |
| notch, north-east corner, width x height | 120.744 x 130.95 um (from x = 240.84, y = 262.17) |
| top die_area_um2, as the sign-off command measures it (the bounding box of the L) | 142,146 (the L itself 126,335) |
| slice die, width x height | 115.56 x 176.04 um (die_area_um2 20,343) |
| slice utilisation (sign-off's figure, placed) | 55.0% (release5) |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

From a clean clone of commit 8a7ccdf with an empty HOME it passed (coverage and mutants included) in 34 min 30 s on 15 cores with nothing else running; the top's bench, coverage and mutants took 34 min of it, and the mutants' survivors were 98 and 101 of the control draw, as before. Commit 7eeac9a, with the sign-off of the top running beside it, had taken 23 min 17 s. It runs the project's tests (`make test`), the bench, mutants and coverage at the top (`signoff run signoff/rsu_top.toml --only lock,design,bench,mutants,coverage`), the bench at the slice, the slice flow through global placement with its floorplan and scan check (`scripts/check_floorplan.tcl`) and early sign-off, and the top's early sign-off on its synthesised netlist.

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
