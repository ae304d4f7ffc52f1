Interface
=========

This chapter describes everything that can be seen at the ports and registers of ``rsu_top``. A testbench written from it needs no other document. Times are in ``clk_core`` cycles unless a unit is given.

Parameters
----------

The values below are fixed for the built design.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 8
     - FP32 adder lanes in each slice
   * - ``PEER_CREDITS``
     - 8
     - peer ingress FIFO entries, and so the credits that the link receive block holds after reset
   * - ``SCAN_CHAINS``
     - 23
     - width of ``scan_in`` and ``scan_out``
   * - ``CREDIT_START``
     - 16
     - cycles after ``rst_core_n`` deasserts before the first initial credit pulse

Ports
-----

Every output is driven from a register, except ``rel_data``, ``rel_slot``, ``rel_row`` and ``rel_last``, which are selected from the two entries of the release queue by a registered read pointer (``rel_last`` is also gated by ``rel_valid``). No path from an input port to an output port is combinational, and no valid or ready input reaches a clock-gate enable or more than 16 registers. All ports except ``reg_*``, ``rst_reg_n`` and ``clk_reg`` belong to ``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``clk_reg``
     - in
     - 1
     - register clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``rst_reg_n``
     - in
     - 1
     - register port reset, active low, asserted asynchronously
   * - ``mwb_valid``
     - in
     - 1
     - writeback beat valid
   * - ``mwb_ready``
     - out
     - 1
     - writeback ingress can take a beat
   * - ``mwb_data``
     - in
     - 512
     - 16 FP32 elements; element ``i`` in bits ``32i+31:32i``
   * - ``mwb_slot``
     - in
     - 4
     - tile slot
   * - ``mwb_row``
     - in
     - 6
     - half-row tag: tile row in bits 5:1, half in bit 0
   * - ``peer_valid``
     - in
     - 1
     - peer beat, taken in every cycle in which it is high
   * - ``peer_data``
     - in
     - 256
     - 16 BF16 elements; element ``i`` in bits ``16i+15:16i``
   * - ``peer_slot``
     - in
     - 4
     - tile slot
   * - ``peer_row``
     - in
     - 6
     - half-row tag, as ``mwb_row``
   * - ``peer_src``
     - in
     - 4
     - sending peer rank, 1 to 15
   * - ``peer_credit``
     - out
     - 1
     - one pulse for each freed peer ingress entry
   * - ``rel_valid``
     - out
     - 1
     - release beat valid
   * - ``rel_ready``
     - in
     - 1
     - memory write path takes the beat
   * - ``rel_data``
     - out
     - 256
     - 16 BF16 results; element ``i`` in bits ``16i+15:16i``
   * - ``rel_slot``
     - out
     - 4
     - tile slot
   * - ``rel_row``
     - out
     - 6
     - half-row tag, as ``mwb_row``
   * - ``rel_last``
     - out
     - 1
     - the 64th release beat of the tile
   * - ``reg_req``
     - in
     - 1
     - register request (four-phase)
   * - ``reg_we``
     - in
     - 1
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 16
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - test mode, holds the reset synchronisers in bypass
   * - ``scan_in``
     - in
     - 23
     - scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - scan chain outputs

Data layout
-----------

A tile is 32 by 32 FP32 elements in one of 16 slots. A beat carries half a row, 16 elements. Half ``h`` of tile row ``r`` has the row tag ``{r, h}``, and element ``i`` of the beat is column ``16h + i``. A contribution is all 64 beats of one source to one tile, sent in any order, each beat exactly once.

Sources are numbered 0 to 15. Source 0 is the local matrix unit (``mwb_*``). Sources 1 to 15 are peer ranks (``peer_src``).

Writeback port
--------------

``mwb_*`` is a valid/ready interface. A beat is transferred in a cycle in which ``mwb_valid`` and ``mwb_ready`` are both high. The sender must hold the beat unchanged while ``mwb_valid`` is high and ``mwb_ready`` is low, and must not withdraw it. ``mwb_ready`` can fall without a transfer.

