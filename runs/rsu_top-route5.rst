Run route5: the top routed again without extraction in the router's session, and a setup ECO
=============================================================================================

Run release1's top failed routing, DRC and LVS on shapes that its database
had lost (runs/release1.rst). The detailed-route hook (``drt_post.tcl``)
called ``extract_parasitics`` twice in the router's session, and the flow
wrote the database after the hook. Route5 repeats the top's detailed route
with the extraction moved out of that session, and adds a setup ECO on the
routed database as the final stage's route patch.

Cause
-----

``extract_parasitics`` rewrites every wire in compact form and drops the
router's patches. Read from the routed slice of release1 and written as DEF
before and after an extraction in the same session, the wiring went from
52,762 patch rectangles to 424, and from 640,776 wire segments to 122,752.
A database written afterwards carries the wires without their patches, and
the router's second pass after the hold repair restores patches only on the
nets that it routes again. That matches release1's failures: 35,135 of its
37,118 deck markers were M2 enclosure of V1, the rest corner spacing, and 5
M2 shapes were missing from the GDS.

Fix
---

- ``flow/common/routed_spef.tcl`` (commit 9eae946): ``routed_spef NAME``
  writes the session's database as NAME.odb, extracts that copy in a child
  OpenROAD session and reads NAME.spef at every corner. The hook calls it
  before and after its repair, so the session's own wiring is never
  rewritten.
- ``flow/rsu_top/route_eco.tcl`` (commit 16377fc), the top's
  ``ROUTE_PATCH_TCL``: it extracts the routed database the same way, reads
  the SDC again so that the port budgets count from the register nearest
  the mean clock arrival on extracted parasitics, as sign-off takes it, and
  swaps the cells of every path under the 5 ps setup margin from RVT to
  their LVT twins. The two flavours differ only in the threshold layers, so
  no wire moves. Each swap is checked to be a twin of the same size, and a
  swap that leaves a hold path under the 10 ps margin goes back. The
  resizer's own ``vt_swap`` move stopped with signal 11 in
  ``GlobalRouter::addDirtyNet`` (incremental global routing on a routed
  database), so the script walks the paths itself. The check on the swaps
  was seen to fail on a copy that put a BUFx4f in place of a BUFx3
  (FLW-0182).

How the run was made
--------------------

The run was made in a clone of the repository with release1's build folder
copied in. Of the top's stage hashes only the route stage's had changed
(the detailed-route hook and the script that it sources). The global route
of release1 has the same inputs as this commit's (tree database, global
route hook, settings and 13 threads), so its database was kept, and the
detailed route was run with the Makefile's ORFS variables as
``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc`` on commit
9eae946, followed by the stage rule's report and copy. A ``make`` from the
committed files would run that global route again. The final stage
(``make top``), the slice's sign-off (``make signoff-slice``), then
``make -k -j 2 signoff-top checks-beside`` and ``make -k checks-after`` ran
on commit d88713d, which differs from 16377fc only in documents and
signoff/pending. These are the targets that ``make signoff`` calls after
the flow, the slice's sign-off started earlier, beside the detailed route.
After the run, the slack summary that the hook and the ECO each had was made
one procedure in ``routed_spef.tcl``; the ECO, run again with it on
release1's routed database, printed the same figures and swaps. A ``make``
on that commit runs the route and final stages again, since their scripts'
text changed.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - detailed route, first pass (13 threads)
     - 23:01 to 00:20, 79 min
   * - the hook's extraction, repair (1 slew buffer, 53 hold buffers, 57
       cells added in all), second pass, extraction
     - 00:20 to 01:08, 48 min
   * - final stage with the ECO (its extraction about 1 min, the swaps
       about 1 min)
     - 01:09 to 01:20, 11 min
   * - slice sign-off (2 threads, beside the detailed route)
     - 23:36 to 00:42
   * - top sign-off (12 threads) beside the checks that don't read its
       folder
     - 01:20 to 02:04, 44 min

