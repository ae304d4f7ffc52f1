Specification
=============

Schooner-RSU is the reduce-scatter unit placed beside each matrix cluster. For every output tile that this rank owns, it adds the local matrix unit's contribution in FP32 and the peers' contributions in BF16, in the order that the tile's schedule gives, and releases the sum in BF16 once the last contribution has been added. Because the order is fixed for each tile, repeated runs give the same bits.

The unit is built in ASAP7 for 1.0 GHz at the slow corner. The top level ``rsu_top`` contains the ingress, sequencing, crossbar and release logic, five SRAM macros and four copies of the hardened accumulation slice ``rsu_slice`` (instances ``u_slice0`` to ``u_slice3``). Placed, the unit holds about 150,000 cells and 37 SRAM macros (the first synthesis and placement corrected the plan's 114,000; runs/ records the counts). The ports, registers, resets and ordering rules are specified in Interface, and this chapter does not repeat them.

Data layout
-----------

Each beat (Interface, Data layout) is split into two groups of eight elements. Group 0 holds elements 0 to 7 of the beat and group 1 elements 8 to 15. Slice ``s`` owns columns ``8s`` to ``8s+7`` of every row in every slot, so the two groups of a beat of half ``h`` go to slices ``2h`` and ``2h+1`` in the same cycle. Inside the crossbar and the slices a group is carried in FP32, 256 bits wide, with element ``i`` in bits ``32i+31:32i``. A BF16 peer element is widened at the peer ingress.

In a slice, the group of tile row ``r`` in slot ``t`` is kept in bank ``r[0]`` at word ``{t, r[4:1]}``. A bank word is one group, so two banks of 256 words hold 16 slots of 32 rows, and no word is spare.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - placed in
   * - writeback ingress
     - two-entry skid buffer whose head is the E0 register, ``mwb_ready`` from a register, the free entry at the write pointer clocked while ``mwb_ready`` is high
     - west end of the band
   * - peer ingress
     - FIFO of ``PEER_CREDITS`` entries written from the port, the free entry at the write pointer clocked while fewer than ``PEER_CREDITS`` beats are held, BF16 widening, credit return including the initial pulses
     - peer region under the notch
   * - peer staging
     - two staging buffers of 64 beats in four 128x64 macros, an arrival bit for each beat and a tag for each buffer
     - peer region under the notch
   * - sequencer
     - state of the 16 slots, turn decisions, step and slot completion, schedule table, status and stall counter
     - band, with the table macro at the foot of the stem
   * - crossbar
     - 4x4 switch of groups from the writeback head and the peer head to the slices, E1 register, one credit counter for each slice
     - middle of the band
   * - release merge
     - a four-entry release FIFO for each slice with credits back to it, pairing of slices 0 and 1 (half 0) and 2 and 3 (half 1), round-robin between the pairs, a two-entry ``rel_`` output queue whose free entry is clocked while it has room, ``rel_last`` from a count of released beats for each slot
     - FIFOs at the top of the stem, output stage at its foot
   * - register block
     - ``clk_reg`` side of the register port, four-phase handshake into ``clk_core``, registers and the table window
     - foot of the stem
   * - reset
     - one ``rsu_reset_sync`` for each clock and the ``rst_sync_n`` register that feeds the slices
     - stem

Sequencer
~~~~~~~~~

Each slot holds its current step, the sources of the current and the next step, the last-step flags of both, a count of beats accepted in the step, a count of beats released and a generation bit. The two sources are kept in registers so that a step change costs no cycle. When a step ends, the source of the step after the next is read from the schedule table.

Beats are taken in turn as Interface, Steps describes. An in-turn beat goes to the crossbar with an operation code for the slices:

.. list-table::
   :header-rows: 1

   * - ``grp_op``
     - step of the beat
     - bank read
     - addition
     - bank write
     - release
   * - 0
     - first of several
     - no
     - -0.0 plus the element
     - yes
     - no
   * - 1
     - middle
     - yes
     - partial sum plus the element
     - yes
     - no
   * - 2
     - last of several
     - yes
     - partial sum plus the element
     - no
     - rounded to BF16
   * - 3
     - only step
     - no
     - -0.0 plus the element
     - no
     - rounded to BF16

A peer beat that is early is written to a staging buffer. The buffer's tag holds the slot, the source and the slot's generation, so a beat that arrives while its slot is still releasing the previous tile is kept for the next one. When the slot reaches a staged step, the staged beats drain to the crossbar ahead of new peer beats of that slot. A staged drain that ends a tile is started only when the release merge has room for its groups in each half, so that its release does not back up into the crossbar and hold the writeback. The merge counts the release-bound beats between the crossbar and its release queue for each half, and the drain starts only while each count is below 8.

Release merge
~~~~~~~~~~~~~

Slices ``2h`` and ``2h+1`` receive the same address and operation sequence, so they produce their ``sum_`` groups in the same order and cycle. The merge pairs the heads of their FIFOs into one release beat of half ``h``, with the row tag ``{sum_row, h}``. A round-robin picks between the two pairs. The slot's release count sets ``rel_last`` on the 64th beat, and the slot becomes free when that beat has been transferred.

Accumulation slice
------------------

Both the slice and the top are written to this boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_sync_n``
     - in
     - 1
     - registered copy of the core reset from the top, used as a synchronous reset
   * - ``grp_valid``
     - in
     - 1
     - group valid, sent only with a credit
   * - ``grp_data``
     - in
     - 256
     - eight FP32 elements, element ``i`` in bits ``32i+31:32i`` (column ``8s+i`` for slice ``s``)
   * - ``grp_slot``
     - in
     - 4
     - tile slot
   * - ``grp_row``
     - in
     - 5
     - tile row 0 to 31
   * - ``grp_op``
     - in
     - 2
     - operation code, see Sequencer
   * - ``grp_credit``
     - out
     - 1
     - one-cycle pulse for each freed input queue entry
   * - ``sum_valid``
     - out
     - 1
     - rounded group valid, sent only with a credit
   * - ``sum_data``
     - out
     - 128
     - eight BF16 results, element ``i`` in bits ``16i+15:16i``
   * - ``sum_slot``
     - out
     - 4
     - tile slot
   * - ``sum_row``
     - out
     - 5
     - tile row
   * - ``sum_credit``
     - in
     - 1
     - one-cycle pulse for each entry freed in the slice's release FIFO in the top
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied low in the RTL and driven once the chains are stitched

Every slice output is driven from a register, and every input is captured in a register first, so each path across the boundary runs from a flip-flop to a flip-flop. After reset the crossbar holds ``SLICE_QUEUE`` = 4 credits for each slice, one for each entry of the slice input queue including the E2 register. The slice holds ``MERGE_DEPTH`` = 4 credits for its release FIFO in the top. Neither side sends initial credit pulses, because both start full after the common reset.

The slice contains:

- an input queue of four entries, the first of which is the E2 input register
- a dispatch stage that chooses the next group, checks it against the writes in flight and reserves its bank cycle
- two banks, each of four 256x64 macros side by side with a two-entry write queue, where reads go before queued writes
- ``LANES`` FP32 adder lanes in four stages
- round-to-nearest-even to BF16, an eight-entry release FIFO and the ``sum_`` register, with FIFO entries reserved at dispatch

The dispatch stage compares the bank and word of the group that it is about to send with the writes still in flight between E3 and E9 and with the writes queued at both banks, and holds the group while any of them match. This keeps two steps of one slot on the same row in step order, because the next step of a slot can start while the previous step's writes are still in the pipeline.

Pipeline
--------

A writeback beat that meets no contention passes these stations, each an edge of ``clk_core``:

.. list-table::
   :header-rows: 1

   * - edge
     - station
     - placed in
   * - E0
     - writeback ingress register
     - west end of the band
   * - E1
     - crossbar register
     - middle of the band
   * - E2
     - slice input register
     - slice, at its port edge
   * - E3
     - bank read, the macro samples the address chosen by the dispatch stage from E2
     - slice
   * - E4
     - read data register
     - slice
   * - E5 to E8
     - adder stages
     - slice, between the banks
   * - E9
     - write register
     - slice
   * - E10
     - bank write, or the release FIFO entry for a last step
     - slice
   * - E11
     - ``sum_`` register, for a last step
     - slice

Acceptance to bank write takes 10 cycles against the limit of 11, which the matrix unit's writeback credits set. The far slices get no extra station, because the crossbar register is at the middle of the band and the longest path from it to a slice input register is about 145 um of wire (see Floorplan), which fits in one cycle.

The bank read of a group is at E3 and its write at E10, seven cycles apart. Because the distance is odd, a stream whose successive groups alternate banks reads one bank in the cycles in which the other is written, and does not meet its own writes. A read and a write from different streams that do meet on one bank are resolved by the write queue, and the read goes first.

``LANES`` is 8. Below 8 lanes a group needs two passes through the adders, which halves the peak, moves the write register to E10, the bank write and the release FIFO entry to E11 and the ``sum_`` register to E12, and makes the read-to-write distance even. The RTL keeps ``LANES`` as a parameter with the two-pass scheme so that the first synthesis can be counted at 8 and at 6. The design is built and signed off at 8.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - use
     - address
   * - ``fakeram_256x64`` (1RW)
     - 16.72 x 42.00
     - 32
     - slice banks, two banks of four in each slice
     - ``{slot, row[4:1]}``
   * - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.60
     - 4
     - peer staging buffers, 256 bits wide
     - ``{buffer, row tag}``
   * - ``fakeram7_256x32`` (1RW)
     - 8.36 x 42.00
     - 1
     - schedule table
     - ``{0, copy, slot, word}``

Each macro type sits behind a wrapper. The PDK gives these macros a typical view only, so the SDC derates them by 10%, and the timing and power figures that rest on them are estimates. The project has its own simulation models of the three macros, because the PDK's model of the 1R1W macro has the wrong ports and its 1RW models merge a write into the old word.

Slice banks
~~~~~~~~~~~

Macro ``k`` of a bank holds elements ``2k`` and ``2k+1`` of the group. All 256 words of both banks are used (see Data layout).

Staging buffers
~~~~~~~~~~~~~~~

The four 128x64 macros side by side make one 256-bit word, which holds one BF16 beat. Buffer 0 uses words 0 to 63 and buffer 1 words 64 to 127, indexed by the beat's six-bit row tag. A read of a word in the cycle in which it is written returns the old word. The arrival bit of a beat is set in the cycle after its write, so a drain never reads a word in the cycle in which it is written.

Schedule table
~~~~~~~~~~~~~~

Software sees an active and a next schedule for each slot (Interface, Schedules), each of four 32-bit words. The table holds both copies. The word address is ``{copy, slot, word}`` in bits 6:0, with copy 0 the next schedule and copy 1 the active one, and bit 7 is always 0. The table therefore uses 128 of its 256 words.

The ``SCHED_NEXT`` window reads and writes copy 0 only. When a pending slot is free, the sequencer copies its four copy-0 words into copy 1 and loads the slot's first two sources from them. A register access to the table waits while any slot has a copy waiting or in progress, so that a slot whose copy queues behind other slots' copies still takes its next schedule as it stood when the slot became free. Copy 0 keeps its contents, so ``SCHED_NEXT`` reads back what software last wrote, and a core reset leaves the next schedules in place for the next commit.

Throughput
----------

At 8 lanes the unit peaks at one group a slice each cycle, 32 elements a cycle. That is one writeback beat and one peer beat in the same cycle, with the two beats in different halves. The release port carries one beat a cycle.

A tile with a schedule of ``N`` contributions brings ``64N`` beats into the unit and sends 64 beats out. The rate at which the ports allow tiles to pass is as follows:

.. list-table::
   :header-rows: 1

   * - schedule
     - limited by
     - cycles a tile
     - elements a cycle
     - release port use
   * - one contribution
     - the source's port
     - 64
     - 16
     - 100%
   * - local and one peer
     - both input ports and the release port
     - 64
     - 32
     - 100%
   * - local and ``N-1`` peers, ``N`` of 3 or more
     - the peer port
     - ``64(N-1)``
     - ``16N/(N-1)``
     - ``1/(N-1)``

On a two-way schedule, each tile passes in 64 cycles with one beat a cycle at each input port, and its 64 release beats need the same 64 cycles, so the release port is exactly full at the peak. Schedules whose orders differ between tiles can put two last steps into the same phase and ask for two release beats a cycle, so such schedules are run for order and not for rate.

The sustained rate must be at least 75% of peak. It is measured on a two-way schedule in rank order, the same order for every tile, run once local-first and once peer-first. Two effects can take it below the peak:

- A beat needs both slices of its half in the same cycle. When the writeback head and the peer head name the same half, the beat that waited at the last such conflict goes first. If each contribution is sent in row order with alternating halves, the two streams fall into opposite phases after one such conflict and then run at the peak. With the halves in random, independent order, half of the cycles carry one beat, which bounds the rate at 75% of peak before any other loss.
- In a slice, the first step's writes and the last step's reads can meet on one bank. The write then waits in the bank's write queue for the bank's next idle cycle. With rows in order, each bank is busy in at most two cycles of every four, so the queue does not fill.

The sustained workload therefore sends each contribution in row order with alternating halves, and the runs with random beat order check results only. Each workload run prints its measured rate, and the README lists both.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - drives
     - gated registers
   * - ``clk_core``
     - all logic except the ``clk_reg`` side of the register block, and all 37 macros
     - ingress and FIFO entries, the slices' input queue and write queues, pipeline data registers
   * - ``clk_reg``
     - the ``clk_reg`` side of the register block
     - none

The two clocks are asynchronous, and their frequencies in each mode are given in Interface, Ports and Scan. Wide data registers with an enable are clocked through ``rsu_clock_gate``, whose test enable is tied to ``scan_en``.

Resets
------

Each clock has one ``rsu_reset_sync``, which asserts its output as soon as the reset port is asserted and releases it on the second clock edge after the port deasserts. The synchronised core reset is registered once as ``rst_sync_n``, the synchronous reset of the core logic in the top and in the slices. The effects of each reset at the ports are given in Interface, Resets. Data registers have no reset.

After ``rst_core_n`` deasserts, the whole core domain leaves reset after three cycles. The initial peer credits follow after ``CREDIT_START`` cycles (Interface, Parameters), which leaves the link receive block that many cycles to synchronise and distribute its reset.

The minimum length of each reset is set by the crossing, not by the domain that it resets:

- Within its domain a reset of any length clears the logic, because the synchroniser holds its output low for two edges after the port deasserts, and the core domain sees ``rst_sync_n`` low for two edges one cycle later.
- A core reset clears the core side's acknowledge. The ``clk_reg`` side sees that level through its two-flop synchroniser within three ``clk_reg`` cycles, 12 ns, so the core reset must last at least that long for the register side to observe it.
- A register reset needs one ``clk_reg`` edge, up to 4 ns, to clear the ``clk_reg`` side's request, and the core sees the fall within three ``clk_core`` cycles, 7 ns in all.

The 20 ns of Interface, Resets covers 12 ns for the core reset and 7 ns for the register reset, with 8 ns and 13 ns to spare.

The core's read-data register for the register port has no reset. A core reset that arrives while the ``clk_reg`` side is still taking the read data therefore cannot change the data under it.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - register request level
     - ``clk_reg``
     - ``clk_core``
     - ``rsu_sync``, two flip-flops
   * - register address, write flag and write data
     - ``clk_reg``
     - ``clk_core``
     - held while the request is up, taken once the synchronised request is seen
   * - register acknowledge level
     - ``clk_core``
     - ``clk_reg``
     - ``rsu_sync``, two flip-flops
   * - register read data
     - ``clk_core``
     - ``clk_reg``
     - held from before the acknowledge rises until the request falls, taken once the synchronised acknowledge is seen
   * - ``rst_core_n``
     - port
     - ``clk_core``
     - ``rsu_reset_sync``
   * - ``rst_reg_n``
     - port
     - ``clk_reg``
     - ``rsu_reset_sync``

``scan_en`` and ``scan_mode`` are held low in functional mode. No other signal crosses between the clocks.

Scan
----

Every flip-flop is a scan flip-flop except the four flip-flops of the two reset synchronisers. These are the only flip-flops with an asynchronous reset, because no scan flip-flop in the library has one. The others have a synchronous reset or none, so shifting arbitrary data through a reset register, such as the copy that feeds the slices, changes no other flip-flop's contents. ``scan_mode`` holds both reset synchronisers in bypass so that the reset ports control the resets in test.

Each chain lies in one clock domain and holds at most 2,000 flip-flops. The flip-flop counts of the first synthesis give the 23 chains of Interface, Scan:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - contents
     - planned flip-flops
     - per chain
   * - four in each slice
     - ``clk_core``
     - input queue, read data and operands, adder stages, write register and queues, release FIFO, hazard and credit state
     - 6,212 a slice
     - about 1,550
   * - six in the top
     - ``clk_core``
     - writeback ingress, peer ingress, crossbar, release merge, sequencer and staging state, register block core side
     - about 8,800
     - about 1,470
   * - one
     - ``clk_reg``
     - register block, ``clk_reg`` side
     - about 100
     - about 100

Four chains would have held about 2,200 flip-flops each in the top, over the limit, so the top has six. The flip-flop counts of each synthesis are recorded in runs/.

The clock gates pass the clock while ``scan_en`` is high, so the gated registers shift as well.

Floorplan
---------

The slice is sized first, and the top outline follows from four slices, the band, the stem and the notch. Both are fixed at RTL freeze. The sizes below are the planned ones, the floorplan scripts compute the built ones by the same steps, and runs/ records the measured area and utilisation.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - planned
   * - core height
     - four macros of 42 um at a pitch of 43.2 um, which keeps each macro pin on an M4 track and each macro edge on the row grid, with a margin at each end
     - 176.0 um (652 rows)
   * - macro area
     - 8 x 16.72 um x 42.00 um
     - 5,620 um2
   * - cell area
     - 25,000 cells at about 0.21 um2, repair buffers included
     - 5,180 um2
   * - core width
     - (5,180 + 5,620) um2 at 53% utilisation, macros included, over 176.0 um
     - 115.8 um
   * - outline
     - core plus 2.16 um at each edge
     - 120.1 um x 180.4 um

A count from the register list gives less cell area, 5,700 scan flip-flops of 0.36 um2 and 19,300 other cells of about 0.095 um2, 3,900 um2 in all, which would start the planned outline at 47%. The first synthesis decides between the two, and the width is then set for 53% before RTL freeze.

The banks are two columns of four macros at the west and east edges, with their pins facing the middle. Bank 1 at the east edge is placed R0, since the macro pins are on the macro's west side, and bank 0 at the west edge is flipped (MY). Macro ``k`` of each bank is the ``k``-th from the port edge, and lanes ``2k`` and ``2k+1`` sit between macro ``k`` of bank 0 and macro ``k`` of bank 1, level with the words that they read and write.

The port edge is the north edge of the slice as drawn. All pins are placed on it over the middle, on M5, with the ``grp_`` inputs in the west half and the ``sum_`` outputs in the east half, and ``clk_core`` at the centre. The 419 pins at two-track spacing take about 40 um of the 78 um between the macro columns. The input queue, the dispatch stage and the ``sum_`` register sit near the port edge, and the dispatch stage drives the bank address down both columns, about 170 um to the farthest macro.

Top
~~~

The outline is an L, a box of width W and height H with a notch of about W/3 by H/3 at the north-east corner, where the link receive block sits.

::

      +-------------+--+-------------+ . . . . . . . . . . :
      |  slice 2    |  |  slice 3    |  notch, link receive :
      |  (MX)       |  |  (MX)       |  block              :
      |             |  |             +=====================+  peer_ pins
      |             |  |             | peer region         |
      +-------------+--+-------------+---------------------+
 mwb_ |  band: writeback ingress, crossbar, sequencer      |
 pins +-------------+------------------+-------------------+
      |  slice 0    |  stem: release   |  slice 1          |
      |  (R0)       |  merge, register |  (R0)             |
      |             |  block, table,   |                   |
      |             |  reset, clock    |                   |
      |             |  trunk           |                   |
      +-------------+------------------+-------------------+
                     rel_, reg_, clocks, resets, scan_ pins

Slices 0 and 1 sit south of the band and slices 2 and 3 north of it, mirrored about the x axis, so that the port edge of each slice faces the band. The stem lies between slices 0 and 1 and reaches the south edge. The only plain channel is the 5.4 um between slices 2 and 3, within the limit of 12 um. The slices stand 2.16 um from the outline and from the top's regions.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - planned
   * - band height
     - the 524 writeback pins at two-track spacing on M4 and M6, about 18 pins a micron, need 28.7 um of the west edge
     - 32.4 um (120 rows)
   * - notch's west edge
     - two slices, the channel and the margins, 2.16 + 120.1 + 5.4 + 120.1 + 2.16 um
     - 249.9 um
   * - W
     - 1.5 times the notch's west edge, so that the notch takes a third of the width
     - 375.0 um
   * - stem width
     - W less two slices and their margins
     - 130.5 um
   * - H
     - two slices, the band and the margins
     - 401.8 um
   * - notch
     - W less its west edge, by H/3
     - 125.1 um x 133.9 um
   * - peer region
     - between the band and the notch
     - 125.1 um x 50.8 um
   * - outline area
     - W x H less the notch
     - 0.134 mm2

The top's regions (band, stem, peer region and channel) cover about 47,300 um2 and hold about 3,400 um2 of cells and 1,470 um2 of macros, so they are about 10% utilised. The spare area follows from the L outline, since the notch fixes the stem at about a slice's width. It is used for the clock trunk, the wide buses between the band and the stem, and hold buffers.

The crossbar register is at the middle of the band, over the stem. Slice 3's port pins are almost directly above it, and the other three slices' pins are about 125 um to the side and 18 um across the band, about 145 um in all. The four staging macros hang from the notch's south-facing edge across the peer region. The table macro stands at the foot of the stem against slice 1, beside the register block.

Pins
~~~~

Pins on the west edge use M4 and M6, and pins on the south edge and on the notch's south-facing edge use M5 and M7. Each group of ports is spread evenly over its segment.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span at two-track spacing
     - segment
   * - west, at the band
     - ``mwb_``
     - 524
     - 28.7 um
     - 36.7 um
   * - notch's south-facing edge, above the peer region
     - ``peer_``
     - 272
     - 14.9 um
     - 120.7 um
   * - south, at the foot of the stem
     - ``rel_`` in the west half, clocks and resets at the middle, ``scan_`` and ``reg_`` in the east half
     - 400
     - 21.9 um
     - 126.1 um

Layers
~~~~~~

Slices route signals on M1 to M5. The top routes signals on M1 to M7 and crosses the slices on M6 and M7. M8 and M9 carry power only.

Clock distribution
------------------

A slice has its own clock tree from its ``clk_core`` pin. The SRAM clock pins are driven from a branch that arrives about 60 ps before the flip-flops. Data launched at the flip-flops' edge then reaches a macro at least 60 ps after the macro's own edge, which covers its derated hold of 55 ps without padding. The early read also gives part of the read path back to the E3 to E4 stage. The cost is taken in the setup budget of the stages that end at an SRAM input (see Budgets). The staging and table macros in the top get the same early branch.

At the top, a trunk built by script runs from the ``clk_core`` port at the foot of the stem up to the band and drives the four slice clock pins with equal arrival. The pins are between 219 um (slice 3) and 345 um (slice 2) from the port along the routes, and the trunk balances that difference. The top's flip-flops are clocked with the slice's insertion delay added, so that all core-domain flip-flops agree in flat timing. The plan is 250 ps to the slice pins and 250 ps inside a slice, 500 ps against the limit of 600 ps. Skew across the core domain, flat, is at most 100 ps. Once the top is routed and extracted, its clock buffers may step one threshold (RVT, LVT or SLVT, the same cell in the same place) to hold that balance against the routed wires: the trunk's own buffers until the slices' registers meet the top's on average, and buffers above the top's earliest and latest registers until those lie within 90 ps of each other and no later than 590 ps.

The boundary paths (E1 register to slice input register, and ``sum_`` register to release FIFO) run from flip-flop to flip-flop with most of a cycle for the wire, and their hold is met flat at SS and FF. Slice timing views are written from the routed slice, from an SDC without ``set_driving_cell``, one corner to a session, because views written otherwise read hold about 25 ps better than flat timing. The top trunk is balanced to those views and keeps 10 ps of hold margin for the remaining difference. Flat timing is the judge.

The hand-off includes a flat table of the clock arrival at each slice clock pin and each SRAM clock pin at every corner.

``clk_reg`` has a small tree in the register block at the foot of the stem. It is not balanced to ``clk_core``.

Power grid and IR drop
----------------------

The slice carries its grid on M1 to M5, with M5 straps as its supply pins. The macros' supply pins are on M4 and are reached by the M5 straps over them. The top has the same M1 rails and M5 straps in the band, the stem, the peer region and over the top's macros, and M6 to M9 above, with straps on M8 and M9. The top grid joins the slices' M5 pins from M6.

Static drop is held to 3% per rail at the typical corner (0.7 V), 21 mV. The drops of the two levels add, so the budget is split into 0.5% (3.5 mV) for the slice and 2.5% (17.5 mV) for the top.

.. list-table::
   :header-rows: 1

   * - load
     - each
     - count
     - total
   * - 256x64 macro at full activity
     - 2.0 mW
     - 32
     - 64 mW
   * - 128x64 1R1W macro at full activity
     - 1.5 mW
     - 4
     - 6 mW
   * - 256x32 macro at full activity
     - 1.0 mW
     - 1
     - 1 mW
   * - slice cells
     - about 20 mW
     - 4
     - about 80 mW
   * - top cells
     - about 10 mW
     - 1
     - about 10 mW

The macro figures are the customer's estimates and the cell figures are planned, so the unit is expected to draw about 160 mW, 230 mA at 0.7 V. A slice draws about 36 mW, about 1.7 W/mm2 over its outline. The measured power of each level is recorded in runs/.

The slice grid's halo is 2.16 um at the sides and 1.08 um above and below each slice, so that the band's M5 straps end on the slice's edge rows and keep their vias to the VSS rails there. With 2.16 um all round (run route3) they stopped on the centre line of the VSS rail at the halo's edge, and the rows at y = 180.36 and 212.76 um hung from the stem's straps. The staging macros have a grid of their own, with M5 straps of 0.312 um at a pitch of 2.16 um over their M4 pins and two M7 pairs down from the M8 straps, since each draws about 7 mW at the north edge of the peer region. The top joins each slice only where M6 rows cross the slice's pins. Up to run release3 these were the top's own M6 rows, 16 of 0.288 um at a pitch of 10.8 um over each slice, each with a two-cut via on every one of the 19 M5 pins of its net, so 304 vias a net a slice. M7 straps of 0.544 um at 21.6 um feed the rows, and M8 and M9 straps of 1.6 um at 8.64 um feed the M7 straps. The own IR check (``make ir-hierarchy``, each slice drawn at the top's vias over its pins) read the top's part at 3.73% (VDD) and 10.79% (VSS) on route3, before this grid, and 1.718% and 2.391% on run release1, the first run built with it to reach sign-off; with the slice's part, the sums were 2.518% and 2.586% against 3%. But the slice's part came to 0.800% and 0.773% against its 0.5% share, since the M5 between two rows 10.8 um apart adds about 0.57%. Sign-off's own figure, 9.36% and 8.01% on release1 and 9.35% and 8.00% on release2 and release3, is that of its model of a hardened block, which draws each slice's whole current at one node tied to the middle of each pin shape, between two via rows (runs/ir-release1.rst).

