r31: the final revision's own clear of WALK_CONTEXT
==================================================

The final revision's ring node cleared WALK_CONTEXT at the same ``ring_clk``
edge as the walk request, so a start that waited in the core when a ring
reset came could copy the context while it changed. Its patch
(``eco/carmine_btb_final.patch``) now clears WALK_CONTEXT only once
``started_q`` has fallen, one edge after the request, and its reference
model's ring step follows the RTL in that window. This run lays the final
revision out again, makes the ECO stepping on the new layout with the
response mask alone, and signs off the four levels whose sources come from
the final revision's patch. Every run used four threads for the layout stages
and ``-j 4`` for the sign-off command, on the 15 cores of the build machine.

Sources
-------

* The fast speed grade and the compact final revision no longer apply
  ``eco/walk_context_clear.patch``. Their RTL patched without it is identical,
  file by file, to their RTL of run r30; only the reference model differs, by
  the ring step's change.
* The ECO stepping's patch was written again by ``scripts/eco_patch.sh``
  without the WALK_CONTEXT hunks. Applied after the new final revision's
  patch, it gives the same RTL as before, and the model differs by the same
  ring step change alone.
* The ECO stage no longer makes the WALK_CONTEXT metal edit: its procedures
  are kept in ``flow/eco1_context_clear.tcl``, outside the build. The edit,
  its function check and its failing case ran at commit d17063e.
* The walk reset test now passes on the final revision's sources::

    walk_reset: 104 trials, 52 starts taken (40 after the ring reset was asserted), 52 lost, 208 settling windows, 0 unknown loads, 0 wrong hashes, 0 extra starts, 0 bench errors

  Run in a work tree at d17063e, the same target still fails on the final
  revision's old sources, as it must::

    walk_reset: 104 trials, 52 starts taken (40 after the ring reset was asserted), 52 lost, 208 settling windows, 8 unknown loads, 12 wrong hashes, 0 extra starts, 0 bench errors

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Command
     - Outcome
   * - 1
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_LEVELS="carmine_btb_final
       carmine_btb_final_eco1 carmine_btb_fast carmine_btb_compact_final"``
       in a clean clone of 3bd1ca7 with an empty ``HOME``; 3,259 s, exit
       status 2
     - SIGNOFF PASS on the final revision, the fast speed grade and the
       compact final revision (29 checks passed each), own checks 5 of 5 on
       each. The ECO stepping's ECO stage stopped before its route: its edit
       touched 42 nets on the new layout, and the goal on ``nets_rerouted``
       was the 40 of the layout of run r27. The floorplan comparison stopped
       on the base revision's missing placed layout, since the base was not
       among the levels
   * - 2
     - ``make LEVEL=carmine_btb_final_eco1 gds``, then ``make
       LEVEL=carmine_btb_final_eco1 signoff-level SIGNOFF_FLAGS=--record``,
       in the same clone at cf2d095, whose goal on ``nets_rerouted`` is 42;
       about 2,400 s for the sign-off
     - The ECO stage touched 42 nets with 16 spares, its route left 0
       violations, the function check found 0 failures and the wire
       comparison exactly the 42 touched nets. SIGNOFF PASS, 29 checks
       passed, own checks 5 of 5
   * - 3
     - ``make gds`` and ``make compact-gds``, then ``make
       compare-floorplans``, in the same clone
     - 0 of 34 items different for the final revision and the fast speed
       grade against the base, and for the compact final revision against
       the compact base, placed and final. The base and compact base layouts
       draw the same pictures as in run r30
   * - 4
     - ``make LEVEL=carmine_btb_final eco1-edit``, then ``eco1-edit-bad``,
       in the same clone
     - The edit on the routed final revision passed its function check; its
       paths with estimated wires on the touched nets: compare into the match
       flip-flop +258.6 ps, flip-flop to the prediction pins +102.1 ps, core
       reset to them +117.7 ps at SS. The broken edit failed the check on
       24 items, as it must
   * - 5
     - ``make final-views`` and ``make final-eco1-views`` in the same clone
     - Both pass: abstracts identical to the base's and the final revision's
       (430 pins, 13 obstruction layers); timing models within 2 ps at SS
       and FF on 820 arcs, largest optimism 1.98 ps (``scan_in[13]``
       setup), ``scan_en`` arcs within 0.09 ps
   * - 6
     - ``make integration-tables`` and ``make compact-integration-tables``,
       and each level's ``doc-picture``, in the same clone
     - The utilization tables of the integration notes and the pictures of
       the final revision and the ECO stepping. The pictures of the fast
       speed grade and the compact final revision came out byte for byte as
       committed from run r30

