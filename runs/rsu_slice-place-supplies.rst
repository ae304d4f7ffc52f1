Unconnected supplies after placement
====================================

``scripts/check_floorplan.tcl`` failed on the first detailed placement that
passed every other check::

    utilisation 52.9%
    MISS: 3056 supply pins unconnected, first place3279/VDD
    scan chains: 1553 1553 1553 1553
    check_floorplan: FAIL (1 misses)

The power grid is built at the floorplan, and its ``add_global_connection``
rules are applied once there. Global placement, port buffering and repair
then add about 1,500 buffers, whose VDD and VSS pins stay unconnected. The
flow's own final report applies the rules again, so a routed database would
have hidden the fault, but a check at global placement would not.

``flow/common/supplies.tcl`` runs ``global_connect`` after global placement
and after detailed placement, and the clock tree hook ends with it too. The
next placement passed the check with no unconnected supply pin.

The same script was also run on a copy of the placed database in which
macro 1 of bank 0 had been turned from MY to R0 and unfixed. It failed as it
should::

    MISS: g_bank\[0\].u_bank.g_macro\[1\].u_ram is R0, expected MY
    MISS: g_bank\[0\].u_bank.g_macro\[1\].u_ram is not against its bank's core edge
    MISS: g_bank\[0\].u_bank.g_macro\[1\].u_ram is PLACED, not fixed
    MISS: g_bank\[0\].u_bank.g_macro\[1\].u_ram has its pins facing away from the middle