From commit a2c73bc on, the slices have M6 rows of their own: pairs of 0.288 um straps every 5.4 um over each slice, twice as dense as elsewhere, one pair astride the middle of the pins, fed from the M7 straps by vias at the core's cut pitch; about 608 vias a net a slice. The slice's abstract gives as its supply pins only the pieces of its M5 straps under those rows, in both of the orientations that the top places it in (``flow/rsu_slice/feed.tcl``, ``flow/common/supply_pins.tcl``), so that the top's IR analysis draws the slice's current where the top's vias land; the rest of each strap stays under the abstract's M5 obstruction, and the slice's layout is unchanged. On release3's databases with the grid rebuilt this way (a trial, not a routed run): global routing without overflow (wire length +1.0%), ``make ir-hierarchy`` top part 1.558% (VDD) and 2.388% (VSS) and slice part 0.396% and 0.418% against the 0.5% share, and sign-off's own IR check (``--only ir``) 1.56% and 2.39% against 2.5%, passed; with the denser rows alone and the whole-strap pins it read 5.31% and 5.58%. On the routed top of run release4, the first built with this grid and abstract, sign-off's IR check passed at 1.68% (VDD) and 2.39% (VSS), both worst at staging macro 3 (runs/release4.rst).

The top is fed from bumps on a pitch of 50 um or less for each rail, which at 50 um gives about 54 bumps a rail over the outline and about 4.3 mA a bump. Each bump is modelled as feed points on the straps under its pad, not over every strap. The top's IR analysis takes each slice's power from the slice's own sign-off run and draws it at the slice's supply pins, which is the default for a hardened block. The slices' SRAMs and cells therefore load the top grid in full.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - plan
   * - cells in a slice
     - 75,000 in the synthesised netlist (1.5 times the 50,000 of the limits)
     - about 30,000 (the plan's 25,000, corrected by the first synthesis: 29,777 at ``LANES`` 8, 26,573 at 6)
   * - cells in the top logic
     - 42,000 in the synthesised netlist (1.5 times the 28,000 of the limits)
     - about 29,000 placed (the plan's 14,000, corrected by the first placement)
   * - cells placed in all
     - no limit
     - about 150,000, of which 58,000 are unique
   * - SLVT cells
     - at most 25% of cells
     - only on paths that need them for setup
   * - hold buffers
     - under 10% of cell area
     - padding only where a register's clock differs from that of its source
   * - setup at SS
     - met
     - 900 ps a stage, 800 ps for a stage that ends at an SRAM input
   * - hold
     - met at SS and FF, flat
     - 10 ps margin at the slice boundary

The cell limits are twice each level's estimate. The cell count at ``LANES`` of 8 and of 6 from the first synthesis, and the measured figure of each row, are recorded in runs/. If the first count differs much from the estimate, the estimate and the sizes in Floorplan are corrected here. The other targets are given where they are derived: latency in Pipeline, the sustained rate in Throughput, insertion delay and skew in Clock distribution, and IR drop in Power grid and IR drop.

Timing is closed at SS (0.63 V, 100 C) with 30 ps setup uncertainty, 8 ps hold uncertainty and 5% derates on cells and nets, and 10% on the macros. The 900 ps of a stage leave 100 ps of the period for the uncertainty, the flip-flop's setup and the derate on the path. At about 25 to 35 ps for a simple gate with its wire at SS, a stage holds about 18 to 22 levels of logic.

A stage that ends at an SRAM input has less. The macro's clock is 60 ps early and its 50 ps setup is derated to 55 ps, so with the 30 ps uncertainty 855 ps remain before the derate on the path itself, and such stages are planned to 800 ps. The E2 to E3 stage is the tightest, since it carries the hazard compare, the bank reservation and the address to four macros along a column of about 170 um.

The slice port budgets count from the mean clock arrival at the slice's registers, and the top's registers on the other side are clocked at the same arrival:

.. list-table::
   :header-rows: 1

   * - slice ports
     - mode
     - outside the slice, in the top
     - inside the slice
   * - ``grp_`` inputs and ``sum_credit``
     - functional
     - 650 ps, minimum 0
     - 320 ps to the capturing register
   * - ``grp_credit`` and ``sum_`` outputs
     - functional
     - 650 ps, minimum -40 ps, -20 ps at FF
     - 320 ps from the launching register
   * - ``rst_sync_n``
     - functional
     - 650 ps, minimum 0
     - 320 ps to the registers that it resets
   * - ``scan_en``
     - functional
     - 30% of the period, minimum 0
     - the rest of the period
   * - ``scan_`` ports
     - functional
     - 750 ps, minimum 0
     - the rest of the period
   * - ``scan_`` ports
     - scan shift
     - 3500 ps, minimum 0
     - the rest of the period
   * - ``grp_credit`` and ``sum_`` outputs
     - scan shift
     - 30% of the period, minimum -40 ps, -20 ps at FF
     - the rest of the period
   * - all ports
     - scan shift
     - 30% of the period, minimum 0
     - the rest of the period

The top's share covers the register's clock-to-output and about 145 um of wire from the crossbar register, or to the release FIFOs. The slice's share covers the short path between the pin and its register at the port edge. ``rst_sync_n`` fans out to the slice's control registers, inside in 291 to 303 ps, and its top part, from the register in the stem up the stem and along the band to the west slices, measured 602.7 ps in run release4 and 631.6 ps with the slices clocked 27 ps earlier, so it gets 650 ps outside and 320 ps inside (it had 500 and 470). In scan shift only the chains matter, and every port gets 30% of the 10 ns period outside. The top's own scan ports take that share ahead of its buffers and wire to the slice pins, about 400 ps, so the slice's scan ports get 3,500 ps outside in scan shift (3,415.5 ps measured in release4, 3,437.2 ps with the earlier slices) and its chain ports 750 ps in the functional mode (726.7 and 732.0 ps measured), leaving 220 ps inside, where the slice's chain ends take 215 to 218 ps; the slice's flow holds that part, and the top's has the margin, since it varies more from run to run. ``scan_en`` keeps 30% in the functional mode, because the flow times it there to every SE pin and it changes only between shift and capture. The rest of the period is the period less the outside budget and the 30 ps setup uncertainty. The slice's constraints give the outside figures as its input and output delays, counted from its register nearest the mean arrival. The port budgets of the unit are given in Integration notes, Port timing.

A boundary path is split at the slice pin. On the launching side, the part runs from the mean arrival at the slice's registers to the data's latest arrival at the pin. The capturing side takes what the period, less the setup uncertainty and the path's slack, leaves after that. It holds the path from the pin to the register, the register's setup time and the amount by which the register is clocked before the mean. The top is the launching side of a slice input and the capturing side of an output. For hold, the launching part is the data's earliest arrival at the pin less the mean arrival, and the capturing part is the hold slack less the launching part. The top's part must be at least the row's minimum, and the slice's part at least 0 or, where that minimum is negative, at least as much as the top may take. An input therefore must not change at the slice pin before the mean arrival. The outputs' minimum is negative because the top captures them on branches of its tree beyond the stem that it shares with the slice: the capturing register's hold is timed at its late arrival, 5% of about 400 ps after its mean at SS and of about 200 ps at FF, and the balance between the two trees adds to that or takes from it (with the routed clock balance of run route-patch-vt the top's part was -27.2 ps at SS and -13.1 ps at FF). So the top may take up to 40 ps of the hold at SS (and at TT) and 20 ps at FF, and the slice holds its outputs that long past its mean arrival. The slice's constraints give these minimums corner by corner in sign-off; a flow session, which has all corners loaded at once, takes the fast corner's figure, since on its own the slice holds its outputs about twice as long at SS as at FF (98.4 and 48.2 ps on release4's slice). The ``grp_`` inputs keep a minimum of 0: the slice's own hold at those pins is 4.6 ps at FF, and a delay there would come out of an inside setup part that is already 297.6 ps of its 320 at SS, so their hold is the top tree's to balance.

The budgets follow from the paths in the top. The table gives the worst part over the four slices at SS, in the functional mode except for the last row, measured flat with extracted parasitics in run route2 (slices of run route5). Clock arrival gives both corners and every row. ``make flat-timing`` reads the budget table above, checks the slice's constraints against it, and checks every boundary path against it at SS and FF in both modes.

.. list-table::
   :header-rows: 1

   * - slice ports
     - the top's part of the path
     - outside at SS
     - the slice's part of the path
     - inside at SS
   * - ``grp_`` inputs and ``sum_credit``
     - the crossbar register's clock-to-output and about 145 um of wire. The worst (``u_slice1/grp_data[10]``) is clocked 25.6 ps after the slice's mean arrival and takes 154.3 ps from clock to output into 18.9 fF and 194.1 ps through an inverter and the wire.
     - 373.9 ps
     - the hold buffers and the input buffer at the pin, the input register's enable multiplexer, its setup time and clock offset
     - 284.9 ps
   * - ``grp_credit`` and ``sum_`` outputs
     - the wire and buffers to the release FIFOs at the top of the stem or to the crossbar's credit counters, and the capturing register's setup time and clock offset. The worst is ``sum_valid`` into the enable of a release FIFO's clock gate, with 53.8 ps of setup time.
     - 488.3 ps
     - the register's clock-to-output and the output buffer. The worst (``u_slice1/sum_data[14]``) is clocked 43.4 ps after the mean arrival and takes 101.0 ps from clock to output and 105.1 ps through an inverter and the output buffer.
     - 249.5 ps
   * - ``rst_sync_n``
     - the ``rst_sync_n`` register in the stem, 116.5 ps from clock to output, and a buffer tree to all four slices
     - 387.0 ps
     - a fan-out of 35 to the control registers that it resets
     - 327.0 ps
   * - ``scan_`` ports, functional
     - the top's own 30% of the period at its scan port, counted from the mean arrival, and about 280 ps of buffers and wire from the south edge to the slice pin
     - 603.9 ps, over the 300 ps budget
     - the path between the pin and the first or last flip-flop of a chain
     - 248.2 ps
   * - all ports, scan shift
     - as in the functional mode, with the top's 3,000 ps at its scan port
     - 3,314.9 ps, over the 3,000 ps budget
     - as in the functional mode
     - 327.0 ps

The setup budgets of the ``grp_``, ``sum_`` and ``rst_sync_n`` rows cover their measured parts. The top's parts leave 276.1 ps (``grp_`` inputs), 161.7 ps (outputs) and 113.0 ps (``rst_sync_n``), and the slice's parts 35.1, 70.5 and 143.0 ps. The scan rows can't be met while the top's own scan ports take 30% of the period ahead of the slice pin, so either the slice's scan budgets must grow by the top's wire or the top's scan port budget must shrink by it. On the hold side the crossbar registers of ``u_slice3`` are clocked 45.9 ps before that slice's mean arrival at FF, so the ``grp_`` inputs reach its pins up to 8.4 ps before the mean. At the ``sum_`` outputs the release FIFO registers in the top are clocked late against the slices' mean arrival, by 48.7 ps at SS with the late derate behind ``u_slice2/sum_data[2]``, and need the data held for up to 48.1 ps past the mean at SS and 16.7 ps at FF. The slice holds its outputs for at least 65.1 ps (SS) and 31.1 ps (FF) past the mean, so every boundary path meets hold flat (worst 16.4 ps, at FF), but the top does not meet the budget's minimum of 0 on its own. The outputs' minimums of -40 and -20 ps above replace that 0 since the routed clock balance; the ``grp_`` inputs' miss at FF is open.

Model checking
--------------

The ordering rules and the slice pipeline each have a Murphi model, run by ``make model`` outside CI. The ordering model covers arrivals from the local source and three peers, schedules and steps, the two staging buffers, the peer ingress FIFO with its credits, slot release and reuse, and the unit-wide rule on early peer beats as an assumption on the senders. It checks that each tile is released, that contributions are added in schedule order once each, that staged beats drain before new peer beats of their slot and that credits are conserved. A second configuration breaks the rule and shows the deadlock.

The pipeline model covers the input queue, the dispatch stage with its hazard check, the bank reservation, the write queues and the operation codes, cycle by cycle, with only the stalls that this chapter states. It checks that a read sees the latest write of its address in dispatch order, that no write queue overflows and that the pipeline does not deadlock.

Both models are run at the smallest size at which requests collide, with a contribution of a few beats, two or three slots and banks of two words. What each model leaves out is stated at its head, and each counterexample found becomes a testbench case.
