Run release4-hook: release4's top routed again with the routed clock balance and hold cells
===========================================================================================

Run release4-hook takes run release4's top from its global-route database
(``5_1_grt.odb``, bit for bit release4's) and runs the detailed-route stage,
the route patch stage and the final stage again. Its detailed-route hook
balances the routed clock tree by threshold steps and puts delay cells in
front of the hold endpoints that ``repair_timing -hold`` leaves
(``flow/rsu_top/route_clock.tcl``, ``flow/rsu_top/route_hold.tcl``). The
first attempt ran on commit 773f649 and stopped in the hook; the last ran
the detailed route on commit 7b5b478, whose route-stage files are those of
commit b705c40, and was moved onto commit 761f29f before its route patch
stage and onto b705c40 for its fill and final stages. The slices are
release4's (release2's databases). It ran in a clone outside the project's
working folder (``/var/cache/rsu-r11``) with the same thread counts as
``make signoff`` (15 for the detailed route, 13 after it, 12 for sign-off),
beside other work, so its times measure no clean run. Two trials on
release4's databases came first; they are recorded below.

Trials on release4's databases
------------------------------

**Hold repair in a session of its own.** On release4's routed database
(``routed.odb``, after the hook's own repair) the worst hold was -31.3 ps at
SS (WC) and +0.3 ps at FF (BC), on the flow's extraction. With the
``dont_touch`` marks of the port buffers and their nets lifted,
``repair_timing -hold -hold_margin 10`` found 7 endpoints, inserted 2 buffers
elsewhere and left ``u_wb_ingress.g_entry[0].slot_q[0]`` at -31.3 ps
(``RSZ-0064``). Its incremental global route then stopped with ``GRT-0116``
(congestion), since a new session has neither the platform's routing layers
nor the top's layer adjustments until ``FASTROUTE_TCL`` and
``grt_layers.tcl`` are read.

**Clock balance, setup swaps and hold cells in the route patch stage, routed
in that session.** The same routed database through the route patch stage of
a first version of commit 773f649 (8 threads):

- Clock balance (``route_clock.tcl``): 17 trunk buffers stepped from LVT to
  SLVT one at a time, the slices' registers from +28.9, +25.1, +29.3 and
  +32.6 ps after the top's (mean +29.0 ps) to +4.9, +3.9, -1.4 and +2.6 ps
  (mean +2.5 ps), with the top's registers at a mean of 554.3 ps; then six
  buffers stepped in two passes to bring the top's 33 registers outside 500
  to 590 ps inside it: the top's registers from 489.3 to 594.2 ps before, from
  505.0 to 589.1 ps after (latest rising arrivals at SS, no derates, on the
  flow's extraction). Setup -25.6 ps before and -25.5 ps after, hold -31.3
  and -31.1 ps at SS.
- The setup passes: 71 cells one threshold down, setup +5.6 ps at SS.
- Hold cells (``route_hold.tcl``): 6 endpoints under 10 ps, 5 delay cells
  (``HB1xp67`` to ``HB4xp67``); the one on ``mwb_slot[0]``'s net read -3.6 ps
  with ``HB4xp67`` before routing, since the changed net counts no wire then.
- Routing in that session: with the layer settings read, the incremental
  global route passed. ``detailed_route`` then went over the whole top: its
  0th iteration took 43 min and left 469 violations where the database had
  none, the 1st 31 min (457 left), and 3 min into the 2nd it stopped with
  ``DRT-1231`` (no access point on ``u_crossbar.g_slice[1].data_q[216]/SE``, a
  pin of no changed net), 80 min in all.

So cells are no longer added in the route patch stage. The clock balance and
the hold cells moved into the detailed-route hook, ahead of its own repair
and the second route that it already runs in the router's session.

**The hook on release4's first routed database.** ``drt_post.tcl`` of commit
773f649 on ``5_2_route_first.odb`` (4 threads, its second route left out):
before, setup -21.3 ps and hold -36.2 ps at SS, hold -14.0 ps at FF, two slew
misses; the clock balance took the same 23 steps (slices from +29.0 to +2.6
ps after the top's on average, the top's registers from 505.1 to 589.2 ps);
two slew buffers; ``repair_timing -hold`` found 320 endpoints, inserted 176
cells and left some (``RSZ-0064``); the hold cells took the 3 endpoints left,
with an ``HB4xp67`` on ``mwb_slot[0]``'s two loads and one on ``net15943``;
215 cells added in all.

The route patch stage alone on release4's routed database
---------------------------------------------------------

The route patch stage of commit 7b5b478 (the clock balance with its hold
guard, the clock slew step, the setup passes; no cell added) on release4's
routed database (``routed.odb``, after release4's own hook), in a scratch
folder at 4 threads, beside the detailed route below and CI:

- before: setup -25.6 ps and hold -31.3 ps at SS, hold +0.3 ps at FF (the
  flow's extraction);
- the clock balance: 23 buffers stepped as in the trial above (17 of the
  trunk to SLVT; the slices from +29.0 to +2.5 ps after the top's registers
  on average; the top's registers from 505.0 to 589.1 ps); hold -31.1 ps at
  SS and +0.4 ps at FF after it, so the guard kept the steps;
- the setup passes: 71 cells one threshold down, setup +5.6 ps, 36 SLVT cells.

On that database, with release4's slices:

- sign-off's ``slack`` check alone (``signoff run signoff/rsu_top.toml --only
  slack``, on its own extraction): setup +5.8 ps at SS; hold -30.6 ps at SS
  and -8.5 ps at TT, at the same two ``mwb_slot`` endpoints as release4
  (``mwb_slot[0]`` into ``u_wb_ingress.g_entry[0].slot_q[0]``) and nowhere
  else, so the clock steps brought no new hold miss at the top;
- flat timing (``scripts/flat_timing.tcl`` of commit 7b5b478, the top on the
  flow's extraction, the slices on sign-off's): insertion 589.1 ps (release4
  608.0), skew 84.1 ps at SS and 83.3 ps at FF (118.7 and 97.3), setup +6.1 ps
  (-13.0), hold -32.7 ps (func) and -28.5 ps (shift) at SS on the
  ``mwb_slot`` inputs and +5.2 ps at FF; the top's flip-flops at a mean of
  516.0 ps against 510.5 to 516.3 ps for the slices' (mean of the early and
  late arrivals);
- the slice port budgets of the table derived again in commit 659fe6e:
  ``rst_sync_n`` 631.7 ps outside (650) and 291.4 ps inside (320), the scan
  ports 736.8 ps outside (750) and 216.2 ps inside (220) in the functional
  mode and 3,439.9 ps outside (3,500) in shift, all met; missed, the hold
  parts: ``grp_`` inputs' outside part -10.8 ps at FF, ``sum_`` outputs'
  -27.2 ps at SS and -13.1 ps at FF, while these paths' flat hold is at least
  20.4 ps (``grp_``, FF), 43.7 ps (``sum_``, SS) and 24.0 ps (``sum_``, FF),
  and the slice's own part of the ``sum_`` outputs at FF is at least 27.2 ps.

The detailed-route stage
------------------------

The first attempt started at 07:17 on commit 773f649, at 15 threads; from
08:00 to 08:28 CI ran beside it. Its first pass repeated release4's exactly
(13,086 violations after the 0th iteration, 1,387 after the 1st, 0 after the
16th) and took 5,899 s (release4: 5,590 s beside nothing). The hook's figures
before its repair were release4's (setup -21.3 ps and hold -36.2 ps at SS,
hold -14.0 ps at FF, two slew misses). At the clock balance's first
threshold step the session stopped with ``map::at``: the router, still alive
in the hook's session, looks each new master up in the libraries that it
read when it started, and the hook had read the SLVT masters only after it.
The trial of the hook above ran in a session without a router, so it could
not show this.

The probe: on the platform's ``gcd`` example, taken through global route in
a scratch folder, ``detailed_route``, then the SLVT libraries read, then
``replace_cell`` of a ``BUFx2`` to its SLVT twin stopped with ``map::at``;
with the SLVT libraries read before ``detailed_route``, the swap passed and a
second ``detailed_route`` in the same session passed. Commit 7b5b478 reads
them in the stage's PRE hook (``flow/rsu_top/drt_pre.tcl``).

The last attempt started at 10:57 on 2026-12-27 on commit 7b5b478 from the
same global-route database, beside the route patch trial below, two flat
timing runs and CI. Stage by stage:

- first pass: 13,086 violations after the 0th iteration, 1,387 after the
  1st, 0 after the 16th, as in release4; its extraction at 12:39 (about
  1 h 42 min);
- the hook (``drt_post.tcl``): before, setup -21.3 ps and hold -36.2 ps at
  SS, hold -14.0 ps at FF, two slew misses, as in release4; the clock
  balance took 23 steps (the slices' registers from +29.0 ps after the top's
  on average); two slew buffers; ``repair_timing -hold`` and the hold cells:
  3 endpoints left under 10 ps, an ``HB4xp67`` on ``mwb_slot[0]``'s net
  (``net788``, two loads, -7.5 ps before routing) and one on ``net15943``;
  215 cells added in all; the second route took 62 min 53 s to 0
  violations, and after it setup was -20.3 ps and hold +14.1 ps at SS, hold
  +5.2 ps at FF (FLW-0173); the stage took 2 h 55 min 24 s in all;
- fill: stopped with ``DPL-0050`` (no fillers found for SLVTN), since the
  hook's steps had put SLVT buffers on the rows before the fill stage for
  the first time; commit b705c40 adds the SLVT fillers and decaps, and the
  stage placed 136,866 fillers from the same routed database;
- the route patch stage (commit 761f29f): before, setup -26.0 ps, hold
  +19.2 ps at SS and +5.2 ps at FF on its own extraction; the clock balance
  read the slices +3.6, +2.3, -2.8 and +1.4 ps from the top's registers (mean
  +1.1 ps) and stepped one buffer to bring the top's registers into 500 to
  590 ps (506.1 to 589.6 ps); the setup passes swapped 71 cells (166 SLVT
  cells in all), setup +5.0 ps; the hold steps took three endpoints under
  10 ps at FF (a scan input of ``u_peer_ingress.g_entry[6]`` from 5.2 to
  9.7 ps, two ``u_release_merge`` registers to 11.3 and 11.1 ps) with four
  clock buffer steps; after: setup +5.0 ps, hold +19.2 ps at SS, +9.7 ps at
  FF;
- route patch, fill, merge and final report: 19 min (14:15 to 14:35).

Sign-off and flat timing
------------------------

``signoff run signoff/rsu_top.toml --record -j 12`` in the clone on commit
629fd8c (14:53 to 15:42, beside flat timing): **SIGNOFF PASS**, 28 checks
passed (lock, frozen, antenna, rebuilt, faults and record not applicable).
``slack``: 42 of 42 items; setup +6.0 ps at SS (func), hold +20.1 ps at SS
and +9.7 ps at FF (both modes), +16.3 ps at TT. The first sign-off of this
database, on commit b705c40, passed ``slack`` on every timing item and
failed it only on the pending row ``rsu_top:slack``, under which nothing
failed any more; commit 629fd8c removes the row and the run was started
again. Other figures: ``ir`` 2.39% (16.7 mV) against 2.5%; ``drc`` 0
violations on 296 of 1,480 windows (148,225 markers in the 17 rules that
stock blocks break); ``lvs``, ``routing`` (0 router violations), ``equiv``,
``gatesim``, ``bench``, ``coverage`` (100% lines and branches) and
``mutants`` (the two known control survivors on
``u_release_merge.filled_q``) passed; register clock skew 77.3 ps and port
register skew 33.2 ps at the top, clock latency 516.8 ps; power 293.2 mW;
131,021 cells over both levels. The figures went to runs/signoff.csv.

Flat timing (``scripts/flat_timing.tcl`` of commit 629fd8c, both levels on
sign-off's extracted parasitics, four sessions at once beside sign-off):

- setup +6.2 ps at SS, hold +17.1 ps (func) and +21.2 ps (shift) at SS and
  +6.0 ps at FF: met in both modes at both corners;
- insertion 589.6 ps (release4 608.0), skew 83.6 ps at SS and 82.7 ps at FF
  (118.7 and 97.3); the means of the top's flip-flops and the four slices'
  555.9, 556.7, 555.4, 550.4 and 556.2 ps at SS (late arrivals);
- slice port budgets against the table of commit 95b941f, all met but one:
  the ``grp_`` inputs' outside hold part at FF, -10.5 ps at
  ``u_slice2/grp_data[129]`` (94 pins, both modes) against 0; the outputs'
  hold parts -31.0 ps (SS) and -16.1 ps (FF) against -40 and -20, the
  slice's 59.7 and 27.1 ps against 40 and 20; ``rst_sync_n`` 632.5 ps
  (650), the scan ports 737.0 ps (750) and 3,440.7 ps (3,500);
- doc/clock_arrival.rst is generated again from this run.

Hold steps in the route patch stage: a trial
--------------------------------------------

The route patch stage of commit 761f29f (before it, of a working copy with
the same code) on release4's routed database, in a scratch folder at 4
threads, beside the detailed route below. After the clock balance (23
steps) and the setup passes (71 swaps, setup +5.6 ps at SS), six endpoints
were under the 10 ps margin. The new pass walks each one's clock branch from
the register up and steps buffers one threshold down while the endpoint
improves and the guards hold:

- ``u_wb_ingress.g_entry[0].slot_q[0]`` (``mwb_slot[0]``): the leaf buffer
  (5 sinks), the gate's root buffer and the two lowest delay buffers above
  the gate (140 sinks each), LVT to SLVT, -31.1 to -11.6 ps; the next delay
  buffer's step went back;
- ``u_wb_ingress.g_entry[1].slot_q[0]``: -15.1 ps, no step kept (that
  entry's branch is the one clocked early, and its input paths hold the
  top's worst setup);
- ``u_peer_ingress.g_entry[6].data_q[173]`` (scan input) 5.2 to 9.7 ps and
  two ``u_release_merge`` registers 9.8 and 10.0 to 11.2 and 11.1 ps, four
  steps; ``u_wb_ingress.g_entry[0].slot_q[3]`` at 21.1 ps on the flow's
  later reading, none.

After the pass: setup +5.6 ps at SS, hold -15.1 ps at SS (``g_entry[1]``)
and +7.1 ps at FF (was +0.4 ps). On release4's database, which has no hold
cell on ``mwb_slot[0]``'s net, this does not close hold; in release4-hook
the detailed-route hook's ``HB4xp67`` on that net read -7.5 ps for
``g_entry[0]`` before routing, and this pass is to take the rest. The run
below was moved onto commit 761f29f before its route patch stage, so that
stage is of that commit.

Output hold minimums by corner
------------------------------

The hold parts of the ``grp_credit`` and ``sum_`` outputs had a minimum of 0
on each side, which no balance of the trees can give: the top captures these
outputs on branches beyond the stem that it shares with the slice, and a
capturing register's hold is timed at its late arrival. The table now lets
the top's part go to -40 ps at SS (and TT) and -20 ps at FF, and asks the
slice to hold its outputs that long past its mean arrival (Specification,
Budgets). The slice's SDCs give the figure of the corner that a sign-off
session reads, and a flow session, which has all corners loaded, the fast
corner's. Flat timing reads a corner's own minimum from the table and
compares the slice's SDC with it at SS and at FF.

Measured on release4's slice database (release2's) in a scratch copy of the
working tree, with the new constraints:

- the slice alone, the worst hold at its boundary ports (own script in
  OpenROAD on sign-off's extraction): ``grp_`` inputs 4.6 ps at FF and 22.4
  ps at SS, outputs 48.2 ps at FF and 98.4 ps at SS against a minimum of 0,
  28.2 and 58.4 ps against the new -20 and -40 ps;
- ``signoff run signoff/rsu_slice.toml --only sdc,constrained,timing,slack``:
  SIGNOFF PARTIAL, 8 passed, setup +7.6 ps and hold +4.6 ps as before;
- flat timing on route-patch-vt's databases (above): the outputs' top part
  -27.2 ps at SS and -13.1 ps at FF against -40 and -20 ps, the slice's part
  59.7 and 27.2 ps against 40 and 20 ps, met in both modes; the slice's SDC
  agrees with the table at both corners in both modes. Left: the ``grp_``
  inputs' outside part at FF, -10.8 ps against 0 (101 pins, both modes).
  With the table's FF minimum of the outputs moved to -25 ps
  (``tests/cases/slice_budgets_corner.rst``) the check found 5 disagreements
  with the functional SDC at FF and none at SS.

The ``grp_`` inputs keep their minimum of 0. The slice holds them only 4.6 ps
at FF on its own, and a delay there would come out of an inside setup part
that is 297.6 ps of its 320 at SS in route-patch-vt; their launching
registers in the crossbar are clocked before the slices' mean arrival at FF,
which is the top tree's to correct. The slice's flow has not run with the
new constraints: a flow session now asks 20 ps more hold at the outputs,
which release4's slice gives on its own (48.2 ps at FF, against 20 ps and the
flow's 16 ps margin), so the slice is expected, not shown, to come out as
before.
