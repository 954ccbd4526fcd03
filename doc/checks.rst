Own checks
==========

carmine-btb is signed off by the ``signoff`` command, which times, simulates
and verifies the routed block. Four properties of the block fall outside it:
that every scan chain shifts, that no control output is unknown after a reset,
that SLVT cells stay within their share, and, where there is a walker, that a
walk start waiting at a ring reset never copies a changing WALK_CONTEXT. A
further script reports how far
the clock tree places the port registers and the SRAM clock pins from the mean
arrival at each corner. The command holds the port registers to the same
limit, but not the SRAM pins. The project runs these scripts from
``scripts/``, with make from the top of the checkout.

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
     - ``make clock-report-bad``, ``make clock-report-unrouted-bad``
   * - ``make walk-reset-sim``
     - a walk start waiting behind a clear sweep, released around a ring
       reset, with WALK_CONTEXT unknown at the walker in the core cycle after
       each change (levels with a walker)
     - no target: ``make LEVEL=carmine_btb_final walk-reset-sim`` at commit
       d17063e, whose final revision cleared WALK_CONTEXT at the request's
       edge (see below)
   * - ``make own-checks``
     - the four checks above, and the walk reset test where there is a walker
     -
   * - ``make compare-floorplans``
     - frozen floorplan of each patched level against the level it starts
       from: the final revision and the fast speed grade against the base, the
       compact final revision against the compact base
     - ``make compare-floorplans-case``
   * - ``make check-floorplan-routed``
     - the floorplan check on a level's routed DEF, with the compact final
       revision's utilization held to 47 % to 48 %
     - ``make check-floorplan-routed-case``
   * - ``make LEVEL=carmine_btb_compact views-moved``
     - the compact abstract against the released one: another outline and other
       pin positions, and nothing else different
     - ``make LEVEL=carmine_btb_compact views-moved-case``
   * - ``make LEVEL=carmine_btb_final eco-trial``
     - the wires of a metal-only ECO against its start: the nets whose wiring
       differs must be exactly the nets that the edits touched
     - ``make LEVEL=carmine_btb_final compare-wires-case``
   * - ``make check-floorplan`` and ``check-floorplan-routed``, final revision
     - the spare-cell groups: complete, fixed, unused ones tied low with their
       outputs open, clear of the banks' halos, the keep-out and the pin
       strips, every sampled row point within reach; spare flip-flops counted
       apart from the chains; utilization with and without them
     - ``make final-check-floorplan-spares-case``
   * - ``make final-eco1-gds`` (the ECO stage)
     - the ECO stepping's edit by function against the final revision's
       database (the match flip-flop's input, the 108 prediction ports, the
       other outputs, STATUS and the chain list), its wires against the start,
       and the touched count against the sign-off goal
     - ``make LEVEL=carmine_btb_final eco1-edit-bad``

Each failing-case target passes only when its check fails on the bad input,
and on the expected item. Outputs go to ``build/checks/``, to
``build/checks-final/`` for the final revision, whose checks you run with
``LEVEL=carmine_btb_final`` or as ``make final-own-checks``, to
``build/checks-fast/`` for the fast speed grade (``make fast-own-checks``),
and to ``build/checks-compact/`` and ``build/checks-compact-final/`` for the
compact levels (``make compact-own-checks``, ``make compact-final-own-checks``).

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
failing-case targets at commit 56090b4. They read the final layout of one flow
run (netlist SHA-256 prefix ``2a514faa``, DEF ``f1b18123``), with the chain
list and the synthesized netlist (``a02bf260``) of the same run.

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
   * - four-state, final netlist
     - pass
     - 3 runs, 12 judged items
   * - SLVT share
     - pass
     - 1,851 of 68,353 cells, 2.71 %
   * - clock report
     - pass
     - worst port register 22.5 ps from the mean, at SS

The final layout of run r08 (netlist ``a2394190``, DEF ``cf9ca6ab``, with the
chain list of the same run) was checked in part. The scan shift check passed
all 16 chains in their leaf order, the SLVT check counted 4,259 SLVT cells in
59,394 (7.17 %), and the clock report passed at every corner with the
figures below. The four-state runs were not repeated on it.

The release run r12 ran ``make own-checks`` on the final layouts of both
revisions as part of ``make signoff``, and every check passed on each.

.. list-table::
   :header-rows: 1

   * - Check
     - ``carmine_btb``
     - ``carmine_btb_final``
   * - scan shift
     - 16 of 16 chains
     - 16 of 16 chains
   * - four-state, RTL, synthesized and final netlists
     - 3 runs each, pass
     - 3 runs each, pass
   * - SLVT share
     - 4,259 of 59,394 cells, 7.17 %
     - 2,526 of 63,338 cells, 3.99 %
   * - SRAM clock pins from the mean at SS
     - 23.4 ps
     - 6.9 ps
   * - floorplan comparison of the two revisions
     - 0 of 34 items differ
     -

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
trained. It also sends a read and a write of CONTROL on the ring. The core reset is held for eight ``ring_clk`` cycles and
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

