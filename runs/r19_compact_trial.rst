r19: trial layouts in the first compact outline
================================================

The compact derivative's first outline was sized from release 1.1's routed
cell area of the final revision (10,164.5 um2, run r17) at 47.5 %: pair
channels of 324 sites, a centre gap of 530 sites and 538 rows, for a core of
232.416 x 145.260 um and a die of 236.736 x 149.580 um (35,411 um2). Both
compact levels were laid out in it through every stage with the released
flow, at the commits that added the compact levels (the settings file then
held these counts). This run decided the outline and one change to the ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb_compact``
     - ``carmine_btb_compact_final``
   * - placement, setup WNS at SS (estimate)
     - -95.0 ps
     - -28.0 ps
   * - after the tree stage's repairs, setup / hold WNS at SS
     - +36.2 / +22.3 ps
     - +35.0 / +19.5 ps
   * - global route overflow, before and after repair
     - 0 / 0
     - 0 / 0
   * - global route wire length
     - 1,098,393 um
     - 939,882 um
   * - routed, setup WNS at SS / hold WNS at FF (extracted)
     - +28.7 / +4.6 ps
     - +69.8 / +5.6 ps
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - ECO
     - failed: scan_en tree at 335.8 ps
     - passed, +69.8 / +7.6 ps
   * - routed cell area, utilization
     - not measured (no final layout)
     - 10,253.5 um2, 47.91 %

Outline
-------

The compact final revision's routed layout measured 47.91 % of 21,400.1 um2
(core less banks and the compact keep-out): inside the 47 % to 48 % window,
but 19 um2 of cell area from its top, the case that the plan's review (DR-C1)
warns of. Its routed cell area was 89 um2 more than in the released outline,
from more repair buffers on the longer nets of a denser band. The outline was
sized again from this trial's cell area at 47.5 %, which needs 21,586 um2 of
placeable area, 186 um2 more. Two more rows and eleven more sites (each pair
channel two sites wider, the centre gap three) give 213 um2, for 47.46 % at
the trial's cell area and a die of 35,628.0 um2, within the 35,700 um2 limit.
Run r20 is the layout in that outline.

ECO
---

The compact base's ECO upsized 25 buffers of the ``scan_en`` tree to 268.0 ps
of slew on the old routes, under the 272 ps target (85 % of the 320 ps limit),
and its own check then measured 335.8 ps on the new routes and stopped the
stage, as it must:

.. code-block:: text

   eco: scan_en tree, 25 buffers upsized, worst slew 268.0 ps on the old routes (target 272.0 ps)
   eco: scan_en tree after the ECO, worst slew 335.8 ps (limit 320.0 ps)
   Error: eco.tcl, 178 the scan_en tree has 335.758118 ps of slew after the ECO, over the limit of 320.0 ps

Upsized buffers are wider and move in legalization, and their nets and those
of the neighbours they push are routed again, so the slews that the sizes were
chosen on are not the final ones. The ECO now sizes the tree again on its own
routes while the worst slew is over the target, for up to three rounds, and
holds the last to the limit (06c9c5b). The released levels end their first
round under the target (267.9, 253.2 and 266.8 ps in release 1.1), so their
ECO does the same as before.
