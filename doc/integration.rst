carmine-btb integration notes
=============================

carmine-btb is a flat hard block, one instance per application core and eight
in the chip. It is delivered in two revisions, ``carmine_btb`` (base, the
fallback for the first stepping) and ``carmine_btb_final``, that share the
outline, pin positions, macro placement, keep-out and power grid, so you can
place either one without changing the floorplan around it. The design itself is
described in the plan (``doc/plan.rst``), and the behaviour at the ports in the
interface specification (``doc/interface.rst``).

Outline and keep-out
--------------------

The core is 212.76 x 133.11 um inside a 2.16 um margin, which makes the die
about 217.1 x 137.4 um. The block's LEF is the reference for both. The keep-out
for the core's thermal sensor and process-monitor oscillator is a rectangle of
about 35.5 x 26.6 um at x 148.6 to 184.0 um and y 97.4 to 124.0 um from the
die's lower-left corner. The floorplan stage prints its exact box. The block
has no cells and no M1 to M5 shapes inside it, and its M6 to M9 shapes may
cross it. You place the sensor and the oscillator there.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 72

   * - Edge
     - Pins
     - Layer
     - Order
   * - North
     - 267
     - M5
     - West to east: ``pred_l0_*``, then ``lookup_valid``, ``lookup_ready``,
       ``lookup_context``, ``lookup_offset_0``, ``lookup_addr_0``,
       ``lookup_offset_1``, ``lookup_addr_1``, then ``pred_valid`` and the
       block 0 and block 1 responses.
   * - South
     - 106
     - M5
     - West to east: ``train_valid``, ``train_ready``, ``train_taken``,
       ``train_type``, ``train_context``, ``train_pc``, ``train_target``. They
       lie in the middle of the edge, next to the write buffer.
   * - West
     - 55
     - M4
     - South to north: chains 0 to 7 (``scan_in`` and ``scan_out`` of each
       chain side by side), the ring group (``ring_rst_n``, ``ring_clk``,
       ``ring_in_*``, ``ring_out_*``), ``core_rst_n``, ``core_clk``,
       ``scan_en``, then chains 8 to 15. All lie above the banks.
   * - East
     - 0
     -
     -

Each edge's order follows the unit that lies under it, and the bits of a bus
ascend west to east on the north and south edges and south to north on the west
edge. Put the fetch unit against the north edge and route the branch unit's
bus to the middle of the south edge. The context pins are present and unused in
the base revision, so that the final revision changes no pin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 933 MHz
     - The LPDDR5X-7467 controller clock, one eighth of the data rate. It must
       come from the same source as the controller's clock, so that the
       crossings between them stay synchronous. In ``shift`` it runs at
       100 MHz.
   * - ``ring_clk``
     - 100 MHz
     - The register ring's clock, asynchronous to ``core_clk``, shared by
       every node of the ring. It runs at 100 MHz in both modes.

Both clocks enter on the west edge and are assumed to be driven by a
``BUFx8_ASAP7_75t_L``. The block's own synchronizers handle every crossing
between them, so you need no relation between the two.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Assert both at power-up,
because the core takes its configuration from the ring node's registers, which
hold nothing until the ring reset. After that each can be asserted alone, at
any time and with no relation to either clock. The block synchronizes the
release. Hold each reset for at least the width given in *Clocks and resets* of
the interface specification. The core reset must last four ring_clk cycles, so
that the ring node sees the core's reload request fall and rise again, and the
ring reset two ring_clk cycles, so that the node's flip-flops take it.
What each reset does in mid-traffic is given in *Cases where requests meet*.

A core reset drops every accepted request without a response and every buffered
update. You must therefore reset the fetch unit together with the core, and the
branch unit must not count on updates accepted before the reset. After the
release both ready outputs stay low for the 256-cycle clear sweep.

Keep ``ring_clk`` running when the core leaves reset. The core then reloads its
configuration from the ring within the clear sweep. A reload that arrives after
the sweep costs a drain, and a second sweep if the programmed seeds differ from
their reset values.

Fetch unit and branch unit
--------------------------

