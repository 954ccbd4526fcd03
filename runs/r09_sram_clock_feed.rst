r09: SRAM clock feed and the clock report
=========================================

This record covers the bank clocks of the r08 layout and the sign-off checks
run on it. The layout is the one of ``r08_scan_by_leaf.rst``, which was built
with both changes.

Bank clocks
-----------

Until r07 the banks were taken off ``core_clk`` before the tree was built, and
each then got a copy of the free-running leaf buffer nearest to its clock
pin, placed at the pin and driven from that leaf's input. Most registers
around the east banks are behind clock gates, so the nearest free-running
leaves lay far away. A run of the old tree stage on the placed database of
r08, outside the flow, gave all eight banks copies of two leaves, with banks
6 and 7 100 and 119 um from theirs. The copies came 26 to 37 ps after the
registers on the banks' address and read data, on estimated wires after the
tree:

.. code-block:: text

   cts: g_bank\[6\].u_bank.u_sram clocked by bank_clock_buffer_6, a copy of leaf clkbuf_leaf_76_core_clk 100.3 um away, 52 leaves to choose from
   cts: g_bank\[7\].u_bank.u_sram clocked by bank_clock_buffer_7, a copy of leaf clkbuf_leaf_76_core_clk 119.3 um away, 52 leaves to choose from
   cts: g_bank\[6\].u_bank.u_sram clocked by bank_clock_buffer_6 (1 sinks) 1.7 um from its pin, +36.8 ps from its 853 address and read registers
   cts: g_bank\[7\].u_bank.u_sram clocked by bank_clock_buffer_7 (1 sinks) 2.3 um from its pin, +37.0 ps from its 853 address and read registers

A late bank clock takes hold margin from every address, enable and write
data pin of the bank, and the SRAM view asks 50 ps of hold at each.

In r08 the banks stay on ``core_clk`` as sinks of the register tree. The tree
builder puts a ``BUFx8`` leaf within 2.5 um of each clock pin, fed by a
branch buffer for that leaf alone, and hangs the four banks of each half on
one branch near the bank row. It balances them with the registers:

.. code-block:: text

   cts: g_bank\[0\].u_bank.u_sram clocked by clkbuf_leaf_156_core_clk (1 sinks) 1.4 um from its pin, +6.3 ps from its 853 address and read registers
   cts: g_bank\[5\].u_bank.u_sram clocked by clkbuf_leaf_71_core_clk (1 sinks) 2.0 um from its pin, -9.6 ps from its 853 address and read registers
   cts: g_bank\[7\].u_bank.u_sram clocked by clkbuf_leaf_73_core_clk (1 sinks) 2.0 um from its pin, -6.8 ps from its 853 address and read registers

The table compares the tree stage of r08 with a run of the same stage that
used the leaf copies, both with the chains in leaf order and on the same
placed database.

.. list-table::
   :header-rows: 1

   * - Figure after the tree stage
     - Leaf copies
     - Banks on the tree
   * - bank offset from its registers, SS, estimated wires (ps)
     - +26.4 to +37.0
     - -9.6 to +6.3
   * - distance from the bank's clock source (um)
     - 8.0 to 119.3 (leaf copied)
     - 1.3 to 2.2 (own leaf)
   * - hold endpoints found by the repair
     - 1,003
     - 657
   * - hold buffers
     - 3,458
     - 2,184
   * - setup WNS at SS after repair (ps)
     - 25.6
     - 42.1
   * - hold WNS at FF after repair (ps)
     - 3.9
     - 4.3

The banks' inputs show where the hold buffers went. Before repair, with the
leaf copies, 281 of the 1,104 bank input pins were below the 3 ps hold margin
in some scene (worst -35.7 ps). With the banks on the tree 13 were (worst
-6.2 ps). The scan inputs below the margin were 536 and 483. The worst setup
path after the stage runs from ``lookup_addr_0`` into the L0 output register
in both runs, away from the banks, so the difference in setup WNS is not
the banks' doing.

The clock report
----------------

The own clock report (``scripts/clock_report.tcl``) printed the same insertion
for all eight SRAM clock pins on the r06 layout, and a core_clk mean of 176.9
ps at SS, where the sign-off clocks check gave 303 ps of latency. The report
extracted the wires into the database but never read them into the timer,
which sees extracted wires only through a SPEF. Every wire therefore timed as
zero, which most likely gave the eight leaf copies, alike in cell and load,
one arrival. The r06 layout is no longer at hand to show it. The report now
writes the SPEF, reads it, and fails when any net with loads has no
parasitics. On the r08 layout the same extraction without the SPEF gives a
core_clk mean of 187.9 ps and a skew of 59.0 ps at SS, and one insertion for
each half of the banks (176.2 ps for banks 0 to 3 and 157.9 ps for banks 4 to
7, whose leaves and branches are alike). With the SPEF it gives 288.5 ps, 43.4
ps and eight different figures. The skew of 58.9 ps that the report gave for
r06 is therefore a figure without wires.

With the wires, r08 has 43.4 ps of core_clk skew at SS, still over the tree's
setting of 30 ps. The tree builder measured its own tree at 36.4 ps before
routing, and its log says that this passes the bound (the message is quoted
in ``tools/README.rst``). The setting is therefore an aim, not a bound. The
sign-off command holds only the port registers to the mean, within 53.6 ps,
and they lie within 25.2 ps at SS. The skew over all registers is left open.

