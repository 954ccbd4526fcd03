r26: the final revision laid out again with spare-cell groups
==============================================================

The final revision (``carmine_btb_final``) laid out again from the base
floorplan database with the spare-cell groups of the plan's section *Spare
cells and the first metal-only ECO*, its RTL, constraints, limits and
``[frozen]`` table unchanged. The flow is that of release 1.2 with the groups
placed and fixed ahead of global placement and hold repaired to a 10 ps margin
(96b918d). All runs at four threads.

Trial first
-----------

A trial layout went to GDS in a folder of its own (``PNR_WORK`` and
``PNR_FINAL`` set aside) before the full layout, and these checks ran on it,
each sign-off check with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Check on the trial layout
     - Result
   * - scan stitch
     - 16 chains, core chains 747 to 748 flops, 61 spare flip-flops left out
   * - floorplan check, placed and routed
     - 40 of 40 passed; spare cells: 61 groups, 793 cells, 75.6 um2, none
       used, every sampled row point within 14.8 um of a group
   * - ``make scan-sim``
     - 16 of 16 chains shift as listed
   * - ``make xprop-sim``
     - pass on the RTL, the synthesized and the layout netlist
   * - ``signoff --only equiv``
     - PASS, 6 of 6 items
   * - ``signoff --only rtl``
     - PASS, 7 of 7 items (5 of 35,137 points on random cycles, as before)
   * - ``signoff --only crossings``
     - PASS, 9 of 9 items
   * - ``signoff --only placement``
     - PASS, 4 of 4 items
   * - ``signoff --only lvs``
     - PASS, 7 of 7 items
   * - ``signoff --only structure,constrained``
     - PASS, 6 of 6 items (structure)

No check failed on the tied spares, so nothing is listed against the sign-off
command. The full layout in the level's own folders then gave a DEF
byte-identical to the trial's (the GDS differs in its header date only).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Value
   * - spare groups (grid 13 x 3 in the north band, 1 x 4 in each pair
       channel, 2 x 4 in the centre gap; 2 points in the keep-out dropped)
     - 61 groups, 793 cells, 75.6 um2, each within 2.2 um of its grid point
   * - placement, setup / hold at SS (estimate)
     - +35.7 / +11.2 ps
   * - after the tree, before its repairs
     - -37.6 ps setup, -51.7 ps hold
   * - scan inputs below the 10 ps hold margin after the chain order by leaf
     - 1,216 of 11,340
   * - global route overflow
     - 0 edges
   * - routed, setup at SS / hold at FF (extracted)
     - +57.3 / +9.8 ps
   * - router and antenna violations
     - 0, 0
   * - ECO stage: scan_en buffers upsized, worst tree slew
     - 3, 256.5 ps (one round)
   * - after the ECO, setup at SS / hold at FF (flow)
     - +57.2 / +12.3 ps
   * - hold buffers in the netlist
     - 6,417 (5,955 in release 1.2)

Sign-off
--------

``signoff run signoff/carmine_btb_final.toml -j 4 --record`` on this layout:
SIGNOFF PASS, 29 checks passed, in 74 minutes, with 0 of 34 frozen items
different from the base floorplan (``frozen``, 8 of 8 items). The record
column is that run's. The release 1.2 column is the final revision's
released layout (runs r17 and r22).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Spare-cell layout (r26)
   * - setup at SS, TT, FF (functional)
     - +75.9, +218.5, +276.3 ps
     - +57.5, +216.4, +286.6 ps
   * - hold at SS, TT, FF (both modes)
     - +26.4, +12.8, +6.6 ps
     - +31.3, +19.5, +12.0 ps
   * - power, sustained workload
     - 64.0 mW
     - 63.7 mW
   * - static drop, worst rail
     - 1.25 %
     - 1.23 %
   * - cell area
     - 10,164.5 um2
     - 10,255.7 um2
   * - utilization with the spares / without them
     - 42.65 % / none
     - 43.03 % / 42.72 %
   * - routed wire
     - 759,138 um
     - 774,796 um
   * - spare groups, cells, area
     - none
     - 61, 793, 75.6 um2
   * - placed cells
     - 63,474 (r17)
     - 64,686

The worst setup path at SS is now ``lookup_addr_1[17]`` into the queue's head
register (+57.5 ps), an input path that the placement of the fixed groups and
the 462 more hold buffers moved, against +75.9 ps in release 1.2. Hold at FF
rose to +12.0 ps, above the 10 ps kept for the ECO. The own checks passed on
the layout: scan shift of 16 chains, the four-state runs, 0.78 % SLVT and
the clock report at SS, TT and FF.

A second DRC draw (``--only drc --seed 2``, its own ``--out``) on this
layout at commit c4e9636 passed: 80 more windows, 0 violations (run r27
gives the pair).

Open
----

* The setup margin at SS is 18.4 ps below release 1.2's, on an input path. No
  repair was tried for it, since the level closes with margin.
* The grid's reach is measured on every fourth row, at 2 um steps.
