Run ir-release1: where release1's static IR drop lies
=====================================================

An analysis of the top's static IR drop in run release1 (commit 6dd9d5f,
runs/release1.rst): whether the drop at the worst nodes lies in the top's
grid or only in the solver's model of the slice's own metal. Nothing was
built and no flow file was changed. Inputs: sign-off's IR folder
(build/signoff/rsu_top/ir: the solver script, node voltages and resistor
currents of each net), the routed top database build/rsu_top/final.odb, the
slice's abstract build/rsu_slice/views/rsu_slice.lef, and the slice's
sign-off report. All of them are from release1's checkout.

The following was run, at most two single-thread jobs at a time:

- ``make -j2 ir-hierarchy`` from the project's checkout, with ``IR_DB``,
  ``IR_POWER`` and ``IR_SLICE_REPORT`` set to release1's files (6 min 5 s).
- Sign-off's own solver script for each net, run again unchanged except for
  its last step. After ``analyze_power_grid`` it calls
  ``write_pg_spice``, which writes the network: resistors, sinks and feed
  points. This gave the same voltage file byte for byte.
- The netlist solved again outside OpenROAD, with a sparse LU solver in a
  scratch Python environment that the project does not carry. It matches sign-off to the microvolt: worst nodes
  634.469 mV (VDD) and 56.087 mV (VSS), and the same resistor currents as
  ``VDD.current.csv``. Every node voltage could then be read, and the
  network changed one thing at a time (table below).

Sign-off's figures
------------------

From ``ir/VDD.log`` and ``report.json``::

    Total power      : 2.93e-01 W
    Worstcase IR drop: 6.55e-02 V
    Percentage drop  : 9.36 %
    Maximum current    : 1.03e-02 A
    "text": "9.3616 % (at most 2.5), 65.5 mV at u_slice3 (180.192, 302.94)"
    "text": "8.0124 % (at most 2.5), 56.1 mV at u_slice1 (300.768, 90.18)"

Below the four slices' nodes, each net's next worst node is a top cell. In
this model that is a filler at (120.80, 304.83), between u_slice2 and
u_slice3: 22.18 mV (3.17%) on VDD and 16.77 mV (2.40%) on VSS.

How the solver draws a slice
----------------------------

Each slice counts with its own run's 58.67 mW: 83.81 mA at 0.7 V on each
net. For a hardened block the solver (OpenROAD's PSM, the same build the
command runs) makes one node at the average of the supply pin's shapes, on
M1, with no metal of its own. The block's whole current is drawn there.
That node is tied over 1 mOhm to the centre of each pin shape, and the pin
shapes themselves (19 M5 straps a net, 0.12 by 171.74 um) become M5 metal
of the net, at 0.463 Ohm a square (3.86 Ohm/um). The netlist written from
sign-off's own script shows it::

    R443219 ITermNode_M1_180192_302940 Node_M5_128352_302940 R=1.000000e-03
    ...   (one for each of the 19 straps, all at y = 302.94)
    I156077 ITermNode_M1_180192_302940 0 DC 8.381e-02

So the "worst nodes" are model nodes:

.. list-table::
   :header-rows: 1

   * - net
     - node (solver's voltage file)
     - where it is
   * - VDD
     - ``u_slice3,VDD,M1,180.1920,302.9400,0.634469``
     - u_slice3's current node, on the mid-line of its pins (slice
       123.12..238.68 by 214.92..390.96, MX)
   * - VSS
     - ``u_slice1,VSS,M1,300.7680,90.1800,0.056087``
     - u_slice1's current node (slice 243.888..359.448 by 2.16..178.2, R0)

The slice-to-top connection in the database
-------------------------------------------

The routed top (the same for all four slices and for both nets) has no M5
of its own over a slice. Each M5 pin strap is joined only where an M6 row
of the top crosses it:

