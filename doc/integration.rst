Integration notes
=================

Schooner-RSU is placed beside a matrix cluster. The matrix unit's writeback enters at its west edge, the scale-up link receive block sits in its notch and delivers the peer beats, and the memory write path, the register bus, the clocks, the resets and scan connect at its south edge. The unit gives correct, reproducible sums only while these blocks and the software that drives it keep the rules below. Ports and registers are specified in Interface.

Schedules
---------

Software writes a slot's schedule only through its next schedule and ``SCHED_COMMIT`` (Interface, Schedules). A busy slot takes a committed schedule when its tile has been released, and a free slot takes it at once, so software commits the schedule of a slot's next tile only once ``SLOT_BUSY`` shows the slot busy with the tile before it, or that tile has been wholly released. The table words are undefined after power-up, so all four words of each slot in use are written before that slot's first commit. A source appears at most once in a schedule.

At bring-up, software writes the next schedules, commits them and then sets ``CTRL.ENABLE``. Beats that arrive before that wait at the ingress heads, and peer beats fill the peer ingress.

Early peer beats
----------------

The staging buffers are common to all peers and slots, so the limit on early beats is unit-wide. At any time, the early peer beats sent to the unit must belong to at most two contributions, counted over all peers and slots. A contribution counts from its first early beat until its last staged beat has been taken out.

A limit for each peer is not enough. With three slots scheduled (local, A, B), (local, A, C) and (local, A, D) and peer A slow, peers B, C and D are each one contribution early. B and C fill both buffers, D's first beat waits at the head of the peer ingress, and A's beats, which would let the slots move on, can no longer be delivered. When the rule is broken in this way, ``STATUS.PEER_STALL`` is set after ``STALL_LIMIT`` cycles. The unit can then deadlock, and a core reset is the way out.

Peer credits
------------

The link receive block sends a beat only while it holds a credit. It clears its count when ``rst_core_n`` is asserted and must be out of reset and counting by cycle ``CREDIT_START`` after ``rst_core_n`` deasserts (Interface, Peer port). A link that starts later misses some initial pulses and runs the peer port below its rate until the next core reset, and one that misses all of them sends no beat at all.

For the peer port to carry a beat every cycle, a credit must return within ``PEER_CREDITS`` cycles of the beat that used it. The unit's part of this loop is planned at three cycles (capture in the peer ingress, release of the entry, the credit register), which leaves five cycles for the link receive block from a ``peer_credit`` pulse at the port to the beat that it releases. A longer loop lowers the peer rate to ``PEER_CREDITS`` beats for each loop time. The measured loop is recorded in runs/.

Register port
-------------

The requester keeps the four-phase rules of Interface, Register port. It is reset by ``rst_reg_n``, because a request that is high in the first ``clk_reg`` cycle after ``rst_reg_n`` deasserts is taken as a new access. An access abandoned by ``rst_reg_n`` may or may not have taken effect, and the requester can repeat it. A repeated write has the effect of one, except that a repeated write to ``STATUS`` also clears a bit that was set again in between. During a core reset the acknowledge is held back until the reset ends, and the requester waits for it.

Port timing
-----------

The port budgets count from the mean clock arrival at the unit's registers, which is planned at about 500 ps after the ``clk_core`` port (Specification, Clock distribution). The matrix unit, the link receive block and the memory write path must clock their port registers at that same arrival at each corner.

The arrivals below were measured flat on release 1.0, run release2 on commit 21726b4, with the extracted parasitics of both levels; Clock arrival, Port registers gives the same figures with the setup slacks at both corners. Each is the mean over the unit's registers behind one group of ports, each register taken midway between its early and late arrival. The budgets of that run count from the mean over all of the unit's 33,946 flip-flops, 455.8 ps at SS and 298.6 ps at FF. The slacks are the worst of the group's port paths over the functional and shift modes, with the neighbour's register at the mean arrival and a minimum delay of 0 outside.

.. list-table::
   :header-rows: 1

   * - ports
     - registers
     - mean arrival at SS
     - mean arrival at FF
     - setup slack at SS
     - hold slack at SS
     - hold slack at FF
   * - ``mwb_`` inputs
     - 1,080
     - 447.4 ps
     - 284.6 ps
     - -17.6 ps
     - 45.0 ps
     - 25.7 ps
   * - ``mwb_ready``
     - 1
     - 436.1 ps
     - 279.2 ps
     - 111.6 ps
     - 338.1 ps
     - 189.1 ps
   * - ``peer_`` inputs
     - 2,227
     - 440.8 ps
     - 285.4 ps
     - -28.0 ps
     - 41.7 ps
     - 26.8 ps
   * - ``peer_credit``
     - 1
     - 432.1 ps
     - 275.3 ps
     - 388.4 ps
     - 190.5 ps
     - 81.1 ps
   * - ``rel_`` outputs
     - 275
     - 443.3 ps
     - 278.2 ps
     - 44.9 ps
     - 188.2 ps
     - 93.4 ps
   * - ``rel_ready``
     - 13
     - 419.7 ps
     - 268.2 ps
     - 14.6 ps
     - 149.5 ps
     - 94.3 ps

