r07: whole sign-off with the record
===================================

The whole sign-off of r06 (62 minutes) passed every check that applies but
``record``, which failed because ``runs/signoff.csv`` did not exist yet. The
same final layout, synthesized netlist and GDS of r06 (commit 937e568, RTL as of
5b30072) were run again whole with ``--record`` from a clean checkout of
commit b20b3b9, which wrote ``runs/signoff.csv``. The run took 63 minutes at
``-j 4`` and ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carmine_btb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (ns)
     - 0.061
   * - hold slack, worst mode and corner (ns)
     - 0.006
   * - static IR drop, VDD and VSS (%)
     - 1.30, 0.86
   * - power on the workload (mW)
     - 63.6
   * - synthesized cells
     - 46,081
   * - placed cell area (um2)
     - 10,268

Not checked here: DRC on the 320 windows that the deck did not draw, any
figure through the SRAMs beyond their typical view, and the final revision. The
record check compares later runs with these figures and was not applicable in
the run that wrote them.
