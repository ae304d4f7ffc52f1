Top placement with six core scan chains (place5)
================================================

The first synthesis counted 8,903 core flip-flops at the top, so the four
core chains of the earlier plan held 2,203 or 2,204 flip-flops each, over the
limit of 2,000. The top now has six core chains (16 to 21) and one
``clk_reg`` chain (22), and ``scan_in`` and ``scan_out`` are 23 bits wide.
This run is ``make place-top`` from the flow as committed at 3f4b9cf,
with the views of the placed slice (build/rsu_slice/views, written from the
slice's placement, so every figure that crosses the slice boundary is an
estimate).

The placed-timing report first stopped at the top with STA-0511, because
the list of bank-macro inputs is empty at a level that holds the banks only
inside its slices::

    [WARNING STA-0473] no valid objects specified for -to.
    [ERROR STA-0511] find_timing_paths command failed.

The report now leaves that section out where there are no bank macros.

Chains, from the stitching log::

    scan: chain 16 holds 1469 flops
    ...
    scan: chain 21 holds 1470 flops
    scan: chain 22 holds 83 flops

.. list-table::
   :header-rows: 1

   * - figure
     - place4 (four core chains)
     - place5 (six core chains)
   * - cells
     - 28,826
     - 29,052
   * - cell area
     - 5,296 um2
     - 5,503 um2
   * - setup WNS / TNS at SS, func
     - -0.2 / -0.2 ps
     - +0.2 / 0.0 ps
   * - hold WNS at SS, ideal clocks
     - not read
     - -12.3 ps
   * - longest chain
     - 2,204
     - 1,470

The worst setup paths are the peer ingress's slot decode into the
sequencer's candidate flags (``peer_slot`` to ``u_sequencer.candidate_flags_q``,
11 levels) and ``rel_ready`` into the release merge's FIFO state (9 to 12
levels), each with under 10 ps to spare. The hold misses are the staging
macros' write data, one level from ``u_peer_stage.write_data_q`` to
``wdata_in``, against the macros' 50 ps hold requirement with ideal clocks.
The clock tree, with the macros' clock branch early, and hold repair after
it are the next steps; neither was run here. Stage times at four threads:
floorplan 1.7 min, global placement 5.1 min, resizing 2.7 min, detailed
placement and repair 3.7 min.