The fetch unit must take each response in the cycle in which ``pred_valid`` is
high, because the prediction port has no ready. ``pred_l0_*`` describes the
request presented in the cycle in which it is shown, so you can use it to steer
the request in the next cycle. It is a hint only, and the full response on
``pred_*`` decides. The branch unit presents resolved branches on the
valid/ready training port and may present one in every cycle in which
``train_ready`` is high.

Ring master
-----------

* Send each frame as two beats, header and data, in consecutive ``ring_clk``
  cycles. A cycle with ``ring_in_valid`` low ends a partial frame.
* Address a node by the number of nodes before it in the hop count. A frame
  that a node has served comes back with hop count 15. A read brings the
  register value back in its data beat.
* Keep ``ring_in_valid`` low while ``ring_rst_n`` is asserted and for three
  ``ring_clk`` cycles after its release. Frames held by the node during its
  reset are lost, so you must send them again.
* Each write to configuration addresses 0 to 4 stops lookups and updates while
  the core drains, and a seed change also clears the table and the L0. Write
  the four seed registers in consecutive frames, so that the later writes are
  taken during the drain or sweep that the first one started.

The frame format and the registers are in *Ring port* and *Configuration
registers* of the interface specification.

Port budgets
------------

The budgets are the specification's limits. They are measured from the mean
clock arrival at the port registers, with 5 fF on every output and a
``BUFx2_ASAP7_75t_L`` driving every input other than the clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Ports
     - Clock
     - Mode
     - Input max (ps)
     - Output max (ps)
     - Minimum (ps)
   * - ``lookup_*`` inputs
     - core
     - func
     - 450
     -
     - 0
   * - ``pred_*``, ``lookup_ready``
     - core
     - func
     -
     - 430
     - 0
   * - ``train_*`` inputs, ``train_ready``
     - core
     - func
     - 590
     - 590
     - 0
   * - ``ring_*``
     - ring
     - func
     - 4,500
     - 4,500
     - 0
   * - every port (chain 15 and ``ring_*`` on ``ring_clk``)
     - both
     - shift
     - 4,500
     - 4,500
     - 0

In ``func`` the scan ports carry nothing and are bounded to one core period,
and each reset is bounded to one core period up to its synchronizer.

Hand-off views
--------------

The Makefile builds every view for each revision from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - The merged layout. The kit has no layout for ``fakeram_256x128``, so
       each bank is an empty cell of that name that the chip assembly must
       fill.
   * - LEF
     - Outline, pins and obstructions. It is the same for both revisions.
   * - Liberty
     - The block's timing at SS and FF.
   * - Netlist
     - The routed Verilog netlist, with the scan chains and the clock tree.
   * - SPEF
     - Parasitics extracted from the routed database.
   * - SDC
     - The ``func`` and ``shift`` constraints.

The ``fakeram_256x128`` views are typical only (0.7 V, 25 C). The constraints
derate the SRAM's delays by 10 % in place of 5 %, but every figure that rests on
them is an estimate. This holds for the Liberty arcs through the banks, the
timing of the read and issue stages, hold into the banks at FF, and the SRAM
power, which is taken as 3.5 mW per bank.

What is verified
----------------

The whole sign-off run on the routed base layout (run r06 in ``runs/``) passed
every check that applies to the block: the testbench on the RTL and on both
netlists, coverage, mutants, equivalence, crossings, timing in both modes at
SS, TT and FF, slew, capacitance and fanout, placement, grid, routing, power,
static IR drop, DRC and LVS. Its record check needs a committed
``runs/signoff.csv``, which a run with ``--record`` writes. The project's own
scan shift, four-state, SLVT and clock checks pass on the same layout
(``doc/checks.rst``).

Not verified:

* any figure through the SRAMs beyond their typical view, which makes the
  timing of the read and issue stages, hold into the banks and the SRAM power
  estimates
* static IR drop against the chip's real bump map, since the feed points
  assume 16 um bumps at a 40 um pitch over the block
* DRC on every window of the die, since the sign-off deck samples 80 of 400
* that the LEF leaves the keep-out open on M1 to M5 for the sensor
* release of both resets together in either order, which no run is aimed at
* the fall of the ready and valid outputs at reset assertion, which is an
  asynchronous path and is not timed
* the whole final revision (context hash, walker and L0 fill rule), which is
  not built yet
