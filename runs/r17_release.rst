r17: release 1.1 of the three levels
====================================

Release 1.1 adds the fast speed grade ``carmine_btb_fast`` to the two
revisions, and lays both revisions out again with the corrections made after
release 1.0: the SRAM's setup and hold checks derated (r13), the ``scan_en``
tree kept through the repairs (r15) and upsized in the ECO (r16). All three
levels were built to GDS from an empty ``build/`` in a clone of their own and
signed off whole with the release bars.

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
     - fce8bc9 (base), ee4d35f (final, fast), one build
     - ``signoff run signoff/LEVEL.toml -j 4 --record --only
       bench,size,placement,routing,exceptions,constrained,slack,power,sdc,electrical,goals``,
       one run a level, each in a clone of its own on the same build
     - 11 checks passed on each level; 16, 17 and 17 figures written, each
       level's rows committed together as c4b172e
   * - 2
     - clone at 14ec472, moved to c4b172e before the sign-off
     - ``make base-floorplan``, then ``make gds``, ``make final-gds`` and
       ``make fast-gds`` side by side (839 s), then ``make signoff
       SIGNOFF_FLAGS=--release`` (5,757 s)
     - SIGNOFF PASS with the release bars for all three levels, own checks 4 of 4
       on each, 0 of 34 frozen items different between the base and each
       frozen level, placed and final
   * - 3
     - c4b172e, build of step 2
     - ``make views``, ``make final-views`` and ``make fast-views`` (781 s),
       then ``make views-case``, ``make final-views-case`` and ``make
       fast-views-case``
     - every views check passed, the three abstracts identical (430 pins, 13
       obstruction layers), and every views check failed on its faulty copy of
       each level's views

The base revision's record run read the layout of commit fce8bc9, from before
the ECO's ``scan_en`` step. That step upsized no buffer of the base revision,
so its layout is the same at ee4d35f, and the release run found every recorded
figure again. Commit 14ec472 differs from c4b172e only in
``doc/interface.rst`` and ``runs/signoff.csv``, which no build stage reads, and
every stage was found up to date by content when the sign-off started.

The last lines of the three runs:

.. code-block:: text

   SIGNOFF PASS carmine_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS carmine_btb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: carmine_btb carmine_btb_final carmine_btb_fast passed

Each level's record check found every recorded figure again. The fast grade's
own clock report ran with the base constraints' bar of 53.6 ps (5 % of 1.071
ns), a fault of the make target found after the release. Commit 11351e0 reads
each level's own constraints, and the report on the same layout, built again
in the working tree with equal figures, passed the bar of 46.9 ps with the SRAM
clock pins at most 4.6 ps from their mean.

The mutant check left survivors 17 and 18 in all three levels (bit 67 of the
row builder's written row, the inverted second stage of the configuration
toggle synchronizer) and 94 (the reset term of the east group's lane A clock
gate), and 108 in the base revision (the half-valid term of the idle flag).
Run r10 proved 17 and 18 equal on the base RTL and left 94 and 108
undecided, and none was proved on the final revision's or the fast grade's
RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb``
     - ``carmine_btb_final``
     - ``carmine_btb_fast``
   * - setup slack at SS, TT, FF, func (ps)
     - 56.5, 200.7, 278.1
     - 75.9, 218.5, 276.3
     - 9.0, 136.5, 186.2
   * - hold slack at SS, TT, FF, func and shift (ps)
     - 26.5, 14.8, 8.0
     - 26.4, 12.8, 6.6
     - 21.2, 12.5, 7.1
   * - bank pins, setup at SS and hold at FF (ps)
     - 139.8, 17.7
     - 167.9, 9.2
     - 136.7, 10.6
   * - clock slew at TT, port-register skew at SS (ps)
     - 37.1, 22.9
     - 33.1, 20.3
     - 33.1, 21.9
   * - static IR drop, VDD and VSS
     - 1.02 %, 0.70 %
     - 1.25 %, 0.85 %
     - 1.18 %, 0.99 %
   * - power, sustained workload at SS (mW)
     - 62.9
     - 64.0
     - 73.1
   * - synthesized cells
     - 46,056
     - 49,058
     - 49,714
   * - cell area (um2), utilization
     - 9,625.7, 40.4 %
     - 10,164.5, 42.7 %
     - 10,472.4, 43.9 %
   * - SLVT share
     - 2.72 %
     - 1.07 %
     - 12.89 %
   * - lookups per cycle
     - 2.00
     - 2.00
     - 1.99
   * - mutants caught, all and control
     - 93.3 %, 90 %
     - 93.3 %, 95 %
     - 93.3 %, 95 %
   * - DRC on 80 windows, router DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean

The fast speed grade's power is 14.2 % above the final revision's, as much
as its clock, and the banks draw most of it at 4.0 mW each. Its
static drop stays under half of the 3 % limit on each rail.

Not checked
-----------

DRC ran on 80 of the die's 400 windows in each level's run, a draw that no
second seed widened for this release. The own checks and the views ran on the
release build. The fast grade's survivors of the mutant check were not proved
on its own RTL (run r16).

Repeat of the release run
-------------------------

The release run was repeated from a clean clone of 8d1ac12 (the commit that
names release 1.1 in the README), with the locked files beside it and an
empty build folder, as a new user would run it:
``make signoff SIGNOFF_FLAGS=--release``. It built the three levels from
empty and took 115 minutes of wall time at 15 cores, builds included.

- ``carmine_btb``, ``carmine_btb_final`` and ``carmine_btb_fast``: SIGNOFF
  PASS with the release bars, 29, 30 and 30 checks passed, the lock check
  among them; own checks 4 of 4 on each level.
- Floorplan comparison: 0 of 34 items differ for both frozen levels, placed
  and final.
- The fast grade's clock report passed within its 46.9 ps bar.
- Every figure equalled the README's: setup at SS +56.5, +75.9 and +9.0 ps;
  hold at FF +8.0, +6.6 and +7.1 ps; power 62.9, 64.0 and 73.1 mW; cell area
  9,625.7, 10,164.5 and 10,472.4 um2.

The release therefore builds and signs off from its commit alone, with the same
figures.
