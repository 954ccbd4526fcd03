r29: release 1.3 again, the six levels in one command at one commit
===================================================================

Run r28 signed release 1.3 off in two parts: five levels from a clean clone
of ca4fcf9, and the ECO stepping again at 33b3667, which builds the
synthesized netlist that its sign-off reads, on the same build. This run made
the whole release again as one command at one commit: a clean clone of
33b3667 with an empty ``build/`` and an empty ``HOME``, the six levels built
to GDS and signed off with the release bars, then the second DRC draw, a
third, and the hand-off views. Its logs were kept on the build machine's
cache disk; the excerpts below are copied from them. CI then passed on a
clean clone of 49fe4e5, which adds only documents to 33b3667, with an empty
``HOME``: 36 steps in 1,179 s.

Runs
----

All runs used the repository's thread count of four for the layout stages and
``-j 4`` for the sign-off command, on the 15 cores of the build machine.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Command
     - Outcome
   * - 1
     - ``make signoff SIGNOFF_FLAGS=--release``: synthesis, the two base
       floorplans, the final revision's layout (the ECO stepping's start),
       then the six levels three at a time (``SIGNOFF_PARALLEL``), each built
       to GDS with its synthesized netlist and signed off, then the own
       checks and the floorplan comparison; 11,217 s (187 minutes), builds
       included, exit status 0
     - SIGNOFF PASS with the release bars on all six levels (29, 30, 30, 29,
       30 and 30 checks passed), own checks 4 of 4 on each, the record check
       18 of 18 on the base revision and 19 of 19 on the others, and 0 of 34
       frozen items different for each of the three frozen levels against
       its base, placed and final
   * - 2
     - ``signoff run signoff/LEVEL.toml -j 3 --only drc --seed 2 --out
       build/drc-seed2/LEVEL`` on the final revision (started when its
       sign-off had ended) and the ECO stepping (started when the release
       command had ended)
     - PASS on both, 0 violations, in 2,401 s and 2,308 s. The layouts and
       the seed are those of run r28's draw, so its windows are the same
   * - 3
     - ``make views``, ``make final-views``, ``make fast-views``, ``make
       compact-views``, ``make compact-final-views`` and ``make
       final-eco1-views``, then the ``views-case`` target of each level,
       ``make models-case`` and ``make compact-views-moved-case``
     - Every target ended with status 0, each level's views in 203 to 238 s.
       The ECO stepping's abstract is identical to the final revision's and
       the base revision's (430 pins, 13 obstruction layers). The model
       check passed on each level at SS and FF, every arc within 2 ps, the
       largest optimism 1.87 ps (fast speed grade) to 1.99 ps (final
       revision and ECO stepping), always on the setup of a scan input. Every
       faulty copy failed as it must: 11 in each level's ``views-case``, 3 in
       ``models-case`` and 1 in ``compact-views-moved-case``

   * - 4
     - ``signoff run signoff/LEVEL.toml -j 3 --only drc --seed 3 --out
       build/drc-seed3/LEVEL`` on the final revision and the ECO stepping,
       side by side with step 3
     - PASS on both, 0 violations, in 2,416 s and 2,423 s: 80 further
       windows of each layout

The last lines of the six sign-off runs:

.. code-block:: text

   SIGNOFF PASS carmine_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_compact_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO stepping's checks, in the order they ended (seconds from the start of
its sign-off):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  size         2 of 2 items passed, 101 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  structure    6 of 6 items passed, 132 s
   PASS  design       14 of 14 items passed, 187 s
   PASS  crossings    9 of 9 items passed, 256 s
   PASS  frozen       8 of 8 items passed, 398 s
   PASS  lvs          7 of 7 items passed, 565 s
   PASS  equiv        6 of 6 items passed, 981 s
   PASS  macros       7 of 7 items passed, 1178 s
   PASS  electrical   13 of 13 items passed, 1190 s
   PASS  parasitics   3 of 3 items passed, 1196 s
   PASS  corners      11 of 11 items passed, 1201 s
   PASS  slack        42 of 42 items passed, 1202 s
   PASS  coverage     3 of 3 items passed, 1518 s
   PASS  bench        16 of 16 items passed, 2327 s
   PASS  power        4 of 4 items passed, 2338 s
   PASS  routing      5 of 5 items passed, 2688 s
   PASS  exceptions   3 of 3 items passed, 2730 s
   PASS  constrained  19 of 19 items passed, 2731 s
   PASS  clocks       16 of 16 items passed, 2731 s
   PASS  sdc          21 of 21 items passed, 2732 s
   PASS  ir           2 of 2 items passed, 2963 s
   PASS  rtl          7 of 7 items passed, 3025 s
   PASS  gatesim      24 of 24 items passed, 3346 s
   PASS  drc          3 of 3 items passed, 3992 s
   PASS  mutants      2 of 2 items passed, 4177 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

Its figures from the report: ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 40, ``synth_cells``
49,014.

Figures
-------

Every figure of the six levels is the one in the table of run r28 (setup,
hold, power, cell area, wire and IR drop, read from each level's report), and
the record check of each level compared its figures with the rows of
``runs/signoff.csv`` and passed. The ECO stepping's final DEF is byte for
byte that of run r27 (SHA-256 beginning 823c3f74).

Where the DRC draws met the ECO's wires
---------------------------------------

The sign-off's own draw and the second draw check 80 windows each of the two
layouts; a third draw (``--seed 3``) was added to cover more of the die. Each
draw also lists the markers of the rules that the stock cells break too,
which the sign-off does not judge. The two layouts differ only in the ECO's
40 touched nets, and in every draw the two lists of unjudged markers differ
in the same windows, all in V5.M6.AUX.2 and M4.S.5, between x = 4 and 100 um
and y = 77 and 153 um:

.. list-table::
   :header-rows: 1

   * - Draw
     - Markers only in the final revision
     - Markers only in the ECO stepping
   * - the sign-off's own (release run, step 1)
     - 9
     - 10
   * - ``--seed 2`` (step 2)
     - 7
     - 7
   * - ``--seed 3`` (step 4)
     - 10
     - 15

So each draw reached some of the ECO's new wires. No judged rule flagged in
any of them.

Not checked
-----------

DRC ran on 80 of the die's 400 windows in each level's run, and on 80 more
in each of the second and third draws for the final revision and the ECO
stepping. Windows outside the draws were never checked, and whether every
new wire of the ECO lies in a checked window was not measured; the
markers show only that some do. The overlap of the three draws was not
measured either.
