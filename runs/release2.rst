Run release2: make signoff from a clean checkout, both levels
=============================================================

Run release2 is one uninterrupted ``make signoff`` on commit 21726b4 in a
fresh clone of the repository with an empty build folder, on this 15-core
machine, started at 04:45:53 and ended at 09:46:53 (5 h 1 min). It is the first run
with the slice's new tree (clock gates clustered in twos and balanced on
their own paths, runs/rsu_slice-tree-route7.rst), the top's ungated branch
for the release read pointers, and the slice's clock insertion measured by
the slice's views step instead of a hand-set number. The slice's release
bars (``make release-slice``) ran in the same clone beside the top's flow.

The clone lies outside the project's working folder, so its sign-off runs
found no locked limits beside it and marked ``lock`` not applicable.
``signoff lock`` in the project's checkout, whose locked and configuration
files are those of 21726b4, gave LOCK PASS.

Stage times
-----------

Wall-clock times from the flow's logs, at the threads that the Makefile
pins.

.. list-table::
   :header-rows: 1

   * - stage
     - rsu_slice (14 threads, alone)
     - rsu_top (13 threads, beside the slice's sign-off at 2)
   * - synthesis and floorplan
     - 3 min 20 s
     - 2 min 45 s
   * - placement
     - 10 min 15 s
     - 15 min 10 s
   * - tree
     - 5 min 35 s
     - 13 min 35 s
   * - global route
     - 4 min 50 s
     - 26 min 5 s (``repair_timing`` 742 s; release1 1,819 s)
   * - detailed route
     - 23 min 35 s
     - 1 h 59 min 25 s: first pass to about 07:58, the hook's repair and
       second pass 39 min
   * - route patch, fill, merge and final report
     - 5 min 20 s
     - 12 min 25 s
   * - whole flow
     - 53 min 55 s (04:45:53 to 05:39:50, views included)
     - 3 h 9 min 25 s (05:39:50 to 08:49:16)
   * - sign-off, ``--record``
     - about 55 min at 2 threads (05:40 to 06:35)
     - 48 min at 12 threads (08:49 to 09:37)
   * - checks after the top's sign-off
     - the slice's shift simulation and target checks and the four-state
       simulation beside the top's sign-off
     - target checks and flat timing, 10 min (09:37 to 09:47)

The slice's release bars (``make release-slice``, 2 threads) ran from 06:39
to 07:40 beside the top's detailed route, on the slice's databases of this
run.

Slice
-----

The slice's tree came out as the trial of runs/rsu_slice-tree-route7.rst
predicted: its clock gates ended within 335.5 to 359.5 ps of each other's
register means at the tree stage, and sign-off puts the register clock skew
at 41.5 ps (route7: 95.6 ps). Its mean arrival is 289.4 ps at SS, 5.5 ps
above route7's, and the views step measured the same 289.4 ps, which the
top's tree then used. The route summary's hold figure (-1.7 ps on
``grp_valid`` inputs) was the flow's own reference register; sign-off read
+4.6 ps.

.. list-table::
   :header-rows: 1

   * - level and run
     - verdict
     - figures
   * - rsu_slice, ``--record``
     - **SIGNOFF PASS**, 27 passed
     - setup +20.0 ps (SS), hold +4.6 ps (FF), IR 0.225%, 58.6 mW, skew
       41.5 ps, mutants 30 of 30 and 19 of 20, coverage 100% and 100%
   * - rsu_slice, ``--release``
     - **SIGNOFF PASS**, 28 passed
     - the same
   * - rsu_top, ``--record``
     - **SIGNOFF FAIL**, 25 passed; failed slack, electrical; open ir
     - setup -4.2 ps (SS), hold +10.2 ps (FF), IR 9.35% and 8.00%, 292.9 mW,
       mutants 30 of 30 and 18 of 20, coverage 100% and 100%

Top
---

The tree stage read the slice's insertion from the views (289.4 ps) and put
the top's registers 6.1 ps before the slices' on estimates. The global
route stage's ``repair_timing`` took 742 s (release1 1,819 s): its setup
part, working to a 20 ps margin, ended at -16.0 ps on global routes on
``u_sequencer.candidate_flags_q[8]``, the endpoint that sign-off fails at
-4.2 ps, and it added 398 hold buffers. The detailed route's first pass ended with 0
violations; the hook then read setup -5.6 ps and hold -1.0 ps (FF) on the
extracted copy, added 95 hold buffers, routed again (0 violations) and read
hold +9.2 ps. The route patch stage swapped 31 cells to LVT and took setup
from -12.5 to -4.7 ps on its own reading of the SDC.

::

  FLW-0173 routed repair: after, WC setup -5.6 ps, hold 21.5 ps; BC setup 200.1 ps, hold 9.2 ps; 1 slew and 0 capacitance misses
  FLW-0185 route ECO: after, WC setup -4.7 ps, hold 21.5 ps; BC setup 203.1 ps, hold 10.2 ps; 1 slew and 0 capacitance misses

Sign-off's failures:

- slack: setup -4.2 ps at SS (func) from ``peer_slot[3]`` to
  ``u_sequencer.candidate_flags_q[8]``, and -0.6 ps to ``[9]``, 2 of 19,897
  endpoints. The path has 14 cells, all LVT. The capture register's clock
  runs from the root through three levels of the builder's H-tree, three
  delay buffers and ``top_ungated3`` to ``clkbuf_leaf_13_top_ungated3_out``,
  and arrives at 394.0 ps (early, SS), where the reference register's late
  arrival is 468.6 ps. The output row's ``rel_data`` miss is gone (+21.1 ps,
  ``rel_data[106]``), so that row failed as stale.
