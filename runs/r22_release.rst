r22: release 1.2 of the five levels
===================================

Release 1.2 adds the compact derivative, ``carmine_btb_compact`` and
``carmine_btb_compact_final``, to the three released levels, opens the
keep-out in every level's abstract and checks every level's timing models in
a chip-level timer. The released levels' layouts are release 1.1's. All five
levels were built to GDS from an empty ``build/`` in a clean clone of the
release commit and signed off whole with the release bars.

Runs
----

All runs used the repository's thread count of four for the layout stages and
``-j 4`` for the sign-off command, on the 15 cores of the build machine.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Step
     - Commit
     - Command
     - Outcome
   * - 1
     - 4963ad8, the build of run r20
     - ``signoff run signoff/LEVEL.toml -j 4 --record`` for the two compact
       levels, each in a clone of its own (run r21)
     - SIGNOFF PASS on both; 17 figures each, committed as bb883c3
   * - 2
     - 649e053, a clean clone with an empty ``build/`` and an empty ``HOME``
     - ``make signoff SIGNOFF_FLAGS=--release``: synthesis, the two base
       floorplans, then the five levels three at a time
       (``SIGNOFF_PARALLEL``), each built to GDS and signed off, then the own
       checks and the floorplan comparison
     - SIGNOFF PASS with the release bars for all five levels (29, 30, 30, 29
       and 30 checks passed), own checks 4 of 4 on each, 0 of 34 frozen items
       different for each of the three frozen levels, placed and final, in
       12,484 s (208 minutes), builds included
   * - 3
     - 649e053, build of step 2
     - ``make views`` with ``LEVEL`` set to each level, then ``make views-case``
       for each level, ``make models-case`` and ``make
       LEVEL=carmine_btb_compact views-moved-case``
     - every views check passed on all five levels, and every views check
       failed on its faulty copies

``make final-views`` and ``make fast-views`` stopped at 649e053 with a shell
syntax error before they reached the views, because the level targets' rule
put a case pattern's parenthesis inside a make function. Step 3 therefore
named the level with ``LEVEL``, which runs the same rules; the level targets
were fixed afterwards in edc1936.

The last lines of the five runs:

.. code-block:: text

   SIGNOFF PASS carmine_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_compact_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: carmine_btb carmine_btb_final carmine_btb_fast carmine_btb_compact carmine_btb_compact_final passed

Figures
-------

The released levels' ECO logs and the compact base's final DEF came out as
before: the same slack at each corner, and the compact base's DEF byte for
byte that of run r20. The release run compared every figure with the rows of ``runs/signoff.csv``
in its record check, which passed on all five levels: the three released
levels' figures are those of run r17, and the compact levels' those of run
r21. The README's targets table gives them level by level.

Not checked
-----------

DRC ran on 80 of the die's 400 windows in each level's run, and no second
draw widened it for this release. The compact levels' mutant survivors are
the released levels' (the same RTL), and were not proved.
