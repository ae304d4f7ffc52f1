Run release3: make signoff from a clean checkout, and the top's final stage again
==================================================================================

Run release3 is a ``make signoff`` on commit 60e43b8 in a fresh clone with an
empty build folder, started at 12:28:12 on 2026-12-26, beside other work of
that session. It is the first run with the route patch stage's SLVT swaps,
the detailed-route hook's slew buffer, the chained trunk legs (commit
1fba74d) and the SLVT abstract in the GDS merge. The session ended while the
top's sign-off was running, which ended the run. The next session changed the
route patch stage (commit 6c7421d: a clock net with loads over the slew
target gets its driver one threshold down), ran the top's final stage again
in the same clone on commit 55fd606 (the same flow, and the pending rows
brought up to date), then the top's sign-off, the checks, the release bars
and the hand-off. No stage before the top's final stage ran again: the
stage hashes of the slice and of the top's synthesis to detailed route were
unchanged. Because the top's final stage ran on a later commit, this run is
no release at one commit.

The clone lies outside the project's working folder, so its sign-off runs
found no locked limits beside it and marked ``lock`` not applicable.

Stage times
-----------

Wall-clock times from the flow's logs and the run's time file. The first
session also ran CI, scratch runs and the release bars of release2 beside
this run, so these times do not measure the 5-hour aim.

.. list-table::
   :header-rows: 1

   * - stage
     - rsu_slice (14 threads)
     - rsu_top (13 threads)
   * - synthesis and floorplan
     - 5 min 40 s
     - 3 min 55 s
   * - placement
     - 15 min 50 s
     - 21 min 15 s
   * - tree
     - 7 min 35 s
     - 20 min 50 s
   * - global route
     - 7 min 10 s
     - 38 min 35 s
   * - detailed route
     - 29 min 40 s
     - 2 h 5 min 30 s: first pass to 16:28, the hook's repair and second
       pass 45 min
   * - route patch, fill, merge and final report
     - 7 min 0 s
     - 14 min (17:14 to 17:28); again on commit 6c7421d, 12 min 20 s
       (18:06:56 to 18:19:15)
   * - whole flow
     - 1 h 14 min 40 s (12:28:12 to 13:42:51, views included)
     - 3 h 45 min (13:43 to 17:28)
   * - sign-off, ``--record``
     - 70 min at 2 threads (13:43 to 14:54)
     - 60 min at 12 threads (18:26:34 to 19:26:10), beside the four-state
       and both shift simulations and the slice's target checks
   * - checks after the top's sign-off
     -
     - target checks and flat timing, 18 min 38 s (19:26:10 to 19:44:48)

Slice
-----

The slice's databases came out bit for bit those of release2 (cts.odb and
routed.odb compared equal), as its inputs had not changed and its thread
count is pinned. Its sign-off gave the same figures.

.. list-table::
   :header-rows: 1

   * - level and run
     - verdict
     - figures
   * - rsu_slice, ``--record``
     - **SIGNOFF PASS**, 27 passed
     - setup +20.0 ps (SS), hold +4.6 ps (FF), IR 0.225%, 58.6 mW, skew
       41.5 ps
   * - rsu_slice, ``--release`` (14:54 to 16:04, 2 threads)
     - **SIGNOFF PASS**, 28 passed
     - the same
   * - rsu_top, ``--record`` (commit 55fd606)
     - **SIGNOFF OPEN**, 27 passed; open: ir
     - setup +5.9 ps (SS), hold +4.9 ps (FF), IR 9.35% and 8.00% (the
       ``tool:`` row), 293.0 mW; slack, electrical, routing, DRC and LVS
       passed
   * - rsu_top, ``--release`` (commit 55fd606)
     - SIGNOFF FAIL, 28 passed; failed: ir
     - the same; under the release bars the open ``tool:`` row counts as
       failed (19:26 to 20:19, 12 threads, beside the checks and the
       hand-off)

Top
---

The tree stage put the slice pins at 252.4, 248.1, 252.2 and 249.8 ps and
the top's flops at a mean of 534.2 ps on placement estimates, as trial
trunk9 had. On the flow's last global route the pins read 270.4, 259.7,
270.5 and 272.9 ps; the hook added one 23.7 ps delay buffer ahead of
slice 1's tail and left them 8.7 ps apart. The global-route stage's setup
repair ended at -14.8 ps on ``u_sequencer.candidate_flags_q[8]``.

The detailed route's first pass ended with 0 violations. The hook::

  FLW-0170 routed repair: before, WC setup -7.3 ps, hold 0.7 ps; BC setup 198.8 ps, hold -9.2 ps; 1 slew and 0 capacitance misses
  FLW-0178 routed repair: 0 slew buffers on long wires, 1 listed pins left to repair_design
  FLW-0172 routed repair: 196 cells added, 0 removed
  FLW-0173 routed repair: after, WC setup -7.1 ps, hold 24.0 ps; BC setup 198.8 ps, hold 3.0 ps; 1 slew and 0 capacitance misses

