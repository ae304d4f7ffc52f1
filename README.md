# Schooner-RSU reduce-scatter unit

The reduce-scatter unit sums the local matrix unit's FP32 writeback and the peers' BF16 contributions to each 32x32 output tile that this rank owns, in the order that the tile's schedule gives, and releases the finished tile in BF16. It is built in ASAP7 for 1.0 GHz at the slow corner as a top level, `rsu_top`, with four copies of the hardened accumulation slice `rsu_slice` and 37 SRAM macros (32 banks of 256x64 in the slices, four 128x64 staging macros and one 256x32 schedule table at the top).

![Placed top level: the L outline, four slice abstracts (slices 2 and 3 mirrored), the band, the stem and the staging macros under the notch](doc/images/rsu_top_placed.png)

The picture is the placed top of run place5 (`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`): slice abstracts as outlines, SRAM macros in blue, standard cells in green.

The design is **not signed off**. It has been placed at both levels. The slice has a clock tree and a global route, but its detailed routing has not yet converged. No whole `signoff` run has been made, so no level has reached GDS. The figures below come from commit 89d820a and the runs that each row names, recorded in runs/. Bench and mutant figures come from `signoff run signoff/rsu_top.toml --only lock,design,bench,mutants` on that commit's RTL and bench.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% derates | slice placed WNS +93.1 ps, TNS 0 | slice place4 |
| | | top placed WNS +0.2 ps, TNS 0 (slice views from the placed slice, an estimate) | top place5 |
| insertion delay, `clk_core` port to any flop or SRAM clock pin | 600 ps | slice tree about 319 ps; top trunk not built | slice route2 (CTS) |
| skew over the core domain, flat | 100 ps | not measured yet; slice alone about 80 ps over gated flops | slice route2 (CTS) |
| hold at SS and FF, hold buffers under 10% of cell area | met, < 10% | slice after CTS: +10 ps at global route, hold buffers 1.9% of cell area; top: not built | slice route2, own target check |
| SLVT share of cells | 25% | slice 11.5%, top 0% | slice CTS, top place5 |
| accept-to-bank-write latency | 11 cycles | 10 cycles | `make test-latency` |
| sustained workload, two-way schedule in rank order | 75% of peak | local-first 100%, peer-first 100% | bench `+test=workload` |
| cells, slice (synthesised) | 75,000 (1.5 x 50,000) | 29,777 at `LANES` 8 (26,573 at 6) | slice synth-lanes8/6 |
| cells, top logic (synthesised) | 42,000 (1.5 x 28,000) | 26,136; 29,052 placed | top place5 |
| scan chains, at most 2,000 flip-flops, one domain each | 2,000 | slice 4 x 1,553; top 6 x 1,469 or 1,470 (`clk_core`), 1 x 83 (`clk_reg`) | slice place4, top place5 |
| slice starting utilisation | 53% | 53.1% at floorplan, 52.2% placed | slice place4 |
| static IR drop | slice 0.5%, top 2.5% | not run | |
| bench, 12 runs on the RTL | all pass | 12 of 12 pass, 115 s with the build | `signoff --only lock,design,bench` |
| mutants | 26 of 30, 14 of 20 in control | passed, six survivors listed below | `signoff --only mutants` (CI) |

## Closed

- Specification (doc/specification.rst), interface (doc/interface.rst), integration notes and the review table (doc/design_review.rst) with the plan's 11 findings and the five cases of the second review.
- Bit-exact Python reference model (model/rsu_model.py) and two Murphi models (`make model`, about 4 minutes, outside CI).
- Full RTL of both levels, the top-level testbench (12 runs, all passing) and the project's own tests (`make test`).
- Constraints for both levels in `func` and `shift`, sign-off configurations, and the flow of both levels to detailed placement. `signoff run --early` passes every item that it judges at both levels (SIGNOFF PARTIAL).

## Open

- Six mutant survivors still need a better test (the mutants check passes with them, on commit 89d820a's bench): the `rst_in_n` leg of the register reset synchroniser's `scan_mode` bypass (the bench never raises `scan_mode`), `u_slice1.g_lane[2].u_add.s3_exp_next[7]` stuck at 1, `u_sequencer.advanced_q[6]` stuck at 0, two conditions of `u_release_merge.filled_q`, and `u_sequencer.load_done_hit[9]` inverted. Coverage is measured from RTL freeze on and has not been run.
- The sustained figure holds for rows sent in order with alternating halves. With halves in random order the crossbar's half conflicts bound the rate near 75% (the specification, Throughput).
- The staging macros' write data misses hold by up to 12.3 ps at the placed top with ideal clocks. The clock tree with its early macro branch and hold repair come next.
- Slice detailed routing stopped with 9,478 violations after its first pass. After that come the slice's final views, the top trunk, routing, GDS, whole sign-off runs of both levels and modes, flat timing, IR drop, the scan shift simulation of the routed top, and RTL freeze.
- The top cell count is about twice the plan's 14,000 estimate. The specification now records the measured figure.
- Known weaknesses of the bench and design, not yet settled:
  - The bench judges that a local step has ended by a margin of 32 quiet cycles, because it can't see inside the unit.
  - `reg_ack` can still rise up to the third `clk_reg` edge of a core reset, for an acknowledge that the core gave before the reset. The interface says that no acknowledge is given during a core reset.
  - The interface does not settle a tile whose 64th release beat lands on the first edge of a core reset.
  - The top's scan stitching (flow/rsu_top/scan_stitch.tcl) repeats part of flow/common/scan_stitch.tcl.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

From a clean clone of commit 5754d1a with an empty HOME it took 17.8 minutes on 15 cores and passed. It runs the project's tests (`make test`), the bench and mutants at the top (`signoff run signoff/rsu_top.toml --only lock,design,bench,mutants`), the bench at the slice, the slice flow through global placement with its floorplan and scan check (`scripts/check_floorplan.tcl`) and early sign-off, and the top's early sign-off on its synthesised netlist.

Other targets: `make place-slice`, `make place-top` (each stage saves its database under build/ and reruns only when its inputs change), `make model`, `make checks` (scan shift simulation, four-state simulation, target checks, flat timing), `make count-slice-lanes`.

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