.. list-table::
   :header-rows: 1

   * - level
     - shapes over one slice, each net
     - vias
   * - slice pins (abstract)
     - 19 M5 straps, 0.12 x 171.74 um, pitch 5.76 um; VDD and VSS 0.192 um
       apart
     - 
   * - top M6
     - 16 rows, 0.288 um, pitch 10.8 um
     - M5-M6: 304 (16 on each strap), ``via5_6_120_288_1_2``, 2 cuts each
       (608 cuts)
   * - top M7
     - 5 or 6 straps, 0.544 um, pitch 21.6 um
     - M6-M7: 80 to 102, 28 cuts each
   * - top M8, M9
     - 1.6 um straps at 8.64 um, 20 to 21 (M8) and 13 to 14 (M9)
     - M7-M8: 100 to 126 at 147 cuts; M8-M9: 260 to 294 at 196 cuts

So 16 x 0.288 = 4.6 um of each 171.74 um pin is under a via. The pin's
middle, where the solver draws the current, lies between two rows: 1.32
(VDD) and 1.70 um (VSS) from the nearer row on u_slice0 and u_slice1, and
1.92 and 1.54 um on u_slice2 and u_slice3. The farther row is 8.9 to 9.5 um
away.

Where the drop lies
-------------------

In sign-off's solution most of each slice's current enters its pins
through the two via rows beside the pins' middle. The figures below are
summed from ``VDD.current.csv`` and ``VSS.current.csv``, over the M5-M6
vias above the slice:

.. list-table::
   :header-rows: 1

   * - net, slice
     - nearer row
     - farther row
     - other 14 rows
   * - VDD, u_slice3
     - y = 304.864: 45.28 mA (54%)
     - y = 294.064: 19.16 mA (23%)
     - 19.4 mA (23%)
   * - VSS, u_slice1
     - y = 88.48: 50.47 mA (60%)
     - y = 99.28: 17.09 mA (20%)
     - 16.3 mA (20%)

The largest currents in either net, 8.5 to 11.6 mA, are the M6-M7 vias on
those rows (``M6,284.5840,88.8640,M7,284.5840,88.8640,1.028e-02``;
``M6,197.2800,304.4800,M7,197.4800,304.4800,1.159e-02``).

The path that carries the most current, from the slice's node to a feed
point. Drop from the supply, in mV:

.. list-table::
   :header-rows: 1

   * - point
     - VDD, u_slice3 strap x = 134.112
     - VSS, u_slice1 strap x = 306.528
   * - slice current node (M1 model node)
     - 65.53
     - 56.09
   * - pin centre on M5
     - 65.52
     - 56.08
   * - pin at the nearer via (M5), stub of pin between
     - 30.48 (1.92 um, 7.42 Ohm, 4.72 mA: 35.0 mV)
     - 22.28 (1.70 um, 6.56 Ohm, 5.15 mA: 33.8 mV)
   * - top M6 row over that via
     - 27.39
     - 18.78
   * - top M6 at the M7 crossing
     - 21.20
     - 8.90
   * - top M7, down to the M8 strap
     - 18.71 to 7.30
     - 5.71 to 3.44
   * - top M8, M9
     - 6.80 to 3.70
     - 3.13 to 2.23
   * - feed point (bump) on M9
     - 0
     - 0

Read alone, that path puts about half of the drop in the top's M6 to M9
(30.5 of 65.5 mV, 22.3 of 56.1 mV). The rest is in 2 um of the pin model.
But the top's half comes from the same cause: the pin's M5 costs 3.86
Ohm/um, so the slice's current cannot reach the farther via rows, and the
M6 rows beside the pins' middle carry almost all of it across the slice.
Changing one thing at a time in sign-off's own network shows this. Drops
are in mV. "Slice nodes" are the four slices' current nodes (u_slice0 to
u_slice3); "worst" is any node of the net:

.. list-table::
   :header-rows: 1

   * - variant of sign-off's network
     - VDD slice nodes
     - VDD worst
     - VSS slice nodes
     - VSS worst
   * - A: as sign-off ran it
     - 58.10, 58.57, 62.98, 65.53
     - 65.53 (9.36%)
     - 54.78, 56.09, 53.60, 55.05
     - 56.09 (8.01%)
   * - D: the same loads and nodes, only the pins' M5 made ideal
     - 3.81, 4.29, 4.09, 4.72
     - 10.90 (1.56%), staging macro 3
     - 3.49, 4.03, 3.82, 4.11
     - 16.72 (2.39%), staging macro 3
   * - P: the pins only where the top's vias land, each tied to the slice's
       node (an abstract drawn where the top feeds it)
     - 3.80, 4.28, 4.08, 4.71
     - 10.90 (1.56%)
     - 3.48, 4.02, 3.81, 4.10
     - 16.72 (2.39%)
   * - B: the pins' M5 kept, each slice's current spread along its straps by
       length
     - 5.77, 5.92, 6.05, 6.96
     - 11.78 (1.68%), u_slice3 pin at (232.03, 380.46)
     - 5.12, 5.33, 5.19, 5.54
     - 16.72 (2.39%)
   * - C: the pins' M5 kept, equal shares at the 304 via landings
     - 5.12, 5.27, 5.17, 6.08
     - 11.49 (1.64%)
     - 4.32, 4.53, 4.46, 4.80
     - 16.74 (2.39%)
   * - E: the top's grid ideal (every landing on a slice pin held at the
       supply), the pin model alone
     - 19.67, 19.67, 26.92, 26.92
     - 26.92 (3.85%)
     - 24.38, 24.38, 22.48, 22.48
     - 24.38 (3.48%)

Highest drop over u_slice3 (VDD) and u_slice1 (VSS) on each layer of the top,
in mV:

.. list-table::
   :header-rows: 1

   * - variant
     - M9
     - M8
     - M7
     - M6
     - M5 (pins)
   * - VDD A
     - 8.55
     - 9.99
     - 21.17
     - 50.10
     - 65.53
   * - VDD D
     - 2.61
     - 2.87
     - 3.49
     - 4.71
     - 4.72
   * - VSS A
     - 10.98
     - 11.35
     - 12.96
     - 40.57
     - 56.08
   * - VSS D
     - 2.25
     - 2.27
     - 2.72
     - 4.01
     - 4.03

In D the M6 rows each take 4.2 to 7.1 mA of u_slice3's VDD current, where
in A they take between -0.04 and 45.28 mA. The filler beside the slices,
22.18 mV in A, reads 10.89 to 10.90 mV in every other variant, so it too was
a side effect of the pin model.

``make ir-hierarchy`` on release1
---------------------------------

PASS. Its centre model is sign-off's own model, and it reproduces
sign-off's figures (65.54 mV at u_slice3, 56.09 mV at u_slice1). Its points
model hangs each slice from the 304 vias over its pins (0.1930 mW each)::

    VDD  slice load points                    12.03 mV  1.718%  ir_load_u_slice3_VDD_1827 (232.0320, 348.0640)
    VDD  slice M5 between via rows (est.)      3.97 mV  0.568%  even load along the straps
    VDD  top part                            1.718% against 2.50%
    VDD  slice part                          0.800% (slice share 0.50%)
    VDD  sum at the slice load points        2.518% against 3.00%  (solve 127 s)
    VSS  top macros                           16.73 mV  2.391%  u_peer_stage.u_stage_ram.g_macro\[3\].u_macro (355.2440, 242.9760)
    VSS  slice load points                    12.69 mV  1.813%  ir_load_u_slice3_VSS_2129 (231.8400, 369.2800)
    VSS  slice M5 between via rows (est.)      3.79 mV  0.541%  even load along the straps
    VSS  top part                            2.391% against 2.50%
    VSS  slice part                          0.773% (slice share 0.50%)
    VSS  sum at the slice load points        2.586% against 3.00%  (solve 207 s)
    PASS ir_hierarchy: both nets within the top's and the total limits

