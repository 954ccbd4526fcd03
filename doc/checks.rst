Own checks
==========

carmine-btb is signed off by the ``signoff`` command, which times, simulates
and verifies the routed block. Four properties of the block fall outside it:
that every scan chain shifts, that no control output is unknown after a reset,
that SLVT cells stay within their share, and how far the clock tree places the
port registers and the SRAM clock pins from the mean arrival at each corner.
The project checks these with its own scripts in ``scripts/``, which you run
with make from the top of the checkout.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Failing case
   * - ``make scan-sim``
     - scan shift simulation through all 16 chains
     - ``make scan-sim-bad``
   * - ``make xprop-sim``
     - four-state runs of every reset from X
     - ``make xprop-sim-bad``
   * - ``make vt-share``
     - SLVT share of the standard cells
     - ``make vt-share-bad``
   * - ``make clock-report``
     - clock insertion delay and skew at SS, TT and FF
     - ``make clock-report-bad``
   * - ``make own-checks``
     - the four checks above
     -

Each failing-case target passes only when its check fails on the bad input,
and on the expected item. Outputs go to ``build/checks/``.

The checks read the final layout (``build/carmine_btb/final/``) once it
exists, and the placed layout (``build/pnr_work/4_place.*``) until then. You
can name other files with ``CHECKED_NETLIST``, ``CHECKED_DEF``,
``SCAN_CHAIN_LIST`` and ``SYNTH_NETLIST``. The simulator and its options come
from the tool layer in ``tools/``.

The block is flat, so there is no timing across a hierarchy to check. The SLVT
check refuses a netlist with more than one module.

Results
-------

The figures below come from one run of ``make own-checks`` and of the four
failing-case targets at commit 33ad6f7, on the placed layout whose netlist has
the SHA-256 prefix ``e098be66`` (53,865 standard cells, 10,908 scan flops) and
on the synthesized netlist ``a02bf260``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - scan shift
     - pass
     - 16 of 16 chains
   * - four-state, RTL
     - pass
     - 3 runs, 12 judged items
   * - four-state, synthesized netlist
     - pass
     - 3 runs, 12 judged items
   * - four-state, placed netlist
     - pass
     - 3 runs, 12 judged items
   * - SLVT share
     - pass
     - 3,254 of 53,865 cells, 6.04 %
   * - clock report
     - fail
     - not measured, the placed layout has ideal clocks

Scan shift
----------

The check first traces the chains in the netlist with OpenROAD
(``scan_shift.tcl``). It follows the SI pin of every flop in
``scan_chains.txt`` back through buffers and inverters to the QN pin that
drives it, and fails where that is not the previous flop of the list (or
``scan_in[i]`` for the first one), or where any other cell stands in the path.
It counts the inversions of each link, together with the inversion of QN,
and writes the chain lengths, the polarity of each ``scan_out`` and a read of
every flop into a generated include file for the bench.

The bench (``scan_shift_tb.sv``) then runs the netlist with the kit's cell
models, started from X, with ``scan_en`` high and both clocks at 100 MHz.
Both resets are held asserted, so that the reset synchronizers, which are on
no chain, stay known. All 16 chains shift at once, in three phases:

.. list-table::
   :header-rows: 1

   * - Phase
     - Pattern
     - Length
   * - 1
     - ones at the triangular positions 0, 1, 3, 6, ... in zeros
     - twice the longest chain
   * - 2
     - the complement, zeros in ones
     - twice the longest chain
   * - 3
     - random bits from a 16-bit LFSR
     - the longest chain and 16

Every ``scan_out`` is compared in every cycle from its chain length on, with
the chain's polarity. Because the gaps between the ones grow, a chain that is
one flop longer or shorter can't match. Every flop is also read by name at the
end of phases 1 and 2, and after each of the last 16 shifts. The walking
patterns leave most flops with equal values, so they can't show two flops
swapped. The 16 random reads give each flop a pattern of its own.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Result
   * - 0 to 6
     - core_clk
     - 720
     - pass, 12,960 reads each
   * - 7 to 14
     - core_clk
     - 719
     - pass, 12,942 reads each
   * - 15
     - ring_clk
     - 54
     - pass, 972 reads