The ingress holds two beats. A local beat that is not in turn stays at the head of the ingress, so later local beats wait behind it. This includes local beats of a slot that has no active schedule.

Peer port
---------

The link receive block sends a peer beat by raising ``peer_valid`` for one cycle, and only while it holds a credit. Each beat uses one credit. The unit returns a credit by a one-cycle pulse on ``peer_credit`` when a peer ingress entry is freed. The unit never refuses a beat that was sent with a credit.

After ``rst_core_n`` deasserts, ``peer_credit`` stays low for ``CREDIT_START`` cycles at least and then gives ``PEER_CREDITS`` initial pulses on consecutive cycles, the first of them no later than cycle ``CREDIT_START + 2``. Cycle ``k`` is the ``clk_core`` cycle that begins at the ``k``-th rising edge after the deassertion. The link receive block must be out of reset and counting by cycle ``CREDIT_START``. A beat sent without a credit, or during a core reset, is lost.

While ``ENABLE`` is set, a peer beat with source 0, or with a source that the active schedule of its slot does not contain, is discarded. Its credit is returned and ``STATUS.BAD_SOURCE`` is set. A beat for a slot that has no active schedule, or for a free slot with a commit pending, waits at the head of the peer ingress whatever its source. A local beat for a slot whose active schedule has no local step waits at the head of the writeback ingress until a core reset.

Release port
------------

``rel_*`` is a valid/ready interface. A beat is transferred in a cycle in which ``rel_valid`` and ``rel_ready`` are both high. While ``rel_valid`` is high and ``rel_ready`` is low, every ``rel_*`` output holds its value.

Each finished tile is released as 64 beats, one for each half row, each exactly once. The order of the beats of one tile is free, and beats of different tiles can interleave. ``rel_last`` is high on the 64th beat of a tile to be released, and only there. A beat's data is the tile's sum in the order of its schedule, rounded to BF16 (see `Arithmetic`_).

Order and completion
--------------------

Schedules
~~~~~~~~~

Each slot has an active schedule of up to 16 steps. Step ``k`` names the source of the ``k``-th contribution to be added and carries a last-step flag. The first step whose flag is set ends the schedule. If no step of the 16 has its flag set, step 15 is the last.

The system must keep four rules, because the beats carry no tile identity. A source appears at most once in a schedule. A source sends all 64 beats of one contribution to a slot before it sends any beat of its next contribution to that slot. A source sends to a slot beats of the tile in progress (while the slot is free, the next tile that it will take) and of the tile after it only, so it sends nothing for the tile after that until the tile in progress has been released. A source sends to a slot only while the slot's active schedule names it, and a new schedule taken by a slot names every source whose beats for that slot are already staged. A beat that breaks these rules can hold the peer ingress, and the unit then stops taking peer beats until a core reset.

Each slot also has a next schedule, which software writes through the table window. A write to ``SCHED_COMMIT`` marks the next schedule of each selected slot as pending. A pending slot takes its next schedule as its active schedule as soon as it is free: at once if it is free when the commit is written, else when its current tile has been released. Taking a schedule copies the next schedule into the active one, and the next schedule keeps what software last wrote. The table makes one copy at a time, lowest slot first, and each copy takes 8 cycles of the table. A table read for a step end goes ahead of a copy that has not started. A register access to ``SCHED_NEXT`` waits while any slot has a copy waiting or in progress, and behind table reads for step ends, so a later write to the next schedule has effect only through a later commit. A slot that has never taken a schedule since the core reset has no active schedule. Beats for such a slot, and beats for a free slot with a commit pending, wait at the head of their ingress.

A slot is busy from the cycle in which the first beat of a tile is taken in turn until the cycle after the 64th release beat of that tile has been transferred, and free otherwise. Early beats that are only staged leave the slot free. A schedule write to a busy slot therefore never changes the tile in progress.

