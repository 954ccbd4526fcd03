r24: mask point and spare mapping of the first ECO
==================================================

The first metal-only ECO drives the reset input of the prediction output
gates with ``rst_n & ~match``. This run found those gates and the match's
sources by query on the final revision's routed database of release 1.2
(``build/pnr_final/7_eco.odb``, a copy), with ``make LEVEL=carmine_btb_final
eco1-map``, and mapped the change on a scratch copy with trial spare groups
with ``make LEVEL=carmine_btb_final eco1-trial``. Timing is at SS in the
functional mode.

Mask point
----------

All 108 prediction outputs end in one gate that combines a response register
with the core reset, and each was checked by function (port = register &
rst_n). 107 are ``NOR2x1`` gates on ``~rst_n``, and ``pred_hit_0`` is an
``AND2x2`` on ``rst_n`` behind an inverter on the register. Their reset pins
hang on ten nets of the reset tree. Four buffers of that tree drive nothing
but output gates below them, so driving their inputs covers 97 gates:

.. code-block:: text

   eco1: root rebuffer6556 (BUFx3_ASAP7_75t_L) at (98.5, 148.6), input A on net5779 carrying ~rst_n, 46 output gates below
   eco1: 4 roots cover 97 gates
   eco1: 11 gates on mixed nets are rewired one by one

The other 11 share their nets with ``pred_valid``, the L0 outputs and other
reset loads, so they are rewired pin by pin. The walk block flag is no
register. It is the net ``_015054_`` (``OR3x4``), proved equal to
``clear_q | walk_left | slot_busy & walker | tail_q != 0`` over every value of
its nine registers. STATUS[7:4] reads 2 because bit 5 has an address-5 term
inside an ``AO331`` gate, and bits 4, 6 and 7 have none. Setting bit 4 takes
three spares: a NAND2 of the address factors, an inverter on the old D input
and an OAI22 with the inverted read-served net.

Trial mapping
-------------

The trial placed 64 spare groups in free runs of filler cells of the routed
layout and used 13 spares on 34 nets: two XNOR2 and two XOR2 for the compare,
NAND2, NOR2 and NAND2 for the equality and the flag, an OAI22 that folds in
rst_n, a BUFx2 that drives the four roots and ten NOR2 gates, an inverter for
``pred_hit_0``, and the three STATUS cells. Every port was checked by function
against ``register & rst_n & ~(block & hash equal)`` over 256 vectors, and the
STATUS bit against ``D | STATUS read``. No route was made, so the change is
timed on placement-estimated wires, and the routed figure before it is given
for scale.

.. list-table::
   :header-rows: 1

   * - Path to ``pred_*``
     - routed, before
     - estimated, before
     - estimated, after
   * - response register
     - +313.3 ps
     - +321.7 ps
     - +319.3 ps
   * - core reset
     - +214.0 ps
     - +184.5 ps
     - +47.7 ps
   * - ``response_hash``
     - none
     - none
     - -8.1 ps
   * - ``hash_q``
     - none
     - none
     - +38.9 ps
   * - block flag registers
     - none
     - none
     - -115.0 ps

The block flag arrives 330 ps after its clock edge, three gates behind the
write buffer's slot registers, and the mask then adds a NAND2, the OAI22, the
spare buffer with about 55 um of wire, and the two buffer levels of the reset
tree. With the mask buffer next to the gates (``ECO1_BUFFER_AT=fanout``) the
long wire is driven by the OAI22 and the flag path is worse, -151.4 ps. The
combinational mask therefore does not fit, and the match must be taken one
cycle earlier into spare flip-flops, as the plan's fallback says.

Registered match on the trial spare-cell layout
-----------------------------------------------

The match is then taken one cycle earlier into a spare flip-flop, on the
trial layout of the final revision with spare groups (its routed database
after the timing ECO stage, a copy). You run it with ``make
LEVEL=carmine_btb_final eco1-edit ECO1_DB=... ECO1_SPEF=... ECO1_CHAINS=...``,
which applies the edit, checks it by function and times it.

On that layout the query finds 4 roots over 98 gates and 10 gates on mixed
nets. Two roots are inverters whose input carries ``rst_n``, so the mask has
both polarities: a spare NAND2 forms ``~(rst_n & ~match_q)``, a spare BUFx2
drives the 11 pins on ``~rst_n`` and a spare inverter the 3 pins on ``rst_n``.
The D nets of ``response_hash[3:0]`` were proved equal to ``next_hash`` over
all 1024 values of their 10 registers. The compare taps ``next_hash`` ahead of
the buffers on those nets (hold buffers among them), because it arrives
about 900 ps into the cycle.

