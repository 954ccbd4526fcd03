r15: scan enable tree kept through the repairs
==============================================

The placement stage gives ``scan_en`` a buffer tree by setting a fanout limit
of 24 (``scan_enable_fanout``) before ``repair_design``. On the placed layout
of the base revision that tree has 607 buffers and no net over 24 loads. On
the routed DEF the floorplan check finds 247 buffers and a net of 67 loads, as
it did in r08 and r11. Both revisions were built to GDS at commit 1486857, then
again with the fix, and the floorplan check was run on the database of every
stage.

Cause
-----

Each stage's database was written to DEF and put through
``scripts/check_floorplan.tcl``. The tree is whole on ``4_place`` and on
``5_1_tree``, which the clock tree stage writes once the trees are built, and
broken on ``5_cts``, at the end of the same stage. The repairs of the routing
stage add two buffers to what is left, and the ECO adds none.

.. code-block:: text

   5_1_tree: PASS scan enable tree: ... through 607 buffers, widest net 24 loads (limit 24)
   5_cts:    FAIL scan enable tree: ... through 245 buffers, widest net 67 loads (limit 24)
   final:    FAIL scan enable tree: ... through 247 buffers, widest net 67 loads (limit 24)

The repairs of the tree stage were run again one by one on ``5_1_tree.odb``,
with the same settings and thread count. They gave the same counts as the flow
(1,832 buffers removed, 3,173 hold buffers). ``repair_design`` left the tree as
it was, ``repair_timing -setup`` cut it to 245 buffers, and hold repair did
not touch it. The tree's buffers are among those of the setup repair's total:

.. code-block:: text

   [INFO RSZ-0059] Removed 1832 buffers.

Before detailed routing the setup repair sizes every cell for slack and area
and takes out buffers that gain nothing. Both modes hold ``scan_en`` constant
by ``set_case_analysis``, so no timed path runs through the tree and each of
its buffers looks idle. The repair removed 362 of the 607, and the buffers
above them took over their loads. Most nets of the remaining tree then drive
64 SE pins and up to three buffers, and the widest drives 67
(``fanout8627``, a BUFx8 and the third buffer from the port). The same repair
with ``-skip_buffer_removal`` kept the tree (608 buffers, widest net 24), but
it keeps every other buffer too and ended at 36.4 ps at SS against 38.0 ps, so
that option was not used.

Fix
---

Before its repairs, the clock tree stage (``flow/cts.tcl``) traces the tree
from the port through its buffers and marks the buffers and the nets they
drive with ``set_dont_touch``. The mark is stored in the database, so the
repairs of the routing and ECO stages keep the tree as well. Marking the
buffers alone was tried first. The repair then kept them but added 38
buffers on the tree's nets, to 645. After the repairs the stage traces the
tree once more and stops with an error if a net drives more than 24 loads.
A copy of the stage without the two ``set_dont_touch`` lines, run on the same
placed database, stopped there as it must:

.. code-block:: text

   cts: scan_en tree after the repairs, 245 buffers, widest net 67 loads (limit 24)
   Error: cts.tcl, 148 a net of the scan_en tree drives 67 loads after the repairs, over the limit of 24

With the fix the stage reports:

.. code-block:: text

   cts: scan_en tree of 607 buffers kept from the repairs, widest net 24 loads
   cts: scan_en tree after the repairs, 607 buffers, widest net 24 loads (limit 24)
   [INFO RSZ-0059] Removed 1459 buffers.

The final revision keeps its 620 buffers in the same way.

Results
-------

The flow figures are the ECO stage's last lines on extracted wires. The
sign-off figures come from ``signoff run ... --only slack,electrical`` on the
final DEF of each build, and both checks passed on all four layouts. The
before layouts are rebuilds at commit 1486857, not the r12 release layouts,
so their figures differ from r12.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Final before
     - Final after
   * - ``scan_en`` buffers on the final DEF
     - 247
     - 607
     - 240
     - 620
   * - widest ``scan_en`` net (loads, limit 24)
     - 67
     - 24
     - 66
     - 24
   * - floorplan check, scan enable tree item
     - FAIL
     - PASS
     - FAIL
     - PASS
   * - setup WNS at SS, flow (ps)
     - 47.3
     - 56.1
     - 44.2
     - 65.4
   * - hold WNS at FF, flow (ps)
     - 8.6
     - 8.1
     - 7.0
     - 7.6
   * - shift mode setup at SS and hold at FF, flow (ps)
     - 916.6, 8.6
     - 916.1, 8.1
     - 780.2, 7.0
     - 778.0, 7.6
   * - setup slack at SS, sign-off (ps)
     - 53.6
     - 56.5
     - 53.6
     - 75.8
   * - hold slack at FF, sign-off (ps)
     - 6.8
     - 8.0
     - 6.6
     - 6.6
   * - shift mode setup at SS and hold at FF, sign-off (ps)
     - 919.9, 6.8
     - 918.7, 8.0
     - 780.7, 6.6
     - 782.9, 6.6
   * - standard cells, of them hold buffers
     - 59,862, 5,602
     - 60,264, 5,559
     - 63,036, 5,902
     - 63,472, 5,953
   * - cell area, utilization (floorplan check)
     - 9,614 um2, 40.3 %
     - 9,626 um2, 40.4 %
     - 10,119 um2, 42.5 %
     - 10,164 um2, 42.7 %

The tree itself is not timed in either mode, so the fix can move timing only
through the course that the repairs take around the kept buffers. Worst
setup rose in both revisions, and worst hold at sign-off did not fall in
either. The base revision's worst hold in the flow fell
from 8.6 to 8.1 ps at FF. That end is a scan hop in the west group
(``u_group_west.group_b[22]`` to ``group_a[22]``) with no cell between QN and
SI, so its slack is the skew between two leaves of the routed clock tree. It
lies above the 3 ps hold margin, and hold repair leaves it alone. At sign-off
the same hop is the worst hold end at 8.0 ps, against 6.8 ps on a ring input
path before. Some figures away from the worst moved the other way by up to a
few picoseconds. Setup in the shift mode, with 780 ps or more in hand, fell by
1.2 ps in the base revision at sign-off and by 2.2 ps in the final revision in
the flow. Hold at the typical corner fell by 0.3 ps in the base revision (to
14.8 ps) and by 0.2 ps in the final one (to 12.8 ps) at sign-off.

The scan shift simulation (``make scan-sim`` and ``make final-scan-sim``)
passed all 16 chains on both new netlists.

Not checked
-----------

The fast speed grade was not built, though its tree stage runs the same
script. The whole sign-off, equivalence, power and DRC were not run on the new
layouts. The 360 buffers that the base tree keeps (380 in the final revision)
add leakage that was not measured. The floorplan check still fails its
placed-layout item on every routed DEF, by design.
