Design review
=============

The plan was reviewed twice, each time from the customer's requirements and the plan alone, the first time before any design work. Each row below is a fault that the review showed with a concrete failing case, with the fix that the plan now carries and the test or run that covers it. This table names the checks only. Whether each has been run, and its result, is recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slots run (local, A, B), (local, A, C) and (local, A, D), the local steps finish and peer A is slow. Early beats of B and C fill both staging buffers, D's first beat waits at the head of the peer ingress and stops the credits, so A's beats cannot arrive. Each peer is only one contribution early.
     - high
     - A unit-wide rule, under which the early peer beats belong to at most two contributions over all peers and slots until their staged beats drain (Integration notes, Early peer beats). A break sets ``STATUS.PEER_STALL``.
     - ``make model``, ordering model with three peers (no deadlock under the rule, deadlock with it broken), and ``+test=stall_rule``
   * - 2
     - Choosing ``LANES`` to meet the cell estimate can give 6 or 7. Whole groups then need two adder passes, the peak falls to 16 elements a cycle, the bank write moves to E11 and the read-to-write distance becomes even, so a stream collides with its own writes.
     - high
     - ``LANES`` is 8. The parameter keeps a two-pass scheme, and the cell estimate is corrected from the first synthesis.
     - first synthesis counts at ``LANES`` 8 and 6 in runs/, and ``+test=workload +order=local_first`` and ``+order=peer_first`` at 8
   * - 3
     - A core reset comes after 20 of a peer's 64 beats to a slot. The link resumes at beat 20, the slot counts the remaining 44 and 20 beats of the next tile as one step, and each later step boundary is shifted.
     - high
     - The matrix unit and the link receive block are reset with the unit and restart at a boundary, tightened to a restart by tile by the second review's case 2.
     - ``+test=core_reset``, first complete tile after the reset checked against the bench's own reference
   * - 4
     - A slot runs (local, peer 1, peer 2) with peer 1 already loaded as its next source. Rewriting its entries to peers 4 and 5 for the next tile makes the current tile sum local, peer 1 and peer 5, and peer 2 stays staged. At bring-up, slots load their sources before the table is written.
     - high
     - Slots load their sources when free and when the unit is enabled. This was replaced by active and next schedules with commit, after the second review's case 1.
     - ``+test=schedule``, a busy slot rewritten in mid-tile, and bring-up with the table written after reset while beats wait
   * - 5
     - In scan shift, arbitrary values pass through the registered reset copy that feeds the slices. Used as an asynchronous reset it would clear slice flip-flops during shift, and the chains would unload zeros.
     - high
     - Only the reset synchronisers have an asynchronous reset. Every other flip-flop has a synchronous reset or none.
     - scan shift simulation through all 23 chains with random data
   * - 6
     - The writeback carries only slot and row tags. A separate half signal that the matrix unit does not drive is tied low, and both halves of a row go to slices 0 and 1.
     - high
     - The six-bit row tag names the half row on the writeback, peer and release ports, and there is no separate half signal.
     - ``+test=order`` and ``+test=random``, beats of each contribution in random order over both halves, each release beat checked against the model
   * - 7
     - Slots alternate the orders (peer, local) and (local, peer). When both heads are last steps, two release beats a cycle are asked of a one-beat port, 256 beats in 192 cycles, 67% of peak.
     - medium
     - The sustained rate is measured on a two-way schedule in rank order, run local-first and peer-first. A staged drain that ends a tile waits for room in the release merge. Mixed orders are run for results only.
     - ``+test=workload +order=local_first`` and ``+order=peer_first`` print the rate, and ``+test=random`` checks mixed orders for results
   * - 8
     - The top grid was planned on M6 to M9 only. The top's cells need M1 rails and the staging and table macros have their supply pins on M4, so neither reaches the supply.
     - high
     - The top has M1 rails and M5 straps in the band, the stem, the peer region and over its macros, joined to M6 to M9.
     - CI's flow through global placement, which fails on an unconnected supply, and the signoff grid and ir checks at the top
   * - 9
     - The E2 to E3 stage carries the hazard compare, the bank reservation and the address to four macros over about 168 um. With the SRAM clock 60 ps early, 30 ps uncertainty and a derated 55 ps setup, 855 ps remain before the path derate, short of 900 ps.
     - medium
     - Stages that end at an SRAM input are planned to 800 ps.
     - placed timing at SS with scan, clock gates, derates and uncertainty in runs/, listing the worst SRAM-input paths
   * - 10
     - A slice draws about 2 W/mm2. Fed at a single point for each bump, the top alone exceeds 2%, while a 1% slice share is left unused.
     - medium
     - Slice 0.5% and top 2.5%. The top is fed from bumps on a 50 um pitch or less for each rail, each modelled as feed points under its pad.
     - signoff grid and ir checks at each level
   * - 11
     - A slice view written with ``set_driving_cell`` or from the placed tree reads hold 23 to 27 ps better than flat timing. A crossbar-to-slice path closed at +10 ps on such a view reads about -13 ps flat at FF.
     - medium
     - Slice views are written from the routed slice, from an SDC without ``set_driving_cell``, one corner to a session. The top trunk is balanced to them, and flat timing is the judge.
     - flat timing across both levels at SS and FF, in both modes