The RTL and both netlists gave the same counts. The failing case
(``tests/cases/xprop_half_valid_no_reset.patch``) removes the reset of
``half_valid`` in the response unit, in a copy of the RTL. The register then
holds X after every reset, so the response unit never reports idle, and
``lookup_ready`` and ``train_ready`` stay unknown::

  xprop: power-up: known controls FAIL (996 unknown), zero rules PASS (0 broken), 1328 core and 140 ring samples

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

Walk start at a ring reset
--------------------------

The bench (``tb/walk_reset_tb.sv``, driven by ``scripts/walk_reset.sh``) runs
the RTL of a level with a walker. Unlike the sign-off bench, it reaches inside
the block by name. Each of its 104 trials resets both domains, writes
INDEX_SEED_LOW to start a clear sweep, writes WALK_CONTEXT = 0xA5 and
WALK_CONTROL = 1 during the sweep, and asserts ``ring_rst_n`` for three
``ring_clk`` edges so that the sweep ends from 4.875 core cycles before to
7.875 after the node's first edge in reset, at four phases. Each offset runs
once with a prompt synchronizer and once with the request synchronizer's first
stage resolving one edge late. Whenever the node's WALK_CONTEXT register
changes, the walker's input is driven unknown for one core cycle. The bench
fails on an unknown start or walk register, on a start whose hash is not that
of 0xA5, on two starts in a trial, and when no start was taken after the ring
reset was asserted.

The specification allows a waiting start to be taken or lost, so the bench
counts both and judges neither. On the final revision, the fast speed grade,
the compact final revision and the ECO stepping, all 104 trials pass, with 52
starts taken (40 after the ring reset was asserted) and 52 lost (run r31).
Sources whose ring node clears WALK_CONTEXT at the same edge as the request,
as the final revision's did at commit d17063e, fail it: 8 starts load an
unknown walk register and 12 a wrong hash (run r31)::

  walk_reset: 104 trials, 52 starts taken (40 after the ring reset was asserted), 52 lost, 208 settling windows, 8 unknown loads, 12 wrong hashes, 0 extra starts, 0 bench errors

The bench models
the settling window as one core cycle of unknown input. It does not model a
metastable walk register that lasts longer, and it runs the RTL alone, not the
netlists. To place the node's first edge in reset against the sweep's end, it
stretches one low phase of ``ring_clk`` by up to 10 ns while the ring is idle.

SLVT share
----------

``vt_share.tcl`` reads the netlist statement by statement and counts each
standard cell by the suffix of its name (``_ASAP7_75t_SL`` for SLVT). Tap,
fill and decap cells and the SRAMs are not counted. The script fails on a
statement that it can't read, a cell of an unknown library or more than one
module, and when SLVT is over 25 % of the standard cells, the limit of the
specification. The final netlist has 1,851 SLVT cells in 68,353 (2.71 %), and
the placed netlist of the same run had 3,254 in 53,865 (6.04 %).

The failing case (``tests/cases/vt_share_over.v``) has two SLVT cells in five
(40 %). The check counts cells, not area.

Clock insertion and skew
------------------------

``clock_report.tcl`` times the layout in OpenROAD in the ``func`` mode, one
corner a session (SS, TT and FF Liberty of the LVT and SLVT cells, and the one
view of the SRAM at every corner). On a routed layout it reads the constraints
with the clock tree marked as built and extracts the parasitics with the
platform's rules, as the flow does. It writes them to a SPEF beside its result
and reads that back, because the timer sees extracted wires only through a
SPEF. It then fails if any net with loads has no parasitics, since that wire
would time as zero. For each clock it takes the latency of every flop clock
pin (without the SRAMs and the clock gates) midway between its early and
late rising arrival, and reports their mean, range and skew. Then it reports
these groups against the mean:

* the registers on port paths, found in the fan-out of the ``lookup_*``,
  ``train_*`` and ``ring_in_*`` inputs and the fan-in of ``lookup_ready``,
  ``train_ready``, ``pred_*`` and ``ring_out_*`` (627 registers);
