r25: timing of the first ECO on the routed spare-cell layout
===========================================================

The first metal-only ECO takes the walk match one cycle early into a spare
flip-flop (``match_q``) and masks the prediction outputs with it. This run
closes its timing on the final revision's routed spare-cell layout of run
r26 (``build/pnr_final/7_eco.odb``, a copy), after the incremental
route of the touched nets and a new extraction. You run the ECO stage with
``flow/eco_stage.tcl`` and ``ECO_EDITS=flow/eco1.tcl`` on that database, as
the metal-only ECO block of ``flow/flow.mk`` does, and the function check and
the wire comparison after it. The figures below come from the run at commit
f8656f7. Setup is at SS and hold at FF, in the functional mode unless noted.

Cause
-----

The first mapping met every check but one. The compare path into
``match_q`` missed setup at SS by 40.3 ps:

.. code-block:: text

   888.3 ^ _084863_/Y (OA332x1_ASAP7_75t_L)          next_hash[3]
   981.2 ^ spare_g5_xor2/Y (XOR2xp5_ASAP7_75t_L)
  1099.4 v spare_g4_nor2_1/Y (NOR2xp33_ASAP7_75t_L)
  1199.8 ^ spare_g5_nand2_1/Y (NAND2xp5_ASAP7_75t_L)
  1244.6 v spare_g4_nor2_0/Y (NOR2xp33_ASAP7_75t_L)
  1295.8 v spare_g4_buf/Y (BUFx2_ASAP7_75t_L)
  1300.6 v spare_g29_dff/D (SDFHx1_ASAP7_75t_L)
   219.7   clock network delay (propagated), capture
   -40.3   slack (VIOLATED)

Each spare was the nearest free one of its kind, so the chain bounced
between groups 4 and 5, and the xp33 and xp5 gates drove a wire of about
20 um at each hop. The spares took 412 ps after ``next_hash``. The flop stood
in group 29 near the reset roots, about 60 um from the compare, and took the
nearest clock leaf, ``clknet_leaf_82_core_clk``. That is a short leaf of 7
sinks, which arrives about 40 ps before the ordinary leaves and the
registers that launch ``next_hash``. The compare's XOR also sat on the
output of ``hash_q[3]``, an SDFHx1, so ``hash_q[3]`` to ``read_index``
dropped from +66.7 ps to +17.8 ps.

Fix
---

Only the mapping in ``flow/eco1_edit.tcl`` changed. No cell was added,
removed, moved or resized, and the edit still touches 40 nets.

* Each ``hash_q`` bit is taken from the net of its buffer tree nearest its
  ``next_hash`` driver, not from the register's own output. The polarities
  are kept so that two XOR2 and two XNOR2 spares serve the compare.
* The two latest ``next_hash`` bits take the short branch of the compare
  (a NAND2 into the last NOR2), and the other two the long one through the
  block flag.
* The two NAND2, the two NOR2 and the flop come from one group, the nearest
  one to the XORs that has all of them free (group 3, beside the ``next_hash``
  drivers). The NOR2 drives D over about 2 um, so the BUFx2 before D is gone.
* The flop's clock leaf is the one within 15 um whose arrival is nearest
  that of the registers that launch ``next_hash``, read from the timer on
  the start database. The chain splice is made at a link whose first flop
  hangs on the same leaf, so that the scan input sees no skew.
* The group's BUFx2 drives ``match_q`` on the 60 um wire to the mask NAND2
  near the reset roots, a path that had over 200 ps of slack.

.. code-block:: text

   eco1: match flop spare_g3_dff at (67.5, 98.7): CLK on leaf clknet_leaf_40_core_clk (1.9 um, arrival 303.7 ps against 325.2 ps at the launching registers, 85 core_clk leaves), SE on net8497 (1.0 um, 15 loads before)
   eco1: scan chain 4: u_queue.head\[82\]$_DFFE_PP_ -> spare_g3_dff -> u_queue.tail\[82\]$_DFFE_PP_, detour 0.5 um (749 flops, 1569 links through repeaters passed over)
   eco1: 16 spares used
   eco1: 40 nets touched

The new path runs through three spares after ``next_hash``:

.. code-block:: text

   870.4 ^ _084859_/Y (OA332x1_ASAP7_75t_L)          next_hash[1]
   956.9 ^ spare_g4_xor2/Y (XOR2xp5_ASAP7_75t_L)
   973.5 v spare_g3_nand2_0/Y (NAND2xp5_ASAP7_75t_L)
   999.6 ^ spare_g3_nor2_1/Y (NOR2xp33_ASAP7_75t_L)
   999.7 ^ spare_g3_dff/D (SDFHx1_ASAP7_75t_L)
   257.4   clock network delay (propagated), capture
   281.7   slack (MET)

