Slice placed timing at the slow corner
======================================

These are the slice's figures after detailed placement, from
``flow/common/report.tcl`` on ``3_place.odb``: SS corner (0.63 V, 100 C) for
setup and FF for hold, ideal clocks, 30 ps setup and 8 ps hold uncertainty,
5% derates on cells and nets and 10% on the bank macros, scan flops in, clock
gates as ICG cells, and wires estimated from placement. The clock tree is not
built, so the macros are clocked with the flops here, not 60 ps ahead.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (flops, all scan)
     - 28,019 (6,212)
   * - cell area, macro area
     - 4,352 um2, 5,618 um2
   * - utilisation
     - 52.2%
   * - flavours
     - LVT 29.0%, RVT 59.0%, SLVT 12.0%
   * - setup WNS, TNS
     - +67.8 ps, 0
   * - hold WNS (ideal clocks)
     - +0.2 ps

The worst paths (slack in ps, cells on the path)::

       67.8    5  grp_valid -> u_input_queue.count[0]$_SDFF_PN0_/D
       71.0    5  sum_credit -> u_release_fifo.credits[1]$_SDFF_PN0_/D
      107.1   18  g_pair[1].addend_pair[38]$_DFF_P_/QN -> g_lane[3].u_add.s1_small[0]$_DFF_P_/D
      107.3   17  g_pair[0].read_pair[40]$_SDFF_PN0_/QN -> g_lane[1].u_add.s1_small[0]$_DFF_P_/D
      120.3    2  u_issue.station_valid[0]$_SDFF_PN0_/QN -> grp_credit

The first two are port paths, which carry 650 ps of the period outside the
slice. The worst internal stage is the alignment shift of the adder's first
stage (E5), 17 to 18 cells deep, at about 840 ps of the 900 ps plan.

The stage that ends at the bank macros' inputs, with its 800 ps budget, is
the issue stage::

      148.2   14  u_input_queue.e2_slot[2]$_DFF_P_/QN -> g_bank[0].u_bank.g_macro[3].u_ram/addr_in[2]
      148.6   14  u_input_queue.e2_slot[2]$_DFF_P_/QN -> g_bank[1].u_bank.g_macro[3].u_ram/addr_in[2]
      151.0   14  u_input_queue.e2_slot[2]$_DFF_P_/QN -> g_bank[0].u_bank.g_macro[0].u_ram/addr_in[2]

Its data arrive about 770 ps after the clock: 14 cells from the E2 slot
register through the hazard compare and the address select to every macro of
both banks. The placer puts the E2 register near the middle of the slice,
so the farthest address pin is 123 um away (Manhattan). That meets 800 ps
at placement. The macros' early clock will take about 60 ps of the 148 ps of
slack, so about 90 ps should remain after the tree, before routing.

The same figures on the first complete placement (before the RTL changes of
the next synthesis) were +68.6 ps WNS and +75.4 ps on the issue stage, at
29,388 cells.

The next placement, with the chains kept together by clock gate, read
+93.1 ps, the issue stage being its worst path (14 cells to
``g_bank[1].u_bank.g_macro[3].u_ram/addr_in[0]``).

The early sign-off of this placement first failed on one derate::

    FAIL  sdc          20 of 22 items passed, 110 s
            fail derate/func: fakeram_256x64 -early -cell_check: the derate helps, by 10%

The macros' setup and hold checks had been derated by 0.90 on the early side,
which shrinks their hold requirement. Both sides are now 1.10, and the early
run passes (``SIGNOFF PARTIAL``: lock, placement, exceptions, constrained and
sdc all pass).
