# Schooner-RSU reduce-scatter unit

The reduce-scatter unit sums the local matrix unit's FP32 writeback and the peers' BF16 contributions to each 32x32 output tile that this rank owns, in the order that the tile's schedule gives, and releases the finished tile in BF16. It is built in ASAP7 for 1.0 GHz at the slow corner as a top level, `rsu_top`, with four copies of the hardened accumulation slice `rsu_slice` and 37 SRAM macros (32 banks of 256x64 in the slices, four 128x64 staging macros and one 256x32 schedule table at the top).

![Routed top of run release3: four slices (outlines), the staging and table macros (blue) and the top logic (green)](doc/images/rsu_top_routed.png)

The picture is the routed top of run release3 (`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` on its final.odb, commit 55fd606): the four slices as outlines, the staging and table macros in blue, standard cells in green, the L-shaped die with its notch at the north-east. The routed slice is in doc/images/rsu_slice_routed.png (run release2, whose slice databases release3 repeated bit for bit).

**Release 1.0 is made, and the top is not signed off; its only open sign-off item is the IR drop row.** Release 1.0 is run release2 (runs/release2.rst): one uninterrupted `make signoff` from a clean checkout of commit 21726b4, in 5 h 1 min, then `signoff run --release` at both levels and `make handoff` on the same databases (doc/handoff.rst, Release; its manifest is runs/release-1.0-manifest.txt). The latest run is release3 (runs/release3.rst): `make signoff` from a clean checkout of commit 60e43b8, cut off by the end of a session in the top's sign-off, then the top's final stage again on commit 55fd606 with a route patch step for clock slew (6c7421d), the top's sign-off, the checks, the release bars and `make handoff`. Because its last stage ran on a later commit, release3 is no release at one commit. Every figure below comes from release3 unless it names another run.