The verdicts::

  SIGNOFF PASS carmine_btb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS carmine_btb_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS carmine_btb_compact_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS carmine_btb_final_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Results
-------

Figures of the sign-off command's record (``runs/signoff.csv``), run r30
against this run:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - Power (mW)
     - Wire (um)
     - Synthesized cells
   * - ``carmine_btb_final``
     - +35.8 to +56.8
     - +10.2 to +10.3
     - 10,230.8 to 10,245.1
     - 63.8 to 64.0
     - 768,253 to 784,165
     - 49,058 to 48,978
   * - ``carmine_btb_final_eco1``
     - +33.4 to +57.6
     - +10.2 to +10.3
     - 10,230.8 to 10,245.1
     - 63.8 to 64.0
     - 768,602 to 784,557
     - 49,643, unchanged
   * - ``carmine_btb_fast``
     - +28.9, unchanged
     - +8.8, unchanged
     - 10,367.3, unchanged
     - 72.8, unchanged
     - 863,492, unchanged
     - 50,036, unchanged
   * - ``carmine_btb_compact_final``
     - +56.7, unchanged
     - +6.9, unchanged
     - 10,162.5, unchanged
     - 64.2, unchanged
     - 773,865, unchanged
     - 48,978, unchanged

The final revision now synthesizes to the compact final revision's netlist
(48,978 cells), since both come from the same RTL. Its new layout has 21.0 ps
more setup at SS than that of run r30, close to release 1.3's +57.5 ps.
Every recorded figure of the fast speed grade and the compact final revision
equals run r30's, and their pictures are the same, so their layouts of run
r30 stand. The ECO stepping's mapping took the nearest free spares on the new
layout: groups 18 and 19 for the compare, 18 for the equality and the match
flip-flop, 29 for the mask and 13 for STATUS, with the flip-flop spliced into
chain 7. The 42 nets are the 16 new ones, the tie nets of the four groups and
22 nets of the layout whose pins changed.

``scan_en`` at the final revision's SE pins and test enables after its ECO
stage: +3,249.5 ps of setup at SS and +36.7 ps of hold at FF.

CI passed on a clean clone of 656b40a with an empty ``HOME``: 42 steps in
653 s, beside the final revision's first layout of step 1; and on one of
045ab2a, which holds this record: 42 steps in 669 s.

Not run or not met
------------------

* The base revision and the compact base were not signed off again: their
  sources, model and layout scripts are unchanged, and their layouts, rebuilt
  in step 3 for the comparison, draw the same pictures as in run r30.
* The views of the fast speed grade and the compact final revision were not
  built again, since their layouts are run r30's. The fast speed grade's
  model miss of run r30 stands (``tb/pending``).
* The views' failing cases (``views-case``, ``models-case``) were not run
  again: their scripts did not change.
* The release bars (``--release``) and a second DRC draw were not run. DRC
  ran on 80 of the 400 windows of each level.
* The compact final revision's setup at FF reads +281.0 ps here, where the
  README gave +289.4 ps for run r30. Every recorded figure and the picture
  are the same as in run r30, whose report is no longer at hand, so which
  reading was wrong is not known.
