r12: release 1.0 of both revisions
==================================

Release 1.0 is commit d20ab10. Both revisions were built to GDS from an empty
``build/`` in a clone of their own and signed off whole with the release bars.
The base revision passed at the first attempt. The final revision passed after
its utilization figure, which its own goal adds, was recorded.

Runs
----

All runs used the repository's thread count of four for the layout stages and
``-j 4`` for the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Step
     - Commit
     - Command
     - Outcome
   * - 1
     - 5336d84
     - ``make signoff SIGNOFF_FLAGS="--release --record"``
     - SIGNOFF ERROR for both levels after the builds, in 1,102 s. The builds,
       the own checks (4 of 4 for each level) and the floorplan comparison
       passed.
   * - 2
     - 5336d84, same build
     - ``signoff run signoff/LEVEL.toml --record --only
       bench,size,placement,routing,exceptions,constrained,slack,power`` for
       each level
     - 16 figures of each level written to ``runs/signoff.csv``, committed as
       36f60fc
   * - 3
     - clone at 0d783f0, moved to 36f60fc before the sign-off
     - ``make gds`` and ``make final-gds`` (517 s), then ``make signoff
       SIGNOFF_FLAGS=--release`` (3,857 s)
     - base SIGNOFF PASS. Final SIGNOFF FAIL on ``record`` alone. Own checks 4
       of 4 for each level, 0 of 34 floorplan items differ.
   * - 4
     - 36f60fc, build of step 3
     - ``signoff run signoff/carmine_btb_final.toml --record --only
       placement,size,bench,goals``
     - ``utilization_pct`` (42.55) written, committed as d20ab10
   * - 5
     - d20ab10, build of step 3
     - ``make final-signoff-level SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed, every figure equal to step 3's; own checks 4 of 4; 3,986 s in all
   * - 6
     - 36f60fc, build of step 3
     - ``signoff run signoff/LEVEL.toml --seed 2 --only drc,mutants`` for
       each level
     - both passed, see below
   * - 7
     - d20ab10, build of step 3
     - ``make views`` and ``make final-views``
     - all 12 files of each level written, every views check passed, the two
       abstracts identical (430 pins, 13 obstruction layers), 325 s
   * - 8
     - clean clone of 409466d
     - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS for both levels. Own checks 4 of 4 for each level, 0 of 34
       floorplan items differ, 82 minutes in all.

Step 1 failed because the sign-off command refuses ``--record`` together with
``--release``:

.. code-block:: text

   carmine_btb| SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record therefore came first, in runs of the checks that give the recorded
