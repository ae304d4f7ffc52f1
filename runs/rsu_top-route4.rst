Top run route4: port inputs off the clock-gate enables, the new grid, routed to the repair hook
=============================================================================================

Run route4 is the top built from synthesis through detailed routing on
commit f55775e (12 threads), against the views of slice run route6. It
carries the RTL change of doc/design_review.rst (Port paths into clock-gate
enables) and the flow changes below. Its detailed routing ended clean, and the
stage then stopped in its own repair hook on a setting that the route stage
does not see (``SETUP_SLACK_MARGIN``), before it wrote its database. The
global-route database stands in build/rsu_top; nothing after it was kept, and
no sign-off ran on this run.

Changes from route3
-------------------

.. list-table::
   :header-rows: 1

   * - route3 finding
     - change (script)
   * - setup -17.3 ps on ``mwb_valid`` into two write-back gate enables and
       ``rel_ready`` into a merge count
     - RTL: the free entry at each write pointer is clocked whenever it is
       free, and the release output is a two-entry queue. The global
       placement hook walks every gate enable's cone and counts the
       registers that each valid or ready reaches (``global_place_post.tcl``)
   * - 85 ps of port wire before the first buffer of ``mwb_valid``
     - every input's port buffer moves to its pin as a BUFx6f, kept from
       repair (846 buffers; the scan inputs are left to the chain stitching)
   * - 7 INVx1 driving 73 to 87 um to slice pins, up to 356 ps of slew
     - every wire over 60 um is buffered at placement (``place_repair.tcl``,
       2,895 buffers in 2,358 nets)
   * - one flop of ``u_crossbar.g_slice[2]`` 100 um from its leaf buffer, 90
       ps of clock slew at TT
     - a clock gate's flops are split where they lie 20 um or more apart,
       else in halves, into groups at most 80 um long (``cts_pre.tcl``: 50
       gates, 25 copies)
   * - release FIFO registers clocked 48.7 ps after the slices' mean arrival
     - their branches are balanced 30 ps ahead of the top flops
       (``clock_tree.tcl``)
   * - the flow's port budgets counted from the tree stage's register,
       about 20 ps more slack than sign-off saw
     - the SDC is read again on global routes after the branches are
       balanced (``grt_pre.tcl``, ``GRT_SDC``)
   * - static IR drop 9.33% (VDD) and 10.75% (VSS), the grid at fault
     - slice halo of 1.08 um above and below; a grid of its own over the
       staging macros (``pdn.tcl``)
   * - misses left after routing
     - repair on extracted parasitics in the detailed-route session, then a
       second ``detailed_route`` (``drt_post.tcl``)

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - route3
     - route4
   * - global placement hook
     - (no check)
     - no input reaches any of 50 gate enables; ``mwb_valid``,
       ``peer_valid``, ``reg_req`` and ``rel_ready`` reach 4, 14, 1 and 6
       registers (route3's netlist: 2, 8 and 1 gate enables, 21 and 136
       registers)
   * - placement repair
     - 
     - setup +0.02 ps on ideal clocks (worst ``rel_data[8]``), 16 min for
       the placement stages
   * - tree (``4_1_cts.log``, placement estimates)
     - setup -68.0 ps, hold +18.3 ps (SS)
     - setup -4.5 ps, hold +21.6 ps (SS), hold +8.6 ps (FF); branches 490.0
       to 517.1 ps about 508.1 ps, top flops 6.6 ps ahead of the slices'
       mean; 331 delay buffers; 16 min
   * - global route, after repair
     - setup -25.0 ps, 363 hold buffers
     - 0 overflow; branches 495.8 to 518.5 ps about 510.7 ps; setup
       +5.0 ps and hold +10.0 ps (the flow's margins), 726 endpoints
       repaired (the ``rel_data`` outputs behind the queue's select), 172
       hold buffers; 22 min
   * - detailed route
     - 1 h 53 min at 10 threads, 0 violations (11,891 after the first pass)
     - 1 h 53 min at 12 threads, 0 violations (6,961 after the first pass)
   * - extracted in the routing session, before repair
     - 
     - setup -8.2 ps (SS), hold +4.2 ps (SS) and +0.3 ps (FF), 1 slew miss

The routed figures were read in the detailed-route session, on the flow's
own extraction with both corners loaded, and are not sign-off's. Against the
global route, setup lost 13.2 ps and hold 9.7 ps on the way to the routed
design. The global route's repair now works to 20 ps of setup
(``grt_pre.tcl``); that repair was tried from route4's tree database in a
scratch folder (below).

Repair in the detailed-route session
------------------------------------

The hook read the margins from ``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN``, which the flow erases for the route stage, and the
stage stopped there with no database written: the 1 h 53 min of routing were
lost. The hook was then run whole on the platform's small example design
(gcd, 2 threads) in a scratch folder, with a clock that it misses:

.. list-table::
   :header-rows: 1

   * - hook as tried
     - result on the example design
   * - setup and hold repair, extracted parasitics for the changed nets
     - signal 11 in the router's pin access (``FlexPA::updateDirtyInsts``,
       called from the setup repair's parasitic update)
   * - setup and hold repair, global-route estimates for the changed nets
     - the same crash
   * - hold repair alone, margins written in the script (committed)
     - 11 hold buffers, legalised with the other cells held, second
       ``detailed_route`` clean with no antenna violation; hold -11.6 ps
       to +9.4 ps, 2 min 12 s for the stage

On a small design the second ``detailed_route`` in the same session keeps
every wire that the repair left in place, but it runs pin access on every
pin, track assignment on every guide and its first pass over the whole die:
with no edit at all it took a third of the first route's time (a trial of the
same example design in a scratch folder). On this top that would be 40 min
or more on top of the routing, so the hook runs only when the routed design
misses hold, slew or capacitance, and setup is left to the margin on global
routes. This is the third way of repair on the routed design
(runs/rsu_top-route3.rst has the two before): the router keeps the untouched
wires, but its cost is not confined to the changed nets, and setup repair
there crashes the tool.

Margins on global routes
------------------------

The global-route stage was run once more from route4's tree database in a
scratch folder with both repair margins at 20 ps. Setup repair reached
+2.6 ps, 9 endpoints short of the margin, all of them ``rel_data`` outputs,
whose path runs from the release queue's read pointer through the select of
267 outputs. Hold repair then stalled at 8.3 ps on a scan input
(``u_sequencer.advanced_q[15]/SI``) that the setup margin bounds, adding
buffers without gain, and was stopped. The committed hook sets the setup
margin to 20 ps and leaves hold at 10 ps, which a routed hold miss then
meets in the detailed-route stage.

So the release outputs are the next setup limit of the top: on global routes
they stand about 3 ps above zero, and route4 lost 13 ps on the way to the
routed design. After this run the read pointer got eight copies, each
selecting 32 bits of ``rel_data``, which synthesis keeps apart; no layout run
has them yet.

Not run
-------

The final stage, sign-off, flat timing, the IR checks, scan simulation,
target checks and the hand-off views were not run on route4. The grid's
effect on IR drop is known only from the own check on a copy of route2's
database (runs/rsu_top-route3.rst).
