r27: the first ECO stepping, made in metal on the final revision's layout
=========================================================================

The level ``carmine_btb_final_eco1`` built by ``make final-eco1-gds`` at
commit 045d000: the ECO stage (``flow/eco_stage.tcl`` with the edits of
``flow/eco1.tcl``, four threads) on the final revision's routed database of
run r26, then the function check against that database, the wire comparison
and the GDS. The RTL is the final revision's with
``eco/carmine_btb_final_eco1.patch`` (the registered match, d59efcc),
resynthesized for the sign-off's equivalence; the patch is unchanged since. Setup is at SS and hold at FF unless noted.

The edit
--------

The count of touched nets, 40, is the sign-off goal on ``nets_rerouted``; the
stage checked it before the route. No cell was added, removed, moved or
resized (160,624 cells as before).

.. list-table::
   :header-rows: 1

   * - Group
     - Cell
     - Function
     - Distance (um)
     - Joins
   * - 4
     - ``spare_g4_xnor2``
     - hash bit 0 differs
     - 13.6
     - ``next_hash[0]``
   * - 4
     - ``spare_g4_xor2``
     - hash bit 1 equal
     - 10.9
     - ``next_hash[1]``
   * - 3
     - ``spare_g3_xor2``
     - hash bit 2 differs
     - 16.1
     - ``next_hash[2]``
   * - 3
     - ``spare_g3_xnor2``
     - hash bit 3 equal
     - 14.8
     - ``next_hash[3]``
   * - 3
     - ``spare_g3_nand2_0``
     - bits 1 and 3 differ
     - 9.7
     - the compare
   * - 3
     - ``spare_g3_nor2_0``
     - bits 0 and 2 equal
     - 9.3
     - the compare
   * - 3
     - ``spare_g3_nand2_1``
     - not (block flag and bits 0, 2 equal)
     - 9.5
     - the compare
   * - 3
     - ``spare_g3_nor2_1``
     - match
     - 9.1
     - the compare
   * - 3
     - ``spare_g3_dff``
     - the registered match, ``walk_match_q``
     - 7.2
     - the compare
   * - 3
     - ``spare_g3_buf``
     - the match to the mask
     - 8.0
     - the match flip-flop
   * - 29
     - ``spare_g29_nand2_0``
     - not (reset and not match)
     - 14.9
     - the reset roots and gates
   * - 29
     - ``spare_g29_buf``
     - inverted reset or match, to 11 pins
     - 19.1
     - the gates on inverted reset nets
   * - 29
     - ``spare_g29_inv_0``
     - reset and not match, to 3 pins
     - 13.3
     - the gates on true reset nets
   * - 13
     - ``spare_g13_nand2_0``
     - not address 5
     - 8.3
     - ``u_ring.out_data_q[4]``
   * - 13
     - ``spare_g13_inv_0``
     - inverted D
     - 9.2
     - ``u_ring.out_data_q[4]``
   * - 13
     - ``spare_g13_oai22``
     - D or a read of STATUS
     - 9.8
     - ``u_ring.out_data_q[4]``

The distance is from the spare to the logic it joins, as the stage's table
gives it. The match flip-flop hangs on ``clknet_leaf_40_core_clk`` (arrival
303.7 ps against 325.2 ps at the registers that launch ``next_hash``), takes
its scan enable from a ``scan_en`` tree net of 15 loads, and is spliced into
chain 4 between ``u_queue.head[82]`` and ``u_queue.tail[82]`` (749 flops).

Route
-----

24 wires were destroyed (the other 16 touched nets were new or tie nets), and
65,288 nets, 2,010 of them clock nets, were held as special wiring while the
touched nets were routed in 25.4 s. The route left 0 violations, the whole
layout 0 router and 0 antenna violations. The wire comparison against the
final revision's DEF found 40 nets with other wiring, exactly the touched
ones, and the function check 0 failures. The stage took 78 s.

Timing before and after
-----------------------

From the stage's own extraction and timing, before the edits and after the
route:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS before, after
     - Hold WNS before, after
   * - func, SS
     - +57.2, +57.1 ps
     - +31.9, +31.9 ps
   * - func, TT
     - +212.2, +212.2 ps
     - +19.9, +19.9 ps
   * - func, FF
     - +273.2, +276.7 ps
     - +12.3, +12.3 ps
   * - shift, SS
     - +763.5, +763.2 ps
     - +31.9, +31.9 ps
   * - shift, FF
     - +906.5, +906.4 ps
     - +12.3, +12.3 ps

