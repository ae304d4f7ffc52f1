Hand-off views
==============

Schooner-RSU is handed to chip integration as the hardened top level ``rsu_top``, which places the hardened accumulation slice ``rsu_slice`` four times. ``make handoff`` writes the views of both levels from their routed databases. It reads each level's ``final.odb``, the results folder that the flow wrote beside it and the committed constraints, and it runs no flow stage again. The views of the top go to build/handoff/rsu_top/ and those of the slice to build/handoff/rsu_slice/.

Release
-------

Every run of the rule writes build/handoff/manifest.txt, a generated file that names its generator. It records the commit of the checkout and whether that checkout had local changes, the run names given on the command line, the SHA-256 of each source database, layout and SDC, the result of each check below, and the SHA-256 of every view. A release consists of exactly the views whose checksums its manifest lists, and the manifest is delivered with them.

Release 2.0 is made from run release5 (runs/release5.rst): ``make signoff`` from an empty build folder on the RTL frozen at commit 167eb39, then ``make release HANDOFF_TOP_RUN=release5 HANDOFF_SLICE_RUN=release5`` on the same databases, whose release bars ran on commit 1e46f8b and whose hand-off ran on commit 6223ddb (both records only since the run's flow stages). Its manifest is kept as runs/release-2.0-manifest.txt and records commit 6223ddb without local changes. Both levels pass their release bars, so release 2.0 has no open item.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - ``--record``
     - ``--release``
   * - ``rsu_top``
     - release5
     - SIGNOFF PASS, 29 checks passed (commit 7eeac9a)
     - SIGNOFF PASS, 30 checks passed (commit 1e46f8b)
   * - ``rsu_slice``
     - release5
     - SIGNOFF PASS, 28 checks passed (commit 7eeac9a)
     - SIGNOFF PASS, 29 checks passed (commit 1e46f8b)

``make release`` took 56 minutes, the two levels' release bars side by side (the top's at 12 threads, the slice's at 2) and then ``make handoff``, and every check of the rule passed: both GDS files with one top cell and as many instances as their databases (89,129 and 180,112), and the views read back with 419 and 1,200 signal ports.

Release 1.0 is made from run release2 (runs/release2.rst): one ``make signoff`` in a fresh clone of commit 21726b4 with an empty build folder, then ``signoff run --release`` at both levels and ``make handoff`` on the same databases in the same clone. Its manifest is kept as runs/release-1.0-manifest.txt. It records commit 21726b4 "with local changes": the clone's only changes were the two records that the run writes into the checkout, runs/signoff.csv (the sign-off's ``--record``) and doc/clock_arrival.rst (``make flat-timing`` after the run), which later commits carry unchanged. The top is not signed off: its release bars failed on the open items listed below, and nothing was relaxed for the release.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - commit
     - ``--record``
     - ``--release``
   * - ``rsu_top``
     - release2
     - 21726b4
     - SIGNOFF FAIL, 25 checks passed
     - SIGNOFF FAIL, 26 checks passed; failed slack, electrical, ir
   * - ``rsu_slice``
     - release2
     - 21726b4
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed

``make handoff`` took 13 minutes at two threads beside the top's release bars. Every check below passed: both GDS files with one top cell and as many instances as their databases (88,803 and 179,778), ``rsu_slice`` defined once in the top's GDS and placed four times as in the database, its 186 cells and 320,206 distinct shapes equal to the slice's own GDS, and the read-back of 419 slice ports and 1,200 top ports in netlist, abstract and timing models. The slice's timing models and abstract are byte for byte those that the slice's views step wrote for the top's flow in the same run.