- **rsu_slice** (release3, the same databases as release2): `signoff run signoff/rsu_slice.toml --record` gave **SIGNOFF PASS** (27 checks passed; setup +20.0 ps, hold +4.6 ps, IR 0.225%, 58.6 mW, register clock skew 41.5 ps), and `--release` (`make release-slice`) gave **SIGNOFF PASS** (28 passed). The clone had no locked limits beside it, so these runs marked `lock` not applicable; `signoff lock` in the project's checkout gives LOCK PASS.
- **rsu_top** (release3, commit 55fd606): `signoff run signoff/rsu_top.toml --record` gave **SIGNOFF OPEN** with 27 checks passed and `ir` open on its `tool:` row (9.35% and 8.00% against 2.5%): setup +5.9 ps at SS and hold +4.9 ps at FF over both modes, every slew and capacitance limit met, routing, DRC and LVS clean, 293.0 mW. `--release` (`make release-top`) gave SIGNOFF FAIL with 28 checks passed and `ir` failed, since under the release bars an open `tool:` row counts as failed. Release2's two misses are closed: setup by the route patch's steps down to SLVT (58 SLVT cells), and the slew pin, which in release3 was a clock pin of the staging macros' branch, by the route patch's clock-driver step.
- **After release3**: commits a2c73bc and 22f54a2 give the slices M6 rows of their own every 5.4 um and cut the slice's abstract supply pins to where those rows land. On release3's databases with the grid rebuilt, sign-off's own `--only ir` passed (1.56% and 2.39%, both at staging macro 3) and `make ir-hierarchy` put the slice's part within its 0.5% share (0.396% and 0.418%); no routed run has them yet. Run release4, `make signoff` from a clean checkout of b4fed01, was started in this session and is left to the next.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% derates | slice: setup +20.0 ps at SS, all modes and corners met | slice release3 sign-off |
| | | top: +5.9 ps at SS (func, `mwb_data[315]` into `u_wb_ingress.g_entry[0].data_q[315]`), outputs +32.0 ps (`rel_data[56]`), all modes and corners met; flat across both levels -23.2 ps on the same inputs, whose budget counts from the mean over both levels' registers | top release3 sign-off, `make flat-timing` on release3 |
| hold at SS and FF | met | slice +4.6 ps worst; top +4.9 ps worst; flat +4.9 ps; met at SS and FF in both modes | release3 sign-off and `make flat-timing` |
| hold buffers | < 10% of cell area | top 3.01% of its own cells, 5.20% flat; slice 5.93% | `make target-checks-top` and `target-checks-slice` on release3 |
| insertion delay, `clk_core` port to any flop or SRAM clock pin | 600 ps | 561.2 ps flat (release2: 541.9 ps) | `make flat-timing` on release3 |
| skew over the core domain, flat | 100 ps | 108.2 ps at SS, missed (release2: 117.8 ps), and 74.0 ps at FF; the four slices' registers lie within 4.5 ps of each other (release2: 37.0 ps), and the top's registers about 37 ps before them | `make flat-timing` on release3 |
| slice port budgets, flat | the specification's Budgets table | missed on four parts: `grp_` inputs' outside hold part -7.3 ps at FF (102 pins; release2 -18.3 ps); `sum_` outputs' outside hold part -13.3 ps at SS and -11.3 ps at FF (50 and 48 pins); `rst_sync_n`'s outside part 614.3 ps against 500 (2 pins); the scan ports' outside part 727.4 ps against 650 in func mode (13 pins) and 3,416.8 ps against 3,400 in shift (4 pins); the table and both slice SDCs agree on all 419 ports | `make flat-timing` on release3 |
| SLVT share of cells | 25% | top 0.16%, flat 8.38%, slice 10.66% | `make target-checks-top` and `target-checks-slice` on release3 |
| accept-to-bank-write latency | 11 cycles | 10 cycles | `make test-latency` |
| sustained workload, two-way schedule in rank order | 75% of peak | local-first 100%, peer-first 100% | bench `+test=workload` |
| cells, slice (synthesised) | 75,000 (1.5 x 50,000) | 28,215 | slice release3 sign-off |
| cells, top logic (synthesised) | 42,000 (1.5 x 28,000) | 27,036 synthesised (sign-off's count), 36,831 placed with taps and repair | top release3 sign-off |
| scan chains, at most 2,000 flip-flops, one domain each | 2,000 | slice 4 x 1,553; top 6 chains on `clk_core` and 1 x 83 on `clk_reg`; shift simulation through all 23 chains passes (34,027 flops) | `make scan-sim-top` on release3 |
| static IR drop | slice 0.5%, top 2.5% | slice 0.225%; top 9.35% (VDD, 65.5 mV at the `u_slice3` node) and 8.00% (VSS, 56.0 mV at the `u_slice1` node) in sign-off, where each slice's whole current is drawn at one node tied to the middles of its pins (`tool:` row); `make ir-hierarchy` on release1, whose grid release3 keeps, reads the top's part at 1.718% and 2.391% and the sums at 2.518% and 2.586% against 3%. With the grid and abstract of commits a2c73bc and 22f54a2 on release3's databases (not routed): sign-off 1.56% and 2.39%, passed | release3 sign-off; `make ir-hierarchy` on release1 (runs/ir-release1.rst); trial in runs/release3.rst |
| power | | slice 58.6 mW on the workload; top 293.0 mW with each slice at its own run's 58.6 mW | release3 sign-off |
| coverage, lines and branches | 90% | top and slice 100% and 100% | release3 sign-off |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20; slice 30 of 30 and 19 of 20 | release3 sign-off |
| four-state simulation, no unknown control output after reset | none | 0 of 1,121 cycles | `make four-state` on release3 |
| DRC, LVS | clean | slice and top clean, router rules 0 violations, GDS and database agree | release3 sign-off |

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
- The top meets setup, hold and every slew and capacitance limit in sign-off (release3: setup +5.9 ps at SS, hold +4.9 ps at FF, both modes). Release2's setup miss (-4.2 ps on an all-LVT path into `u_sequencer.candidate_flags_q[8]`) went to the route patch stage's steps down to SLVT (commit 500fbe7: 179 cells stepped in release3, 58 of them to SLVT, none taken back for hold). Release3's one slew miss, `clock_skew373/A` at 320.4 ps on the staging macros' clock branch, went to a new first step of the same stage (commit 6c7421d): a clock net with a load over 310 ps at SS on the flow's extraction gets its driver one threshold down in the same footprint (here the root buffer `top_macro` to SLVT, 315.5 ps in sign-off), with the swaps undone if a corner's worst hold falls under the margin, which was seen to undo 1,621 swaps of a first version that read the slews in the wrong unit. The two pending rows are removed.

- The `rel_data` outputs meet setup: the eight release read pointers have an ungated clock branch of their own, clocked 30 ps ahead of the wanted time like the release FIFO entries, and in release2 the worst output is +21.1 ps at SS (`rel_data[106]`), where three earlier attempts left `rel_data[41]` at -14.5 ps. Its pending row is removed.
- The top's tree takes the slice's clock insertion from the slice's own build: the views step measures the mean clock arrival at the slice's registers as sign-off does (289.4 ps in release2, sign-off's figure to the 0.1 ps), where a hand-set number had to be copied from the slice's last sign-off.

## Open

- The top is not signed off: in release3 its sign-off leaves only `ir` open, on the `tool:` row of signoff/pending (9.35% on VDD and 8.00% on VSS against 2.5%, at the nodes where the solver draws the slices' currents; 9.36% and 8.01% on release1, runs/ir-release1.rst). Sign-off's model of a hardened block draws each slice's whole current at one node tied to the centre of each supply pin shape, and the whole-length M5 straps put that node between two of the top's via rows 10.8 um apart. Commits a2c73bc and 22f54a2 change the design at that connection: the slices get M6 rows of their own every 5.4 um, with one pair astride the middle of the pins, and the slice's abstract gives as supply pins only the pieces of its straps under those rows, where the top's vias land. On release3's databases with the grid rebuilt, global routing had no overflow, sign-off's `--only ir` passed at 1.56% and 2.39% (both at staging macro 3, 0.8 mV under the limit on VSS, as in every variant since release1), its `macros` and `grid` checks passed, and `make ir-hierarchy` read the slice's part at 0.396% and 0.418% against its 0.5% share, where the old rows left 0.800% and 0.773%. The denser rows alone, with whole-strap pins, read 5.31% and 5.58%. No routed run has the change yet; the row stays until one passes with it.
- Run release4, `make signoff` from a clean clone of commit b4fed01 (the grid and abstract above, the route stage at 15 threads), was started at 20:10 in this session and carried on at 20:36 on commit 2e17b8a (the clock wire estimate below) from the slice's route stage, the stages before it being unchanged; the session ends before it can finish, and its folder is kept outside the repository. By the end of this session it had: the slice again bit for bit release3's (routed database compared equal); the top's grid built without a warning from pdngen, with 1,767 supply pin pieces in the slice's abstract; at the tree stage, on the fitted estimates, the slice pins at 244.5, 248.9, 243.7 and 248.9 ps and the top's registers 5.5 ps before the slices' (526.0 against 531.5 ps; setup -47.5 ps at SS, release3 -45.9 ps); global route without overflow (706,885 um). But on the flow's last global route the west slices' pins read 328.1 and 328.4 ps against 267.7 and 265.3 ps for the east ones (release3: 270.4 to 272.9 ps), and the hook put three delay buffers on each east leg (pins 0.3 ps apart, 31.0 ps later on average, the top's registers 5.9 ps later). Why the shared west leg reads 60 ps later on global routes than in release3 was not looked into; at about 60 ps more insertion the routed top may come near the 600 ps limit, so the west leg's global route is the first thing to read before the run goes on. The next session can carry it on (`make signoff` resumes from the stages whose hash is unchanged) or run a whole `make signoff` again to measure the 5-hour aim.
- Flat timing and slice port budgets (release3, both levels on sign-off's extracted parasitics): hold +4.9 ps and insertion 561.2 ps are met; setup -23.2 ps (func, SS, the `mwb_data` and peer inputs, whose budget counts from the mean over both levels' registers, 526.7 ps, where the top's own sign-off counts from the top's registers and reads +5.9 ps), skew 108.2 ps at SS against 100 (release2 117.8 ps), and four budget parts are missed (Targets above). The chained trunk legs put the four slices' registers within 4.5 ps of each other; what is left is the top's registers, 499.0 ps on average against 534.6 to 539.1 ps for the slices. The tree stage balanced them the other way round on placement estimates (top registers 530.0 ps, slice pins 250.6 ps plus the slice's 289.4 ps); on sign-off's extraction the same final database reads 493.1 ps and 249.6 ps, so the estimates put the top's branches 33 ps late and the trunk 6 ps late (runs/release3.rst, Checks). Why the top's branches come out faster on extraction was not found: its clock nets read 0.162 fF/um and 47 ohm/um there, against the estimate's 0.172 fF/um and 19 ohm/um. Commit 2e17b8a estimates the top's clock wires at 0.031 kohm/um and 0.10 fF/um, fitted to this extraction (on release3's final database those estimates read 495.5 and 247.1 ps), so that the tree clocks the top's registers with the slices' on extracted parasitics. By the same estimates the skew should come to about 93 ps, and the `sum_` outputs' outside hold part about 17 ps worse, since the release registers, among them the skew's earliest, keep their 30 ps lead (runs/release3.rst, Checks); that budget, like the scan ports', has still to be derived again from the top's real clocking and wire. No routed run has the change yet. doc/clock_arrival.rst is generated from release3 (`make flat-timing FLAT_DOC=doc/clock_arrival.rst FLAT_RUN_NAME=release3 FLAT_COMMIT=55fd606` in its clone).
- The flow's port reference: each stage takes the register nearest the mean arrival on its own parasitics, and the registers taken at the tree stage and on global routes lie 18 ps after sign-off's on extracted parasitics, so the flow's repair saw the outputs 18 ps better than sign-off. Route5's ECO reads the SDC again on extracted parasitics before it repairs; the stages before it still count from their own registers.
- Repair on the routed database: the detailed-route hook repairs hold, slew and capacitance on parasitics extracted in a child session and calls the router again in its own session. In route5 it repaired the routed hold (-12.6 ps at SS before, +20.4 ps after; FF -2.8 and +10.0 ps) with 53 hold buffers and one slew buffer, and the repair with the router's second pass took 48 min against 79 min for the first pass. In release2 it added 95 hold buffers (FF hold -1.0 to +9.2 ps), and the repair with the second pass took 39 min; its `repair_design` ran without estimated parasitics (EST-0027), counted two slew violations and changed nothing. In release3 it added 196 cells (FF hold -9.2 to +3.0 ps) in 45 min, and its one slew miss was a clock pin, which it leaves to the route patch stage. The router routes the changed nets incrementally there, but its passes still cost most of a full route, so the hook is the third attempt at routed repair rather than a cheap ECO stage. Setup repair in that session crashed the tool before (signal 11 in the router's pin access), and the resizer's own threshold swap crashes in incremental global routing on a routed database (signal 11 in `GlobalRouter::addDirtyNet`), so setup is repaired by the route patch stage's script.
- `make signoff` pins the threads of each run (the slice's flow alone at 14, the top's flow at 13 beside the slice's sign-off at 2, the top's sign-off at 12 beside the checks that don't read its folder). In release2 it took 5 h 1 min from a clean checkout, over the 5 hours asked for: the slice's flow 54 min, the top's flow 3 h 9 min (global route 26 min, release1 48 min; detailed route with its hook 1 h 59 min), the top's sign-off 48 min and the checks after it 10 min (runs/release2.rst). Release3 ran beside a session's other work and was cut off, so it measures nothing (its top's sign-off took 60 min and the checks after it 19 min). From commit b4fed01 the top's route stage runs at 15 threads, since nothing else runs beside its detailed route. From commit c4eef8a the checks after the top's sign-off run flat timing's four sessions at once beside the top's target checks: on release3's databases flat timing took 4 min 49 s so, with the same figures, against 18 min 38 s for both checks one session at a time. The detailed-route hook's second pass (39 to 45 min) is the next saving to look for.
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