The review found these parts sound: the 37 macros and their sizes, the bank and staging addressing, the 10-cycle latency at 8 lanes, the odd read-to-write distance, -0.0 as the identity of the first step, BF16 rounding of overflow, subnormals and NaN, the register handshake under each reset, the pin counts against the edges, the planned 500 ps insertion, and SRAM-pin hold at FF with the early SRAM clock.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slot 5 runs the schedule 0, 1, 2, 3 and is in step 0. Software writes 0, 1, 3, 2 for the next tile into the same entries, so step 1 fetches source 3 and the tile in progress is summed in another order. A new schedule that drops a source hangs the tile. Two-step schedules do not show it.
     - high
     - Each slot has an active and a next schedule. Software writes the next one and commits it, and the slot takes it only when free (Interface, Schedules). The table holds both copies (Specification, Memories).
     - ``+test=schedule``, the schedule 0, 1, 2, 3 rewritten to 0, 1, 3, 2 in step 0 and committed, the tile in progress keeping the old order and the next tile taking the new one
   * - 2
     - A slot runs (local, peer 1). All local beats of tile A are in and peer 1 has not started when a core reset loses the partial sum. No sender is in mid-contribution, so nothing is resent. The matrix unit goes on with tile B, peer 1 sends tile A, and the unit releases their sum as a tile without an error.
     - high
     - Restart by tile. After a core reset the matrix unit and every peer resend each contribution of every tile that was not wholly released, and the link discards older beats (Integration notes, Restart after a core reset).
     - ``+test=core_reset``, with all senders restarting from the first tile not wholly released
   * - 3
     - At the top each slice is an abstract, and the top's power table holds only the staging and table macros, 7 mW. The slices' 32 SRAMs draw 64 mW and the slices hold most of the cells, so the top's 2.5% check could pass with a small part of the real load.
     - high
     - The top's IR analysis takes each slice's power from the slice's own sign-off run and draws it at the slice's supply pins, which is the default for a hardened block.
     - signoff ir check at the top, to be confirmed by the first whole top run
   * - 4
     - Timed from the ``clk_core`` port, a release output has 470 ps while its register is clocked about 500 ps late, so it fails before any clock-to-output delay. The inputs, with a minimum delay of 0 and capture about 500 ps late, need nearly the full insertion delay of hold padding, far over the hold-buffer limit. Placement with ideal clocks shows neither.
     - high
     - The port budgets count from the mean clock arrival at the unit's registers (``at_mean_arrival`` in the SDC), and the neighbours clock their port registers at that arrival at each corner (Integration notes, Port timing).
     - placed timing at SS in runs/, flat timing at SS and FF, and the hold-buffer area in runs/
   * - 5
     - The unit sends its initial credits when its reset ends, while the link receive block leaves reset on its own. A link that starts counting three cycles late holds 5 of 8 credits and runs the peer port at 5/8 until the next reset. Eight cycles late, it sends no beat at all.
     - high
     - The credits start ``CREDIT_START`` cycles after ``rst_core_n`` deasserts, and the link must be counting by then (Interface, Peer port).
     - ``+test=core_reset``, with the link's counter released at that limit, checking that no pulse comes earlier and that all ``PEER_CREDITS`` arrive
