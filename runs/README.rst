Layout runs
===========

Each row is one run of the layout stages on the netlist that synthesis gave at
the time, for the base revision (``carmine_btb``) or the final revision
(``carmine_btb_final``). The RTL changed between some runs, so the cell counts differ. Setup
figures are at the slow corner (SS) and hold figures at the fast corner (FF),
both in the functional mode unless noted. Placement figures are on estimated
wires, routed figures on extracted wires. Overflow is in overflowing gcell
edges of the last global route, except where the router's track total is
given. Area is standard-cell area without taps and fill, with its share of the
23,832 um2 of core less banks and keep-out, or of the compact outline's where
the row gives it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - carmine_btb
     - placement, new outline
     - -182.0
     - -4,164.5
     - -7.3 (SS)
     - not routed
     - not routed
     - 10,562 (44.3 %)
   * - r02
     - carmine_btb
     - global route, stopped
     - 13.4 (tree)
     - 0 (tree)
     - 6.0 (tree)
     - 43,264 tracks
     - not routed
     - 8,907 at placement
   * - r03
     - carmine_btb
     - routing
     - 51.6
     - 0
     - 1.9
     - not counted
     - 0
     - not measured
   * - r04
     - carmine_btb
     - ECO and GDS
     - 54.2
     - 0
     - 6.9
     - 9 edges, not checked then
     - 0
     - 10,320 (43.3 %)
   * - r05
     - carmine_btb
     - routing, from the r04 tree
     - 56.7
     - 0
     - 5.2
     - 0
     - 0
     - not measured
   * - r06
     - carmine_btb
     - ECO and GDS
     - 56.1
     - 0
     - 6.9 (also in shift mode)
     - 0
     - 0
     - 10,268 (43.1 %)
   * - r07
     - carmine_btb
     - whole sign-off of r06 with the record
     - 61.4
     - 0
     - 6.5 (FF)
     - 0
     - 0
     - 10,268 (43.1 %)
   * - r08
     - carmine_btb
     - ECO and GDS, chains by clock leaf, banks on the register tree
     - 46.7
     - 0
     - 7.8 (also in shift mode)
     - 0
     - 0 (router only)
     - 9,519 (39.9 %)
   * - r09
     - carmine_btb
     - sign-off checks of r08, all but rtl and the project checks
     - 58.5
     - 0
     - 6.9
     - 0
     - 0
     - 9,519 (39.9 %)
   * - r11
     - carmine_btb_final
     - ECO and GDS
     - 21.3
     - 0
     - 7.7 (6.3 in shift)
     - 0
     - 0 (router)
     - 10,811 (45.4 %)
   * - r12
     - carmine_btb
     - release sign-off, SIGNOFF PASS
     - 58.5
     - 0
     - 6.9
     - 0
     - 0
     - 9,519 (39.9 %)
   * - r12
     - carmine_btb_final
     - release sign-off, SIGNOFF PASS
     - 86.3
     - 0
     - 5.9
     - 0
     - 0
     - 10,141 (42.6 %)
   * - r13
     - carmine_btb
     - r12 layout timed with the SRAM check derate
     - 58.5
     - 0
     - 1.9
     - 0
     - 0
     - 9,519 (39.9 %)
   * - r13
     - carmine_btb_final
     - r12 layout timed with the SRAM check derate
     - 86.3
     - 0
     - 1.5
     - 0
     - 0
     - 10,141 (42.6 %)
   * - r14
     - carmine_btb_fast
     - ECO and GDS
     - 9.5
     - 0
     - 7.7
     - 0
     - 0 (router)
     - 10,446 (43.8 %)
   * - r15
     - carmine_btb
     - ECO and GDS, ``scan_en`` tree kept through the repairs
     - 56.1
     - 0
     - 8.1 (also in shift mode)
     - 0
     - 0 (router)
     - 9,626 (40.4 %)
   * - r15
     - carmine_btb_final
     - ECO and GDS, ``scan_en`` tree kept through the repairs
     - 65.4
     - 0
     - 7.6 (also in shift mode)
     - 0
     - 0 (router)
     - 10,164 (42.7 %)
   * - r16
     - carmine_btb_fast
     - whole sign-off of r14, SIGNOFF FAIL (electrical, record)
     - 9.3
     - 0
     - 6.9
     - 0
     - 0
     - 10,446 (43.8 %)
   * - r17
     - carmine_btb
     - release sign-off, SIGNOFF PASS
     - 56.5
     - 0
     - 8.0
     - 0
     - 0
     - 9,626 (40.4 %)
   * - r17
     - carmine_btb_final
     - release sign-off, SIGNOFF PASS
     - 75.9
     - 0
     - 6.6
     - 0
     - 0
     - 10,165 (42.7 %)
   * - r17
     - carmine_btb_fast
     - release sign-off, SIGNOFF PASS
     - 9.0
     - 0
     - 7.1
     - 0
     - 0
     - 10,472 (43.9 %)

   * - r19
     - carmine_btb_compact
     - ECO, stopped by its tree slew check (first compact outline)
     - 28.7 (routed)
     - 0
     - 4.6 (routed)
     - 0
     - 0 (router)
     - not measured
   * - r19
     - carmine_btb_compact_final
     - ECO and GDS (first compact outline)
     - 69.8
     - 0
     - 7.6
     - 0
     - 0 (router)
     - 10,254 (47.9 % of 21,400)
   * - r20
     - carmine_btb_compact
     - ECO and GDS
     - 22.1
     - 0
     - 6.8
     - 0
     - 0 (router)
     - 10,042 (46.5 % of 21,605)
   * - r20
     - carmine_btb_compact_final
     - ECO and GDS
     - 30.7
     - 0
     - 8.5
     - 0
     - 0 (router)
     - 10,237 (47.4 % of 21,605)
   * - r26
     - carmine_btb_final
     - ECO and GDS, with 61 spare-cell groups
     - 57.2
     - 0
     - 12.3
     - 0
     - 0 (router)
     - 10,256 (43.0 %; 42.7 % without the spares)
   * - r27
     - carmine_btb_final_eco1
     - metal-only ECO on r26, 40 nets routed again, and GDS
     - 57.1
     - 0
     - 12.3
     - 0
     - 0 (router)
     - 10,256 (43.0 %), 16 spares in use
   * - r30
     - carmine_btb
     - ECO and GDS, scan_en timed in shift
     - 43.7
     - 0
     - 8.4
     - 0
     - 0 (router)
     - 9,695 (40.7 %)
   * - r30
     - carmine_btb_final
     - ECO and GDS, scan_en timed in shift
     - 33.2
     - 0
     - 10.6
     - 0
     - 0 (router)
     - 10,231 (42.9 %)
   * - r30
     - carmine_btb_fast
     - ECO and GDS, WALK_CONTEXT clear
     - 29.4
     - 0
     - 9.2
     - 0
     - 0 (router)
     - 10,367 (43.5 %)
   * - r30
     - carmine_btb_compact
     - ECO and GDS, scan_en timed in shift
     - 10.8
     - 0
     - 8.0
     - 0
     - 0 (router)
     - 10,058 (46.6 % of 21,605)
   * - r30
     - carmine_btb_compact_final
     - ECO and GDS, own synthesis with the WALK_CONTEXT clear
     - 53.1
     - 0
     - 7.2
     - 0
     - 0 (router)
     - 10,163 (47.0 % of 21,605)
   * - r30
     - carmine_btb_final_eco1
     - metal-only ECO on r30's final revision, 47 nets routed again, and GDS
     - 30.1
     - 0
     - 10.6
     - 0
     - 0 (router)
     - 10,231 (42.9 %), 19 spares in use
   * - r31
     - carmine_btb_final
     - ECO and GDS, WALK_CONTEXT cleared one ring_clk edge after the request
     - 56.8
     - 0
     - 10.6
     - 0
     - 0 (router)
     - 10,245 (43.0 %)
   * - r31
     - carmine_btb_final_eco1
     - metal-only ECO on r31's final revision, 42 nets routed again, and GDS
     - 56.8
     - 0
     - 10.6
     - 0
     - 0 (router)
     - 10,245 (43.0 %), 16 spares in use