Route3 had top parts of 3.73% and 10.79%, and the corrected grid brought
them to 1.718% and 2.391%. VSS keeps only 0.8 mV of margin, at staging
macro 3 (the same node reads 16.62 to 16.74 mV in every variant above). The
slice part, the slice's own 0.232% plus the estimated drop along the M5
pins between the via rows, is 0.80% and 0.77%, over the 0.5% share, and
the check does not judge it. The sums are within 3%.

Conclusion
----------

The second case holds. The drop at the worst nodes lies in the solver's
model of the slice's own M5 metal, not in the top's grid:

- The solver draws each slice's 83.8 mA at one node tied to the middle of
  each M5 pin, 1.3 to 1.9 um from the nearest via row. The pin metal
  between them (6.6 to 7.4 Ohm) carries 4.7 to 5.2 mA: 34 to 35 mV on the
  worst path.
- That pin model also drives the top's part of the drop on that path. It
  sends 77% (VDD) and 80% (VSS) of the slice's current through 2 of the 16
  M6 rows. With only the pins' M5 made ideal and nothing else changed, the
  slices read 4.7 mV (VDD) and 4.1 mV (VSS). The worst node of each net is
  then staging macro 3, at 1.56% and 2.39% against 2.5%.
- With the top's grid made ideal instead, the pin model alone reads 19.7
  to 26.9 mV (2.8 to 3.8%), which is over the limit by itself. So no change
  to the top's grid fixes the figure while its via rows stay where they
  are. Closing it inside this model would need vias of both nets within a
  fraction of a micron of each pin's middle, and an M6 pair on each slice's
  mid-line fed densely enough from M7 to carry the whole slice across it.
  By hand, a 0.288 um M6 row fed every 21.6 um with 0.73 mA/um drops about
  56 mV. Such a grid serves the solver's stand-in, not the slice's load.
- That stand-in is not what the slice's own run counts. The slice's run
  feeds the same 19 straps over their whole length, and reads 0.232%. The
  part that neither run counts is the M5 between the top's via rows. Under
  an even load it is estimated at 3.97 and 3.79 mV by ``make
  ir-hierarchy``, and B gives the same picture in sign-off's own network.

No change to flow/rsu_top/pdn.tcl is proposed, and no pdn.diff was written.
The proposed patch (ir-tool-row.diff) turns the ``rsu_top:ir`` row into a
``tool:`` row with ``make ir-hierarchy`` standing in. It removes the
``ir_hierarchy`` row, which passes on release1. In the specification's
power section it states the slice-to-top connection and the figures before
(route3) and after (release1).

Variant P shows the other way out, which needs no tool row: a slice
abstract whose supply pins are only the M5 pieces under the top's M6 rows.
Sign-off would then read about 1.56% and 2.39%. It was only a change to the
network, not a rebuilt abstract, and it has a cost. The slice's own run
would then be fed at those pieces only, and would count the M5 between the
rows (about 0.8% by the estimate above, against its 0.5%). The pieces would
also have to match the rows of R0 and of MX slices, which fall at different
offsets within the slice (0.304 um and 10.496 um from the slice's edge, at
a 10.8 um pitch).

Not checked
-----------

- How the slice's current really spreads along its pins. B and C spread it
  evenly, but the slice's eight SRAMs sit in bank columns. Only the slice's
  own run, fed over the whole pins, sees the real placement.
- Variants B to E and P are edits of the solved netlist, not databases or
  abstracts that were built. Nothing was routed or checked for DRC, and no
  ``signoff run`` was made.
- The drop along the M5 pins between via rows is the own check's estimate,
  not a solve.
- ``write_pg_spice`` stopped with ``Error: map::at`` after writing the
  resistors, both before and after an ``analyze_power_grid`` in the same
  session. It looks up a current for every instance node, and instances
  with no power have none. Giving each unpowered instance 1e-18 W let it
  write the whole netlist, and the voltages did not change.
