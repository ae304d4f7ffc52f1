Slice floorplan
===============

The outline follows from the bank columns and the first synthesis.

The bank macro ``fakeram_256x64`` is 16.72 um wide and 42.0 um high, with all
of its signal pins on one edge in M4. Four of them stand in a column at a row
pitch of 43.2 um, which is 20 times 2.16 um, so every macro edge lies on the
0.27 um row grid and every pin on the 0.048 um M4 track grid. The column is
3 x 43.2 + 42.0 = 171.6 um high, so the core is 636 rows (171.72 um) high.

At the floorplan the slice holds 4,442 um2 of cells once the flops are scan
flops, about 70 um2 of taps and 5,618 um2 of macros. At the specification's
starting utilisation of 53% that needs 19,110 um2 of core, or a core width of
111.24 um (2,060 sites). Between the bank columns and their 2 um halos this
leaves 73.8 um for the lanes.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 115.56 x 176.04 um
   * - core
     - 111.24 x 171.72 um, inset 2.16 um on every side
   * - bank 0
     - west edge, MY (pins east), macro k from the north in row k
   * - bank 1
     - east edge, R0 (pins west)
   * - halo
     - 2 um, no rows within it
   * - pins
     - north edge between the columns: ``grp_``, reset and scan inputs on the west half, ``sum_`` and ``scan_out`` on the east half, ``clk_core`` at the centre (M5)
   * - supply
     - M1 and M2 rails, M5 straps 0.12 um wide at a 5.76 um pitch, which are the supply pins
   * - utilisation
     - 53.1% at the floorplan (ORFS: ``Design area 10095 um^2 53% utilization``)

Two faults of the first floorplan were fixed before the placement runs.

With an offset of 1.44 um, one pair of M5 straps fell on the edge of the
west column's halo, and the grid generator dropped its vias::

    [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (20.9190 um, 4.3200 um) for VSS

72 such warnings, all at x = 20.919 um. An offset of 2.88 um keeps every
strap clear of the halo edges, and the warning is gone.

With ``MACRO_ROWS_HALO_Y`` at 0, four short rows stayed in each 1.2 um gap
between stacked macros, with taps and end caps, and could take logic cut off
from the middle. ``scripts/check_floorplan.tcl`` reported them::

    MISS: row ROW_156 runs within the halo of g_bank\[1\].u_bank.g_macro\[3\].u_ram

With a vertical halo of 2 um these rows are no longer made.
