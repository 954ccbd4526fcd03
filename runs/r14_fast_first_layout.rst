r14: first layout of the fast speed grade
=========================================

The fast speed grade ``carmine_btb_fast`` is the final revision at 0.9375 ns.
Its first layout used the final revision's RTL unchanged: the grade's patch
changes only the design list's clock period, and its constraints are the final
revision's with every figure tied to the period at 0.9375 ns and the port
budgets at 394, 377 and 534 ps. The layout started from the base floorplan
database, as the final revision's does, and ran every stage through the ECO
and GDS at commit 1486857. The final revision's column below is its release
layout of r12, timed at 1.071 ns with the SRAM check derate of r13.

Synthesis
---------

Synthesis times the period it is given, so the fast netlist is not the final
revision's. It came out 515 cells larger with a larger SLVT share, and the
synthesis estimate of the layout missed the clock by 75 ps, against 29 ps for
the final revision at 1.071 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb_final`` (r12)
     - ``carmine_btb_fast`` (r14)
   * - synthesized cells
     - 49,199
     - 49,714
   * - registers
     - 11,283
     - 11,283
   * - SLVT share after synthesis
     - 3.4 %
     - 4.7 %
   * - placed cells, cell area without taps
     - 56,900, 9,161 um2
     - 58,716, 9,261 um2
   * - SLVT share after placement
     - 2.2 %
     - 6.5 %

Paths after placement
---------------------

``make fast-paths`` sorted the 50 worst setup endpoints of the placed layout
at SS on estimated wires with ideal clocks. The stage itself reported a WNS of
-4.0 ps and a TNS of -5.0 ps. By unit, 27 of the 50 endpoints lie in the write
buffer's read pick, 10 on the L0's prediction pins, 8 between the crossbar and
the response, 4 on the bank issue and 1 on the L0 lookup from the pins. The
worst path of each kind that the plan names:

.. list-table::
   :header-rows: 1

   * - Kind
     - final at 1.071 ns (ps)
     - fast at 0.9375 ns (ps)
     - worst endpoint of the fast layout
   * - pins to L0 select
     - 43.2
     - 25.2
     - ``u_l0.out_hit_q``
   * - pins to request queue
     - 66.9
     - 63.3
     - ``u_queue.head[0]``
   * - pins to write buffer
     - 173.6
     - 106.5
     - ``u_wbuf.room``
   * - bank issue (55 ps check)
     - 192.2
     - 15.9
     - bank 7 ``wd_in[67]`` from ``u_ctrl.sweep_q``
   * - SRAM read
     - 632.3
     - 522.8
     - ``u_group_west.group_read[117]``
   * - crossbar to response
     - 33.3
     - 28.0
     - ``u_resp.half_result[5]``
   * - to prediction pins
     - 67.2
     - 27.6
     - ``pred_l0_target[45]``
   * - write-buffer forward
     - 79.7
     - 63.5
     - ``u_xbar.g_lane[1].cross_forward[92]``
   * - write-buffer read pick
     - 67.3
     - -4.0
     - ``u_wbuf.read_index[5]``

The worst path runs from the read pick's entry register through the match of
all entries to the read index, 26 gates inside the write buffer:

.. code-block:: text

   Startpoint: u_wbuf.read_entry[4]$_DFF_P_
   Endpoint: u_wbuf.read_index[5]$_DFF_P_
      18   11.2   50.9   41.8  396.3 v _053640_/Y (AND2x2_ASAP7_75t_SL)
      10    9.2   47.1   53.5  449.8 v fanout12187/Y (BUFx2_ASAP7_75t_L)
      14   11.1   56.5   50.6  717.1 v _066324_/Y (OA211x2_ASAP7_75t_SL)
                15.4    0.0  893.3 v u_wbuf.read_index[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                       -18.2  889.3   library setup time
                                -4.0   slack (VIOLATED)

Closure plan
------------

The placed layout missed on two endpoints, both read index bits of the read
pick (-4.0 and -0.9 ps), and every kind that the plan counts as a risk kept slack. That is within what
sizing and the tree stage's timing repair recover, so the plan was to route
this layout as it stands and change nothing until a routed figure called for
it:

* RTL: no change. The read pick is one cycle from its entry register to its
  index register, and the 4 ps would not justify moving its match across a
  register, which changes the buffer's cycle behaviour. The bank issue (15.9
  ps at ideal clocks) and the L0 lookup (25.2 ps) had the closest margins of
  the known risks, so they were the candidates for an RTL change had routing
  lost more.
* Placement: no change. The fences of the ring node and the bank groups and
  the pin-guided units are the final revision's.
* Clock tree: no useful skew. The tree cost 119 ps before repair, which the
  repair after it took back.
* SLVT: left to the repair, at 6.5 % after placement against the limit of
  25 %.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - placement, estimated wires
     - -4.0
     - 11.1 (SS)
   * - tree, before repair
     - -119.4
     - -47.4
   * - tree, after repair
     - 4.2
     - 4.7
   * - global route, before repair
     - -58.6
     - -43.4
   * - global route, after repair
     - 33.3
     - 1.3
   * - routed, extracted wires
     - 4.5
     - 2.8
   * - after the ECO
     - 9.5
     - 7.7

Global routing had no overflowing edge, detailed routing ended with no router
and no antenna violations, and the ECO stage found no slew, capacitance or
fanout violation. The routed layout holds 10,446 um2 of cells, 43.8 % of the
core less banks and keep-out against the limit of 48 %, which is 305 um2 (3.0
%) more than the final revision's release layout. The extra area buys the
faster cells of synthesis and repair on the paths that the shorter period
reaches. The scan enable tree's widest net has 24 loads, at its limit. On the
routed layout, with the flow's extraction, the worst kinds were:

.. list-table::
   :header-rows: 1

   * - Kind
     - slack (ps)
     - endpoint
   * - pins to L0 select
     - 9.5
     - ``u_l0.out_hit_q`` from ``lookup_addr_0[43]``
   * - pins to request queue
     - 15.9
     - ``u_queue.head[111]``
   * - write-buffer read pick
     - 24.7
     - ``u_wbuf.match_none``
   * - crossbar to response
     - 50.3
     - ``u_resp.pred[30]``
   * - pins to write buffer
     - 56.9
     - ``u_wbuf.input_pc[21]``
   * - write-buffer forward
     - 75.5
     - ``u_xbar.g_lane[0].cross_forward[634]``
   * - bank issue
     - 81.8
     - bank 2 ``wd_in[87]``
   * - to prediction pins
     - 100.9
     - ``pred_l0_target[21]``

After the tree the L0 lookup from the pins is the worst path again, as in the
final revision's first placement (r11), and the read pick has 24.7 ps. The
first layout therefore went to sign-off without a closure change.

Not checked
-----------

The placed figures are on estimated wires with ideal clocks, so the bank
issue's margin there does not include the bank clock's insertion. The routed
kinds above use the flow's extraction, not the sign-off command's.