* the eight SRAM clock pins, against the core_clk mean;
* each bank on a line of its own, against the core_clk mean and against the
  mean of the registers on its address and read data (the fan-in of the
  bank's inputs and the fan-out of its outputs).

The limit is the larger of 5 % of the period and 30 ps, as the sign-off
command sets it for ASAP7: 53.6 ps for core_clk and 500 ps for ring_clk. The
sign-off command holds the port registers to the same limit on the final
layout, so the report only prints them (marked INFO). It judges the SRAM pins
against the core_clk mean and each bank against its own registers, with a
figure at each corner. The failing cases fail on a 1 ps limit and on a layout
whose SRAM clock nets have lost their wires.

The final layout of run r08 meets the limit at every corner
(``runs/r09_sram_clock_feed.rst``):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk mean
     - core_clk skew
     - Port registers, worst offset
     - SRAM pins, worst offset
     - Banks, offset from own registers
     - ring_clk port registers, worst offset
   * - SS
     - 288.5 ps
     - 43.4 ps
     - 25.2 ps
     - 23.4 ps
     - -21.7 to -0.7 ps
     - 2.0 ps
   * - TT
     - 217.2 ps
     - 36.3 ps
     - 18.7 ps
     - 16.8 ps
     - -13.9 to +0.6 ps
     - 2.7 ps
   * - FF
     - 176.9 ps
     - 33.3 ps
     - 14.4 ps
     - 12.8 ps
     - -9.7 to +1.5 ps
     - 2.9 ps

The four east banks are the early ones at every corner. The report's figures
for layouts up to r07 were made without the extracted wires, which it did not
then read into the timer, so they can't be compared with these.

The SRAM view is typical only, so its clock pin load is the same at every
corner. A layout that is not routed has ideal clocks, which have no insertion
delay or skew to measure, so the report fails on it. A layout that has a tree
but no routes can be timed on estimated wires with ``CLOCK_PROPAGATE=1`` on
the make command line. Those wires take the platform's values, which are far
more resistive than the routed clock nets, so use them only to find gross
faults.

The failing case (``make clock-report-bad``) sets the limit to 1 ps by the
variables ``CLOCK_LIMIT_SHARE`` and ``CLOCK_LIMIT_PS``, and propagates the
clocks also on a layout that is not routed, so that the target runs before
the final layout exists. On the final layout of r08, every bank but bank 0
and 10 of the 51 ring_clk port registers are then over the limit too (2.0 ps
at worst), where they pass at 500 ps.

The second failing case (``make clock-report-unrouted-bad``) removes the wires
of the eight SRAM clock nets from a copy of the final DEF
(``tests/cases/unrouted_bank_clocks.tcl``) and keeps every other route. It
passes only when the report stops on those eight nets at SS::

  clock_report: FAIL SS: 8 nets with loads have no extracted parasitics, so their wires would time as zero: clknet_leaf_156_core_clk clknet_leaf_157_core_clk clknet_leaf_158_core_clk clknet_leaf_159_core_clk clknet_leaf_70_core_clk

The report does not check clock slew, hold or setup, or the ``shift`` mode.

Floorplan comparison
--------------------

The hand-off asks that both revisions have the same outline, pins and macro
placement. ``scripts/compare_floorplans.tcl`` reads two DEF files, the base
revision's as ``COMPARE_BASE`` and the final revision's as ``COMPARE_FINAL``,
each into a database of its own. It prints one line for each item and ends
non-zero when any item differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Compared
   * - outline
     - die and core area
   * - pin shapes and layers
     - every shape of every pin, supply pins included
   * - pin order
     - the signal pins along each edge, one line an edge
   * - banks
     - location, orientation and status, one line a bank
   * - taps and end caps
     - name, location, orientation and status
   * - keep-out
     - placement blockages, and routing obstructions with their layers
   * - grid
     - the special wires of each layer, and the vias of each cut layer

``make compare-floorplans`` compares the base revision's placed layout
(``build/pnr_work/4_place.def``) with those of the final revision
(``build/pnr_final/4_place.def``) and the fast speed grade
(``build/pnr_fast/4_place.def``), and the final layouts under
``build/LEVEL/final/`` when both exist. ``COMPARED_LEVELS`` narrows it to one
of the two. The stage that builds the
final revision's floorplan runs the same script against the base floorplan
database. ``make compare-floorplans-case`` moves bank 3 of the final placed
layout east by one site (``tests/cases/moved_bank.tcl``) and passes only when
the comparison fails on that bank alone.

Wire comparison
---------------

``scripts/compare_wires.py`` reads the special and regular nets of two routed
DEFs, turns each net's wiring into its segments, vias and patches with
absolute points, and compares the sorted lists net by net, so that a DEF
written in another order still compares equal. ``make eco-trial`` runs it on
the metal-only ECO trial of ``flow/README.rst``, with the touched nets as the
expected set. ``make compare-wires-case`` moves one straight segment of the
first untouched net of the trial's result by one M2 track
(``tests/cases/moved_wire.py``) and passes only when the comparison fails on
that net alone (run r23).

Spare cells and the ECO stepping
--------------------------------

The floorplan check finds the spare cells by their prefix and group number
and checks each group against ``flow/settings/spares.tcl``. A spare whose
output drives nothing is held to every input on its group's tie net. The
reach is the furthest point sampled on every fourth row at 2 um steps from
the nearest group's centre, against ``spare_reach`` plus 1 um. On the final
revision's layout of run r26 the check passed with 61 groups, 793 cells and
14.8 um. ``make final-check-floorplan-spares-case`` cuts input A of one spare
NAND2 from its tie (``tests/cases/spare_untied.tcl``) and passes only when
the check fails on that pin alone.

The ECO stage's function check (``flow/eco1_check.tcl``) takes a reference
from the start database and checks the edited one against it: the match
flip-flop's input against the block flag and the hash compare over all
values of its sources, each prediction port against its register, the
reset and the match, the cone of every other output, STATUS[7:4], and every
link of the new chain list against the netlist. ``make LEVEL=carmine_btb_final
eco1-edit-bad`` moves one mask root to the wrong polarity and passes only
when the check fails (run r24). On the ECO stepping the stage's check found 0
failures and the wire comparison exactly the 40 touched nets (run r27).
