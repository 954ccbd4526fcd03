r16: first whole sign-off of the fast speed grade
=================================================

The layout of r14 was signed off whole with ``make fast-signoff-level``
(``signoff run signoff/carmine_btb_fast.toml -j 4`` and the own checks) at
commit 1486857. It ended in SIGNOFF FAIL with two checks failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2280 s
           fail slew/func/SS: 48 pins over; worst rebuffer96/A 0.3843 ns (at most 0.32), rebuffer117/A 0.3804 ns (at most 0.32)
           fail slew/shift/SS: 48 pins over; worst rebuffer96/A 0.3843 ns (at most 0.32), rebuffer117/A 0.3804 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for carmine_btb_fast: run once with --record, and commit it
   SIGNOFF FAIL carmine_btb_fast (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, among them slack (42 of 42 items), bench, coverage,
mutants, equivalence, DRC, LVS, frozen (8 of 8 items) and the goals.

Slew on the scan enable tree
----------------------------

All 48 pins over the slew limit lie on the ``scan_en`` tree: the test enables
of clock gates and scan flops in the crossbar and the write buffer, and the
inputs of ``rebuffer*`` cells that the tree stage's setup repair had put on
the tree. The repair removes buffers that no timed path uses, and both modes
hold ``scan_en`` constant, so it took the placement stage's tree apart and
rebuilt parts of it with small buffers. Run r15 found the same cause for the
67-load net of both revisions and keeps the tree out of the repairs with a
dont_touch mark.

The layout built again with that mark still failed, in a record run of the
electrical check, on 38 tree pins:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1765 s
           fail slew/func/SS: 38 pins over; worst clockgate$_3/SE 0.3771 ns (at most 0.32), clockgate$_5/SE 0.3744 ns (at most 0.32)

The net behind them is a leaf of the placement stage's tree, a BUFx2 driving
24 loads, two of them clock gates 40 and 80 um away, with 30 fF of wire. The
flow's own reports found no slew violation, because the timer propagates no
slew along a net that the case analysis holds constant, so no repair ever saw
the tree. With the case analysis lifted, the flow's own extraction gave 394 ps
at ``clockgate$_3/SE``, close to sign-off's 377 ps.

The ECO stage now lifts the case analysis on ``scan_en``, upsizes each tree
buffer whose net has more than 85 % of the 320 ps limit (272 ps), sets the
case analysis again, and after routing checks the tree on the new routes
against the limit itself. The check stopped the stage, as it must, on a copy
of the flow with the limit set to 100 ps (``the scan_en tree has 282.312958 ps
of slew after the ECO, over the limit of 100.0 ps``).

.. list-table::
   :header-rows: 1

   * - Level
     - buffers upsized
     - worst tree slew after the ECO, flow extraction
   * - ``carmine_btb``
     - 0
     - 267.9 ps
   * - ``carmine_btb_final``
     - 1
     - 253.2 ps
   * - ``carmine_btb_fast``
     - 13
     - 266.8 ps

Setup and hold after the ECO were unchanged on all three levels (fast grade
+9.8 ps at SS and +7.2 ps at FF).

The record check fails on any level without rows in ``runs/signoff.csv``. The
fast grade's figures are recorded in a run of their own before the release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb_final`` (r12, 1.071 ns)
     - ``carmine_btb_fast`` (r16, 0.9375 ns)
   * - setup slack at SS
     - +86.3 ps
     - +9.3 ps, ``lookup_addr_0[43]`` to ``u_l0.out_hit_q``
   * - hold slack at FF
     - +5.9 ps
     - +6.9 ps, ``ring_in_data[4]`` to ``u_ring.g_seed[3].value_q[4]``
   * - bank pins, setup at SS and hold at FF
     - not read
     - +92.1 ps, +15.9 ps
   * - ``train_ready`` output at SS
     - not read
     - +147.1 ps
   * - port-register skew at SS, ``core_clk``
     - 23.1 ps
     - 21.1 ps (at most 46.9 ps)
   * - power, sustained workload at SS
     - 64.3 mW
     - 72.6 mW (+12.9 %)
   * - of which the banks
     - not read
     - 56.6 mW
   * - static IR drop, VDD and VSS
     - 1.23 %, 0.85 %
     - 1.17 %, 0.98 %
   * - synthesized cells
     - 49,199
     - 49,714
   * - cell area, utilization
     - 10,141 um2, 42.6 %
     - 10,446 um2, 43.8 %
   * - lookups per cycle, sign-off bench
     - 2.000
     - 1.99
   * - mutants caught, all and control
     - 93.3 %, 95 %
     - 93.3 %, 95 %
   * - lines and branches covered
     - 100 %, 100 %
     - 100 %, 100 %
   * - DRC on 80 windows, LVS
     - 0, clean
     - 0, clean

Power rose by 12.9 %, close to the 14 % of the clock, and the banks draw most
of it at 4.0 mW each. The VSS drop rose with it. The VDD drop fell slightly,
since its worst point moved from one clock leaf to another. Both stay under a
third of the 3 % limit. The bench ran at the design list's period of 0.9375 ns
(the power check's workload ran ``core_clk`` at 0.938 ns), and its 1.99
lookups per cycle are above the limit of 1.8.

The mutant check of the fast grade left three survivors: bit 67 of the row
builder's written row stuck at 0, the inverted second stage of the
configuration toggle synchronizer, and the response unit's half-valid term of
the idle flag stuck at 0. They make the same changes as the base revision's
survivors 17, 18 and 108 of run r10, which proved the first two equal to the
base RTL and could not decide the third. They were not proved on the fast
grade's RTL.

Own checks
----------

The own checks ran after the sign-off on the layout then in the build folder,
which the rebuild with the fix of run r15 had already replaced. Their figures (SLVT 12.89 % of
67,751 cells, scan shift through all 16 chains, the four-state runs) belong to
that layout and are not counted here.

Not checked
-----------

DRC ran on 80 of the 400 windows. The own checks did not run on the r14
layout itself.
