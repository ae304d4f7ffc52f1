Slice tree stage: the clock gates' delays after run route7
==========================================================

The slice clocks its 6,212 registers through 61 clock gates and one ungated
tree, all from its ``clk_core`` pin. Run route7's slice spreads the latest
clock arrival at its registers over 102.3 ps at SS on sign-off's parasitics,
against 75.6 ps for route6 (95.7 and 70.8 ps midway between early and late).
No top tree can meet the flat skew limit of 100 ps on that slice. The
figures below were read at SS (5% derates, sign-off's Liberty) from each
slice's own clock port, on sign-off's extracted parasitics of both runs, on
route7's tree-stage and global-route databases, and on trials of the tree
stage made from route7's placement in a scratch folder.

Where the spread lies
---------------------

.. list-table:: Latest register arrival by unit, sign-off parasitics, SS (ps)
   :header-rows: 1

   * - unit
     - registers
     - route6 mean
     - route6 range
     - route7 mean
     - route7 range
   * - ``g_bank[*].u_write_queue``
     - 1,064
     - 300.4
     - 270.6 to 322.9
     - 287.6
     - 266.9 to 321.1
   * - ``u_input_queue``
     - 1,075
     - 302.5
     - 297.0 to 322.1
     - 297.2
     - 283.7 to 317.0
   * - ``g_pair[*]``
     - 768
     - 307.2
     - 282.2 to 346.2
     - 304.7
     - 276.1 to 349.3
   * - ``g_write[*].g_one``
     - 256
     - 300.8
     - 294.8 to 309.6
     - 312.7
     - 277.5 to 360.5
   * - ``g_lane[*].u_add``
     - 1,712
     - 320.8
     - 283.8 to 345.4
     - 318.2
     - 277.3 to 369.2
   * - ``u_release_fifo``
     - 1,247
     - 321.0
     - 308.9 to 334.7
     - 321.5
     - 310.7 to 336.3
   * - ``u_issue`` (ungated)
     - 90
     - 321.5
     - 317.9 to 323.6
     - 319.8
     - 316.2 to 322.6

The spread lies between the clock gates, not below them. The registers of
one gate stand at most 23.4 ps apart in route6 and 16.7 ps in route7, while
the gates' register means range from 280.8 to 343.8 ps in route6 and from
275.8 to 368.9 ps in route7. The gates' own clock inputs arrive from 128.4 to
282.1 ps in route7. The two ends::

  g_bank[1].u_write_queue.g_entry[0]  2 buffers ahead, input 128.4 ps, registers 266.9 to 282.5 ps
  g_lane[3].g_stage[3]                8 buffers ahead (6 delay buffers), input 282.1 ps, registers 368.4 to 369.2 ps

The write queue entry has a tree of two or three levels below its gate
(147 ps from gate input to registers), the adder stage a single level
(87 ps). The tree
builder does not give the difference back: it takes the gates for macro
sinks, puts them in clusters that share delay buffers, and sets those
buffers from its own estimate of the trees below::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 61 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.
  [INFO CTS-0019]  Total number of sinks after clustering: 16.

Nothing in the slice's tree scripts changed between the two runs. Between
commits 1affd89 and cb898c9 the slice got new scan port budgets in both SDCs,
and the clock procedures moved to a shared file without a change; the RTL
changes are at the top. The placements differ by 1.3 um a register (median,
0.9 um a gate, 14.4 um at most for ``u_input_queue.u_head_gate``), and the
builder's clusters and delay buffers came out differently from them (46
delay buffers in route6, 43 in route7). ``g_lane[3].g_stage[3]``, for
instance, had seven buffers ahead of it in route6 and its registers at
316.3 ps. Route6's smaller spread came from the same builder on a slightly
different placement, not from a better tree. The tree stage shows the
spread already: on the placement estimate with clock wires on M5, route7's
tree-stage database reads 102.1 ps and its global routes 106.3 ps, so the
tree stage can be judged on its own.

The fix
-------

Two changes to the tree stage, and one to global routing:

- ``config.mk`` gives the tree builder clusters of two gates within 30 um
  (``CTS_ARGS``, 31 clusters in place of 16). Alone (trial 2) this brought
  the tree-stage spread from 102.1 to 63.6 ps. Clusters of one gate stopped
  the builder (``Total number of sinks after clustering: 0``, then signal
  11).
