Continuous integration of the slice
===================================

``make ci-slice`` synthesises the slice, builds its floorplan and runs global
placement, then runs ``scripts/check_floorplan.tcl`` on the result and the
early sign-off. It was timed from an empty build folder at four threads,
while a second flow run of four threads shared the machine.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 2 min 8 s
   * - floorplan (scan swap, macros, taps, grid)
     - about 2 min
   * - global placement with its report
     - about 9 min
   * - flow through global placement, in all
     - 13 min 36 s
   * - floorplan and scan check
     - 9 s
   * - early sign-off
     - 1 min 48 s

That is about 15.5 minutes in all, against the aim of 20. The global
placement read +66.9 ps of setup slack at SS with ideal clocks.

The check passed on the global placement::

    utilisation 52.9%
    scan chains: 1553 1553 1553 1553
    check_floorplan: PASS

The early sign-off gave ``SIGNOFF PARTIAL`` with every item that it judges
passed: lock, placement (taps), exceptions, constrained (no unconstrained
endpoint) and sdc (no name that matches nothing, derates, drivers and loads,
port budgets), over 26,440 timed endpoints in both modes.

The check holds cells to the macro halos only after detailed placement.
Global placement leaves the buffers that its timing repair inserts where
they were made, 18 of them inside halos on this run, and detailed placement
moves them out.
