Second clock tree of the slice
==============================

This run took the placement with the chains kept together by clock gate and
the bank clock taken from the tree by measured arrival (see the first tree's
record for why). Its first attempt stopped in the clock tree hook::

    Error: cts.tcl, 90 can't read "micron": no such variable

ORFS sources a hook inside a procedure, so a procedure of the hook can't
reach the hook's own variables as globals. The database unit is now passed
as an argument.

Arrivals after the tree, with clock wires estimated on M5 as the tree was
built, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - second tree
   * - flops, mean clock arrival
     - 410 ps
     - 319 ps
   * - bank macros
     - 90 to 95 ps
     - 248 to 297 ps
   * - target for the macros
     - none
     - 259 ps
   * - hold endpoints found, buffers inserted
     - 4,392, 5,472
     - 1,388, 715
   * - cells after the tree
     - 36,150
     - 30,464
   * - setup WNS, TNS
     - -40.9 ps, -219.5 ps
     - +1.2 ps, 0
   * - hold WNS
     - -44.5 ps
     - +10.0 ps

The hook's own lines::

    bank clock: flops at 318.8 ps on average, target 258.8 ps
    bank clock: g_bank\[0\].u_bank.g_macro\[0\].u_ram at 296.6 ps
    bank clock: g_bank\[1\].u_bank.g_macro\[1\].u_ram at 247.8 ps

The macros are 22 to 71 ps ahead of the flops' mean, 60 ps planned. The taps
lie tens of picoseconds apart, and macros that share a tap load it, so the
three rounds of correction leave a spread of about 50 ps.

The worst setup path after the tree is the issue stage into the far bank
macro, which now carries the macros' early clock::

       1.2   16  u_input_queue.e2_row[2]$_DFF_P_/QN -> g_bank[1].u_bank.g_macro[3].u_ram/addr_in[0]
       7.0    2  grp_valid -> u_input_queue.g_entry[0].u_gate.u_icg/ENA

The second is a port path: ``grp_valid`` reaches the enables of the input
queue's clock gates through two cells, and a clock gate's input is clocked
about 100 ps before the flops whose mean sets the port budget.

With the platform's clock wire resistance (51 ohm/um) in place of M5's, the
same database reads hold -27.4 ps. Global routing and the router replace both
estimates. Skew across the flops behind gates is 80 ps (300 to 380 ps with
the platform's wire), against 100 ps flat for the whole core domain.
