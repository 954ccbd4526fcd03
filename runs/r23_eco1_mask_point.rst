r23: mask point and spare mapping of the first ECO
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

Open
----

* The spares stand in filler runs of the released layout, not in the groups
  of the spare-cell layout, whose placement will differ.
* The figures after the change are on estimated wires. No incremental route
  or extraction was run.
* The registered match was not mapped or timed.
* The route-stage report of this layout gives the response register path
  +313.3 ps, not the +113.9 ps that the plan quotes for release 1.1.
* Neither script has been seen to fail on a bad database.
