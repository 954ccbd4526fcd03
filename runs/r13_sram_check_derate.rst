r13: the SRAM's setup and hold checks derated
=============================================

The bank's Liberty view is typical only, so the constraints give its delays a
10 % derate in place of the 5 % of the standard cells. Up to release 1.0 the
derate was set with ``-cell_delay`` alone, and the bank's own setup and hold
checks of 50 ps each were timed without it. The bank issue path was therefore
held to 50 ps of setup where the plan counts 55 ps, and hold into the 1,104
bank pins to 50 ps plus the 8 ps of uncertainty where 55 ps plus 8 ps are
meant (review finding DR-F1).

Fix
---

Commit 5ff768b adds a ``-cell_check`` derate of 1.10 for the bank, early and
late, in both modes of the base constraints. The final revision reads the same
files, and the fast speed grade's own constraints carry the same lines.

Which factor reaches which check was read in a full path report at the slow
corner on the base revision's tree database, with the 933 MHz constraints and
one derate line added at a time. The late factor changes only the setup check
and the early factor only the hold check, so both are set to 1.10.

.. code-block:: text

   -cell_delay only          -50.00  library setup time     50.00  library hold time
   + -late 1.10 -cell_check  -55.00  library setup time     50.00  library hold time
   + -early 1.10 -cell_check -55.00  library setup time     55.00  library hold time

The sign-off command's timer reads it the same way. Its hold report at FF on
the base release layout shows:

.. code-block:: text

   0.0197    0.0023    0.1993 ^ g_bank[3].u_bank.u_sram/clk (fakeram_256x128)
                       0.0080    0.2073   clock uncertainty
                      -0.0132    0.1942   clock reconvergence pessimism
                       0.0550    0.2492   library hold time
   ...
                                 0.0019   slack (MET)

Release layouts timed again
---------------------------

Both layouts of release 1.0 were built again from a clean clone of 409466d,
which gave the release figures unchanged, and timed with the new constraints
by ``signoff run signoff/LEVEL.toml -j 4 --only slack`` with an output folder
of its own. Bank figures are the worst of the 1,104 bank input pins, read from
the sign-off timer's endpoint table.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``carmine_btb``, r12
     - ``carmine_btb``, r13
     - ``carmine_btb_final``, r12
     - ``carmine_btb_final``, r13
   * - worst setup slack, SS
     - 58.5
     - 58.5
     - 86.3
     - 86.3
   * - worst hold slack, FF
     - 6.9
     - 1.9
     - 5.9
     - 1.5
   * - setup slack at the bank pins, SS
     - not read
     - 145.2
     - not read
     - 175.6
   * - hold slack at the bank pins, FF
     - not read
     - 1.9
     - not read
     - 1.5

The slack check passed on both levels (42 of 42 items). The worst hold path of
both layouts now ends on a bank data pin, 5 ps closer than before, exactly the
added margin. Setup at the bank pins keeps more than 145 ps, so the issue path
was not the limit at 1.071 ns. The released layouts stay as they are. Release
1.1 lays both revisions out again with the derated checks, so the layout's hold
repair sees the 55 ps.

Not checked
-----------

The bank figures before the fix were not read from an endpoint table in r12,
so the r12 columns give only the worst paths. The shift mode's figures were
timed too and are not listed, since the bank's hold is the same in both modes
and its setup has several nanoseconds to spare there.
