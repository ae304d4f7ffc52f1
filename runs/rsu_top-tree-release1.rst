Run release1, top tree stage: where the flat skew comes from
=============================================================

Run release1 missed the flat skew limit at both corners (174.8 ps at SS and
121.3 ps at FF against 100 ps; route3 read 86.6 and 57.8 ps) with an
insertion delay of 581.0 ps, and missed setup on two port paths at sign-off.
The figures below were read from release1's tree-stage, routed and final
databases of the top (commit 6dd9d5f), from the slice's final database, and
from sign-off's own extracted parasitics of both levels (SS). Three runs of
the tree stage alone were made from release1's placement in a scratch folder,
at 2 threads, with changed tree scripts.

Arrivals are the latest rising clock arrival at SS (5% derates) unless marked
midway, which is sign-off's measure for the port budgets: each register
midway between its early and late arrival. "M5 estimate" means placement
parasitics with clock wires on M5, as the tree stage sets them; "platform
estimate" means the platform's 51 ohm/um for clock wires, which a session
gets when it loads a database with the flow's own loader and sets nothing
else.

Where the flat skew lies
------------------------

Flat timing gave the earliest flip-flop at 406.2 ps and the latest at
581.0 ps::

  flat_detail earliest u_release_merge.g_slice[1].g_entry[1].data_q[66]$_DFF_P_/CLK 406.2
    latest u_slice0/g_lane[3].u_add.sum[25]$_SDFF_PP1_/CLK 581.0
    means top=464.0/9098 u_slice0=520.0/6212 u_slice1=478.5/6212 u_slice2=511.1/6212 u_slice3=487.8/6212

.. list-table:: Arrivals on extracted parasitics, SS
   :header-rows: 1

   * - sinks
     - count
     - mean (ps)
     - earliest (ps)
     - latest (ps)
   * - ``u_slice0/clk_core``, ``u_slice2/clk_core``
     - 2
     -
     - 230.4
     - 239.7
   * - ``u_slice1/clk_core``, ``u_slice3/clk_core``
     - 2
     -
     - 199.0
     - 199.2
   * - one slice alone, registers from its own clock port
     - 6,212
     - 308.1
     - 266.9
     - 369.2
   * - top registers
     - 9,098
     - 464.0
     - 406.2
     - 511.3
   * - ``u_release_merge.g_slice[*].g_entry[*]``
     - 2,048
     - 426.3
     - 406.2
     - 451.9
   * - ``u_peer_ingress.g_entry[*]``
     - 2,160
     - 469.3
     - 451.9
     - 489.4
   * - ``u_release_merge`` (ungated, with ``out_read_q``)
     - 166
     - 487.7
     - 459.5
     - 501.4
   * - top SRAM clock pins
     - 9
     -
     - 395.0
     - 411.1

The 174.8 ps are made up of three parts:

- The slice's own spread. The route7 slice, timed alone on its sign-off
  parasitics, spreads its registers over 102.3 ps (95.6 ps midway, which is
  sign-off's figure for the slice, against 70.8 ps for route6, on which
  route3 was built). The lanes' adders are the latest (up to 369.2 ps from
  the slice port) and the write queues the earliest (from 266.9 ps). So no
  top tree can meet the 100 ps limit on this slice.
- The slice pins, 40.7 ps apart. The trunk's west legs (slices 0 and 2) are
  routed 192.7 and 175.7 um from head to tail, on M2 to M7 with 50 and 68
  vias, where the east leg to slice 1 took 134.1 um, nearly all on M6, with
  10 vias. Their wire delay was 55.4 and 47.3 ps against 23.5 ps. On
  placement estimates the four pins stood within 0.3 ps (220.5 to 220.8 ps),
  so the tree stage could not see this, and route3's pins were within
  10.7 ps.
- The release FIFO entries of the merge, about 31 ps below the earliest
  slice register (slice 1 averages 279.5 ps after its pin in flat timing, so
  with the slice's own spread its earliest register is near 437 ps). The
  tree stage put the entries 28 ps ahead of the time wanted for the slices'
  registers (479.0 against 506.6 ps), as intended. The branch balance on
  global routes then moved them: it is made in one round, relative to the
  top's own mean, and it took out 39 delay buffers and added 9 (274 in the
  tree-stage database, 244 in the routed one). Timed with the same M5
  estimate, the routed database has the entries 29.5 ps earlier than the tree
  stage left them (449.5 against 479.0 ps) and the top's mean 8.1 ps earlier
  (492.0 against 500.1 ps). The stage's own report after the edits, made
  without updating the estimates, reads::

    clock branches: means 450.1 to 536.2 ps, wanted 493.6 ps
    clock tree: 244 delay buffers in all

