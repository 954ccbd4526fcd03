r20: the compact levels in their outline
=========================================

Both compact levels laid out in the outline of the plan's section *Compact
derivative* (pair channels of 326 sites, a centre gap of 533 sites, 540 rows;
die 237.330 x 150.120 um), with the released flow and the ECO's tree sizing on
its own routes (06c9c5b). The compact base ran from its floorplan through GDS;
the compact final revision started from the compact base floorplan database.
The netlists are the released levels' (synthesis of the same sources and
design lists). Figures at SS are setup, at FF hold, from the stages' logs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb_compact``
     - ``carmine_btb_compact_final``
   * - placement, setup WNS / TNS at SS (estimate)
     - -133.3 / -4,128.2 ps
     - -25.9 / -96.5 ps
   * - after the tree, before its repairs
     - -185.1 ps
     - -101.4 ps
   * - after the tree stage's repairs, setup / hold at SS
     - +32.9 / +17.5 ps
     - +24.1 / +20.0 ps
   * - global route: overflow; setup WNS on global routes
     - 0 edges; -2.6 ps
     - 0 edges; -73.4 ps
   * - global route: share of the die over 100 %, tightest gcell
     - 20.0 %, 122 %
     - 12.2 %, 121 %
   * - after the route stage's repairs, overflow
     - 0 edges
     - 0 edges
   * - routed, setup at SS / hold at FF (extracted)
     - +22.3 / +2.5 ps
     - +31.4 / +2.5 ps
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - ECO: scan_en buffers upsized, worst tree slew after it
     - 21, 265.1 ps (one round)
     - 3, 267.4 ps (one round)
   * - after the ECO, setup at SS / hold at FF
     - +22.1 / +6.8 ps
     - +30.7 / +8.5 ps
   * - routed wire length
     - 889,326 um
     - 799,446 um
   * - cells, cell area (floorplan check on the routed layout)
     - 64,982, 10,041.6 um2
     - 65,270, 10,236.5 um2
   * - utilization (core less banks and compact keep-out)
     - 46.48 %, reported
     - 47.38 %, in the 47 % to 48 % window
   * - north band density
     - 52.3 %
     - 53.8 %

``make compare-floorplans`` found 0 of 34 items different between the compact
base and the compact final revision, placed and final, and the released pairs
unchanged. ``make own-checks`` passed 4 of 4 on both levels.

Paths after placement
---------------------

``make compact-paths`` and ``make compact-final-paths``, the worst setup
endpoint of each kind at SS on estimated wires with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Kind
     - compact base (ps)
     - compact final (ps)
   * - pins to L0 select
     - -133.3
     - +16.9
   * - pins to request queue
     - +29.9
     - +54.2
   * - pins to write buffer
     - +222.2
     - +182.8
   * - bank issue
     - +178.8
     - +152.5
   * - SRAM read
     - +647.4
     - +655.0
   * - crossbar to response
     - -67.9
     - -20.6
   * - to prediction pins
     - +129.7
     - +37.8
   * - write-buffer forward
     - +32.4
     - +45.9
   * - write-buffer read pick
     - +64.0
     - -25.9

The tree stage's repairs closed all of them in both levels.

The compact base's placement
----------------------------

The compact final revision placed as the plan has it, with the L0 under its
pins west of the centre (3,421 registers centred at 32.4, 114.0 um in the
core), the queue beside it and the write buffer in the centre gap. The compact
base did not: its L0 came to lie in the north-west corner above a band of the
write buffer that the placer spread westward under it (L0 registers centred
at 69.3, 127.1 um, the queue at 41.5, 96.1 um), and the crossbar filled the
centre. Its placement missed by 133 ps on the L0 lookup, and its global route
was 19 % longer than the released base's at the same stage (1,010,353 against
848,943 um; the compact final revision's was 5 % longer than the released
final's). The tree stage's repairs and the route closed it with 22 ps to spare,
at the cost of about 4,700 more cells and 416 um2 more cell area than the
released base (46.48 % against the plan's about 45 %).

One change was tried at placement and rejected: a box that held the L0 under
its pins during global placement alone (x from 12 to 64 um, north-anchored,
taken away before buffering). It placed the L0 as planned (35.3, 113.0 um) and
cut the placement miss to -36.6 ps, but the crossbar then filled the centre
gap down to the south edge and the global route grew to 1,102,809 um with
24.1 % of the die over 100 %, against 1,010,353 um and 17.0 % without it. The
layout was kept as the flow gives it; the plan lists the compact base's
placement as a weakness.
