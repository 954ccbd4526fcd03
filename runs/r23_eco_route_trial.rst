r23: metal-only ECO route on the final revision's routed layout
================================================================

The functional ECO of the final revision must change only the connections of
spare cells and of the nets that the change touches, and their wires on M1 to
M7. This run tries the route of such an ECO on a copy of the final revision's
routed database of release 1.2 (``7_eco.odb``, 158,568 cells with fill, 64,832
nets, no spare cells), with a logically neutral edit, before the spare-cell
layout exists. It was run at commit ef7ff1c with
``make LEVEL=carmine_btb_final eco-trial``,
``ECO_TRIAL_START`` and ``ECO_TRIAL_START_DEF`` pointed at the copies, with 4
threads.

The edit
--------

``tests/eco/neutral_edit.tcl`` swaps the A and B inputs of 13 symmetric
two-input gates (NAND2, NOR2, AND2, OR2, XOR2, XNOR2), the topmost two with
eligible nets in each of 12 slices of the top 25 um of the core, and moves one
gate input from one buffer's output to another buffer of the same net. Clock
nets, port nets, nets of more than 8 pins, dont_touch cells and hold buffers
are left alone. The edit touches 28 nets, 27 of them with all pins between
y = 126.8 um and the core's top edge at 152.8 um. The moved load's new net
(``net9870``) reaches down to y = 47.7 um.

Cause and fix
-------------

The first route of the touched nets was the flow's own ECO route: the touched
nets lose their wires, the global route is updated between
``-start_incremental`` and ``-end_incremental``, and the detailed router runs
on the whole database. The router loads the other wires but moves them where
they stand in the way of the new ones. On a first prototype edit of 16 nets,
with its gates in the top rows, it changed the wires of 276 untouched nets and
still ended with 13 opens on touched pins:

::

   [WARNING DRT-9910] 13 violations are left after 4 rounds; this layout does not close.
   compare_wires: FAIL, 292 nets differ against 16 expected: 276 unexpected, 0 unchanged

On the 28-net edit of this run the same route, from a copy of the stage script
without the hold, closed, but it moved the wires of
6 untouched signal nets (``net3206`` and ``net3211`` among them). No clock net
moved in either case.

``flow/eco_route.tcl`` now holds every untouched net while the touched nets are
routed. Clock nets first, each untouched net is made special, its wire's shapes
(segments, vias and patches) are copied into special wiring, and its own wire
is detached and kept aside. The detailed router then sees only the touched nets
as nets to route, and treats all other wiring as fixed. After the route, each
held net loses its special wiring and gets its own wire back, so no shape of it
has moved. Holding 64,804 nets (2,209 of them clock nets, 1.8 million shapes)
and giving the wires back took about 2 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - touched nets (fixed before the route)
     -
     - 28
   * - nets whose wiring differs from the start (``compare_wires.py``)
     -
     - 28, exactly the touched nets
   * - untouched nets moved by the route, without and with holding
     -
     - 6 and 0
   * - cells added, removed, moved or resized
     -
     - 0 of 158,568
   * - violations of the route, of the whole layout, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - setup WNS at SS, TT, FF (ps)
     - +65.4, +210.9, +266.9
     - +65.4, +210.9, +266.9
   * - hold WNS at SS, TT, FF (ps)
     - +27.7, +14.5, +7.6
     - +27.7, +14.5, +7.6
   * - shift mode, setup at SS and hold at FF (ps)
     - +778.0, +7.6
     - +778.0, +7.6
   * - ``core_clk`` skew, setup at SS, hold at FF (ps)
     - 248.5, 99.7
     - 248.5, 99.7
   * - ``ring_clk`` skew, setup at SS, hold at FF (ps)
     - 101.6, 24.3
     - 101.6, 24.3
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0

The route of the touched nets took 25.5 s (global route update 3.9 s,
detailed route 19.5 s), and the whole stage, with extraction and timing before
and after, 78 s. The skew figures are those of ``report_clock_skew``, which
includes the clock uncertainty and CRPR. The log's lines:

::

   eco_route: 28 nets touched, 28 wires destroyed
   eco_route: 64804 nets held as special wiring (2209 clock nets), 1805729 shapes
   eco_route: route of the touched nets took 25.5 s
   eco_route: all 158568 cells as before the edits
   eco_route: 0 violations left by the route of the touched nets
   eco_route: 0 router violations in the whole layout
   eco_route: 0 antenna violations
   compare_wires: PASS, the 28 differing nets are exactly the expected ones

The held route on the 16-net prototype edit also closed with 0 violations, and
its 16 differing nets were exactly the touched ones. ``make compare-wires-case``
moved one straight segment of the untouched net ``_000001_`` by one M2 track
in a copy of the result, and the comparison failed on that net alone:

::

   compare_wires: FAIL NETS _000001_ differs and is not in the expected set
   compare_wires: FAIL, 29 nets differ against 28 expected: 1 unexpected, 0 unchanged

What is open
------------

* The trial layout has no spare cells. The route of spares' inputs away from
  their tie net, and of their outputs into the north band, is still untried.
* Timing is the same to 0.1 ps before and after, because none of the touched
  nets lies on a worst path at any corner. The trial therefore shows that
  untouched wires and the clock tree kept their timing, not how the stage
  reports a path that the edit slows.
* The edit is neutral by construction (symmetric functions, loads moved
  between buffers of one net). Its netlist was not checked for equivalence.
* A touched net whose pin has no access point among the held wires would stop
  the stage with the violations reported. The library does not release held
  neighbours to make room, and that case was not met here. Since untouched
  nets are not routed while they are held, a pin without an access point on
  an untouched net cannot stop the route.
* The library's check of the whole layout counts the router's rule
  violations. Connectivity of the result was checked only by the route's own
  report of opens on the touched nets. Sign-off's LVS was not run on the
  trial.
* Sign-off's ``nets_rerouted`` figure was not computed, since the ECO level
  has no sign-off configuration yet. Whether it counts nets as the own
  comparison does is unverified.
* The final revision's DEF was written identically before and after
  ``extract_parasitics`` in this run, although the flow writes its views before
  extraction because extraction once dropped the router's patches.
