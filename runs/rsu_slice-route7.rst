Slice run route7: 14 threads and the new scan budgets
=====================================================

Run route7 is the slice built from synthesis to GDS in build/rsu_slice with
the committed flow at 14 threads, alone on the machine but for the top's
bench and CI runs. Against route6 it has two changes: the thread count that
``make signoff`` now pins for the slice's flow, and the slice SDCs with 650 ps
outside for the chain ports in the functional mode and 3,400 ps for the scan
ports in scan shift (the specification, Budgets), with ``scan_en`` at 30% as
before. The clock procedures moved to flow/common/clock_procs.tcl without a
change of behaviour. Route6 stays beside it as build/rsu_slice.route6.

A first attempt gave ``scan_en`` 650 ps as well. The flow leaves ``scan_en``
free in the functional mode, so it was timed to every SE pin, and the tree
stage started 243 ps short on them (``u_write_queue`` gate SE pins); that
attempt was stopped at global routing and ``scan_en`` keeps its own row.

.. list-table::
   :header-rows: 1

   * - stage
     - route6, 4 threads
     - route7, 14 threads
   * - synthesis and floorplan
     - 5 min 40 s
     - 3 min 10 s
   * - placement
     - 10 min 25 s
     - 7 min 50 s
   * - tree
     - 8 min 10 s
     - 4 min 30 s
   * - global route
     - 14 min 40 s; setup +3.2 ps, hold +15.7 ps
     - 6 min 10 s; setup +1.9 ps, hold +16.0 ps, 62 hold buffers
   * - detailed route
     - 1 h 47 min, 0 violations
     - 25 min 25 s, 0 violations (7,915 after the first pass)
   * - final report
     - setup +14.5 ps
     - setup +18.0 ps, 3 min 40 s
   * - whole flow
     - about 2 h 30 min
     - 53 min

Sign-off
--------

A whole ``signoff run signoff/rsu_slice.toml --record`` of build/rsu_slice on
commit cb898c9 (11 threads, 16 min): **SIGNOFF PASS**, 28 checks passed, none
open; runs/signoff.csv holds its 13 figures.

.. list-table::
   :header-rows: 1

   * - figure
     - route6
     - route7
   * - setup, worst (func, SS)
     - +12.6 ps
     - +5.4 ps, ``grp_valid`` into ``u_input_queue.u_head_gate`` (a port
       into a clock-gate enable, inside the slice)
   * - hold, worst
     - +5.8 ps
     - +6.7 ps
   * - static IR drop
     - 0.236%
     - 0.232% (VSS)
   * - power (workload)
     - 58.5 mW
     - 58.7 mW
   * - cell area
     - 4,837 um2
     - 4,889 um2

The slice's views were written again from this database (``make
views-slice``). The top's route4 was built on route6's views, so the top must
be built again on these. The shift simulation, target checks and flat timing
were not run on route7.