Skew of ``core_clk``: 230.9 and 231.1 ps (setup, SS), 183.5 and 183.7 ps
(TT), 94.1 and 94.3 ps (hold, FF); of ``ring_clk`` 88.0, 73.2/73.3 and 19.7 ps,
unchanged. These are the timer's skew figures with uncertainty and
reconvergence credit.

The mask path, timed in a session of the router on each database with its
extraction:

.. list-table::
   :header-rows: 1

   * - Path to ``pred_hit_*``, offset, type and target
     - Before
     - After
   * - from the core reset synchronizer, setup at SS
     - +232.2 ps
     - +69.7 ps
   * - from the core reset synchronizer, hold at FF
     - +77.8 ps
     - +132.9 ps
   * - from the match flip-flop, setup at SS
     - none
     - +147.4 ps
   * - from the match flip-flop, hold at FF
     - none
     - +105.9 ps

The compare into the flip-flop has +281.7 ps at SS (run r25).

Sign-off
--------

``signoff run signoff/carmine_btb_final_eco1.toml -j 4 --record`` at commit
80a375b on this layout: SIGNOFF PASS, 29 checks passed, in 90 minutes, beside
the views and CI runs. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS carmine_btb_final_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision (r26)
     - ECO stepping
   * - setup at SS, TT, FF (functional)
     - +57.5, +216.4, +286.6 ps
     - +59.1, +216.9, +286.0 ps
   * - hold at SS, TT, FF (both modes)
     - +31.3, +19.5, +12.0 ps
     - +31.3, +19.5, +12.0 ps
   * - worst path to an output at SS
     - +155.6 ps, ``u_l0.out_select_q[23]`` to ``pred_l0_target[43]``
     - +106.8 ps, the core reset synchronizer to ``pred_target_0[26]``
   * - bank pins, setup at SS and hold at FF
     - +178.3, +13.2 ps
     - +179.1, +13.2 ps
   * - power, sustained workload; drop VDD, VSS
     - 63.7 mW; 1.23, 0.85 %
     - 63.7 mW; 1.23, 0.85 %
   * - routed wire
     - 774,796 um
     - 775,096 um
   * - synthesized cells (the reference of equivalence)
     - 49,058
     - 49,014
   * - frozen figures against the final revision's layout
     - none
     - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
       0; ``nets_rerouted`` 40 (goal 40); base layers, pins, pin order,
       outline, M8, V7, V8, M9 unchanged
   * - equivalence, rtl
     - pass
     - pass: the routed netlist with the spare flip-flop against the
       resynthesized patched RTL
   * - bench, coverage, mutants
     - 2.00 lookups per cycle; 100 %, 100 %; 93.3 %, 95 %
     - 2.00 lookups per cycle; 100 %, 100 %; 93.3 %, 95 %
   * - DRC, first draw and second draw (``--seed 2``) of 80 windows; LVS
     - 0, 0; clean
     - 0, 0; clean

The mask path's figures above come from the flow's constraints in a session
of the router; the sign-off's own worst output path is the core reset through
the mask gate at +106.8 ps. The first draw of DRC windows is the same
in both runs. A second draw, ``signoff run ... --only drc --seed 2`` with its
own ``--out``, ran on this layout and on the final revision's at commit
c4e9636: PASS on both, 80 windows each, 0 violations, in 43 minutes each (the
16 rules that stock blocks break too hold 92,461 markers in both, not judged).
The two draws together cover at most 160 of the die's 400 windows; whether
every new wire of the ECO lies in one of them was not checked.

Own checks
----------

``make LEVEL=carmine_btb_final_eco1 own-checks`` on this layout passed 4 of
4: the scan shift of all 16 chains with the match flip-flop in chain 4 (749
flops, 0 of 13,482 reads wrong), the four-state runs on the ECO RTL, its
synthesized netlist and the layout netlist, 0.78 % SLVT, and the clock report
at SS, TT and FF (SRAM clock pins at most 13.0 ps from the mean at SS). The
floorplan check's spare part counts the 16 used spares apart and holds the
other 777 to their ties. ``make views LEVEL=carmine_btb_final_eco1`` built
and checked its views: its abstract is identical to the final revision's,
and its timing models are within 2 ps of the routed netlist at SS and FF.

Picture
-------

``doc/layout_carmine_btb_final_eco1.png`` (``make final-eco1-doc-picture``)
draws the final layout with the 16 used spares and the 764 wire shapes of
the 40 touched nets in magenta.