The one slew miss is no data pin but a clock pin, ``clock_skew373/A``
(320.2 ps on the flow's extraction, 320.4 ps in sign-off, against 320), on
the staging macros' branch ``top_macro_out``: the root buffer
``top_macro`` (BUFx12f, LVT) at (179, 197) um drives five delay buffers up
to about 230 um away over 408 um of wire, mostly M5 and M6 (56.7 fF). The
hook's slew buffer leaves clock nets alone, and ``repair_design`` did not
mend it. At the first session's end the route patch stage (commit 60e43b8)
read setup -19.5 ps on the extracted parasitics and swapped 178 cells (57
to SLVT) to +5.7 ps; the top's sign-off on that database, stopped by the
session's end after its first checks, had failed only the stale setup row
and the clock pin.

Commit 6c7421d adds a first step to the route patch stage: a clock net
whose load pins read over ``ROUTE_PATCH_CLOCK_SLEW`` (310 ps) at the slow
corner gets its driver one threshold down, in the same footprint, before
the setup passes; the swaps go back if a corner's worst hold falls under
the margin. On the same routed database::

  FLW-0180 route ECO: before, WC setup -19.5 ps, hold 24.0 ps; BC setup 207.8 ps, hold 3.0 ps; 1 slew and 0 capacitance misses
  FLW-0199 route ECO: clock driver top_macro of top_macro_out from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
  FLW-0199 route ECO: 1 clock drivers one threshold down, 1 clock nets still with loads over 310 ps, WC setup -19.5 ps, hold 24.0 ps; BC setup 207.8 ps, hold 4.9 ps; 0 slew and 0 capacitance misses
  FLW-0186 route ECO: pass 1, 178 cells swapped, WC setup 5.7 ps, hold 24.0 ps; BC setup 207.8 ps, hold 4.9 ps; 0 slew and 0 capacitance misses
  FLW-0184 route ECO: 179 cells swapped to a lower threshold, 0 of them back for hold (hold read on 179 pins), 58 SLVT cells

In sign-off's parasitics the five delay buffers' inputs then read 214.2 to
315.5 ps (before: 219.8 to 320.4 ps). A first version of the step read the
slews in the wrong unit, took 1,621 clock drivers, and its hold guard put
them all back (FLW-0198).

The top's sign-off on the final database of commit 55fd606:

- slack: 42 of 42 items passed, setup +5.9 ps at SS and hold +4.9 ps at FF
  over both modes.
- electrical: 13 of 13 items passed, the clock pin included.
- ir: open on its ``tool:`` row, 9.35% (VDD, 65.5 mV at the u_slice3 node)
  and 8.00% (VSS, 56.0 mV at the u_slice1 node), as in release2.
- Routing, DRC (3 items), LVS (7 items), equivalence, gate-level
  simulation, power (293.0 mW), mutants and every other check passed.

Signed off the top is not: only SIGNOFF PASS is, and the ir row stays open.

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
     - pass: hold buffers 3.01% (5.20% flat), SLVT 0.16% (8.38% flat)
   * - flat timing
     - fail: setup -23.2 ps (SS, func), hold +4.9 ps, insertion 561.2 ps,
       skew 108.2 ps at SS (74.0 ps at FF), and budget parts (below)

Flat timing put the registers at these means (SS, ps): top 499.0 over
9,098 registers, slices 534.9, 539.1, 534.6 and 538.6. The chained trunk
legs put the four slices within 4.5 ps of each other (release2: 37.0 ps).
What is left of the skew is the top's registers, about 37 ps before the
slices' on average. The worst setup paths are the ``mwb_data`` inputs
(-23.2 ps, ``mwb_data[315]``) and the peer inputs (-21.3 ps), whose budget
counts from the mean over both levels' registers (526.7 ps), where the
top's own sign-off counts from the top's registers and reads them met.

A measurement of the top's tree (a scratch session, the mean rising clock
arrival at the top's registers and at the slice pins, at SS):

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - top registers
     - slice pins
   * - tree stage, placement estimates (as the tree stage balances)
     - 530.0 ps
     - 250.6 ps
   * - global-route stage, placement estimates
     - 527.8 ps
     - 255.6 ps
   * - final, placement estimates
     - 525.8 ps
     - 255.6 ps
   * - final, sign-off's extracted parasitics
     - 493.1 ps
     - 249.6 ps

So the stages after the tree moved the top's registers by 4 ps and the
slice pins by 5 ps on the same estimates, and the extraction puts the top's
registers 33 ps earlier than the estimates, the slice pins 6 ps earlier.
The tree balances the top's branches to the slice pins plus the slice's
insertion on placement estimates, and the estimates misjudge the top's
branches more than the trunk's chains of short steps. On the routed top's
clock nets sign-off's extraction reads 0.162 fF/um and 47 ohm/um (56 on the
leaf nets), where the tree's estimate takes M5's 0.172 fF/um and 19 ohm/um;
why the branches still come out faster was not found.