The failing case (``tests/cases/scan_swapped_flops.tcl``) swaps the names of
the flops at positions 100 and 400 of chain 3 in a copy of the netlist. Every
``scan_out`` still shifts correctly, since the wiring is unchanged. The tracer
reports the four broken links, and the bench finds 18 wrong reads in chain 3
and passes the other 15 chains::

  scan_shift: chain 3 length 720 FAIL: 0 output errors, 18 of 12960 flop reads wrong
  scan_shift: 15 passed, 1 failed

The check does not time the shift, which the sign-off command does in the
``shift`` mode, and it does not capture. The cell models run without their
specify blocks, so a hold problem between flops can't show here.

Four-state runs
---------------

The bench (``xprop_tb.sv``) runs the block with every register and SRAM word
unknown at the start, and with every input driven to a known value. It runs
the RTL (with the SRAM and clock-gate models in ``tb/models/``), the
synthesized netlist and the layout netlist (with the kit's cell models). Each
of the three is run three times, with a different first reset
(``+start=``):

.. list-table::
   :header-rows: 1

   * - Run
     - Sequence
     - Judged
   * - ``both``
     - power-up with both resets, then the core reset alone with the ring
       running, the ring reset alone with the core running, and both again
     - every control output, in every phase
   * - ``core``
     - the core reset alone from X
     - the core control outputs until the reset is released
   * - ``ring``
     - the ring reset alone from X
     - ``ring_out_valid`` and ``ring_out_data``

After each reset the bench presents a lookup in half of the cycles, with
block 0 at one of 16 addresses and block 1 at the next, and an update in a
quarter of them, to one of 272 branch addresses, so that lookups hit what was
trained. It also sends a read and a write of
CONTROL on the ring. The core reset is held for eight ``ring_clk`` cycles and
the ring reset for three.

The control outputs are ``lookup_ready``, ``train_ready``, ``pred_valid``,
``pred_hit_0``, ``pred_hit_1``, ``pred_l0_valid``, ``pred_l0_hit`` and
``ring_out_valid``. From one cycle of their own clock after their domain's
reset is asserted, they must be 0 or 1 in the middle of every cycle. The
payload outputs must follow the zero rules of the specification (Interface of
carmine-btb, sections Prediction outputs, L0 prediction outputs and Ring port),
and must be known whenever their hit is high.

.. list-table::
   :header-rows: 1

   * - Phase of the ``both`` run
     - Responses
     - Hits
     - L0 hits
     - Result
   * - power-up
     - 511
     - 905
     - 459
     - pass
   * - core reset
     - 497
     - 832
     - 434
     - pass
   * - ring reset
     - 629
     - 1,231
     - 579
     - pass
   * - both resets
     - 522
     - 900
     - 459
     - pass

The three netlists gave the same counts. The failing case
(``tests/cases/xprop_half_valid_no_reset.patch``) removes the reset of
``half_valid`` in the response unit, in a copy of the RTL. The register then
holds X after every reset, so the response unit never reports idle, and
``lookup_ready`` and ``train_ready`` stay unknown::

  xprop: power-up           known controls FAIL (996 unknown), zero rules PASS (0 broken), 1328 core and 140 ring samples

Note that a single reset from power-up does not make the block known. The
runs that start with one reset show it:

* After the core reset alone, the core captures its configuration from a ring
  that was never reset. ``lookup_ready`` and ``train_ready`` are unknown from
  403.8 ns, when the clear sweep ends, in 996 samples of the run.
* The ring reset alone, with the core never reset, takes the unknown reload
  request of the core into the configuration toggle, which then stays unknown
  until the next ring reset.

Both resets must therefore be applied at power-up, which the specification
does not state (Interface of carmine-btb, section Clocks and resets). The
``core`` and ``ring`` runs do not judge what follows from this.

The runs do not check unknown inputs, a configuration write that changes a
seed, or timing. Every run uses the SRAM model of ``tb/models/``, which reads
X while it is not enabled, so that a read path without its valid shows here.

SLVT share
----------

``vt_share.tcl`` reads the netlist statement by statement and counts each
standard cell by the suffix of its name (``_ASAP7_75t_SL`` for SLVT). Tap,
fill and decap cells and the SRAMs are not counted. The script fails on a
statement that it can't read, a cell of an unknown library or more than one
module, and when SLVT is over 25 % of the standard cells, the limit of the
specification. The placed netlist has 3,254 SLVT cells in 53,865 (6.04 %).

The failing case (``tests/cases/vt_share_over.v``) has two SLVT cells in five
(40 %). The check counts cells, not area.

Clock insertion and skew
------------------------

``clock_report.tcl`` times the layout in OpenROAD in the ``func`` mode, one
corner a session (SS, TT and FF Liberty of the LVT and SLVT cells, and the one
view of the SRAM at every corner). On a routed layout it reads the constraints
with the clock tree marked as built and extracts the parasitics with the
platform's rules, as the flow does. For each clock it takes the latency of
every flop clock pin (without the SRAMs and the clock gates) midway between
its early and late rising arrival, and reports their mean, range and skew.
Then it holds two groups to the mean:

* the registers on port paths, found in the fan-out of the ``lookup_*``,
  ``train_*`` and ``ring_in_*`` inputs and the fan-in of ``lookup_ready``,
  ``train_ready``, ``pred_*`` and ``ring_out_*`` (627 registers);
* the eight SRAM clock pins, against the core_clk mean.

The limit is the larger of 5 % of the period and 30 ps, as the sign-off
command sets it for ASAP7: 53.6 ps for core_clk and 500 ps for ring_clk. The
sign-off command holds the port registers to the same limit on the final
layout, so this report adds the SRAM pins and a figure at each corner.

The placed layout has no clock tree, and its ideal clocks have no insertion
delay or skew to measure. The report therefore fails on it at every corner,
and will measure once the final layout exists. A layout that has a tree but no
routes can be timed on estimated wires with ``CLOCK_PROPAGATE=1`` on the make
command line.

That was done on the layout after the clock tree stage of the same flow run
(its database written to DEF, SHA-256 prefix ``d22667d2``). The port registers
are within the limit at every corner, but four of the eight SRAM clock pins
are clocked too late:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk mean
     - Port registers, worst offset
     - SRAM pins
     - SRAM pins, worst offset
     - ring_clk port registers, worst offset
   * - SS
     - 377.2 ps
     - 31.9 ps
     - 411.3 to 528.2 ps
     - 151.0 ps, 4 over
     - 2.1 ps
   * - TT
     - 306.4 ps
     - 26.2 ps
     - 338.2 to 445.1 ps
     - 138.6 ps, 4 over
     - 1.3 ps
   * - FF
     - 266.8 ps
     - 23.0 ps
     - 296.9 to 398.3 ps
     - 131.5 ps, 4 over
     - 1.5 ps

These figures rest on estimated wires and on the SRAM's typical-only view, so
they are estimates until the routed layout is measured.

The failing case (``make clock-report-bad``) propagates the clocks on the
placed layout, without a tree, and sets the limit to 1 ps by the variables
``CLOCK_LIMIT_SHARE`` and ``CLOCK_LIMIT_PS``. The ring_clk port registers,
which meet their 500 ps limit in the same layout, then fail:

.. list-table::
   :header-rows: 1

   * - SS, placed, propagated clocks
     - Worst offset from the mean
     - Specification's limit
     - Limit of 1 ps
   * - ring_clk port registers (51)
     - 28.7 ps
     - pass
     - fail, 51 over
   * - core_clk port registers (576)
     - 3,041.4 ps
     - fail
     - fail
   * - SRAM clock pins (8)
     - 2,840.9 ps
     - fail
     - fail

The core_clk figures only show that the placed layout has no tree. The report
does not check clock slew, hold or setup, or the ``shift`` mode.