The records below explain the runs that changed the flow:

* ``r02_fenced_write_buffer.rst``: the write buffer fence and the congestion
  over banks 3 and 4.
* ``r04_first_route.rst``: the first routed layouts and the choice of the bank
  clock leaf.
* ``r05_overflow_check.rst``: the overflow check and the layer reserve.
* ``r06_shift_mode_and_ports.rst``: the sign-off findings on r04 and the run
  that answered them.
* ``r07_signoff_record.rst``: the whole sign-off of r06 with ``--record``,
  which ended in SIGNOFF PASS.
* ``r08_scan_by_leaf.rst``: the scan chains stitched again by clock leaf
  after the tree, and what it did to hold buffers, area and power.
* ``r09_sram_clock_feed.rst``: the banks' clock from the register tree, the
  clock report's missing wires, and the sign-off checks of r08.
* ``r10_mutant_proofs.rst``: the survivors of the sign-off mutant check of
  draw 1, each proved equal to the RTL or left open with its reason. It is a
  run of the RTL checks, not of the layout, so it has no row above.
* ``r11_final_first_placement.rst``: the first layout of the final revision,
  its walk crossings, the L0 select registered off the input path and the
  scan-chain ends at the walk's synchronizers.
* ``r12_release.rst``: release 1.0, the whole sign-off of both revisions with
  the release bars from a clean clone, the record runs before it, a second
  draw of DRC windows and mutants, the hand-off views, and a repeat of the
  release from a clean clone as a new user would run it.