Fitted to this extraction, clock wires of 0.031 kohm/um and 0.10 fF/um put
the same final database's registers at 495.5 ps and the slice pins at 247.1
ps on placement estimates (commit 2e17b8a; 0.0193 and 0.10 read 458.4 and
219.0 ps, 0.047 and 0.10 read 546.2 and 285.0 ps). Split by group, at SS:

.. list-table::
   :header-rows: 1

   * - parasitics
     - release merge registers (2,820)
     - other top registers (6,363)
     - slice pins
   * - placement estimates, M5's values
     - 515.1 ps
     - 530.6 ps
     - 255.6 ps
   * - placement estimates, the fitted values
     - 485.6 ps
     - 499.9 ps
     - 247.1 ps
   * - sign-off's extraction
     - 489.6 ps (451.0 to 519.1)
     - 494.7 ps
     - 249.6 ps

On M5's values the tree put the release registers 29.9 ps before the slice
pins plus the insertion (545.0 ps), as it is told to, and the other top
registers 14.4 ps before it. The earliest register of the skew figure
(453.0 ps) is a release register. With the fitted estimates the tree aims at
the extracted times, so the release registers should come about 17 ps later
than here and the others about 27 ps later: skew about 93 ps, and the
``sum_`` outputs' outside hold part about 17 ps worse (about -30 ps). Keeping
the release registers where they are would keep the skew at about 108 ps, so
their 30 ps lead is left as it is.

Budget misses of the slice ports (func unless named):

.. list-table::
   :header-rows: 1

   * - part
     - worst
     - pins
   * - ``grp_`` inputs, outside hold, FF
     - -7.3 ps (``u_slice3/grp_data[1]``; release2 -18.3 ps)
     - 102
   * - ``sum_`` outputs, outside hold, SS and FF (and shift)
     - -13.3 and -11.3 ps (``u_slice3/sum_data[57]``)
     - 50 and 48
   * - ``rst_sync_n``, outside setup, SS
     - 614.3 ps against 500 (``u_slice2``)
     - 2
   * - scan ports, outside setup, SS, func and shift
     - 727.4 ps against 650; 3,416.8 against 3,400
     - 13 and 4

The hand-off
------------

``make handoff HANDOFF_TOP_RUN=release3 HANDOFF_SLICE_RUN=release3`` in the
same clone, 19:44:48 to 19:58:30, beside the top's release bars: every
check passed (both GDS files with one top cell and as many instances as
their databases, 88,803 and 179,936; ``rsu_slice`` defined once in the
top's GDS and placed four times as in the database, with the same 186 cells
and 320,206 distinct shapes as the slice's own GDS; the read-back of 419 and
1,200 signal ports). Its manifest names commit 55fd606 "with local changes",
which were runs/signoff.csv, written by the top's ``--record``.

Trials on this run's databases
------------------------------

Two changes for the top's IR row were tried on this run's databases in
scratch folders, at 2 to 3 threads.

A denser grid over the slices (commit a2c73bc): the slices' macro grid gets
M6 pairs every 5.4 um, one astride the middle of the slice's pins, with
M6-M7 vias at the core's cut pitch; pdngen then leaves the top's M6 off the
slices. Global route on the tree-stage database with the grid rebuilt: no
overflow, wire length 705,310 um against 698,595, M6 use 11.1% against
10.9%. On the final database with the grid rebuilt, sign-off's IR check
(``--only ir``) read 5.31% (VDD, 37.2 mV at the u_slice1 node) and 5.58%
(VSS, 39.0 mV at the u_slice3 node): the slice's whole current, drawn at
one node tied to the middle of each pin, now crowds into the one pair above
that middle. ``make ir-hierarchy`` on it (each slice hung from the vias over
its pins)::

    VDD  top part                            1.558% against 2.50%
    VDD  slice part                          0.396% (slice share 0.50%)
    VSS  top part                            2.388% against 2.50%
    VSS  slice part                          0.418% (slice share 0.50%)
    PASS ir_hierarchy: both nets within the top's and the total limits

where release1's grid had left the slice part at 0.800% and 0.773%.

The slice's abstract with its supply pins cut to where the top feeds them
(``flow/rsu_slice/feed.tcl`` and ``flow/common/supply_pins.tcl``): the
pieces of each M5 strap under the rows of both orientations, 0.1 um beyond
each strap, merged where the rows of R0 and MX overlap, 1,767 pieces in
all. A top database built from this run's final DEF with that abstract and
the grid above (the grid script of commit 22f54a2 itself, whose shapes equalled the trial's one for one), sign-off's IR check (``--only ir``, 3 threads) passed: 1.5586% on VDD and 2.3867% on VSS, both at staging macro 3 (10.9 and 16.7 mV), no longer at a slice. Sign-off's
``macros`` and ``grid`` checks passed on the same database (15 and 7
items). The runs/ir-release1.rst variant P had predicted 1.56% and 2.39%
from a changed netlist. Nothing of this was detailed-routed, and no DRC or
LVS was run on it.