- ``cts_post.tcl`` balances the gates after the macro buffers are hung on
  the tree. Each gate is moved along its own path by whole buffers until the
  mean of its registers is within 12 ps of the mean of all registers: a late
  gate is taken up past buffers ahead of it, an early one gets BUFx12f delay
  buffers at its clock pin. Four rounds, measured again after each.
- ``grt_pre.tcl`` removes the clock buffers that the balance left without a
  load, first of all in its session (15 in trial 4, 10 in trial 8).

The trial log of the proposed stage (trial 8)::

  clock gates: round 0, register means 309.5 to 375.4 ps, wanted 347.6 ps, 18 moves
  clock gates: round 1, register means 335.6 to 363.8 ps, wanted 347.6 ps, 4 moves
  clock gates: round 2, register means 335.6 to 362.2 ps, wanted 347.6 ps, 3 moves
  clock gates: round 3, register means 335.6 to 366.3 ps, wanted 347.6 ps, 2 moves
  clock gates: register means 335.5 to 359.5 ps, wanted 347.6 ps, 5 delay buffers added

Trials
------

Every trial ran the flow's tree stage on route7's placement (``3_place.odb``)
with copies of the scripts, at one thread while the machine was shared, and
was measured afterwards in a session of its own, like route7's databases.

- Trial 1: each gate moved to any tap within 60 um whose arrival suited it.
  The added wire and load moved every branch below, and after four rounds the
  gate means spread from 316.3 to 405.1 ps. Stopped.
- Trial 2: clusters of two within 30 um, the stage otherwise as in route7.
- Trial 3: the gate balance on the builder's own clusters of four, before the
  macro buffers. Its moves on shared delay chains disturbed each other (gate
  means 301.1 to 372.8 ps after four rounds). Trial 5 (one buffer a round
  after the first, each gate back on its best measured net) reached 63.8 ps.
- Trial 4: clusters of two and the gate balance before the macro buffers.
  The macro buffers then stretched taps above some gates to up to 146 um
  (half perimeter), and the adder stages below them came out late again. Trial 6 (as trial 5,
  with clusters of two) reached 40.3 ps; trial 7 balanced once more after
  the macro buffers and diverged (gate means 306.2 to 377.1 ps).
- Trial 8: clusters of two and the gate balance after the macro buffers.
  This is the change taken into the flow.

.. list-table:: Register clock arrival at SS, latest (midway in brackets), ps
   :header-rows: 1

   * - figure
     - route6
     - route7
     - trial 2
     - trial 3
     - trial 4
     - trial 8
   * - tree stage, M5 estimate, spread
     - 72.8 (68.1)
     - 102.1 (95.5)
     - 63.6 (59.9)
     - 73.9 (67.9)
     - 46.7 (45.1)
     - 31.1 (28.8)
   * - tree stage, register mean
     - 337.2
     - 339.7
     - 347.6
     - 343.9
     - 347.8
     - 347.0
   * - global routes, spread
     - 73.5 (68.4)
     - 106.3 (99.6)
     -
     -
     - 47.8 (46.3)
     - 38.9 (36.1)
   * - routed, extracted, spread
     - 75.6 (70.8)
     - 102.3 (95.7)
     -
     -
     - 44.6 (44.7)
     - 41.1 (41.5)
   * - routed, extracted, register mean
     - 311.7
     - 308.1
     -
     -
     - 311.6
     - 313.7
   * - routed, extracted, spread at FF
     -
     - 56.2 (52.9)
     -
     -
     - 30.1 (29.5)
     - 28.9 (28.6)
   * - routed, setup at SS, hold at FF
     - +12.6, +5.8
     - +5.4, +6.7
     -
     -
     - +19.8, +6.9
     - +20.0, +4.6
   * - tree stage setup, hold (flow report)
     - +3.3, +15.8
     - +2.4, +15.6
     -
     -
     - +3.5, +15.7
     - +6.4, +15.7
   * - global route setup, hold (flow)
     - +3.2, +15.7
     - +2.0, +16.0
     -
     -
     - +4.6, +16.0
     - +1.9, +16.0
   * - hold buffers, tree stage and global route
     - 3,837 and 191
     - 4,535 and 62
     - 3,838
     - 4,228
     - 3,927 and 159
     - 3,819 and 117
   * - cells after the tree stage
     - 33,026
     - 33,731
     -
     -
     - 33,153
     - 33,042