Steps
~~~~~

A beat is in turn when its source is the source of its slot's current step and its slot is not still releasing the previous tile. Beats of a step may be accepted in any order. The step ends when its 64th beat has been accepted, and the next step of that slot starts at once. The sum of each element is formed in step order, starting from -0.0, so a one-step tile releases the rounded contribution unchanged.

A local beat that is not in turn waits at the head of the writeback ingress. A peer beat that is not in turn is early. An early peer beat is written to one of two staging buffers, each of which holds one contribution (one source, one slot, one tile). When the slot reaches the staged step, the staged beats are added before any new peer beat of that slot is taken.

A staging buffer is held from the first early beat of its contribution until the last staged beat has been taken out. The system must keep to this rule: at any time the early peer beats sent to the unit belong to at most two contributions, counted over all peers and slots. Under that rule the unit does not deadlock. If an early beat heads the peer ingress and both staging buffers hold other contributions, the beat waits, credits stop and, after ``STALL_LIMIT`` cycles of waiting, ``STATUS.PEER_STALL`` is set.

Same address, same resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a local and a peer beat of the same half row in flight together
     - added in step order; the order of acceptance at the two ports does not matter
   * - a local and a peer beat for the same half in the same cycle
     - one waits for a cycle; the beat that waited at the last such conflict goes first
   * - two steps of one slot on the same row
     - added in step order
   * - a schedule write to a busy slot's next schedule
     - no effect on the tile in progress; taken when the slot is free and a commit is pending
   * - a commit written while an earlier commit of the slot is pending
     - the slot takes the next schedule as it stands when the slot becomes free
   * - a beat taken in the cycle in which a commit to its free slot is written
     - belongs to the old schedule
   * - a ``STATUS`` event in the cycle of a write that clears the bit
     - the bit is set
   * - a register access while ``rst_core_n`` is asserted
     - acknowledged after the core reset ends, see `Resets`_
   * - beats of one tile at the release port
     - order free

Arithmetic
----------

Sums use IEEE 754 binary32 addition with round-to-nearest-even. Subnormal inputs and results are kept. Every NaN result is the canonical quiet NaN ``0x7FC00000``. The sum of +0 and -0 is +0, and the sum of two -0 is -0. A BF16 peer element is widened exactly by appending 16 zero bits.

Release rounds each FP32 sum to BF16 by round-to-nearest-even on bit 16, with overflow to infinity. A NaN releases as ``0x7FC0``. Subnormal sums round to BF16 subnormals.

Register port
-------------

The register port is a four-phase request/acknowledge interface on ``clk_reg``. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. It then lowers ``reg_req``, and may raise it again once ``reg_ack`` has fallen. ``reg_rdata`` is valid while ``reg_ack`` is high after a read. Accesses to unmapped addresses are acknowledged, writes are ignored and reads return zero.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - bit 0 ``ENABLE``: beats are taken from the ingress heads only while it is set
   * - 0x0004
     - ``STATUS``
     - RW1C
     - 0x0000_0000
     - bit 0 ``PEER_STALL``, bit 1 ``BAD_SOURCE``; both sticky, cleared by writing 1
   * - 0x0008
     - ``STALL_LIMIT``
     - RW
     - 0x0000_0400
     - bits 15:0, waiting cycles of an early peer beat before ``PEER_STALL`` is set
   * - 0x000C
     - ``SCHED_COMMIT``
     - RW
     - 0x0000_0000
     - bits 15:0; writing 1 to bit ``s`` makes slot ``s``'s next schedule pending and writing 0 to a bit has no effect; a read returns the pending slots
   * - 0x0010
     - ``SLOT_BUSY``
     - RO
     - 0x0000_0000
     - bit ``s`` is set while slot ``s`` holds a tile
   * - 0x0014
     - ``SLOT_SCHEDULED``
     - RO
     - 0x0000_0000
     - bit ``s`` is set once slot ``s`` has an active schedule
   * - 0x0100 to 0x01FC
     - ``SCHED_NEXT``
     - RW
     - undefined
     - next schedules, see below