A later hand-off was written from run release3 (runs/release3.rst), whose top's last stage ran on commit 55fd606 after the rest of the run had been built from 60e43b8; it is therefore no release. Every check of the rule passed on it.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Each is a row of signoff/pending, with its figure on the release databases and its cause.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - item
     - figure
     - cause
   * - top setup
     - -4.2 ps at SS in func mode on 2 of 19,897 endpoints, ``peer_slot[3]`` to ``u_sequencer.candidate_flags_q[8]`` and ``[9]`` (-0.6 ps)
     - Both registers hang on a leaf of the ungated quarter ``top_ungated3`` whose early arrival at SS is 394.0 ps, against a late arrival of 468.6 ps at the register that the port budgets count from. Every cell of the path was LVT already, and the route patch stage of that commit swapped RVT to LVT only. Commit 500fbe7 lets it swap to SLVT: on these databases it took the flow's reading of this path from -4.7 ps to +5.7 ps (runs/release2.rst, After the release).
   * - top data slew
     - 1 pin over 320 ps at every corner and mode, ``u_crossbar.g_slice[2].data_q[16]`` D at 365.9 ps (SS)
     - 137 um of wire from its repeater; the detailed-route hook's ``repair_design`` had no wire estimate (EST-0027) and inserted nothing. Commit 500fbe7 buffers such wires halfway.
   * - top IR drop (``tool:`` row)
     - 9.35% on VDD and 8.00% on VSS against 2.5%
     - The sign-off command draws each slice's current at one node in the middle of each of its M5 pins; the drop lies in that model of the slice's metal (runs/ir-release1.rst). ``make ir-hierarchy`` stands in: the top's part 1.718% and 2.391% against 2.5%, the sums 2.518% and 2.586% against 3% (release1's grid, which release2 keeps).
   * - flat timing and slice budgets (the project's own check)
     - setup -28.0 ps at SS on the same ``peer_slot[3]`` path, skew 117.8 ps at SS against 100, five slice budget parts missed; hold +2.6 ps and insertion 541.9 ps met
     - The pins of slices 0 and 2 arrive about 35 ps after those of slices 1 and 3 (the west trunk legs' routed detours), and the budgets count from the mean over both levels' registers (Clock arrival).

Views
-----

Each level hands off the same set of files, where ``NAME`` is ``rsu_top`` or ``rsu_slice``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 16 42

   * - view
     - file
     - corner or mode
     - written by
   * - layout
     - ``NAME.gds``
     - none
     - a copy of the flow's ``6_final.gds``. The top's holds the slice's layout, merged from the slice's own GDS.
   * - abstract
     - ``NAME.lef``
     - none
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database. From commit 22f54a2 the slice's supply pins in it are only the pieces of its M5 straps under the top's M6 rows (``flow/rsu_slice/feed.tcl``, ``flow/common/supply_pins.tcl``), as in the views that the slice's flow writes; the rest of each strap lies under the M5 obstruction. The top's LEF keeps its pins as written
   * - timing models
     - ``NAME_WC.lib``, ``NAME_TC.lib``, ``NAME_BC.lib``
     - SS, TT, FF, in func mode
     - ``write_timing_model``, one corner to each OpenROAD session
   * - netlist
     - ``NAME.v``
     - none
     - ``write_verilog`` without supply pins and without physical-only cells, as the flow's ``6_final.v``
   * - netlist with supply pins
     - ``NAME.pg.v``
     - none
     - ``write_verilog -include_pwr_gnd``, with every cell including taps, decaps and fill, for LVS and power analysis
   * - parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - SS, TT, FF
     - OpenRCX with the kit's rules, as the flow's final report extracts
   * - constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - func, shift
     - the committed SDC of the mode, read on the routed design and written out whole

The corners are those of the sign-off. The timing models keep the platform's corner names, which the top's flow also uses for the slice's models.

.. list-table::
   :header-rows: 1

   * - corner
     - platform corner
     - supply
     - temperature
     - timing model
     - parasitics
   * - SS
     - WC
     - 0.63 V
     - 100 C
     - ``NAME_WC.lib``
     - ``NAME_SS.spef``
   * - TT
     - TC
     - 0.70 V
     - 25 C
     - ``NAME_TC.lib``
     - ``NAME_TT.spef``
   * - FF
     - BC
     - 0.77 V
     - 0 C
     - ``NAME_BC.lib``
     - ``NAME_FF.spef``

Timing models
~~~~~~~~~~~~~

Both levels' timing models are written as the slice's views for the top's own flow are written. Each corner gets its own OpenROAD session, with the routed database, the extracted parasitics and the flow's final SDC, in which the port budgets already count from the mean clock arrival (Integration notes, Port timing). Clocks are propagated and their source latency is zero. One corner is loaded at a time because, with several loaded, every model took the slow clock-to-output, which hides hold at the next level. The SDC's ``set_driving_cell`` is removed, because ``write_timing_model`` counts the driving cell into every arc, about 25 ps in ASAP7. The chip therefore applies its own drivers at the ports. The top's models read the slice's model of the same corner, taken from this hand-off.

The slice's timing models and abstract are byte for byte those that ``make views-slice`` writes for the top's flow from the same database, as compared on run route5.

Constraints
~~~~~~~~~~~

The SDC of each mode is read in a session that loads the slow and fast corners, with ``SIGNOFF_MODE`` set as the sign-off sets it, so ``scan_en`` is held low in func mode. The written SDC needs neither the sign-off's port budget helpers nor an environment variable. Its port delays name as reference pin the register nearest the mean clock arrival at SS and FF together, measured on the routed layout. The written SDC carries no comments. The reason for each exception stands beside it in the committed constraints of the level.

Parasitics
~~~~~~~~~~

The kit ships one set of extraction rules, so the three SPEF files of a level are one extraction under three names. On the routed slice of run route5 and the top of run route2 it matched the flow's ``6_final.spef`` and the sign-off's extraction apart from the date line. The top's SPEF holds the top's own nets. A flat analysis reads the slice's SPEF once for each copy, at the paths ``u_slice0`` to ``u_slice3``.

Running it
----------

The rule is in flow/common/handoff.mk::

    make handoff HANDOFF_TOP_RUN=<top run> HANDOFF_SLICE_RUN=<slice run>

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``HANDOFF_TOP_BUILD``
     - build/rsu_top
     - build folder of the top, holding ``final.odb`` and the flow's results folder
   * - ``HANDOFF_SLICE_BUILD``
     - build/rsu_slice
     - build folder of the slice. It must be the slice run that the top was built on.
   * - ``HANDOFF_OUT``
     - build/handoff
     - output folder
   * - ``HANDOFF_TOP_RUN``, ``HANDOFF_SLICE_RUN``
     - not given
     - run names written into the manifest
   * - ``HANDOFF_THREADS``
     - 2
     - threads of each OpenROAD session

The sessions run one after the other, slice first. On the top of run route2 and the slice of run route5 the whole rule took about 13 minutes at two threads, and 13 minutes again on release 1.0. The views are written to build/handoff/staging/ and moved into place only when every view of both levels has passed its checks, so a failed run leaves the previous hand-off as it was. Each session's log stays in the staging folder after a failure, and in build/handoff/logs/ after a success.

Checks
------

The rule stops with a non-zero exit and a message that begins with ``handoff:`` when any of these fails.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - condition
   * - inputs
     - Every source file exists and is not empty, and each ``final.odb`` is identical to the ``6_final.odb`` of its results folder, so the GDS and SDC taken from that folder belong to it.
   * - views
     - Every view of both levels is written and is not empty.
   * - layout
     - The GDS has one top cell, named after the level, with as many cell instances as the database. Only the SRAM macros may be empty cells.
   * - slice placement
     - The top's GDS defines ``rsu_slice`` once and references it exactly as often as the database places it, each reference with the database's orientation and origin. The manifest lists the four placements.
   * - slice layout
     - The ``rsu_slice`` cell in the top's GDS, with every cell below it, has the same shapes and placements as the slice's own GDS in this hand-off. A slice from another run fails here.
   * - read-back
     - In a fresh session that knows only the kit, the macro abstracts and this hand-off, the netlist links, the SS parasitics cover every driver that has a load, both SDCs are read, the abstract's pins match the netlist's ports, each timing model holds the cell with all those ports, and the netlist with supply pins is read.

Shapes are compared as sets of distinct shapes. The stream merge reads the kit's cell layouts and the slice's copies of them into one cell, which doubles their shapes without changing the layout. The rule does not time the views, and it runs neither DRC nor LVS on them, which the sign-off does on the same databases.

Estimates
---------

Some content of the views rests on an abstract or on an SRAM model with a typical view only. Figures taken from that content are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - what rests on an abstract or a typical-only model
   * - layout
     - The SRAM macros (``fakeram_256x64`` in each slice, ``fakeregfile_128x64`` and ``fakeram7_256x32`` at the top) are empty cells, because the kit has a LEF abstract of them and no layout. Both GDS files are otherwise complete, with the slice's full layout in each of its four places.
   * - abstract
     - The top's LEF is written from the top database, in which each slice is its own abstract, so its obstructions over the slices come from the slice's LEF.
   * - timing models
     - Estimate at every corner wherever an arc passes through an SRAM, since the macros have one typical view that the SDC scales by 0.90 and 1.10. At the top, paths to and from the slices use the slice's timing model, so the top's models are estimates on those paths too.
   * - parasitics
     - Estimate at SS and FF, since the kit's single rule set gives nominal RC at every corner. The top was extracted against the slice's abstract, so coupling between the top's wires over a slice and the slice's own wires is in neither SPEF.
   * - constraints
     - The SDC derates the SRAM cells by 0.90 and 1.10 in place of the slow and fast views that they lack.
   * - netlists
     - Nothing. The SRAM instances are cells of the kit, whose behaviour in simulation comes from the project's own models.