Of the 322 ps gained, 300.9 ps come from the data, which arrives earlier
because the spares take 130 ps after ``next_hash`` in place of 412 ps. The
required time moves 21.1 ps later: the capture clock arrives 37.7 ps later,
less 9.2 ps of reconvergence credit and 7.3 ps more setup time.

Results
-------

Both columns are after the incremental route and extraction. "First
mapping" is the run of the mapping before this change on the same database.
The match flop is ``spare_g29_dff`` in the first and ``spare_g3_dff`` in
the second. G is the flop after it in its scan chain.

.. list-table::
   :header-rows: 1

   * - Check
     - first mapping
     - this run
   * - compare into ``match_q`` D, setup SS
     - -40.3 ps
     - +281.7 ps
   * - compare into ``match_q`` D, setup TT
     - +286.1 ps
     - +509.6 ps
   * - ``match_q`` to ``pred_*``, setup SS
     - +208.1 ps
     - +147.4 ps
   * - ``hash_q`` to any register, setup SS
     - +17.8 ps
     - +66.7 ps
   * - hold at ``match_q`` D, FF
     - +94.1 ps
     - +41.6 ps
   * - hold at ``match_q`` SI, FF
     - +37.5 ps
     - +21.2 ps
   * - hold at G's SI, FF
     - +8.2 ps
     - +17.0 ps
   * - hold at G's SI, TT
     - +10.6 ps
     - +27.2 ps

The layout as a whole, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Scene
     - before the ECO
     - first mapping
     - this run
   * - setup WNS, SS
     - +57.2 ps
     - -40.3 ps
     - +57.1 ps
   * - setup WNS, TT
     - +212.2 ps
     - +212.2 ps
     - +212.2 ps
   * - setup WNS, FF
     - +273.2 ps
     - +276.7 ps
     - +276.7 ps
   * - hold WNS, SS
     - +31.9 ps
     - +14.9 ps
     - +31.9 ps
   * - hold WNS, TT
     - +19.9 ps
     - +10.6 ps
     - +19.9 ps
   * - hold WNS, FF
     - +12.3 ps
     - +8.2 ps
     - +12.3 ps
   * - setup WNS, shift mode SS
     - +763.5 ps
     - +762.7 ps
     - +763.2 ps
   * - hold WNS, shift mode FF
     - +12.3 ps
     - +8.2 ps
     - +12.3 ps
   * - setup skew of ``core_clk``, SS
     - 230.9 ps
     - 231.0 ps
     - 231.1 ps
   * - hold skew of ``core_clk``, FF
     - 94.1 ps
     - 94.1 ps
     - 94.3 ps

The worst paths after the ECO are the layout's own (+57.1 ps from
``lookup_addr_1[17]`` to ``u_queue.head[113]`` at SS, +12.3 ps from
``u_ring.u_busy_sync.stage2_q`` to ``stage1_q`` at FF), so the ECO no longer
sets any worst figure. The route left 0 violations, the whole layout 0
router and 0 antenna violations, and there are no slew, capacitance or
fanout violations.

The function check passed with 0 failures: the flop's D against
``block & (next_hash == hash_q)`` over 1024 vectors (542 matches), the 108
prediction ports against ``register & rst_n & ~match_q``, the other 84
output ports against the reference, STATUS[7:4] reading 3, the 16 moved pins
each on a spare's output, and the 11,264 links of the new chain list. The
wire comparison found exactly the 40 touched nets changed. ``make
eco1-edit`` and ``make eco1-edit-bad`` on the same database give the same
mapping, and the check still fails on the broken edit.

Open
----

* The mapping reads arrivals from the timer, so the edit stops if the
  database is loaded without the constraints. ``make eco1-edit`` now reads
  the constraints and the extraction before the edit for that reason.
* No sign-off run, scan shift simulation, four-state simulation or
  equivalence check was made on the edited layout.
* The tap rule that keeps the ``hash_q`` polarities even was not needed on
  this layout (the nearest taps were already even), so that branch has not
  run.
* The hold margin at G (+17.0 ps at FF) and at the flop's SI (+21.2 ps) comes
  from the splice on one leaf. It is not held by a check of its own beyond
  the stage's timing.