Bits outside these fields read as 0 and ignore writes.

``SCHED_NEXT`` holds four words for each slot. Slot ``s``, word ``w`` is at ``0x0100 + 16s + 4w`` and holds steps ``4w`` to ``4w+3``. Byte ``j`` of the word describes step ``4w+j``: bits 3:0 are the source and bit 4 is the last-step flag. Bits 7:5 of each byte are stored and read back but have no effect. The words are held in the schedule table SRAM, so they are undefined after power-up, and a core reset does not change them.

Clearing ``ENABLE`` stops the taking of beats from the ingress heads. Beats already taken, staged beats included, are summed and released. Peer beats still arrive while ``ENABLE`` is clear and fill the peer ingress.

``PEER_STALL`` counts only the cycles in which an early beat at the head of the peer ingress waits for a staging buffer. It is set when that wait exceeds ``STALL_LIMIT`` cycles, within two further cycles. It is set again in every cycle while that wait goes on. A cycle with ``ENABLE`` clear ends the wait, and the next wait counts from 0.

Resets
------

Both resets are asserted asynchronously and deasserted synchronously inside the unit. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 20 ns
     - every core-domain register: slot state, schedules taken, pending commits, ingress, staging bits, slices, release merge, ``CTRL``, ``STATUS``, ``STALL_LIMIT``
   * - ``rst_reg_n``
     - 20 ns
     - the ``clk_reg`` side of the register port

The SRAM contents (accumulators, staging data and the schedule table) are not cleared by either reset.

Every core-domain register has a synchronous reset from a registered copy of the synchronised reset, the same copy that the slices receive, so the whole core domain enters and leaves reset on the same edge. The outputs therefore follow a reset at the second ``clk_core`` rising edge after ``rst_core_n`` asserts. From that edge until the core domain leaves reset, ``mwb_ready``, ``rel_valid`` and ``peer_credit`` are low, and the register port gives no new acknowledge. An acknowledge that the core gave before that edge can still reach ``reg_ack`` within three ``clk_reg`` cycles, because it crosses through a synchroniser that the core reset cannot reach at once. Its access was carried out before the reset. A transfer at the first two edges is lost with the tile in progress, except a tile's 64th release beat transferred at either of the first two edges, which completes its tile. Every tile in progress is lost. After the reset the matrix unit and every peer restart with the first tile that was not wholly released, and resend all of its contributions (see the integration notes).

A register access waiting when ``rst_core_n`` asserts, or raised during it, is carried out after the core reset ends and is then acknowledged. An access whose acknowledge the core had already given can be carried out a second time after the reset. Because the reset has cleared the registers first, the result is that of one access.

``rst_reg_n`` alone drops ``reg_ack`` and abandons the access in progress, which may or may not have taken effect. The core domain and its traffic are not disturbed. A request may be raised at any time after ``rst_reg_n`` deasserts. It is taken within three ``clk_reg`` cycles and is carried out once.

Scan
----

In shift mode (``scan_en`` high and ``scan_mode`` high) the chains shift on ``clk_core`` and ``clk_reg`` at 100 MHz. Chains 0 to 15 lie in the slices, four in each (slice ``s`` holds chains ``4s`` to ``4s+3``), chains 16 to 21 in the top core domain and chain 22 in the ``clk_reg`` domain. ``scan_mode`` holds both reset synchronisers in bypass so that the reset ports control the resets directly. In capture (``scan_mode`` high, ``scan_en`` low) the flip-flops load their functional inputs and the reset ports act directly. The synchronisers' two stages are then bypassed, so the core domain leaves reset two cycles earlier than in functional mode, and the first initial credit comes two cycles earlier. In functional mode ``scan_en`` and ``scan_mode`` are low.
