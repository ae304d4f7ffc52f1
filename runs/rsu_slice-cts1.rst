First clock tree of the slice
=============================

The first tree took the bank macros off the clock before the tree was built
and hung each bank column on one buffer from the root net, at the middle of
the column. The run was stopped in detailed routing, once these figures had
decided the next tree.

The tree builder put the 61 clock gates on a tree of their own and built a
tree behind each gate::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 61 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 119 sinks.
    [INFO CTS-0010]  Clock net "u_release_fifo.output_clk" has 137 sinks.
    [INFO CTS-0036]  inserted 41 delay buffers

Measured after the tree and its repair (SS, wires estimated from placement):

.. list-table::
   :header-rows: 1

   * - sinks
     - clock arrival (ps)
   * - 6,093 flops behind clock gates
     - 376 to 446, median 411
   * - 119 ungated flops
     - 338 to 365, median 354
   * - clock gate inputs
     - 235 to 354
   * - bank macros, before repair
     - 90 to 95
   * - bank macros, after repair
     - 215 to 319

The macros were clocked 300 ps ahead of the flops before repair, not 60, and
the issue stage fell from +148 ps to -0.3 ps. Repair then added 5,472 hold
buffers (about 550 um2, some 11% of the cell area), for 4,392 endpoints, most
of them scan inputs whose chain hopped between gated branches::

    [INFO RSZ-0046] Found 4392 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5472 hold buffers.

After the tree: setup WNS -40.9 ps (TNS -219.5 ps), hold -44.5 ps at 36,150
cells. Global routing had no overflow (22% of the M2 to M5 resources used) and
read -28.6 ps of setup slack.

Two changes followed. Each macro now gets its own buffer at its clock pin,
fed from the ungated net above a clock gate whose arrival, with a wire
estimate and one correction from the measured arrival, comes nearest 60 ps
before the flops' mean. On this tree that put the macros at 325 to 378 ps
against a target of 350 ps. The chains now keep the flops of one clock gate
together within each half strip: on the same placement, chain hops between
different clock nets fell from 4,227 to 125 of 6,212.

Open: the flops' insertion delay of about 410 ps leaves 190 ps for the top
against the requirements' 600 ps, not the planned 250 ps, and the gated and
ungated flops differ by about 57 ps at the median.
