r11: first layout of the final revision
=======================================

The final revision (context isolation) was built as the level
``carmine_btb_final`` from the base floorplan database, with the RTL of the
final revision as its patch. The floorplan stage found the outline, rows,
tracks, 430 pins, blockages, grid shapes and every base cell as in the base
floorplan, and the comparison of the two floorplans found 0 of 34 items
different.

Synthesis and crossings
-----------------------

The first synthesis of the final revision read the base constraints alone.
Its latest path ran from ``u_ring.walk_context_q[0]`` to ``u_walk.hash_q[0]``,
a crossing from ``ring_clk`` that was timed as a core path, and the clock was
missed by 12.7 % (49,305 cells). The walk start request, WALK_CONTEXT and the
busy flag are now bounded in ``constraints/func_final.sdc`` and
``constraints/shift_final.sdc`` like the base crossings, and listed as
crossings in the final sign-off configuration. The same RTL then synthesized to
48,637 cells.

The L0 lookup from the pins
---------------------------

After the first placement every failing endpoint was an L0 output register:
the 54 field bits of ``u_l0.out_payload_q`` and ``u_l0.out_hit_q``.

.. code-block:: text

   Startpoint: lookup_addr_0[7] (input port clocked by core_clk)
   Endpoint: u_l0.out_payload_q[17]$_SDFF_PP0_
        4   23.5  108.3   62.9  814.9 v _055157_/Y (OR3x2_ASAP7_75t_SL)
        9    6.6   27.2   68.7  883.6 v rebuffer9525/Y (BUFx3_ASAP7_75t_SL)
       13   10.6   32.8   34.0  917.6 v rebuffer4520/Y (BUFx3_ASAP7_75t_SL)
       19   14.5   48.2   49.0  966.6 v fanout11725/Y (BUFx3_ASAP7_75t_L)
                               -78.6   slack (VIOLATED)

The path is the base revision's, a key compare in every entry and then a
select of the 54 field bits among the 32 entries. It runs through an address
bit with the same gates as in the base, and the hash compare lies beside it.
The base netlist, placed by the same stages, misses on the same path by
30.7 ps. The difference lies in the select net, which spans the L0 array. The
last OR of the compare drove 23.5 fF and three buffers carried the select to
the field bits (214 ps, against 156 ps in the base). The bank issue path was not near the top (+102 ps
at ``ce_in`` of bank 7), because the context hash is folded into the bank
select at accept and registered in the queue.

The L0 now registers only its one-hot select from the pins. The fields are read
through the registered select in cycle 1 and go to ``pred_l0_*`` through an
AND-OR of all entries. The fields of a fill are written a cycle after its key,
so a lookup still shows its entry as it stood in the lookup cycle, and a
request accepted in the next cycle sees the new key and, a cycle later, the
new fields. Two earlier forms of the fix were placed and dropped:

* Keeping the former fields of an entry refilled under a lookup in a register
  of their own cost 1,541 cells, and the select of the filled entry then missed
  by 8.7 ps on the write side.
* Loading the delayed fields only on a fill put the late fill decision on a
  54-bit load enable, a miss of 44.9 ps. The fields now load on every L0 write.

Two flow fixes
--------------

The first placement ended the ring chain on ``u_ring.u_busy_sync.stage1_q``.
The synchronizer pattern of the scan stitching now names the walk's two
synchronizers. With them named, one chain ended on two stages, which the old
stitching could only move back by one, and placement stopped (``a chain holds
only synchronizer flops``). Every stage at the end of a chain now moves to its
start. The base revision's chains and placed DEF came out unchanged.

Figures
-------

Placement figures are on estimated wires with ideal clocks, the others on
extracted wires, all from the layout stages. The base column is the base
netlist placed by the same stages in this tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final, first placement
     - Final, L0 select registered
   * - synthesized cells
     - 46,081
     - 48,637
     - 48,762
   * - setup WNS, TNS at SS after placement (ps)
     - -30.7, -505.7
     - -78.6, -1,937.4
     - -9.1, -9.1
   * - L0 input path after placement (ps)
     - -30.7
     - -78.6
     - +64.9
   * - worst path after placement
     - L0 lookup
     - L0 lookup
     - compare stage, ``u_resp.pred[72]``
   * - utilization after placement (floorplan check)
     - 36.7 %
     - not checked
     - 38.5 %
   * - setup WNS at SS after the tree (ps)
     -
     -
     - +19.4
   * - setup WNS at SS after the ECO (ps)
     -
     -
     - +21.3
   * - hold WNS at FF after the ECO, func and shift (ps)
     -
     -
     - +7.7, +6.3
   * - overflow, router violations, antennas
     -
     -
     - 0, 0, 0
   * - routed utilization, north band (floorplan check)
     - 43.1 % (r06)
     -
     - 45.4 %, 52.3 %

After the ECO the worst setup paths at SS run from the lookup pins into the
request queue (``lookup_addr_0[17]`` to ``u_queue.head[31]``, +21.3 ps), where
the context hash joins the bank and row hash, and into the L0 hit register
(``lookup_addr_0[44]`` to ``u_l0.out_hit_q``, +23.2 ps).

The sign-off slack check on the final layout (``--only slack``, own folder)
passed all 42 items:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1302 s
   setup/func/SS: 0.027594 ns (at least 0), lookup_addr_0[17] to u_queue.head[31]$_DFFE_PP_/D
   hold/func/FF: 0.007222 ns (at least 0), u_wbuf.match_target[19]$_DFFE_PP_/QN to u_wbuf.input_target[37]$_DFFE_PP_/SI
   hold/shift/FF: 0.004507 ns (at least 0), scan_in[15] to u_ring.u_busy_sync.stage1_q$_DFF_P_/SI

The routed cell area is 10,811 um2 of the 23,832 um2, at the specification's
48 % with 2.6 points to spare. The placed netlist is equivalent to the patched
RTL (equivalence check, exit 0), and the early sign-off on the placed DEF
passed its lock, placement, sdc, constrained and exceptions checks.

Not checked
-----------

The floorplan check reads placed layouts, so on the routed DEF it fails its
placed-layout item by design. It also failed the ``scan_en`` tree there, with a
widest net of 67 loads (limit 24), after the repairs of the later stages. The
base revision's routed DEF was not put through that check here. The final
revision's testbench is not written yet, so no bench, coverage, mutant or
gate-level run covers the final RTL. The base testbench, with both contexts
held at 0, passed 9 of its 10 runs on the final RTL. The configuration run
fails, both before and after the L0 change and at the same cycle, because it
writes 0xff to address 7 and so starts a walk, which the base revision
ignores. DRC, LVS, IR drop, power, the frozen-database comparison and the
whole sign-off were not run.