The router's log::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  [INFO FLW-0170] routed repair: before, WC setup -23.9 ps, hold -12.6 ps; BC setup 168.2 ps, hold -2.8 ps; 0 slew and 0 capacitance misses
  [INFO FLW-0172] routed repair: 57 cells added, 0 removed
  [INFO FLW-0173] routed repair: after, WC setup -24.0 ps, hold 20.4 ps; BC setup 168.2 ps, hold 10.0 ps; 0 slew and 0 capacitance misses

The ECO's log::

  [INFO FLW-0180] route ECO: before, WC setup -17.9 ps, hold 17.3 ps; BC setup 162.0 ps, hold 5.3 ps
  [INFO FLW-0186] route ECO: pass 1, 9 cells swapped, WC setup -17.9 ps, hold 17.3 ps; BC setup 162.0 ps, hold 5.3 ps
  [INFO FLW-0184] route ECO: 9 cells swapped to a lower threshold, 0 of them back for hold (hold read on 9 pins)

With the SDC read again, the flow's worst path is the output ``rel_data[41]``
(-17.9 ps), whose cells are LVT already; the nine swaps were on the
``mwb_data`` input paths, whose worst then read +6.4 ps. Before the SDC was
read again, the routed SDC's reference register (taken on global routes)
lay 18 ps later, and on release1's database the same script then swapped
110 cells and still left ``rel_data[41]`` hidden at +2.3 ps.

Sign-off
--------

``signoff run signoff/rsu_top.toml --record`` on commit d88713d
(``make signoff-top``, 12 threads) gave SIGNOFF FAIL with 26 checks passed:
``slack`` failed and ``ir`` was open. The only items that failed were the
open output row and the pending setup row, which nothing failed under any
more and which is therefore removed.

.. list-table::
   :header-rows: 1

   * - check
     - release1
     - route5
   * - routing (router rules on the database)
     - 31,009 markers
     - 0 violations, 0 opens, 0 shorts
   * - DRC (the deck, 258 rules)
     - 37,118 markers
     - clean
   * - LVS and GDS against the database
     - 5 M2 shapes missing
     - clean, 0 of 38,580 nets open
   * - setup at SS, func
     - -7.2 ps, 4 ``mwb_data`` endpoints
     - +3.0 ps (``mwb_data[341]``)
   * - output setup at SS, func
     - -14.5 ps (``rel_data[41]``)
     - -14.5 ps (``rel_data[41]``), 1 of 326 outputs, open
   * - hold, worst of SS, TT and FF in both modes
     - +5.1 ps
     - +5.1 ps (FF, ``mwb_data[247]``)
   * - static IR drop
     - 9.36% VDD, 8.01% VSS
     - 9.36% VDD, 8.01% VSS (``tool:`` row, runs/ir-release1.rst)
   * - power (workload, TT)
     - 293.3 mW
     - 293.3 mW
   * - mutants, coverage
     - 30 of 30, 18 of 20; 100% and 100%
     - the same

The slice's sign-off on the same commit (``make signoff-slice``, 2 threads)
gave SIGNOFF PASS with 27 checks passed (setup +5.4 ps, hold +6.7 ps), as in
release1. Both runs marked ``lock`` not applicable, since the clone lies
outside the project's working folder; ``signoff lock`` in the project's
checkout gives LOCK PASS.

With the stale setup row removed from signoff/pending (commit 128a71d),
``make signoff-top`` ran again on the same databases (02:19 to 03:19, beside
a CI run) and gave **SIGNOFF OPEN** with 26 checks passed: ``slack`` is open
on the ``rel_data[41]`` row and ``ir`` on its ``tool:`` row, and nothing
else fails.

Flat timing (``make checks-after`` on d88713d, top and slice on sign-off's
extracted parasitics) read setup -18.5 ps at SS in func mode (release1
-28.6 ps), hold +2.2 ps, insertion 581.0 ps and skew 174.8 ps at SS and
121.3 ps at FF, with the same slice budget misses as release1; the target
checks, the shift simulation through all 23 chains and the four-state
simulation passed.

Not checked
-----------

The global route was not run again in this run. The ECO's hold guard reads
the hold slack at the outputs of the swapped cells only, in the flow's
session, and sign-off's hold figure above is the check of the whole.