The report also prints a line for each bank, with its offset from the
core_clk mean and from the mean of the registers on its address and read
data, and judges it against the limit. On the routed r08 layout the east
banks come out 19 to 22 ps earlier than their registers at SS, where the
estimate after the tree gave 7 to 10 ps. Their common branch buffer stands at
the bank row, 94 um (in x and y) from the buffer that drives it, and the
routed wire is most likely faster than the M5 estimate that the tree builder
balanced. This was not traced further. It is within the limit of 53.6 ps,
but the east banks are balanced to about 21 ps, not 10.

.. code-block:: text

   clock_report: PASS SS core_clk bank g_bank[0].u_bank.u_sram/clk: insertion 290.3 ps, +1.8 ps from the mean, -0.7 ps from its 853 address and read registers (290.9 ps), limit 53.6 ps
   clock_report: PASS SS core_clk bank g_bank[3].u_bank.u_sram/clk: insertion 286.6 ps, -1.9 ps from the mean, -4.4 ps from its 853 address and read registers (290.9 ps), limit 53.6 ps
   clock_report: PASS SS core_clk bank g_bank[5].u_bank.u_sram/clk: insertion 265.0 ps, -23.4 ps from the mean, -21.7 ps from its 853 address and read registers (286.7 ps), limit 53.6 ps
   clock_report: PASS SS core_clk bank g_bank[7].u_bank.u_sram/clk: insertion 267.2 ps, -21.2 ps from the mean, -19.5 ps from its 853 address and read registers (286.7 ps), limit 53.6 ps

``make clock-report-unrouted-bad`` removes the wires of the eight SRAM clock
nets from the final DEF (``tests/cases/unrouted_bank_clocks.tcl``) and
passes only when the report fails on those eight nets:

.. code-block:: text

   unrouted_bank_clocks: wires removed from 8 SRAM clock nets
   clock_report: FAIL SS: 8 nets with loads have no extracted parasitics, so their wires would time as zero: clknet_leaf_156_core_clk clknet_leaf_157_core_clk clknet_leaf_158_core_clk clknet_leaf_159_core_clk clknet_leaf_70_core_clk
   clock-report-unrouted-bad: the report failed on the unrouted SRAM clock nets, as it must

Sign-off checks of r08
----------------------

Each group of checks ran in a folder of its own with ``signoff run
signoff/carmine_btb.toml -j 4 --only GROUP --out FOLDER`` on the final
layout, its GDS and the synthesized netlist of r08. All passed, and the kit
has no antenna rules:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1698 s
   PASS  slack        42 of 42 items passed, 1701 s
   PASS  clocks       16 of 16 items passed, 3750 s
   PASS  power        4 of 4 items passed, 1423 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  routing      5 of 5 items passed, 1288 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 140 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 588 s
   PASS  gatesim      20 of 20 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 194 s
   PASS  ir           2 of 2 items passed, 789 s
   PASS  drc          3 of 3 items passed, 1482 s
   PASS  exceptions   3 of 3 items passed, 1978 s
   PASS  constrained  19 of 19 items passed, 1978 s
   PASS  sdc          21 of 21 items passed, 1979 s

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r07 (r06 layout)
     - r08 layout
   * - setup slack, worst mode and corner (ns)
     - 0.061
     - 0.059
   * - hold slack, worst mode and corner (ns)
     - 0.006
     - 0.007
   * - power on the workload (mW)
     - 63.6
     - 63.7
   * - static IR drop, worst rail (%)
     - 1.30
     - 1.25
   * - placed cells, cell area (um2)
     - 68,478, 10,268
     - 59,394, 9,519
   * - signal wire length (um), vias
     - 701,199, 848,468
     - 701,285, 816,465
   * - DRC violations (stock markers not judged), on 80 of 400 windows
     - 0 (85,061)
     - 0 (86,221)
   * - clock latency, core_clk at SS (ns)
     - 0.303
     - 0.297
   * - port-register skew, core_clk at SS (ns)
     - 0.022 (limit 0.054)
     - 0.026 (limit 0.054)
   * - clock skew, core_clk at SS (ns)
     - not recorded
     - 0.044
   * - clock slew at TT (ps)
     - 33.7
     - 33.6

The own clock report gives a core_clk mean of 288.5 ps at SS, against the
sign-off command's 297.4 ps. Read with the sign-off command's SPEF in place of
its own extraction, the report gives 297.4 ps too (in a copy of the script
run outside make), so the difference is in the extraction, not in how the
report takes the mean.

No violation was left for the ECO stage to close. The DRC deck ran on 80 of
the die's 400 windows, as in r07, so the other 320 are unchecked. Not run on
r08: the RTL match (rtl) and the project checks (lock, design, bench,
coverage, mutants, size, frozen, macros, grid, corners, rebuilt, levels,
goals, faults and record). The record check compares a whole run with ``runs/signoff.csv``,
which holds the r07 figures. Cell area (-7.3 %), setup slack (-4.7 %) and
hold slack (+6.6 %) now differ from it by more than 2 %, so a whole sign-off
of this layout must be run with ``--record`` before the base can be signed off
again.