figures (step 2). The build of step 3 started from an empty ``build/`` in a
clone of 0d783f0. The clone was moved to 36f60fc, which changes only
``runs/signoff.csv``, before the sign-off started, and every stage was found up
to date by content. Step 3 printed, for the final revision:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): utilization_pct
   SIGNOFF FAIL carmine_btb_final (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The figure comes from the final revision's own goal, and step 2 left the goals
check out. Step 4 recorded it, and step 5 ran the final revision's whole
sign-off again on the same build, which ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS carmine_btb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base revision's run of step 3 ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3233 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS carmine_btb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb``
     - ``carmine_btb_final``
   * - setup slack at SS, TT, FF, func (ps)
     - 58.5, 207.1, 269.4
     - 86.3, 232.7, 283.3
   * - hold slack at SS, TT, FF, func and shift (ps)
     - 20.6, 11.8, 6.9
     - 23.4, 12.5, 5.9
   * - clock slew at TT (ps)
     - 33.6
     - 33.8
   * - port-register skew, core_clk at SS (ps)
     - 25.6
     - 23.1
   * - static IR drop at SS, VDD and VSS (%)
     - 1.25, 0.85
     - 1.23, 0.85
   * - power on the workload (mW)
     - 63.7
     - 64.3
   * - synthesized cells
     - 46,081
     - 49,199
   * - placed cells, cell area (um2), utilization
     - 59,394, 9,519, 39.9 %
     - 63,338, 10,141, 42.6 %
   * - lines and branches covered
     - 590 of 590, 232 of 232
     - 679 of 679, 274 of 274
   * - mutants caught, all and control, draw 1
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - mutants caught, all and control, draw 2
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - frozen items against the base floorplan
     -
     - 8 of 8 unchanged (sign-off), 0 of 34 differ (own comparison)

The figures of the base revision and of the final revision's checks other than
``record`` come from step 3. Utilization is the floorplan check's, the cell
area over the 23,832 um2 of core less banks and keep-out.

Second draw
-----------

Step 6 drew other DRC windows and other mutants with ``--seed 2``:

.. code-block:: text

   carmine_btb        PASS  mutants  2 of 2 items passed, 1105 s
   carmine_btb        PASS  drc      3 of 3 items passed, 1681 s
   carmine_btb_final  PASS  mutants  2 of 2 items passed, 1472 s
   carmine_btb_final  PASS  drc      3 of 3 items passed, 1732 s

Each level caught 30 of 30 mutants and 20 of 20 control mutants, with two more
control mutants proved to change no output. The deck found no violation in
either draw of 80 windows. It left 86,856 markers (base) and 92,240 markers
(final) in 15 and 16 rules that stock blocks break too, which the sign-off
command does not judge.

Views
-----

Step 7 gave the figures of ``doc/integration.rst`` again: the written
functional SDC timed alone at SS had a worst setup slack of 52.2 ps (base) and
82.8 ps (final) and a worst hold slack of 21.6 and 23.6 ps, and the SS and FF
timing models were written in sessions with 58.9 and 251.5 ps (base) and 84.8
and 259.3 ps (final) of setup slack.

Repeat from a clean clone
-------------------------

Step 8 repeated the release as a new user would run it. A fresh clone of
409466d was built from an empty ``build/`` and signed off by ``make signoff
SIGNOFF_FLAGS=--release`` alone, with the Makefile's four threads for each
level on a host of 15 cores. It took 82 minutes of wall time. 409466d differs
from d20ab10 in the documents, the removed picture of r06 and the make target
of the final revision's broken copies, and a sign-off run reads none of them.

Both levels ended in SIGNOFF PASS, the base with 28 checks passed and the
final revision with 29. The lock check was not applicable in either, since
the clone had no locked files beside it to compare with, so each level passed
one check fewer than in steps 3 and 5. The own checks passed 4 of 4 on each
level, and the floorplan comparison found 0 of 34 items differing. The
figures equal those of the release:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb``, step 3
     - ``carmine_btb``, step 8
     - ``carmine_btb_final``, step 5
     - ``carmine_btb_final``, step 8
   * - setup slack at SS, func (ps)
     - +58.5
     - +58.5
     - +86.3
     - +86.3
   * - hold slack at FF, func (ps)
     - +6.9
     - +6.9
     - +5.9
     - +5.9
   * - power on the workload (mW)
     - 63.7
     - 63.7
     - 64.3
     - 64.3
   * - cell area (um2)
     - 9,519
     - 9,519
     - 10,141
     - 10,141
   * - utilization, the final revision's goal (%)
     -
     -
     - 42.55
     - 42.55

The repeat predates the derate of the SRAM's setup and hold checks (commit
5ff768b), so its slack figures, like those of the release, were timed with
those checks at 50 ps.

Not checked
-----------

* DRC in windows that neither draw picked. Each draw covers 80 of the die's
  400 windows.
* The markers of the rules that stock blocks break, and why the final revision
  has markers in one rule more than the base.
* Any figure through the SRAMs beyond their typical view. The slack, drop and
  power figures through the banks are estimates.
* The two mutants of the base revision's draw 1 that the equivalence tool did
  not decide in run r10 stay unproved. The final revision's draw 1 survivors
  were not given to the equivalence tool.
* The locked files in step 8, where the lock check was not applicable. Steps 3
  and 5 passed it, and no locked file changed between d20ab10 and 409466d.