Routed figures of route6 are on sign-off's parasitics (setup and hold as
its sign-off reported them). Trials 4 and 8 and route7 were extracted in a session
that did not write its database, with sign-off's via resistances, and timed
in the functional mode one corner at a time. Route7's routed database gives
exactly its sign-off figures that way (102.3 ps, setup +5.4 ps, hold
+6.7 ps). Global-route figures come from the flow's global routing run again
in the measuring session. The tree-stage and global-route setup and hold are
the flow's own (both corners in one session).

Trials 4 and 8 were routed in detail (38 min 29 s and 31 min 2 s at 9
threads, no violations left, 15.1 GB at most). Trial 8 spreads its
registers over 41.1 ps on extraction, 28.9 ps at FF, and its hold at FF is
2.1 ps below route7's (+4.6 against +6.7 ps). In both trials the 119 ungated
registers (``u_issue`` among them) are the latest group, 330.5 to 336.6 ps
in trial 8 against a register mean of 313.7 ps, while the gates' means lie
from 302.5 to 324.7 ps. On the tree stage's estimate the ungated group
stood only 6 to 7 ps after the mean. Its path is a chain of eleven delay
buffers from the clock port, and in trial 4 the extraction reads it 20 ps
faster than the M5 estimate, where it reads the gates' outputs 28 to 47 ps
faster (36 ps on average). The balance does not move the ungated tree. Taking its
root up that chain by one buffer is the next change to try.

.. list-table:: Latest register arrival by unit, trial 8, tree stage (ps)
   :header-rows: 1

   * - unit
     - mean
     - range
   * - ``g_bank[*].u_write_queue``
     - 346.2
     - 329.7 to 358.2
   * - ``u_input_queue``
     - 345.0
     - 335.0 to 357.2
   * - ``g_pair[*]``
     - 344.2
     - 333.7 to 360.0
   * - ``g_write[*].g_one``
     - 342.7
     - 334.3 to 351.0
   * - ``g_lane[*].u_add``
     - 348.5
     - 335.4 to 360.8
   * - ``u_release_fifo``
     - 349.3
     - 343.2 to 356.0
   * - ``u_issue`` (ungated)
     - 353.9
     - 350.4 to 355.8

Cost
----

The register mean rises by 7 to 8 ps at the tree stage (339.7 to 347.0 ps
on the M5 estimate) and by 3.5 and 5.6 ps in the routed trials 4 and 8, so
the top's ``SLICE_CLOCK_INSERTION`` must be taken
again from the rebuilt slice's sign-off, and the top's tree rebuilt on the
new views. The clusters of two add leaf buffers: after global routing
trials 4 and 8 have 845 and 847 clock buffers against route7's 832. The balance adds 40 to 60 s at
one thread to the tree stage. Hold repair at the tree stage inserted 716
fewer buffers in trial 8 than in route7 (3,819 against 4,535). The enable
paths into the gates stay the tightest setup paths, now ``grp_valid`` into
``u_input_queue.g_entry[1].u_gate`` at +6.4 ps after the tree stage and
+1.9 ps after the repair on global routes (route7 +1.9 ps there, into
``u_input_queue.u_head_gate``). The macros keep their
offset from the registers (270.2 to 291.0 ps against a register mean of
347.0 ps in trial 8, 250.3 to 293.7 ps against 339.7 ps in route7).

Not checked
-----------

Only route7's placement was tried, at one thread for the tree stage, so the
figures are not shown at the 14 threads of ``make signoff`` or on another
placement. No trial was signed off, and the hold that trial 8 gave up at
FF (2.1 ps) was not traced to a path. The shift mode, clock slew, the port
skew check and flat timing at the top were not run, and the routed trial was
timed only in the functional mode at SS and FF. The macros' hold and read
paths were read only from the worst setup and hold figures.