The hold slack is also how far a neighbour's port register may be clocked away from the mean arrival before the port fails hold, earlier for the unit's inputs and later for its outputs. Every group has at least 25.7 ps of that margin at FF and 41.7 ps at SS. The writeback and peer inputs miss setup at SS, by 17.6 ps and 28.0 ps, with the neighbour's register at the mean arrival: these misses are open in the unit (README, Open), and until they are closed a neighbour that clocks its port registers that much earlier than the mean meets them. Clock arrival gives the arrivals at the slice clock pins and the SRAM clock pins at both corners.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the unit, maximum
     - left inside the unit at SS
   * - ``mwb_`` inputs and ``mwb_ready``
     - ``clk_core``
     - 450 ps
     - 520 ps
   * - ``peer_`` inputs and ``peer_credit``
     - ``clk_core``
     - 350 ps
     - 620 ps
   * - ``rel_`` outputs and ``rel_ready``
     - ``clk_core``
     - 500 ps
     - 470 ps
   * - ``reg_`` inputs and outputs
     - ``clk_reg``
     - 1.6 ns
     - 2.37 ns
   * - ``scan_`` inputs and outputs
     - both, in shift mode
     - 30% of the period
     - the rest of the period

The minimum outside delay is 0 on all ports, so the unit meets hold at its inputs on its own. The inside figures are the period less the outside budget and the 30 ps setup uncertainty. Each input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and each output as loaded with 5 fF.

The alignment of the neighbours' clocks is what makes these budgets hold on the chip. Timed from the ``clk_core`` port instead, a release output would have 470 ps from the port's edge to reach its pin while its register is clocked about 500 ps after that edge, and about 790 inputs would need nearly 500 ps of hold padding each. Timing from the mean arrival removes both, provided the neighbours are clocked at that arrival.

Physical integration
--------------------

The link receive block sits in the notch, with the ``peer_`` pins on the unit's edge that faces its south side. The writeback pins are on the west edge at the band, and the release, register, clock, reset and scan pins on the south edge at the foot of the stem (Specification, Floorplan). The unit routes signals up to M7 and uses M8 and M9 for power only, so no chip signal crosses it.

The chip feeds VDD and VSS from bumps over the whole outline, at the pitch given in Specification, Power grid and IR drop. The unit's IR budget starts at the bumps, and the drop up to them belongs to the chip.

Clocks and resets
-----------------

``clk_core`` and ``clk_reg`` come from independent sources, and no phase relation between them is assumed. The matrix unit and the link receive block are reset by the same ``rst_core_n`` as the unit, and the register requester by ``rst_reg_n``. The minimum lengths are those of Interface, Resets.

Restart after a core reset
--------------------------

A core reset loses every tile in progress, including the partial sums of tiles whose contributions were accepted in full. The beats carry no tile identity, so the unit cannot tell the beats of an old tile from those of a new one in the same slot. After ``rst_core_n`` deasserts, the system restarts by tile:

- The matrix unit and every peer resend each contribution of every tile that was not wholly released, in full and to the same slot, before any later tile of that slot.
- A tile is wholly released once its ``rel_last`` beat has been transferred to the memory write path.
- The link receive block discards the beats that it received or held before the reset.
- The memory write path accepts a tile again from its first beat. Beats that were released before the reset are released again with the same values.
- Software commits the schedules of the slots in use again and sets ``CTRL.ENABLE``, since the reset clears both. Before that commit it writes, as each slot's next schedule, the schedule of that slot's first tile not wholly released. When ``SCHED_COMMIT`` shows that commit taken, it writes the schedule of the tile after it, and commits that schedule only once ``SLOT_BUSY`` shows the slot busy or the first tile is wholly released, because a free slot takes a commit at once.

A restart at the contribution boundary alone is not enough. If a slot with the schedule (local, peer 1) has taken all local beats of tile A and peer 1 has not started, no sender is in the middle of a contribution when the reset comes. The matrix unit would go on with tile B and peer 1 would send its part of tile A, and the unit would add the two and release a wrong tile without any error.

Scan hookup
-----------

The chains and their mapping to ``scan_in`` and ``scan_out`` are given in Interface, Scan. The chip's test controller drives ``scan_mode`` high throughout test and ``scan_en`` high during shift, and holds both low in functional mode. The longest chain (Specification, Scan) sets the shift length of a pattern. Chain 20 shifts on ``clk_reg`` and the others on ``clk_core``, so both clocks run during shift. While ``scan_mode`` is high, the reset ports drive the resets of both domains directly.