- electrical: one pin over the data slew limit at every corner and mode,
  ``u_crossbar.g_slice[2].data_q[16]`` D at 365.9 ps (SS) against 320. Its
  net runs 137 um from the repeater ``wire15692`` (BUFx16f) at the band's
  middle to the register near slice 2, with 42.5 fF of wire. The hook's
  ``repair_design`` counted two slew violations and changed nothing, with
  EST-0027 (no estimated parasitics, wire load models used); the same call
  on the extracted parasitics in a scratch session stopped with RSZ-0074.
- ir: 9.35% (VDD, u_slice3 node) and 8.00% (VSS, u_slice1 node), the
  open ``tool:`` row.

Routing, DRC and LVS are clean. A timing of the final database at SS in a
session of its own, with the committed SDC on the flow's own extraction,
gave the same -4.2 ps.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation
     - pass, 0 of 1,121 cycles
   * - shift simulation, slice and top
     - pass, 4 and 23 chains (34,027 flops)
   * - target checks, slice
     - pass: hold buffers 5.93% of cell area, SLVT 10.66%
   * - target checks, top
     - pass: hold buffers 2.78% (5.15% flat), SLVT 0% (8.35% flat)
   * - flat timing
     - fail: setup -28.0 ps, hold +2.6 ps, insertion 541.9 ps, skew 117.8 ps
       at SS (90.7 at FF), and five budget parts (below)

Flat timing put the slices' registers at these means (SS, ps)::

  flat_detail earliest u_release_merge.load_q$_SDFF_PN0_/CLK 424.1 latest u_slice0/u_issue.station_valid[5]$_SDFF_PN0_/CLK 541.9
    means top=469.2/9098 u_slice0=518.5/6212 u_slice1=481.5/6212 u_slice2=515.2/6212 u_slice3=487.6/6212

The slice pins arrive at 230.2 and 227.8 ps (slices 0 and 2) and 194.1 and
193.4 ps (slices 1 and 3): the west legs' detours again. With the
slice's spread at 41.5 ps, those 35 ps and the top's early release
registers make the skew. Budget misses:

.. list-table::
   :header-rows: 1

   * - part
     - worst
     - pins
   * - ``grp_`` inputs, outside hold, FF
     - -18.3 ps (``u_slice2/grp_data[28]``)
     - 262
   * - ``sum_`` outputs, outside hold, SS and FF
     - -9.3 and -4.3 ps (``u_slice3/sum_data[64]``)
     - 64 and 26
   * - ``rst_sync_n``, outside setup, SS
     - 600.3 ps against 500 (``u_slice2``)
     - 2
   * - scan ports, outside setup, SS, func and shift
     - 721.5 ps against 650; 3,417.7 against 3,400
     - 16 and 3

After the run
-------------

The signoff/pending rows were brought up to date: the output row removed,
and rows added for the setup and slew misses, with their causes.
``signoff run signoff/rsu_top.toml --only slack,electrical,ir`` in the
clone with that list, on the same databases, gave SIGNOFF PARTIAL (``--only`` leaves the other checks out) with all three checks open and none failed.
doc/clock_arrival.rst was generated from this run's databases with
``make flat-timing FLAT_DOC=doc/clock_arrival.rst FLAT_RUN_NAME=release2
FLAT_COMMIT=21726b4``.