* ``r13_sram_check_derate.rst``: the bank's setup and hold checks derated
  like its delays, and both release layouts timed again with it.
* ``r14_fast_first_layout.rst``: the first layout of the fast speed grade from
  the final revision's RTL, its worst paths by unit and kind after placement,
  the closure plan drawn from them and the routed result.
* ``r15_scan_enable_tree.rst``: the ``scan_en`` tree that the tree stage's
  setup repair took apart, and the dont_touch mark that keeps it in both
  revisions.
* ``r16_fast_signoff.rst``: the fast speed grade's first whole sign-off, its
  slew failure on the ``scan_en`` tree and the ECO step that upsizes the tree.
* ``r17_release.rst``: release 1.1, the whole sign-off of the three levels
  with the release bars from a clean clone, the record runs before it and the
  hand-off views.
* ``r18_timing_models.rst``: the timing models of release 1.1 against the
  routed netlists in a chip-level timer, arc by arc at SS and FF. It reads the
  release layouts and builds none, so it has no row above.
* ``r19_compact_trial.rst``: the trial layouts of the compact levels in the
  first compact outline, which sized the outline again, and the ECO's tree
  slew over its limit on the ECO's own routes.
* ``r20_compact_layouts.rst``: both compact levels in their outline, their
  paths after placement, the compact base's placement and the L0 box that
  was tried and rejected.
* ``r21_compact_signoff.rst``: the whole sign-off of both compact levels with
  ``--record``, and the compact final revision against the released one. It
  signs off the layouts of r20, so it has no row above.
* ``r22_release.rst``: release 1.2, the whole sign-off of the five levels with
  the release bars from a clean clone, and the hand-off views of the five.
* ``r23_eco_route_trial.rst``: the metal-only ECO route on a copy of the
  final revision's routed layout, with a logically neutral edit of 28 nets,
  every other wire held, and the nets rerouted compared with the touched
  ones. It builds no level's layout, so it has no row above.
* ``r24_eco1_mask_point.rst``: the first ECO's mask point and STATUS edit
  found by query, its mapping tried on a scratch copy with trial spares (the
  combinational mask missed by 115 ps on estimated wires, so the match is
  registered), and the registered match applied on the trial spare-cell
  layout with its function check. It builds no level's layout, so it has no
  row above.
* ``r25_eco1_timing.rst``: the first ECO's timing closed on the routed
  spare-cell layout, by a compare in one spare group and the match flop's
  clock leaf chosen by arrival, before and after the incremental route. It
  builds no level's layout, so it has no row above.
* ``r26_spare_layout.rst``: the final revision laid out again with spare-cell
  groups, its trial through the checks that tied spares could break, and its
  sign-off with ``--record`` against release 1.2's final revision.
* ``r27_eco1_stepping.rst``: the first ECO stepping made in metal on r26's
  layout, its spares, route, timing before and after, function and wire
  checks, and its sign-off with ``--record``.
* ``r28_release.rst``: release 1.3, the whole sign-off of the six levels with
  the release bars from a clean clone, the ECO stepping's missing reference
  netlist and its sign-off again after the fix, the second DRC draw on the
  final revision and the ECO stepping, and the hand-off views of the six. Its
  layouts are those of the runs above, so it has no row.
* ``r29_release.rst``: release 1.3 again as one command from a clean clone of
  its commit, the six levels at SIGNOFF PASS with the release bars, the
  second DRC draw, a third draw (``--seed 3``) on the final revision and the
  ECO stepping, and the hand-off views of the six. Its layouts are those of
  the runs above, so it has no row.
* ``r30_walk_context_scan_en.rst``: the six levels laid out again from a
  clean clone with the ring reset's clear of WALK_CONTEXT and ``scan_en``
  timed in the shift mode, and the whole sign-off of each with ``--record``.
* ``r31_final_walk_context.rst``: the final revision laid out again from its
  patch that clears WALK_CONTEXT one ``ring_clk`` edge after the walk
  request, its ECO stepping with the response mask alone, and the whole
  sign-off with ``--record`` of those two, the fast speed grade and the
  compact final revision, whose layouts came out as in r30 and have no row.
