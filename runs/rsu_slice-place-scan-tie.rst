Slice placement stopped at scan stitching
=========================================

The first placement of the slice stopped in the hook that stitches the chains
after the first global placement::

    [ERROR FLW-0003] scan: scan_out[0] was driven by _50533_, not a tie cell
    Error: global_place_skip_io.tcl, 17 FLW-0003

The RTL ties ``scan_out`` low. Synthesis drives the four ports from one
``TIELOx1`` through a ``BUFx2`` each, and the stitching script expected the
tie cell alone on the port's net, so it refused to delete the buffer.

The script now follows the constant back from the port: it removes buffers
and inverters whose input is tied, and the tie cell once nothing else reads
it. Anything else on that net still stops the run. The next run stitched four
chains of 1,549 flops and went on to detailed placement.
