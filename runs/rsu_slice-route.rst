Slice routing
=============

The second tree's database was routed on M2 to M5 (clock on M4 and M5) at
four threads.

Global routing found no overflow and left most of the resources free::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              369422         84386           22.84%             0 /  0 /  0
    M3              507095        141831           27.97%             0 /  0 /  0
    M4              387152         64897           16.76%             0 /  0 /  0
    M5              373670         32842            8.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 238626 um

Its repair found 5 setup and 103 hold endpoints and added 97 hold buffers.
At the end of global routing, at SS for setup and FF for hold, with the
flow's estimates from the global routes:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - +4.4 ps, 0
   * - hold WNS, TNS
     - +10.0 ps (the repair margin), 0
   * - cells (with taps)
     - 32,472
   * - cell area, with macros
     - 4,695 um2, 10,313 um2 (54.0% of the core)
   * - hold buffers (tree and global routing)
     - 812, about 59 um2 or 1.3% of the cell area
   * - global routing time
     - 12 min 30 s

The detailed router is the slow step. Its first pass took about 30 minutes
and ended with 9,478 markers::

    [INFO DRT-0199]   Number of violations = 9478.
    [INFO DRT-0195] Start 1st optimization iteration.

The second pass had brought the count to 6,647 markers at 30% of its work
after another 10 minutes. The run was stopped there: at this rate the router
needs well over an hour more at four threads, so the slice has no routed
database, GDS or final views yet, and nothing after global routing was
measured (extracted timing, DRC, grid, IR drop).

Not yet examined: which rules the markers break. The first pass reported
no markers until 30% of the die was done, and global routing is far from
full, so pin access at the macros' M4 pin columns (139 pins at 0.288 um on
one edge) and the dense hold and clock buffers beside them are the first
places to look. Layer adjustments for global routing set before the router
(``PRE_GLOBAL_ROUTE_TCL``) shortened detailed routing on other blocks, and
are the next thing to try.