For the next run, commit 1fba74d builds the trunk's legs as chains of
30 um steps, with the two west slices on one chain, and balances the slice
pins after the flow's last global route (runs of that hook and the tree
stage on release1's databases, at global route only, are in the commit's
message and the README). Not yet tried: a bound on the leaves' spread
inside a top branch, and a slew repair on the routed database that sees the
extracted parasitics.

Release 1.0
-----------

Release 1.0 is this run. In the same clone, on the same databases:

- ``make release-top`` (``signoff run signoff/rsu_top.toml --release``,
  12 threads, from 11:45 on the next day, beside the hand-off and, later,
  the flow of the next run): SIGNOFF FAIL with 26 checks passed (lock, frozen, antenna,
  rebuilt and faults not applicable), ended at 12:47; failed: slack (the
  same -4.2 ps setup miss, and the output row of that commit's pending
  list, which had nothing under it), electrical (the same slew pin at every
  corner and mode) and ir (9.35% and 8.00%: under the release bars the open
  ``tool:`` row counts as failed). DRC, LVS and routing passed again.
- ``make release-slice`` had given SIGNOFF PASS with 28 checks (above).
- ``make handoff HANDOFF_TOP_RUN=release2 HANDOFF_SLICE_RUN=release2``,
  2 threads, 11:50 to 12:03: every check passed (both GDS files with one
  top cell and as many instances as their databases, 88,803 and 179,778;
  ``rsu_slice`` defined once in the top's GDS and placed four times as in
  the database; its 186 cells and 320,206 distinct shapes equal to the
  slice's own GDS; the read-back of 419 and 1,200 signal ports). The
  slice's timing models and abstract in the hand-off are byte for byte the
  views that the slice's views step wrote in this run. The manifest is
  kept as runs/release-1.0-manifest.txt; it records commit 21726b4 "with
  local changes", which were runs/signoff.csv (written by ``--record``) and
  doc/clock_arrival.rst (written by ``make flat-timing`` after the run).

After the release
-----------------

Two changes for the top's misses were tried on this run's databases in a
scratch folder, outside any flow run, at 2 to 4 threads.

The route patch stage of commit 500fbe7 (cells of failing paths stepped
one threshold down in each pass, LVT to SLVT included; registers, clock
gates and dont_touch port buffers left alone) on this run's
``routed.odb``::

  FLW-0180 route ECO: before, WC setup -12.5 ps, hold 21.5 ps; BC setup 203.1 ps, hold 10.2 ps; 1 slew and 0 capacitance misses
  FLW-0186 route ECO: pass 1, 56 cells swapped, WC setup 5.7 ps, hold 21.5 ps; BC setup 203.1 ps, hold 10.2 ps; 1 slew and 0 capacitance misses
  FLW-0184 route ECO: 56 cells swapped to a lower threshold, 0 of them back for hold (hold read on 56 pins), 25 SLVT cells
  FLW-0185 route ECO: after, WC setup 5.7 ps, hold 21.5 ps; BC setup 203.1 ps, hold 10.2 ps; 1 slew and 0 capacitance misses

The flow's final stage then ran on the patched database (fill, final
report with the SLVT Liberty read by ``final_pre.tcl``, GDS merge).
``signoff run signoff/rsu_top.toml --only lvs,slack,electrical`` on it gave:

- slack: setup +6.2 ps and hold +10.2 ps over every mode and corner
  (release2: -4.2 ps); the check failed only because the setup row of
  signoff/pending no longer had anything under it.
- electrical: open on the one slew pin, as before; the slew buffer belongs
  to the detailed-route hook, which this test did not run again.
- lvs: failed, 48 cells out of place in the GDS, all SLVT: the merge had
  streamed the final DEF without the SLVT abstract and made empty stand-ins
  of those cells (the merge's log warned "Macro not found in LEF file").
  Commit 60e43b8 gives the merge the SLVT abstract; the merge of the same
  DEF then warned of no missing macro, and ``--only lvs`` on its GDS gave
  PASS (7 of 7 items).

The detailed-route hook's slew buffer (commit 500fbe7) on this run's first
routed database (``5_2_route_first.odb``) with its extracted parasitics:
``report_check_types`` listed the one pin at 366.3 ps, the hook put one
BUFx4f at (121.2, 202.9) um, halfway from the repeater to the register,
and legalisation moved it by less than 0.2 um; after an incremental global
route, on global-route estimates, no pin was over the slew limit. The
second detailed route that the hook would run was not run here.

Run release3, a whole ``make signoff`` started on commit 60e43b8, is the
first run with both changes.
