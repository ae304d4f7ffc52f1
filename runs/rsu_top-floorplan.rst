Top floorplan
=============

The top outline follows from the slice abstract, the band, the stem and the
notch. The figures below come from the slice abstract written from the placed slice
(115.56 x 176.04 um). They change with the routed slice, and the timing that
rests on the placed views is an estimate.

Outline
-------

The outline script computes the die from the slice size and a few fixed
margins. Slices stand 2.16 um from the die edge and from the top's regions, and
the only plain channel, between slices 2 and 3, is 5.4 um. The band is 32.4 um
(120 rows) high, because the 524 ``mwb_`` pins on the west edge need 28.7 um at
two tracks on M4 and M6.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - notch's west edge
     - 2.16 + 115.56 + 5.4 + 115.56 + 2.16
     - 240.84 um
   * - width W
     - 1.5 x 240.84, on a 0.432 um grid
     - 361.584 um
   * - notch width
     - W - 240.84
     - 120.744 um (33.4% of W)
   * - stem width
     - W - 2 x 2.16 - 2 x 115.56
     - 126.144 um
   * - height H
     - 2 x 2.16 + 2 x 176.04 + 2 x 2.16 + 32.4
     - 393.12 um
   * - notch height
     - H / 3, on the 0.27 um row grid
     - 130.95 um, notch from y = 262.17 um
   * - peer region
     - between the band (top at 212.76 um) and the notch
     - 120.744 x 49.41 um
   * - die area
     - W x H less the notch (142,146 - 15,811)
     - 126,335 um2
   * - slices
     - 4 x 115.56 x 176.04
     - 81,373 um2 (64.4% of the die)
   * - top macros
     - 4 x 8.36 x 33.6 + 8.36 x 42.0
     - 1,475 um2
   * - top regions
     - the rest: band, stem, peer region, channel, margins
     - 43,487 um2

The core is the die polygon inset by 1.08 um. With the core equal to the die,
pdngen dropped the vias of the rails on the die edge (PDN-0195), and
``check_power_grid`` then found the cells of the bottom row unconnected.

Because the notch is a third of the width, the stem is about one slice wide,
much wider than the release merge, the register block and the table need. The
placed top logic is about 5,300 um2 of cells, about 12% of the top regions.

Placement of partitions and pins
--------------------------------

.. list-table::
   :header-rows: 1

   * - object
     - place
   * - ``u_slice0``, ``u_slice1``
     - (2.16, 2.16) and (243.888, 2.16), R0, port edge north
   * - ``u_slice2``, ``u_slice3``
     - (2.16, 214.92) and (123.12, 214.92), MX, port edge south
   * - staging macros (4)
     - under the notch edge at 31.3 um pitch, R0, pins west
   * - table macro
     - foot of the stem against slice 1, R0, pins west
   * - ``mwb_`` pins
     - west edge, y 178.2 to 214.92 um, M4 and M6
   * - ``peer_`` pins
     - notch's south-facing edge, x 243.0 to 359.42 um, M5 and M7
   * - ``rel_`` pins
     - south edge, west half of the stem, M5 and M7
   * - clocks and resets
     - south edge, middle of the stem, M7
   * - ``scan_`` and ``reg_`` pins
     - south edge, east half of the stem, M5 and M7

``place_macro`` puts slice 1 at x = 243.888 um, 0.024 um east of the computed
243.864 um, to bring its M5 pins on track, so it stands 2.136 um from the east
edge and the stem is 126.168 um wide.

Power grid
----------

M1 and M2 rails and M5 straps (0.12 um, 5.4 um pitch) cover the top's rows and
cross the top macros, whose M4 supply pins take vias to M5. M6 (0.288 um,
10.8 um pitch) and M7 (0.544 um, 21.6 um pitch) stay sparse, since they carry
the top's signals over the slices. M8 and M9 straps are 1.6 um on an 8.64 um
pitch and carry power alone. M6 meets the slices' M5 supply straps. On the
placed top, ``check_power_grid`` reports every shape of VDD and VSS connected.
IR drop was not run.

The bumps stand on a 25 um checkerboard, so that each rail has a bump every
50 um along x and y. ``signoff/rsu_top.bumps.toml`` holds 93 VDD and 92 VSS
bumps, each fed at three points on every M9 strap of its net under a 16 um pad
(513 points on each rail). It is written from the floorplan database by
``flow/rsu_top/bumps.tcl`` and must be written again when the slice size or
the grid changes.
