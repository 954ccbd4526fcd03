r08: scan chains stitched by clock leaf
=======================================

The final layout of r06 held 13,233 hold buffers in 68,353 cells, and most of
them sat on scan hops, where one flop's QN drives the next flop's SI. The
chains were stitched by place after the first global placement, so
neighbours in a chain could hang on leaves of the finished tree that arrive
tens of picoseconds apart.

Cause
-----

A scan hop at FF has about 18 ps of its own. The SDFH flop's clock-to-QN is
about 30 ps at FF (25 to 35 ps in the worst hops), and the SI hold time
(4 ps) and the hold uncertainty (8 ps) take 12 ps of it. A hop meets hold only while the capture clock is no
later than the launch clock by more than that, after the reconvergence
credit for the shared part of the tree. This is the worst hop of the place
order in the tree stage of r08 (``reports/cts_scan_hops_place.rpt``):

.. code-block:: text

      0.2  156.8 ^ u_wbuf.g_entry[1].map[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     30.5  187.4 v u_wbuf.g_entry[1].map[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0  187.4 v u_wbuf.g_entry[6].map[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      ...
      0.2  200.9 ^ u_wbuf.g_entry[6].map[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  208.9   clock uncertainty
     -6.5  202.5   clock reconvergence pessimism
      4.3  206.8   library hold time
   -------------------------------------------------------
           -19.4   slack (VIOLATED)

The leaf skew of this hop is 37.6 ps (44.1 ps less 6.5 ps of credit) and the
flop's own margin is 18.2 ps. All ten hops of that report read the same way,
with 34 to 41 ps of skew against 12 to 23 ps of margin. Over the 3,555 scan
hops below the 3 ps margin at FF in a tree of the r06 kind (bank clocks by
leaf copies, chains by place), the skew was 20.2 ps on average and at most
48.2 ps, and the flop's margin 18.3 ps on average and never below 9.3 ps.
These figures come from a run of the tree stage outside the flow, on the
same placed database, which reported the worst hop at each of 6,053 scan
inputs at FF. So the hold buffers paid for leaf skew. The flop's own margin,
never below 9 ps, covers a hop whose leaves arrive within a few picoseconds
of each other.

Fix
---

The tree stage now stitches the chains again after the tree is built and
before hold repair (``flow/scan_order.tcl``). Each chain keeps its flops, its
ports and its length. Within a chain the flops are grouped by clock net, and
the groups follow each other from the latest early arrival to the earliest,
so that, by the arrivals at the slow corner, no hop captures later than it
launches. Groups that arrive within 4 ps of
each other are taken nearest first, to keep the scan wires short. The new
order is written to ``scan_chains_tree.txt``, which the scan shift check
reads on the final layout.

.. code-block:: text

   cts: chains in place order, 3551 of 10846 scan inputs below the 3 ps hold margin, worst -24.1 ps
   scan: 16 chains stitched again by clock leaf, 1894 leaf groups
   cts: chains in leaf order, 483 of 10846 scan inputs below the 3 ps hold margin, worst -27.6 ps

The hops still below the margin join leaves of the write buffer's twice-gated
branches that arrive within about 10 ps of each other at the slow corner.
The 5 % early and late derates on the 120 to 150 ps of their paths that the
two flops do not share add another 15 to 20 ps at FF.

Results
-------

The tree-stage figures compare the flow of r08 with a run of the same stage
that left the chains in place order, both on the same placed database and
with the bank clocks of r09. The final figures compare r06 and r07 with the
final layout of r08, which carries both changes. At the tree stage the leaf
order alone took the hold buffers from 8,502 to 2,184, and the bank clocks
alone from 3,458 to 2,184 (``r09_sram_clock_feed.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - scan inputs below the hold margin after the tree
     - 3,551
     - 483
   * - hold endpoints found by the tree stage's repair
     - 3,679
     - 657
   * - hold buffers of the tree stage
     - 8,502
     - 2,184
   * - hold buffers of the routing and ECO stages
     - not recorded for r06
     - 1,702 and 601
   * - hold buffers in the final netlist
     - 13,233 (r06)
     - 4,487
   * - standard cells in the final netlist
     - 68,353 (r06)
     - 59,394
   * - cell area, utilization (floorplan check)
     - 10,268 um2, 43.1 % (r06)
     - 9,519 um2, 39.9 %
   * - SLVT share
     - 2.71 % (r06)
     - 7.17 %
   * - power on the workload
     - 63.6 mW (r07)
     - 63.7 mW
   * - setup and hold WNS after the ECO, SS and FF (ps)
     - 56.1, 6.9 (r06)
     - 46.7, 7.8

The hold buffers are counted by their names (``hold*``) in the final netlist,
the cells by the SLVT check (``make vt-share``), and the utilization by
``scripts/check_floorplan.tcl`` on the final DEF. That check also reports two
failures on the final DEF. One says that it reads only placed layouts. The
other finds a net of the ``scan_en`` tree with 67 loads against the flow's
limit of 24 (24 at placement). Only the placement stage sets that limit, and
the tree had 232 buffers left on the final DEF, against 607 on the placed
one. Shift-mode timing is met and the sign-off command sets no fanout limit,
so this is left open.

The SLVT share is 7.17 %, against 2.71 % in r06, and far within its limit of
25 %. The setup repair of the tree stage moved 3,918 cells to SLVT in this
run, and the r06 logs that would show the same step are not kept, so the rise
is not explained here. Setup WNS after the ECO is 46.7 ps at SS, on the same
kind of path as in r06 (``lookup_addr_0`` into the L0 output register).

The sign-off power check (``signoff run signoff/carmine_btb.toml --only
power``) gave 63.7 mW on the r08 layout, against 63.6 mW in r07. The banks
take 49.7 mW in both. The r07 record does not split the other 14 mW, so the
saving of 8,959 cells can't be told apart from the extra leakage of the SLVT
cells. In r08 the split is 4.7 mW clock, 5.9 mW sequential, 3.4 mW
combinational and 2.3 mW leakage (the last overlaps the others).