.. code-block:: text

   eco1: match flop spare_g29_dff at (104.6, 142.4): CLK on leaf clknet_leaf_82_core_clk (0.7 um, 85 core_clk leaves), SE on net8453 (0.7 um, 20 loads before)
   eco1: scan chain 7: u_l0.fill_payload_q\[42\]$_DFFE_PP_ -> spare_g29_dff -> u_wbuf.g_entry\[9\].hash\[1\]$_DFFE_PP_, detour 0.0 um (749 flops, 1569 links through repeaters passed over)
   eco1: 16 spares used
   eco1: 40 nets touched

.. list-table:: Spares used
   :header-rows: 1

   * - group
     - cells
     - function
   * - 29
     - dff, nand2_0, buf, inv_0
     - match flop and mask
   * - 4, 5
     - xor2, xnor2, nand2, nor2, buf
     - compare, block gating and the buffer to the flop
   * - 13
     - nand2_0, inv_0, oai22
     - STATUS bit 4

The function check compares the edited database with the one before it. The
match flop's D equals ``block & (next_hash == hash_q)`` over 1024 vectors (542
of them matches), all 108 prediction ports equal ``register & rst_n &
~match_q`` over all 8 values, the other 84 output ports keep their cone and
function, STATUS[7:4] reads 3, 16 cell pins moved and each now hangs on a
spare's output, and the 11,264 links of the new chain list follow the netlist.
``make eco1-edit-bad`` moves one root to the wrong mask polarity, and the
check then fails at that root's ports.

Timing uses placement-estimated parasitics on the 40 touched nets and the
extraction on every other net. "Before" is the same script on the unedited
database with its whole extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - before
     - after, SS
     - after, FF
   * - ``match_q`` to ``pred_*``, setup
     - none
     - +209.2 ps
     - +402.0 ps
   * - compare into ``match_q`` D, setup
     - none
     - +52.4 ps
     - +509.0 ps
   * - core reset to ``pred_*``, setup
     - +232.2 ps (SS)
     - +54.5 ps
     - +297.8 ps
   * - response register to ``pred_*``, setup
     - +299.2 ps (SS)
     - +299.2 ps
     - +452.5 ps
   * - hold at ``match_q`` D
     - none
     - +195.8 ps
     - +95.4 ps
   * - hold at ``match_q`` SI, shift mode
     - none
     - +85.8 ps
     - +38.2 ps
   * - hold at G's SI, shift mode
     - none
     - +16.5 ps
     - +9.7 ps
   * - worst setup of core_clk
     - +57.2 ps (SS)
     - +26.2 ps
     - +264.9 ps
   * - worst hold
     - +12.3 ps (FF)
     - +16.5 ps
     - +9.7 ps

The first mapping, with the block gating next to the flag's driver and a
NOR2xp33 driving the wire to the flop, missed the compare path by 192.3 ps.
Tapping ``next_hash`` ahead of the buffers, placing the gating with the
compare and a spare BUFx2 on the wire brought it to +52.4 ps.

Open
----

* The spares stand in filler runs of the released layout, not in the groups
  of the spare-cell layout, whose placement will differ.
* The figures after the change are on estimated wires. No incremental route
  or extraction was run.
* The registered match was mapped and timed on the trial spare-cell layout
  only, on estimated wires. No incremental route, extraction or sign-off run
  was made on the edited database.
* The worst setup path at SS after the edit, +26.2 ps, runs from
  ``hash_q[3]`` to ``u_wbuf.read_index[1]``. Its QN net gained the compare's
  XOR and is timed on an estimated wire (+57.2 ps before). A spare buffer on
  the tap would isolate it, and this was not tried.
* The core reset path to ``pred_*`` lost 177.7 ps (+54.5 ps at SS), because
  ``rst_n`` is taken from the mixed net of ``pred_hit_0`` deep in the tree.
* Hold at G in the shift mode is +9.7 ps at FF, below the margin of about
  10 ps kept for the ECO. The edited database and its chain list did not go
  through the scan shift simulation.
* 1569 chain links pass through repeaters and were not offered to the splice.
* The spare flop's SE net has no estimated parasitics in the functional
  scenes, where scan_en is constant.
* The route-stage report of this layout gives the response register path
  +313.3 ps, not the +113.9 ps that the plan quotes for release 1.1.
* Neither script has been seen to fail on a bad database.
