r28: release 1.3 of the six levels
==================================

Release 1.3 adds the final revision's spare-cell layout (run r26) and its
first ECO stepping, ``carmine_btb_final_eco1`` (run r27), to the levels of
release 1.2. The other four levels keep release 1.2's RTL, constraints and
flow. All six levels were built to GDS from an empty ``build/`` in a clean
clone and signed off whole with the release bars.

Runs
----

All runs used the repository's thread count of four for the layout stages and
``-j 4`` for the sign-off command, on the 15 cores of the build machine, with
an empty ``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Step
     - Commit
     - Command
     - Outcome
   * - 1
     - ca4fcf9, a clean clone with an empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--release``: synthesis, the two base
       floorplans, the final revision's layout (the ECO stepping's start),
       then the six levels three at a time (``SIGNOFF_PARALLEL``), each built
       to GDS and signed off, then the own checks and the floorplan
       comparison, in 13,243 s (221 minutes), builds included
     - SIGNOFF PASS with the release bars for the five levels of release 1.2
       (29, 30, 30, 29 and 30 checks passed), own checks 4 of 4 on each, 0 of
       34 frozen items different for each of the three frozen levels, placed
       and final. SIGNOFF FAIL for the ECO stepping: ``size``, ``equiv``,
       ``gatesim``, ``goals`` and ``record`` found no synthesized netlist
       (``files.synth``), and the four-state own check stopped on the same
       missing file; the other 25 checks passed
   * - 2
     - ca4fcf9, build of step 1
     - ``signoff run signoff/LEVEL.toml -j 3 --only drc --seed 2 --out
       build/drc-seed2/LEVEL`` on the final revision and the ECO stepping,
       each started once its release run had begun
     - PASS on both: 80 more windows each, 0 violations, in 2,920 s and
       2,686 s
   * - 3
     - 33b3667, the same clone moved to it on the build of step 1
     - ``make signoff SIGNOFF_FLAGS=--release
       SIGNOFF_LEVELS=carmine_btb_final_eco1``
     - SIGNOFF PASS with the release bars: 30 checks passed, own checks 4 of
       4, the record check 19 of 19 and the goals 10 of 10; the synthesized
       netlist byte for byte that of run r27 (49,014 cells); 4,443 s with
       the synthesis
   * - 4
     - ca4fcf9 (five levels) and 33b3667 (the ECO stepping), build of steps
       1 and 3
     - ``make views``, ``make final-views``, ``make fast-views``, ``make
       compact-views``, ``make compact-final-views`` and ``make
       final-eco1-views``, then the ``views-case`` target of each level,
       ``make models-case`` and ``make compact-views-moved-case``
     - Every views check passed on the six levels: the ECO stepping's
       abstract identical to the final revision's and the base revision's
       (430 pins, 13 obstruction layers), the model check within 2 ps at SS
       and FF on each level (largest optimism 1.87 to 1.99 ps), and every
       case target failed on each faulty copy as it must (11 for each level's
       ``views-case``, 3 for ``models-case``)

The cause of step 1's failure
-----------------------------

A metal-only ECO level's layout starts from the final revision's routed
database, so building its GDS does not synthesize its patched RTL. Its
sign-off reads that netlist all the same, as the reference of equivalence
(``files.synth``), and so does its four-state own check. In the build where
run r27 signed the ECO stepping off, the netlist had been made earlier by
``make final-eco1-synth``; a clean build had none. Commit 33b3667 makes each
level's sign-off build its synthesized netlist with its GDS, and makes the
four-state check depend on that netlist. It changes no stage of any other
level: for those, the GDS already depends on synthesis. CI ran on a clean clone
of 33b3667 with an empty ``HOME``: 36 steps passed in 1,141 s.

Step 3 synthesized the patched RTL in the release clone (the netlist is byte
for byte that of run r27, 49,014 cells), found every other stage up to date
by content, and ran the ECO stepping's whole sign-off again with the release
bars. The five other levels were not signed off again at 33b3667; their
inputs are the same at both commits. The release is therefore not one
command from one commit: five levels were signed off at ca4fcf9 and the ECO
stepping at 33b3667, on one build.

The last lines of the runs:

.. code-block:: text

   SIGNOFF PASS carmine_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_compact_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL carmine_btb_final_eco1 (not signed off): 25 passed; failed: gatesim, size, equiv, goals, record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

Every layout came out as before: the final DEF of the base revision, the
final revision and the fast speed grade byte for byte those of the records'
builds, and the ECO stepping's final DEF byte for byte that of run r27. The
release run compared every figure with the rows of ``runs/signoff.csv`` in
its record check, which passed on the five levels of step 1 and on the ECO
stepping in step 3.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
     - Power (mW)
     - Cell area (um2)
     - Wire (um)
     - IR drop, worse rail (%)
   * - ``carmine_btb``
     - +56.5 / +200.7 / +278.1
     - +26.5 / +14.8 / +8.0
     - 62.9
     - 9,625.7
     - 732,987
     - 1.02
   * - ``carmine_btb_final``
     - +57.5 / +216.4 / +286.6
     - +31.3 / +19.5 / +12.0
     - 63.7
     - 10,255.7
     - 774,796
     - 1.23
   * - ``carmine_btb_fast``
     - +9.0 / +136.5 / +186.2
     - +21.2 / +12.5 / +7.1
     - 73.1
     - 10,472.4
     - 897,406
     - 1.18
   * - ``carmine_btb_compact``
     - +33.9 / +183.4 / +257.9
     - +24.1 / +12.8 / +6.3
     - 64.2
     - 10,041.6
     - 890,669
     - 1.21
   * - ``carmine_btb_compact_final``
     - +34.2 / +195.7 / +269.7
     - +25.8 / +15.4 / +8.4
     - 64.4
     - 10,236.5
     - 800,595
     - 1.33
   * - ``carmine_btb_final_eco1``
     - +59.1 / +216.9 / +286.0
     - +31.3 / +19.5 / +12.0
     - 63.7
     - 10,255.7
     - 775,096
     - 1.23

Hold is the lesser of the functional and shift modes at each corner. The
worse rail is VDD in the base revision, the final revision, the fast speed
grade and the ECO stepping, and VSS in the compact levels.

Logs
----

The runs' logs and reports were kept in the release clone's ``build/``, on
the build machine's cache disk, which did not survive a restart of the
machine after the runs. The figures above were read from the runs' reports
while they were there; nothing of this record can be read again from the
logs.

Not checked
-----------

DRC ran on 80 of the die's 400 windows in each level's run, and on 80 more
for the final revision and the ECO stepping in the second draw. Windows
outside the draws were never checked, and whether every new wire of the ECO
lies in a checked window was not measured. The five levels of step 1 were
not signed off again at 33b3667.