The M5 estimate reads the trunk about 21 ps and the top's branches about
28 ps later than the extracted parasitics of the routed layout, so the top
lands about 7 ps earlier against the slice pins than the tree stage
intended. Every other branch of the top lies inside the slices' own window
(about 437 to 581 ps).

Why the branch means and the arrival measure disagreed
------------------------------------------------------

The 606.3 ps given for the peer ingress entries in the record of run
release1 came from a session that
loaded the tree-stage database with the platform's clock wire resistance
(51 ohm/um) and never set the M5 value (19 ohm/um) that the tree stage uses.
The tree hook measures with the M5 value, the latest arrival, and one
unweighted mean for each branch. Measured all four ways on the same database,
and on the final layout with sign-off's parasitics:

.. list-table:: Release1, top registers (WC, ps)
   :header-rows: 1

   * - database and parasitics
     - measure
     - all registers
     - peer ingress entries
     - difference
     - slice pins
   * - tree stage, M5 estimate
     - latest (the hook's)
     - 500.1
     - 508.7
     - +8.6
     - 220.5 to 220.8
   * - tree stage, M5 estimate
     - midway
     - 463.9
     - 469.7
     - +5.8
     - 205.5 to 205.8
   * - tree stage, platform estimate
     - latest
     - 611.6
     - 663.6
     - +52.0
     - 297.5 to 322.0
   * - tree stage, platform estimate
     - midway
     - 563.4
     - 606.3
     - +42.9
     - 275.1 to 297.9
   * - final layout, extracted
     - latest
     - 464.0
     - 469.3
     - +5.3
     - 199.0 to 239.7
   * - final layout, extracted
     - midway
     - 429.7
     - 432.9
     - +3.2
     - 185.1 to 223.6

The peer entry copies carry 262 registers over up to 80 um each, so they
have more wire than most branches, and only the platform estimate makes that
wire cost 40 ps. On the extracted layout they sit 3.2 ps above the mean and
move it by under 1 ps, and sign-off took its reference register among them
(``u_peer_ingress.g_entry[2].data_q[67]``, 466.0 ps). The clock gates' own
delay is in every measure. Latest against midway shifts every register by
about 8% alike and changes no ranking.

At sign-off the reference sits at the mean, and the port misses come from
registers at the ends of the top's spread. ``rel_data[41]`` (-14.5 ps) is launched by
``u_release_merge.out_read_q[1]`` at 500.2 ps, 36 ps after the top's mean,
on the ungated quarter ``top_ungated2`` (223 registers, 498.3 to 524.2 ps on
the tree stage's M5 estimate). The ``mwb_data[433]`` miss (-7.2 ps) has its
capture register early (409.2 ps on the early path) and 437 ps from the
pin to the register after the 450 ps budget. The flow took its reference three
times, each the register nearest the mean on its own parasitics:
``u_wb_ingress.g_entry[0].data_q[146]`` at the tree stage,
``u_crossbar.g_slice[2].data_q[105]`` on global routes, and sign-off the
peer entry above.

Changes tried
-------------

These changes were tried in copies of the tree scripts. They are not in the flow, since no routed run has shown them yet.

- ``cts_pre.tcl``: each trunk leg gets a middle buffer, so that one buffer
  drives at most about 60 um of the leg. On estimates this costs 8 ps at the
  slice pins (228.1 to 229.2 ps against 220.5 to 220.8 ps after the stage).
- ``clock_tree.tcl``: ``delay_pin`` takes a delay buffer out of the path by
  moving the pin to its input and leaves the buffer unloaded, in place of
  destroying it with odb calls in a session whose resizer has walked the
  netlist. Release1's tree stage destroyed 9 delay buffers that way (283
  made, 274 in its database). On global routes the balance only adds
  buffers, so that none is left unloaded after the last session that removes
  them.
- ``grt_pre.tcl``: ``remove_unloaded_buffers`` also takes unloaded
  ``clock_skew`` buffers, whose input is a clock net, and still leaves every
  other buffer on a clock net.
- ``cts_post.tcl``: the stage reports how many delay buffers were left
  unloaded, and the port budgets' reference register against sign-off's
  register mean.

Trials
------

Each trial ran the tree stage from release1's placement with the command of
the flow (2 threads), and each database was measured afterwards in a session
of its own, with the M5 estimate at WC and the SDC read again after the
tree, as the tree stage does, so that the port paths count from the
reference register that the procedure picks there. Release1's tree-stage
database was measured the same way.

- Trial 1: middle leg buffers, unloaded delay buffers, clock gate groups
  capped at 160 registers (cut in halves by count), and the ungated
  registers in groups like the gates' in place of four quarters (10 groups).
- Trial 2: trial 1 without the cap on the gates. Stopped after its branch
  balance: eight peer entry branches stood 23 to 26 ps after the wanted
  time, with no delay buffer left to take out.
- Trial 3: the changes above alone (those for global routing do not act
  in this stage).

.. list-table:: Tree stage from release1's placement, M5 estimate, WC (ps)
   :header-rows: 1

   * - figure
     - release1
     - trial 1
     - trial 3
   * - slice clock pins
     - 220.5 to 220.8
     - 228.1 to 229.2
     - 228.1 to 229.2
   * - wanted for the top registers (pins plus 286)
     - 506.6
     - 514.6
     - 514.6
   * - top registers, mean
     - 500.1
     - 517.2
     - 505.6
   * - top registers, earliest to latest
     - 474.1 to 533.1 (59.0)
     - 489.9 to 549.3 (59.4)
     - 476.9 to 547.4 (70.5)
   * - with the top SRAM clock pins
     - 432.8 to 533.1 (100.3)
     - 452.5 to 549.3 (96.7)
     - 435.6 to 547.4 (111.7)
   * - latest slice register (pins plus 341.3, from the slice's own spread)
     - 561.9
     - 569.9
     - 569.9
   * - ``u_peer_ingress.g_entry[*]``, mean
     - 508.7 (+8.6)
     - 537.3 (+20.1)
     - 510.9 (+5.3)
   * - release FIFO entries, mean
     - 479.0
     - 495.9
     - 484.5
   * - ``u_release_merge`` ungated registers, mean
     - 514.5 (+14.4)
     - 518.8 (+1.6)
     - 515.5 (+9.9)
   * - register mean, midway
     - 463.9
     - 480.7
     - 469.8
   * - reference register, midway
     - 464.5 (``u_wb_ingress.g_entry[0].data_q[217]``)
     - 480.3 (``u_release_merge.g_out[1].data_q[156]``)
     - 469.7 (``u_wb_ingress.g_entry[0].data_q[214]``)
   * - setup after the stage's repair, port inputs
     - -36.6 (1 endpoint)
     - -37.0 (2 endpoints)
     - -24.7 (1 endpoint)
   * - setup, port outputs
     - +2.3
     - +3.9
     - +4.5
   * - hold, WC and BC
     - +11.7, +7.4
     - +17.0, +5.2
     - +15.0, +9.9
   * - delay buffers left unloaded
     - none (destroyed)
     - 25
     - 50
   * - stage time
     - 21 min 33 s at 13 threads
     - 25 min 24 s
     - 23 min 11 s

The worst port path in all three ends at
``u_sequencer.candidate_flags_q[8]``. Every trial stage ran through, and the
taken-out delay buffers stayed in the database unloaded::

  clock trunk: slice pins at 227.3 228.0 227.4 228.0 ps
  clock branches: 344 delay buffers of 16.0 ps
  clock branches: means 490.3 to 527.9 ps, wanted 514.6 ps
  clock branches: 50 delay buffers taken out and left unloaded
  clock arrival: 9098 top flops 505.6 ps mean, 476.9 to 547.4 ps
  clock arrival: slice flops 514.6 ps (pins 228.6 + insertion 286.0), top flops 505.6 ps, difference -9.0 ps
  clock arrival: port budgets count from u_wb_ingress.g_entry[0].data_q[214]$_DFF_P_/CLK, 469.7 ps, register mean 469.8 ps (WC, midway)
  slack: WC setup -24.7 ps, hold 15.0 ps
  slack: BC setup 163.8 ps, hold 9.9 ps

Trial 1 shows that more sinks on the top root's tree cost more than they
save. The root's tree is built without latency balancing and the branch
balance can only add delay, so the top's arrival is set by its slowest clock
gate input. With 16 peer entry copies in place of 8, and 10 ungated buffers
in place of 4, the gate inputs in the peer region came 41 to 51 ps later
than in release1 (398.2 to 408.5 ps against 357.4 to 359.5 ps), and the peer
entries ended 20 ps above the top's mean. The ungated groups did bring the
release merge's ungated registers, ``out_read_q`` among them, to the mean
(+1.6 ps against +14.4 ps);
trial 2 kept them without the cap and still left eight peer entry branches
23 to 26 ps late, so they stay out of trial 3.

Trial 3 gives the same slice pins, moves the top's mean 5.5 ps later
(the pins moved 8 ps), and gains 12 ps of setup on the port inputs. Its top
end rose by 14 ps: the 16 registers behind the own gates of peer entries 1
and 4, which got six delay buffers each against five in release1, and whose
gate inputs came 31 and 21 ps later. The latest branch mean was 527.9 ps at
the end of the balance and 547.3 ps after the stage, so about 20 ps came in
the legalisation and repair that follow it. The balance's rounds took 50
buffers back out of the tree. Each stands unloaded beside the pin that it
fed (one beside each large peer entry copy and each release FIFO gate, for
instance), and a buffer put back in a later round is a new cell. Reusing an
unloaded buffer on the same net before making a new one would keep that
count down; it was not tried.

The flow's own reference registers also sit away from sign-off's on the
final layout. Timed on sign-off's extracted parasitics, the tree stage's
reference (``u_wb_ingress.g_entry[0].data_q[146]``) and the global-route
stage's (``u_crossbar.g_slice[2].data_q[105]``) arrive at 447.5 and 447.8 ps
midway, 18 ps after sign-off's reference and the register mean (429.7 ps).
So on the routed design the flow's repair saw the port inputs 18 ps worse
and the outputs 18 ps better than sign-off, which is enough to hide the
``rel_data[41]`` miss. Each estimate puts a different register at the mean,
and the error of that one register's branch goes straight into every port
budget. No change here removes that: it needs either a top spread small
against the estimates' error at branch level, or a flow reading of the
budgets from the mean itself (``mean_clock_arrival``) in place of one
register, which would have to be reconciled with the SDC that sign-off
reads.

Trial 4, after run route5: the release read pointers
----------------------------------------------------

Route5 left one setup miss at sign-off, ``rel_data[41]`` at -14.5 ps,
launched by ``u_release_merge.out_read_q[1]`` on the ungated quarter
``top_ungated2``, 34 ps after the register that the budgets count from. In
trial 4 the eight ``out_read_q`` registers get an ungated buffer of their own
(``top_ungated_release``), which the branch balance clocks 30 ps ahead of the
wanted time, as it does the release FIFO entries. The rest of the tree
scripts are those of the flow. The stage ran from release1's placement at 4
threads in 15 min 25 s, and its database was measured the same way as the
others (M5 estimate, WC, SDC read again)::

  clock trunk: slice pins at 219.9 219.8 219.6 219.8 ps
  clock branches: means 488.0 to 515.3 ps, wanted 506.6 ps
  reference clk_core u_sequencer.count_q[22]$_SDFFE_PP0P_/CLK late 500.6 midway 465.9
  m5 ports WC inputs setup worst -34.3 ps, 1 of 3320 endpoints below zero
  m5 ports WC outputs setup worst 13.0 ps, 0 of 270 endpoints below zero

.. list-table:: Tree stage from release1's placement, M5 estimate, WC (ps)
   :header-rows: 1

   * - figure
     - release1
     - trial 4
   * - top registers, mean
     - 500.1
     - 500.0
   * - ``u_release_merge`` ungated registers, earliest
     - not measured
     - 441.4
   * - setup after the stage's repair, port inputs
     - -36.6 (``u_sequencer.candidate_flags_q[8]``)
     - -34.3 (the same endpoint)
   * - setup, port outputs
     - +2.3
     - +13.0 (``rel_data[232]``)
   * - hold, WC and BC
     - +11.7, +7.4
     - +13.1, +5.4

The outputs gain 10.7 ps at the tree stage and the rest of the tree stays
where release1 had it. This change was taken into the flow
(``cts_pre.tcl``, ``clock_tree.tcl``) after the trial; it has not been
routed or signed off.

Not checked
-----------

The stale-pin fault was seen at 13 threads, and every trial ran at 2, so the
trials show only that the stage now runs through without destroying a cell.
No trial was routed, so the middle leg buffers are not shown to keep the
west legs' pins with the east ones once routed, and the global-route changes
(balance adding only, removal of unloaded delay buffers) have not run. No
flat timing was run on a trial; the flat figures above are release1's. The
slice's own spread, which alone exceeds the limit, is a matter for the
slice's tree and was not worked on. A branch balance on global routes that
keeps the top against the slice pins, and not against its own mean, is the
next change to try there; the estimates on global routes were not compared
with extraction in this work.
