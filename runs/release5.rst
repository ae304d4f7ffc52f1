Run release5: make signoff on the RTL of commit 167eb39
========================================================

Run release5 builds both levels from an empty build folder with the RTL of
commit 167eb39, which mends three faults at the top (a schedule copy that a
register write could overtake, a table access that used the port's free
fields after a register reset, and a staged drain that started with one
release half full) and derates the hold checks of the staging and table
macros. The slice's RTL did not change.

A fresh clone of commit d9317f8 ran ``make slice views-slice`` from 22:27 to
23:03 on 2026-12-27 (14 threads). The clone was then moved to commit 58f0295
(the mends, the derate and the documents; no input of a slice stage
changed, so every slice stage kept its hash) and ran ``make signoff`` from
23:08 to 01:45, which rewrote the slice's views unchanged, built the top
beside the slice's sign-off, and ran the top's sign-off and the project's
checks. Both levels' sign-off was then repeated with ``--record`` in the
project's checkout on commit 7eeac9a (the bench's new tests and the pending
list; no flow input changed), with the clone's build folder linked as
build/. The whole run takes 3 h 12 min of flow and checks, against about 6.5
hours estimated from release4; the flow and thread counts are those of
release4-hook, and the machine is another.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - release5
     - release4 or release4-hook
   * - slice, synthesis to views
     - 35 min
     - 54 min (release2)
   * - top, synthesis to placement
     - 10 min
     -
   * - top, tree
     - 8 min
     -
   * - top, global route with repair
     - 13 min
     - 1 h 1 min
   * - top, detailed route first pass
     - 48 min
     - 1 h 33 min to 1 h 42 min
   * - top, routed repair with the second route
     - 29 min (121 cells added)
     - 74 min
   * - top, route patch, fill and final
     - 10 min
     - 19 min
   * - top, sign-off (12 threads)
     - 34 min
     - 49 min
   * - checks after the top's sign-off
     - 3 min
     -

The router's first pass went from 11,222 violations after its 0th
iteration (release4: 13,086) to 1,243, 759, 36 and 0. The global route
ended with no overflow and setup at -9.1 ps on the flow's estimate, hold at
+9.5 ps.

Routed repair and route patch
-----------------------------

The detailed-route hook found hold at -16.3 ps (SS) and -11.6 ps (FF) on
the routed extraction, stepped 5 clock buffers, added 121 cells and left
setup +20.9 ps, hold +10.2 ps (SS) and +7.3 ps (FF). The route patch stage
then stepped 13 clock buffers for 79 hold endpoints under 10 ps and left
setup +14.6 ps and hold +10.0 ps at FF:

::

  [INFO FLW-0173] routed repair: after, WC setup 20.9 ps, hold 10.2 ps; BC setup 196.0 ps, hold 7.3 ps; 0 slew and 0 capacitance misses
  [INFO FLW-0220] route ECO: 79 hold endpoints under 10 ps, 13 clock buffer steps, WC setup 14.6 ps, hold 10.2 ps; BC setup 201.4 ps, hold 10.0 ps; 0 slew and 0 capacitance misses

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - rsu_slice
     - rsu_top
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS
     - +13.9 ps
     - +16.0 ps (release4-hook +6.0)
   * - hold at SS, TT, FF
     - +26.5, +16.6, +10.9 ps
     - +10.2, +12.1, +10.0 ps (release4-hook +20.1 at SS, +9.7 at FF)
   * - IR drop
     - 0.237%
     - 2.39% (16.8 mV)
   * - power
     - 58.5 mW
     - 291.5 mW
   * - register clock skew, port skew
     - 50.9 ps, 29.1 ps
     - 54.5 ps, 25.5 ps
   * - cells, synthesised and placed
     - 28,215 and 33,425
     - 27,401 and 37,216
   * - DRC, LVS
     - 0, clean
     - 0, clean

These figures are those of the first sign-off in the clone. While the
clone's top sign-off ran, an own script meant to read its timing scripts
executed the shift-mode SS one again in sign-off's folder after the slack
check had passed there; so both levels' sign-off was repeated in the
project's checkout (below).

Flat timing and budgets
-----------------------

Both levels as one netlist on sign-off's extracted parasitics, in
``make checks-after`` of the clone:

::

  func  SS setup    17.3 (TNS       0.0)  hold    10.2 (TNS       0.0)  insertion  563.5  skew   67.3 ps
  func  FF setup   204.0 (TNS       0.0)  hold    10.0 (TNS       0.0)  insertion  365.2  skew   61.9 ps
        means top=530.4/9144 u_slice0=528.4/6212 u_slice1=528.8/6212 u_slice2=530.5/6212 u_slice3=531.4/6212 (SS)
        means top=327.7/9144 u_slice0=336.9/6212 u_slice1=337.2/6212 u_slice2=339.0/6212 u_slice3=340.1/6212 (FF)
  PASS flat_timing: setup 17.3 ps (TNS 0.0), hold 10.0 ps (TNS 0.0), insertion 563.5 ps, skew 67.3 ps over SS and FF in func and shift

Every slice port budget is met in both modes. The parts nearest their
limits:

.. list-table::
   :header-rows: 1

   * - part
     - release5
     - release4-hook
   * - ``grp_`` inputs, outside hold, FF (minimum 0)
     - +2.7 ps at ``u_slice1/grp_data[63]``
     - -10.5 ps (94 pins)
   * - ``sum_`` outputs, outside hold, SS and FF (minimum -40 and -20)
     - -35.6 and -13.1 ps
     - -31.0 and -16.1 ps
   * - ``grp_`` inputs, inside setup, SS (at most 320)
     - 288.1 ps
     - 297.7 ps
   * - ``rst_sync_n``, outside setup, SS (at most 650)
     - 594.1 ps
     - 632.5 ps
   * - scan ports, outside setup, func and shift (750 and 3,500)
     - 720.8 and 3,425.1 ps
     - 737.0 and 3,440.7 ps

The top's registers and the slices' now meet at SS (530.4 ps against 528.4
to 531.4 ps), where release4-hook had the top's at 555.9 ps against 550.4
to 556.7 ps. At FF the top's registers stay 9 to 12 ps before the slices',
and the ``grp_`` hold part is met by 2.7 ps. The ``flat_timing`` pending
row is removed (commit 7eeac9a). Target checks: hold buffers 3.25% of the
top's cell area and 5.58% flat, SLVT 0.05% of the top's cells and 8.32%
flat.

Sign-off in the project's checkout
----------------------------------

On commit 7eeac9a, with the clone's build folder linked as build/,
``signoff run signoff/rsu_slice.toml --record -j 14`` gave SIGNOFF PASS (28
checks, 20 min) and ``signoff run signoff/rsu_top.toml --record -j 14``
SIGNOFF PASS (29 checks, 29 min), ``lock`` passing at both levels, with the
figures of the clone's runs to the last digit. runs/signoff.csv comes from
these runs. The top's mutants are 30 of 30 and 18 of 20 in control with the
extra bench, and 29 of 30 and 18 of 20 by the bench alone, which is what a
release counts. ``make flat-timing`` on these runs' parasitics gave the same
figures as the clone and wrote doc/clock_arrival.rst.

Macro hold derate
-----------------

The top's SDCs now derate the staging and table macros' hold checks by 1.10
(``-early -cell_check``), as they derated their setup checks. The worst hold
at the input pins of the five macros (627 pins) on release5's routed top and
sign-off's parasitics, read in OpenROAD with each mode's SDC and with a copy
of it without that line:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - with the early derate
     - without it
   * - func and shift, SS
     - +96.3 ps
     - +101.3 ps
   * - func and shift, FF
     - +21.0 ps
     - +26.0 ps

The worst pin is ``u_peer_stage.u_stage_ram.g_macro[1].u_macro/wdata_in[1]``
in every case; the derate takes 5.0 ps, a tenth of the macro's 50 ps hold
time. The flow carried the derate from the first stage (the tree, global
route and routed repair read the same SDC), so this run has no layout
without it, and the top's and flat timing's worst hold (+10.0 ps at FF) lie
elsewhere.

Release
-------

``make release HANDOFF_TOP_RUN=release5 HANDOFF_SLICE_RUN=release5`` on
commit 1e46f8b, on the same databases, took 56 minutes:

::

  SIGNOFF PASS rsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off's manifest records commit 6223ddb (a README change since
1e46f8b) and is kept as runs/release-2.0-manifest.txt. This is release 2.0
(doc/handoff.rst, Release).
