Top placement
=============

The top was placed with the slice abstract in all four places, through global
and detailed placement, and timed at SS with the committed SDC (5% derates,
10% on the top macros, 30 ps setup uncertainty) and placement parasitics. The
clocks are ideal, so hold is not judged here.

Scan stitching
--------------

The first runs stopped in the stitching hook after global placement:

::

   [ERROR FLW-0105] scan: scan_out[16] was driven by _40100_, not a tie cell
   [ERROR FLW-0101] scan: no second stage after u_reg_block.u_request_sync.stage1$_SDFF_PN0_

Synthesis drives the five tied top scan outputs through one buffer each from a
shared tie cell, and the second stage of each ``rsu_sync`` takes the first
stage through the gate of its synchronous reset. The stitching script now
removes a buffer and its tie once nothing else reads them, and looks for the
second stage through up to three gates. Chains 16 to 19 hold 2,203 or 2,204
core flops each and chain 20 holds the 83 ``clk_reg`` flops. The core chains
are over the specification's 2,000 flops, since the interface gives the top's
8,900 core flops only four chains.

The pin script then stopped in the I/O placement hook (``can't read
"pin_depth"``), because ORFS sources hooks inside a procedure. The pins were
also off their tracks, since ``place_pin`` keeps the location it is given, so
the script now rounds each location to the layer's track grid.

Setup at SS
-----------

With the stock adder map and no repair before the tree, the placed top missed
setup by 105 ps. The worst paths ran from the writeback ingress select through
the crossbar to the credit counters, 18 cells deep with the kit's half and full
adder cells:

::

   u_wb_ingress.read_select_q[0]$_SDFFE_PN1P_/CLK (SDFHx1_ASAP7_75t_L)   0.0
   _40824_/SN (HAxp5_ASAP7_75t_L)                                       785.2
   _40815_/CON (FAx1_ASAP7_75t_L)                                       856.3
   u_crossbar.has_credit_q[2]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)        1037.7
   slack (VIOLATED)                                                    -104.7

Synthesis now runs without the adder map, and a hook after detailed placement
repairs setup and legalises again. In place3 ``repair_timing`` took the worst
slack from -141 ps (the RTL had changed between the runs) to 0 ps, with 54
cells resized and one buffer added. In place4 it went from -136 ps to -3 ps
with 90 cells resized and 9 buffers added. The worst path left is ``rel_ready``
into the release merge's FIFO enables (-0.2 ps), within the placed target of
-50 ps. Place4 holds 28,826 cells (5,296 um2, 38.6% LVT, no SLVT) and 8,952
flops besides the four slices and five macros, and ``check_power_grid`` finds
every VDD and VSS shape connected.

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - change
     - func setup WNS (ps)
     - func setup TNS (ps)
     - shift setup WNS (ps)
   * - place2
     - stand-in
     - stock flow
     - -104.7
     - -38,126
     - 226.0
   * - place3
     - stand-in
     - no adder map, setup repair after placement
     - 0.1
     - 0
     - 234.8
   * - place4
     - placed slice
     - as place3
     - -0.2
     - -0.2
     - 243.5

Early sign-off
--------------

The first early run failed one item:

::

   FAIL  sdc   21 of 23 items passed
         fail derate/func: fakeram7_256x32 -early -cell_check, fakeregfile_128x64 -early -cell_check: the derate helps, by 10%

A derate of 0.90 on the early checks of the macros shrinks their hold
requirement. The SDCs keep the 10% late derate on the macros' checks and drop
the early one. On place4, with the placed slice views, the early run passed
every item that it judges (lock, placement, exceptions, constrained, sdc) and
ended SIGNOFF PARTIAL, the best verdict an early run gives. It notes that the
reset ports are timed by ``set_max_delay`` alone, as intended.

Not checked
-----------

Hold, clock latency and skew wait for the clock tree, and the top's trunk is
not built yet. Routing, IR drop and flat timing across both levels were not
run. All timing here rests on slice views written from the placed slice with
ideal clocks inside it, so the boundary paths are estimates.
