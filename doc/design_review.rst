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

Port paths into clock-gate enables
----------------------------------

The proposed change to the writeback ingress, the peer ingress and the release output was reviewed before its RTL was written, against the current RTL and the Interface chapter. It keeps ``mwb_valid``, ``peer_valid`` and ``rel_ready`` off clock-gate enables and wide register enables. The entry at each write pointer is clocked in every cycle in which it is free, and the release output becomes a two-entry queue. Each case was worked through cycle by cycle. Cycle ``t`` ends at edge ``t+1``.

.. list-table::
   :header-rows: 1
   :widths: 4 20 42 16 18

   * - no.
     - case
     - result
     - fix
     - covered by
   * - 1
     - A writeback beat is pushed in cycle ``t`` with one beat held (``fill_q`` 1, head in entry 0, ``write_pointer_q`` 1), once with ``head_pop`` in the same cycle and once without.
     - In cycle ``t`` ``ready_q`` is 1, so the gate of entry 1 is on and entry 1 takes ``mwb_data`` at edge ``t+1`` whatever ``mwb_valid`` is. Without a pop, edge ``t+1`` gives ``fill_q`` 2, ``ready_q`` 0 and ``write_pointer_q`` 0, and in cycle ``t+1`` both gates are off, so the head and the new beat hold. With a pop, ``fill_q`` stays 1, the head moves to entry 1 and only the gate of the popped entry 0 is on in cycle ``t+1``. The popped beat is read in cycle ``t`` and held in the crossbar register at edge ``t+1``, and entry 0 changes first at edge ``t+2``. A pop from two beats frees its entry in the same way. Sound.
     - none
     - ``+test=order`` (out-of-turn local beats keep the ingress full), ``+test=workload``, ``make test-latency``
   * - 2
     - Beat A is shown from entry 0 with ``rel_ready`` low in cycles ``t`` and ``t+1`` and a pair ready, then ``rel_ready`` is high from cycle ``t+2``.
     - Cycle ``t`` has ``out_fill_q`` 1, ``out_read_q`` 0, ``out_write_q`` 1 and ``out_room_q`` 1, so B is loaded into entry 1 at edge ``t+1``. In cycle ``t+1`` the queue is full, no load is made, both gates are off and A holds. In cycle ``t+2`` A is transferred, and the load is held off by ``out_room_q`` 0. In cycle ``t+3`` B is shown with ``rel_valid`` still high, so there is no bubble, and entry 0 is clocked again to take the next beat. While ``rel_valid`` is high and ``rel_ready`` low the shown entry is never clocked (``out_write_q`` differs from ``out_read_q`` at a fill of 1, and both gates are off at a fill of 2). Beats leave in load order, each once. ``tile_done`` is set in the cycle after the transfer of the beat loaded with ``pick_last``, once. Sound. One load cycle is lost after a full stall, which the port does not see.
     - none
     - ``+test=backpressure`` (held outputs, no beat lost or repeated, ``rel_last`` on the 64th beat only). New bench case needed: after three or more stalled cycles in the middle of a tile's release, ``rel_valid`` must stay high in the two cycles after ``rel_ready`` rises
   * - 3
     - ``rst_core_n`` is asserted in cycle 0 in the middle of a transfer on each of the three interfaces.
     - ``rst_sync_n`` falls at edge 1 and every core register resets at edge 2, as before. A writeback push at edge 1 is kept until edge 2. One at edge 2 is seen by the sender, written into an entry and dropped with ``fill_q`` 0, and ``mwb_ready`` is low from edge 2. ``ready_q`` stays 0 until the first edge with ``rst_sync_n`` high, so no writeback entry is clocked during the reset. A peer beat at edge 2 is lost with ``fill_q`` 0, and entry 0 is clocked in every cycle of the reset, which does no harm. ``out_valid_q``, ``out_fill_q`` and both pointers reset at edge 2, so ``rel_valid`` and ``rel_last`` are low from edge 2. A 64th release beat taken at edge 1 sets ``tile_done``. One taken at edge 2 is transferred, so its tile is wholly released, while its ``tile_done`` is cleared with the rest of the core state. This matches Interface, Resets.
     - none
     - ``+test=core_reset`` (mid-traffic resets, the 64th beat on the first and on the second edge, an access in the first cycle after the reset), ``+test=reset_min``
   * - 4
     - Scan shift with every gate forced on, then capture and the return to functional mode.
     - With ``scan_en`` high the test enable holds every gate open, as before, so every entry shifts. When ``scan_en`` falls, each gate latches its functional enable from the shifted flags, which can be a combination that functional operation never reaches (``ready_q`` 1 with ``fill_q`` 2, ``out_fill_q`` 3, a peer ``fill_q`` above 8). In capture this only decides which entries load, and the tester expects the netlist's own response. Functional use after a test starts with a core reset, which clears every new flag, pointer and count. After that reset no entry is read before it is written, because ``head_valid``, ``rel_valid`` and ``rel_last`` follow the counts. Sound.
     - none
     - ``make scan-sim-top`` (all chains shifted through the gates), ``+test=reg_reset`` (a core reset in capture mode)
   * - 5
     - Eight peer beats are held (``fill_q`` 8, write pointer and head on entry ``k``). The head is popped in cycle ``t``, and a beat follows in the cycle of the credit pulse.
     - In cycle ``t`` the gate of entry ``k`` is off, so the head is read unchanged and taken into the crossbar or staging register at edge ``t+1``. ``credit_q`` rises at edge ``t+1``, so ``peer_credit`` is high in cycle ``t+1``, when ``fill_q`` is already 7 and the gate of entry ``k`` is on. A beat sent in cycle ``t+1``, by a link that uses the pulse at once, or later is written into entry ``k`` at the end of its cycle. No credited beat can arrive while ``fill_q`` is 8, because all eight credits are then in the unit. Sound.
     - none
     - ``+test=stall_rule`` (the head waits with eight held), ``+test=schedule`` (``ENABLE`` cleared fills the ingress). The bench sends in the cycle in which it sees a credit.
   * - 6
     - Four-state values after reset, with entries that now load port data while idle.
     - ``mwb_ready`` is ``ready_q`` and ``rel_valid`` is ``out_valid_q``, both reset to 0. ``rel_last`` is ``out_valid_q`` ANDed with the shown entry's last bit, so it is 0 while no beat is offered even if that entry is unknown. ``peer_credit`` and ``reg_ack`` do not change. An unknown value that a neighbour drives on ``mwb_data`` or ``peer_slot`` with its valid low reaches only head outputs whose users are qualified by a registered valid (``wb_turn`` by ``head_valid``, ``take_second`` by ``fill_q`` of 2 or more, ``tile_done_slot`` by ``tile_done``). Sound while ``rel_last`` keeps its AND.
     - none
     - ``make four-state``. New bench case needed: the same run with the data and tag inputs of ``mwb_`` and ``peer_`` driven unknown while their valid is low
   * - 7
     - ``release_room`` and ``outstanding_q`` with a second beat of buffering after the load.
     - The count still runs from the crossbar to the load into the output stage and falls on ``unload_q``. During a stall the queue takes one more beat than the old register, so the count falls by at most one more beat before it stops. This gives the slices one more beat of room, and ``ReleaseWindow`` still bounds the beats before the output stage. In free flow the queue holds one beat, as the register did. Sound. The comment that ``unload_q`` keeps ``rel_ready`` off the counter no longer applies, and ``unload_q`` can stay because the count runs a cycle high only on the safe side.
     - none
     - ``+test=backpressure``, ``+test=order`` (staged last steps drain under release stalls)
   * - 8
     - Merge FIFO pops and ``sum_credit`` when ``load`` no longer depends on ``rel_ready``.
     - The pops, ``prefer_q``, ``released_q`` and ``sum_credit`` follow ``load`` as before, one credit back for each popped entry. During a stall one more pop can be made, in a cycle in which today's ``load`` waits for ``rel_ready``, and it stays within the four entries. Sound.
     - none
     - ``+test=backpressure`` (long stalls with full slice queues, where a lost or extra credit hangs the run or loses a group)
   * - 9
     - Throughput under the sustained workload.
     - With ``rel_ready`` always high, every shown beat is popped, so ``out_fill_q`` never exceeds 1, ``out_room_q`` stays 1 and ``load`` equals ``pair_any`` in every cycle, exactly as today. Sound.
     - none
     - ``+test=workload +order=local_first`` and ``+order=peer_first``
   * - 10
     - Latency from an accepted writeback beat to the bank write.
     - The entry is still written at the accepting edge (E0) and the path after it is unchanged, so the bank write stays at E10, against 11. Sound.
     - none
     - ``make test-latency``
   * - 11
     - Any input port still reaching a clock-gate enable or a wide register enable in the top.
     - After the change ``mwb_valid`` reaches ``write_pointer_q``, ``fill_q`` and ``ready_q``. ``peer_valid`` reaches ``write_select_q``, ``fill_q`` and ``head_valid_q``, and ``rel_ready`` reaches ``out_read_q``, ``out_fill_q``, ``out_room_q``, ``out_valid_q`` and ``tile_done``. ``reg_req`` reaches ``request_q`` only, and the ``reg_`` address and data load hold registers under an enable from ``request_q`` and ``ack_q``. The data and tag inputs reach entry and head registers as data, and ``peer_slot`` and ``peer_src`` also reach the sequencer's candidate flags, which have no enable. The other gates of the top take their enables from registers or slice outputs. Sound. Note that the route3 miss at ``fill_q[11]`` (the count of slice 3's merge FIFO) is a count register reached through ``load`` and its fanout, so port paths must also stay short.
     - none
     - the clock-gate enable cone check at global placement in CI, which must first be seen to fail on the current RTL, and the ``rel_ready`` row of Clock arrival, Port registers (135 registers in route3). New check needed: the registers reached from ``mwb_valid``, ``peer_valid`` and ``rel_ready`` listed by name
   * - 12
     - A peer beat sent without a credit in cycle ``t`` while eight beats are held and the head waits (``fill_q`` 8, write pointer and head on entry ``k``).
     - Fault. The gate of entry ``k`` is off, so the beat is not written, but ``peer_valid`` still moves ``write_select_q`` to ``k+1`` and ``fill_q`` to 9. In cycle ``t+1`` the gate of entry ``k+1`` is on, since ``fill_q`` is not 8, and the second oldest credited beat is overwritten at edge ``t+2`` and in every cycle after until a pop brings ``fill_q`` back to 8. The nine pops that follow return nine credits for eight entries. With a pop in cycle ``t`` as well, the popped entry is counted again as the newest beat and taken a second time. The beat is therefore not simply lost, as Interface, Peer port states.
     - Count only accepted beats. ``accept`` is ``peer_valid`` and not ``full_q``, where ``full_q`` is a register loaded with ``fill_next == 8`` and reset to 0. ``write_select_q``, ``fill_q`` and ``head_valid_q`` use ``accept``, and the gate enable is ``write_select_q[i]`` and not ``full_q``.
     - new bench case needed: with eight beats held and the head waiting, as in ``+test=stall_rule``, one beat sent without a credit, then the head released. Every credited beat must be released correctly, and exactly eight credits must come back.
   * - 13
     - ``rel_data``, ``rel_slot``, ``rel_row`` and ``rel_last`` behind the two-entry queue.
     - Fault. These outputs come from a two-input multiplexer of the entries selected by ``out_read_q``, and ``rel_last`` also passes an AND with ``out_valid_q``. Interface, Ports states that every output is driven from a register, so the claim that the interface stays as written does not hold. The multiplexer cannot be avoided under the rule, because the beat shown after a cycle depends on ``rel_ready`` in that cycle, and a single output register would need ``rel_ready`` on its enable or on a 267-bit hold multiplexer. ``out_read_q`` alone would also drive 267 select inputs within the 470 ps left inside the unit for the ``rel_`` outputs. No input reaches an output in the same cycle.
     - Keep the multiplexer. Amend Interface, Ports and the release merge row of Specification, Top level to allow an output driven from a two-input multiplexer of registers with a registered select. Keep copies of ``out_read_q`` that each select at most about 32 outputs, all reset to 0 and toggled on ``out_pop``.
     - ``rel_`` output setup and hold at SS and FF in ``make flat-timing``, the sign-off port budget and port skew checks (43.6 ps against 50 in route3, now taken over both entries), ``+test=backpressure`` for the held values

The RTL follows the review. The fix of case 12 is taken: the peer ingress counts only accepted beats, and a beat sent without a credit while eight are held is dropped without a credit. For case 13 the multiplexer stays, and Interface, Ports and the unit table of the specification say so. The copies of ``out_read_q`` were first left to the flow, which buffers the select net of the 267 outputs. In run route4 those outputs then stood about 3 ps above zero on global routes, the least of the top, so the read pointer now has eight copies, each selecting 32 bits of ``rel_data`` (copy 0 also the tags and ``rel_last``). Synthesis keeps all eight, since each copy toggles from its own output. The global placement stage of the top checks the rule: it walks the cone of every clock-gate enable back to registers and ports, and counts the registers that each valid or ready input reaches, which must be 16 at most. On the netlist of run route3 it fails (``mwb_valid``, ``peer_valid`` and ``rel_ready`` reach the enables of 2, 8 and 1 gates, and ``peer_valid`` and ``rel_ready`` reach 21 and 136 registers). With the change no input reaches an enable, and ``mwb_valid``, ``peer_valid``, ``reg_req`` and ``rel_ready`` reach 4, 14, 1 and 6 registers.
