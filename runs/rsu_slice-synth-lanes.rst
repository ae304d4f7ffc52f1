Slice synthesis at eight and six lanes
======================================

The slice was synthesised twice from the same RTL, once as built (``LANES`` 8)
and once with the parameter overridden to 6 (``make count-slice-lanes``), for
the cell count only. Synthesis maps for timing: ``CORNER`` WC, no adder map,
``SYNTH_ARGS`` ``-noabc``, flavours LVT, RVT and SLVT, flat, with
``DFFHQx4_ASAP7_75t_*`` barred so that every flop has a scan twin.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - area (um2)
     - flops
   * - 8
     - 29,777
     - 9,530
     - 6,196
   * - 6
     - 26,573
     - 9,150
     - 5,976

Both counts include the eight bank macros, which make up 5,500 um2 of the
Liberty area. The cell counts come from ``synth_stat.txt`` of each run::

    build/rsu_slice/reports/asap7/rsu_slice/base/synth_stat.txt:    29777 9.53E+03 cells
    build/rsu_slice/lanes6/rsu_slice/reports/asap7/rsu_slice/base/synth_stat.txt:    26573 9.15E+03 cells

Both runs read the same RTL. The RTL that the later placement runs read gives
29,860 cells (9,510 um2) and 6,212 flops at eight lanes.

At eight lanes the slice is 19% above the estimate of 25,000 cells, well
within the specification's limit of 50,000. Six lanes save 3,200 cells (11%),
which does not justify the halved peak of the two-pass scheme. The estimate in
the specification should be corrected to about 30,000 cells a slice. The flop
count is high because every 256-bit station and queue entry is a register
(a fifth of the cells), so scan adds about 450 um2 and chains
of about 1,550 flops each.
