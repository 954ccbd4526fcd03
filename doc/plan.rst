carmine-btb design plan
=======================

carmine-btb is the branch target buffer of the application core. In each cycle
it takes one request of two 64-byte fetch blocks from the fetch unit and
answers, for each block, whether it holds a predicted-taken branch at or after
its start slot, with that branch's slot, type and target. It holds 4,096
branches in eight single-port SRAM banks, learns from the branch unit through a
16-entry write buffer, and predicts one request ahead from a small L0 in
flip-flops. It is one flat block in ASAP7, one instance per core and eight in
the chip, closed at 933 MHz (1.071 ns) at the SS corner (0.63 V, 100 C) with
5 % OCV. Hold is closed at FF as well.

Two revisions are built from one floorplan. The base revision leaves the context
pins unused and is the fallback for the first stepping. The final revision adds
per-context isolation on the frozen base floorplan. A fast speed grade of the
final revision runs at 1066.7 MHz on the same floorplan (see `Fast speed
grade`_).

What can be seen at the ports and in the ring registers, cycle by cycle, is
given in the interface specification (``doc/interface.rst``). This plan refers
to its sections by title and does not repeat its rules. Figures marked as
estimates are plan figures. Each stands until a run recorded in ``runs/``
measures it.

Pipeline
--------

A request is accepted in cycle 0 and, with the holding register empty, its
response is shown in cycle 5. The latency in the other cases is given in
*Latency* of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - Both block addresses are hashed to bank, row and tag with the configured
       seeds, and the request is written into the two-entry request queue.
       ``lookup_addr_0`` is compared with every L0 key, and the selected entry is
       registered.
   * - 1
     - issue
     - The conflict unit places up to two blocks on different banks into lanes A
       and B and drives address, chip enable and write enable of all eight
       banks. The write buffer is granted the banks left idle. ``pred_l0_*`` is
       driven from the L0 register.
   * - 2
     - read
     - The banks read. In each group of four banks the addressed bank's row is
       selected for lane A, lane B and the write buffer into the group
       registers. Each lane's block is compared with the write-buffer entries as
       they stood at the start of cycle 1, so the snapshot is the one of its
       issue cycle, and the snapshot is registered.
   * - 3
     - cross
     - The group data travel to the north band, where the choice between the
       two groups is registered for each lane.
   * - 4
     - compare
     - For each lane the tags of both ways are compared, branches before the
       start slot are dropped, the first predicted-taken branch is chosen, its
       target is rebuilt from address bits [47:38], and the snapshot is merged.
       The result goes into the half-response register of its request and block.
   * - 5
     - respond
     - Once both halves of the oldest request are in, ``pred_*`` is driven from
       registers, and the L0 entry keyed by the previous request is filled,
       updated or invalidated.

The snapshot is taken a cycle after the issue to keep the comparison of 16
entries off the issue path. The buffer keeps the previous fields of the one
entry that a merge or an allocation changed at the last edge, and the
comparison uses them in place of that entry. No other change can reach a
snapshot: the only other change, an entry freed by its write, happens on a bank
that no lane uses in that cycle, so no lane block can match it.

Training updates pass an input register, where their PC is compared with the
16 entries, and a match register, from which they merge or take a new entry.
The comparison is registered so that the merge, the new-entry choice and the
next read offer start from flip-flops.

Lanes are not tied to block indexes. Each lane carries its block's request,
block index, start slot, tag, address bits [47:38] and snapshot, so that a held
block can issue beside any block of the next request. A request is taken in
every cycle while the blocks fall on different banks, and the sustained rate
that the workload run must reach is given in *Throughput* of the interface
specification.

Units
-----

Conflict unit
~~~~~~~~~~~~~

The conflict unit applies the address bellow of the interleaved cache in *TFP
Designed for Tremendous Floating Point*, section *Interleaving Increases
Bandwidth*, to eight banks. A block that loses a bank conflict waits in the
holding register and issues first in the next cycle, beside a block of the next
request on another bank. The issue table is in *Conflict unit* of the interface
specification. The unit sits on the block's tightest internal path (see `Timing
budgets`_).

Banks
~~~~~

Each bank is a ``fakeram_256x128`` macro of 16.72 x 84 um behind the
``btb_bank_sram`` wrapper. The row format is in *Entries* of the interface
specification. The macro has no bit mask, so every entry write is a
read-modify-write of the whole row, made by the write buffer. All signal pins of
the macro lie on one long edge on M4, with the read data in one half and the
write data, address, enables and clock in the other.

Crossbar
~~~~~~~~

The crossbar has three 128-bit read outputs: lane A, lane B and the write
buffer. The first level (``btb_bank_group``) selects among four banks next to
the banks and registers the result in the pair channels. The second level
(``btb_crossbar``) selects between the two groups in the north band. Splitting
the select across cycles 2 and 3 keeps the SRAM access and the long wire to the
north band in different cycles.

Write buffer
~~~~~~~~~~~~

The 16 entries each hold one branch PC and the merged effect of its updates. An
entry is written by a read through the third crossbar output in an idle cycle of
its bank and a write-back in a later idle cycle, with one read-modify-write per
row and at most two in flight. The merge, retire and visibility rules are in
*Write buffer* and *Visibility* of the interface specification, and the
``train_ready`` rule in *Training port*.

L0
~~

The L0 holds ``L0_ENTRIES`` entries in flip-flops. Each is keyed by the block-0
address of one request and holds the first predicted-taken branch of the request
after it. It is read from the pins in the accept stage and written in the
respond stage, where the key is matched and written in the same cycle. The fetch
unit steers the request after next from ``pred_l0_*``, so a taken branch that
hits in the L0 costs no bubble. The L0 never changes ``pred_hit_N``. Its rules
are in *L0* and *L0 prediction outputs* of the interface specification.

Ring and configuration
~~~~~~~~~~~~~~~~~~~~~~

The ring node (``btb_ring_node``) runs on ``ring_clk`` and holds the five
configuration registers and the status register. The configuration crosses into
``core_clk`` as held data qualified by a synchronized toggle
(``btb_config_sync``). The core applies a captured configuration after it has
drained, and a seed change then starts a clear sweep. The frame format, the
registers and the reload after each reset are in *Ring port* and *Configuration
registers* of the interface specification.

Clear sweep
~~~~~~~~~~~

After a core reset, and after a seed change, the core writes zero rows to all
eight banks in parallel, one row per cycle, for 256 cycles, and clears the L0.
Both ready outputs stay low meanwhile. The rules are in *Clear sweep and
configuration* of the interface specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 933 MHz
     - The LPDDR5X-7467 controller clock, one eighth of the data rate
       (7,467 MT/s / 8 = 933.4 MHz, period 1.071 ns). It is shared with the
       controller so that memory crossings stay synchronous.
   * - ``ring_clk``
     - 100 MHz
     - The register ring, asynchronous to ``core_clk``.

The clocks meet at two places. The configuration registers cross into
``core_clk`` as held data and are captured when a toggle, taken in through a
two-stage synchronizer, changes. The core's reload request enters the ring node
through a two-stage synchronizer. The constraints bound both crossings to one
core period, so that the held data settle before the toggle is seen.

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer (``btb_reset_sync``) in their own
domain. The rest of the logic uses synchronous reset from the synchronizer
output, because no ASAP7 scan flip-flop has an asynchronous reset. Every
clock-gate enable includes the synchronous reset, so that gated registers are
reset too. The ready and valid outputs are gated with the synchronized reset and
fall as soon as the reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - low
     - ``core_clk`` at 933 MHz, ``ring_clk`` at 100 MHz
   * - ``shift``
     - high to shift, low to capture, timed at every SE pin and clock-gate
       test enable
     - both at 100 MHz, pulsed on the same edge

Every flip-flop is an ASAP7 ``SDFH`` scan flip-flop, except the stages of the
two reset synchronizers, which are the only non-scan cells. There are 16 chains.
Chains 0 to 14 hold the ``core_clk`` flip-flops and are balanced within 10 %,
and chain 15 holds the ``ring_clk`` ones. The scan flip-flops are swapped in
after the floorplan and the chains are stitched by location after the first
global placement, so the RTL ties ``scan_out`` low. Clock gates are ASAP7
``ICG`` cells behind the ``btb_clock_gate`` wrapper, with the test enable on
``scan_en`` so that every gated register shifts.

Floorplan
---------

The floorplan follows from the bank row. The banks stand along the south edge
as four face-to-face pairs, and the logic that they feed fills a band along the
north edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - Core width 240.79 um
     - 8 banks x 16.72 um + 4 pair channels x 19 um + 31 um centre gap,
       rounded up to 4,459 sites of 0.054 um
   * - Core height 150.66 um
     - 84 um banks + 66.5 um north band, rounded up to 558 rows of 0.27 um
   * - Aspect ratio 1.60
     - 240.79 / 150.66
   * - Core area 36,277 um2
     - 240.79 x 150.66 um
   * - Banks 11,236 um2
     - 8 x 16.72 x 84 um
   * - Keep-out 1,209 um2
     - a sixth of the width by a fifth of the height, 40.1 x 30.1 um
   * - Placeable area 23,832 um2
     - core less banks and keep-out

Utilization is standard-cell area over the placeable area. The outline is
derived from the measured cell area of the placed base revision, about
10,600 um2 (44.5 %), rather than from the first estimate, which the base
exceeded by about half. The final revision adds about 8 % of logic, about
11,450 um2, which puts it at 48 %. The pair channels and the centre gap grow
with the north band in the same proportion, so that the units placed there keep
their share of the area at the 1.6:1 aspect ratio. Each micrometre of north band
adds 241 um2, about half a point at the final size.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Unit
     - Place
     - Reason
   * - Banks
     - South edge. Pairs 0-1 and 2-3 west of the centre gap, 4-5 and 6-7 east
       of it, with a 19 um channel inside each pair.
     - Each bank is oriented with its pins facing the channel and its read data
       at the north end of that edge, nearest the crossbar. The address and
       enable pins then lie near the south edge.
   * - Group registers, first crossbar level, bank drivers
     - North end of each pair channel.
     - The 4:1 select sits beside the read-data pins, and the address fan-out
       starts where the channels meet the north band.
   * - Write buffer, training input registers
     - Centre gap and the north band above it, placed by timing.
     - The ``train_*`` pins are placed on the south edge at the gap, and write
       data reach all eight banks from the middle of the row. A fence that
       held the buffer inside the gap overflowed global routing over banks 3
       and 4 (run r02), so the placer is left to spread it upward.
   * - Request queue, conflict unit
     - North band, centre, above the centre gap.
     - The issue path reaches both halves of the bank row with equal wire.
   * - L0
     - North band, west of the centre.
     - It lies under the ``lookup_*`` and ``pred_l0_*`` pins, because its input
       path runs from those pins to its register within one budget.
   * - Second crossbar level, compare stage, response registers
     - North band, centre.
     - The group data from both halves meet here, and ``pred_*`` leaves from
       registers under its pins.
   * - Ring node, configuration capture, reset synchronizers
     - West end of the north band.
     - Next to the ring, clock, reset and scan pins.
   * - Keep-out
     - North band, east half, east of the compare stage.
     - It is reserved for the core's thermal sensor and process-monitor
       oscillator at the expected hot spot. No cells and no routing on M1 to M5.

The north band is the dense region, and the floorplan check measures its
density separately from the whole core. The SRAM views block M1 to M4 only, so signals can cross the banks on M5
to M7. They can cross the keep-out on M6 and M7 only.

The pins are 267 on the north edge, 106 on the south edge and 55 on the west
edge. The east edge has none. Their order is described in the integration
notes (``doc/integration.rst``).

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layers
     - Use
   * - M1, M2
     - Rails along every standard-cell row. The rows, and so the rails, are cut
       at the keep-out.
   * - M5, M6
     - Straps where the via stack from the rails to the mesh needs them, and
       over the banks, which connect through their M4 power pins. None enters
       the keep-out.
   * - M8, M9
     - The mesh that carries the current. No signal uses these layers.

Static drop is judged at SS, where the specification's 3 % of 0.63 V is
18.9 mV on each rail. Each SRAM is taken at 3.5 mW, which is 5.6 mA at 0.63 V
and 44 mA for all eight. The standard cells' current comes from the activity of
the sustained workload run and is not known until that run exists. The feed
points are modelled as the chip's bumps over the block on M9, each with its
footprint, and not as the end of every strap, because sources on every strap
would hide the drop along the mesh. The 3 % is the block's own share from the
bumps down. Drop above the bumps belongs to the chip.

Timing budgets
--------------

Every core path has 1,071 ps less 30 ps of setup uncertainty, 1,041 ps, before
the setup time of its endpoint and the 5 % late derate. The SRAM has a typical
view only, so its own delays are derated by 10 % in place of 5 %, and its setup
and hold checks are raised by 10 % in both modes, from 50 ps to 55 ps at the
bank pins. Port budgets are measured from the mean clock arrival at the port
registers. The inside figures below are plan figures.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Path
     - Outside (ps)
     - Inside (ps)
     - Derivation
   * - ``lookup_*`` to the queue, hash and L0 registers
     - 450
     - about 530
     - 1,071 - 450 - 30 = 591, less about 30 of setup and 5 % of the
       remaining path (about 28)
   * - Issue, queue and holding register to the bank pins
     - 
     - about 740 of logic
     - 1,041 less about 60 of clock to output, 55 of SRAM setup (50 + 10 %),
       about 150 for 200 um of buffered wire and 5 % derate
   * - SRAM read to group register
     - 
     - about 240 access
     - 218 + 10 %, then a 4:1 select and setup, with most of the cycle to spare
   * - Registers to ``pred_*`` and ``lookup_ready``
     - 430
     - about 610
     - 1,071 - 430 - 30, for clock to output and the wire to the pin
   * - ``train_*`` to the training input register
     - 590
     - about 400
     - 1,071 - 590 - 30 = 451, less setup and derate
   * - ``train_ready`` out
     - 590
     - about 450
     - 1,071 - 590 - 30
   * - ``ring_*`` in and out
     - 4,500
     - about 5,470
     - 10,000 - 4,500 - 30

The issue path is the one that the conflict unit's placement serves. The
conflict unit sits above the centre gap at about x = 106 um. The farthest bank
pins are those of banks 0 and 7, about 89 um to the west or east, and with the
read data facing north their address and enable pins lie within about 6 um of
the south edge, about 85 um below the band. That is about 175 um of Manhattan
wire, and the budget allows 200 um. The logic in that path is the bank compare,
the winner and replay choice, the write-buffer grant for the idle banks and the
address and enable select for all eight banks. The read stage has a wide margin, so it
still closes if the real SS access of the SRAM is about twice the typical
figure (estimate).

SLVT cells are limited to 25 % of all cells, and LVT is used freely.

L0 size
-------

``L0_ENTRIES`` is 32 in this plan and may be set from 24 to 48. It is chosen by
two figures that synthesis measures. The first is the slack of the L0 input path
at SS, which must fit the 530 ps above with a compare of the 42-bit key (46 bits
in the final revision) against every entry and a select among all entries. The
second is the cell count. An entry holds 97 flip-flops (101 in the final
revision) and two key compares, about 60 um2 (estimate), so each step of eight
entries moves utilization by about three points. At the planned final
utilization, more than 32 entries fit only if the rest of the logic measures
below its estimate. Until synthesis reports both figures, 32 is a plan figure.

Sizes
-----

The plan columns hold the plan's estimates, and the r12 columns the figures
measured on the routed layouts of release 1.0 (run r12). The planned area is
the first estimate, which the base exceeded by about half (see `Floorplan`_),
while the planned utilization is the one for which the outline was sized.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, plan
     - Base, r12
     - Final, plan
     - Final, r12
   * - Standard cells, synthesized
     - about 46,000 (estimate)
     - 46,081
     - about 50,000 (estimate)
     - 49,199
   * - Standard cells, placed and routed
     -
     - 59,394
     -
     - 63,338
   * - Standard-cell area
     - about 7,200 um2 (estimate)
     - 9,519 um2
     - about 7,800 um2 (estimate)
     - 10,141 um2
   * - Utilization
     - 44.6 % (estimate)
     - 39.9 %
     - 48.3 % (estimate)
     - 42.55 %
   * - L0 flip-flops at 32 entries
     - 3,104, from the entry format
     - not counted
     - 3,232, from the entry format
     - not counted
   * - Banks
     - 8
     - 8
     - 8
     - 8

The synthesized cells are the sign-off size check's count. The placed and
routed cells and the area leave out taps, fill and decaps, and utilization is
that area over the 23,832 um2 of core less banks and keep-out.

Release 1.1 (run r17) laid both revisions out again with the SRAM's checks
derated and the ``scan_en`` tree kept through the repairs, and added the fast
speed grade, whose growth over the final revision buys the faster cells that
the shorter period needs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, r17
     - Base
     - Final
     - Fast speed grade
   * - Standard cells, synthesized
     - 46,056
     - 49,058
     - 49,714
   * - Standard cells, placed and routed
     - 60,264
     - 63,474
     - 67,751
   * - Standard-cell area
     - 9,626 um2
     - 10,165 um2
     - 10,472 um2
   * - Utilization
     - 40.4 %
     - 42.7 %
     - 43.9 %

Final revision
--------------

The final revision hashes ``lookup_context`` and ``train_context`` to four bits.
The hash joins the bank and row hash in the accept stage, is stored in the four
spare bits of each entry and joins the tag compare, and it is kept with every
write-buffer entry and every L0 key. An L0 entry is filled only when a request
and the one before it share a context hash. A walker, started through the ring,
clears one context's entries row by row through the write buffer's
read-modify-write path, clears that context's L0 entries and blocks their fills
until the walk has left the pipeline. The rules are in *Final revision* of the
interface specification.

The outline, pin positions, macro placement, keep-out and power grid are taken
from the base database, and only the standard cells are placed and routed
again. The sign-off of the final revision compares its placed database with the
base one. The context term adds one XOR level to the accept stage, inside the
530 ps input budget, and about 8 % more logic (estimate).

In the final revision the L0 registers only its one-hot select from the pins.
The entry fields are read through the registered select in cycle 1 and reach
``pred_l0_*`` through an AND-OR of all entries, within the 610 ps of the
output budget. The fields of a fill are written a cycle after its key, so a
lookup still shows its entry as it stood in the lookup cycle. This takes the
select of the 54 field bits among all entries off the input path, which missed
the period after placement in the first layout of the final revision (run
r11).

Fast speed grade
----------------

The fast speed grade (level ``carmine_btb_fast``) is the final revision with
``core_clk`` at 1066.7 MHz, one eighth of the 8,533 MT/s data rate of the
memory controller, timed at 0.9375 ns. Its function, pins, floorplan and grid
are the final revision's, and only the standard cells are placed and routed
again from the base database. Its RTL is the final revision's patched once
more by a patch of its own, which may restructure logic, move it across a
register inside a unit or duplicate registers where a path calls for it. The
fetch unit's budgets keep their share of the period. The branch unit keeps,
on top of that, the 140 ps of its wire across the core, which does not scale.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Path
     - Outside (ps)
     - Inside (ps)
     - Derivation
   * - ``lookup_*`` to the queue, hash and L0 registers
     - 394
     - about 452
     - 937.5 - 394 - 30 = 513.5, less setup and derate
   * - Issue, queue and holding register to the bank pins
     -
     - 852.5 in all
     - 937.5 - 30 - 55, of which clock to output, wire and derate as at
       1.071 ns
   * - SRAM read to group register
     -
     - about 668 after the access
     - 937.5 - 30 - 240
   * - Registers to ``pred_*`` and ``lookup_ready``
     - 377
     - about 530
     - 937.5 - 377 - 30
   * - ``train_*`` in and ``train_ready`` out
     - 534
     - about 373
     - 937.5 - 534 - 30; 534 = 394 + 140
   * - ``ring_*`` in and out, scan shift
     - 4,500
     - unchanged
     - the ring and shift clocks do not change

The crossing, reset and chain-end bounds are one core period, 937.5 ps. The
grade has the same 48 % utilization limit as the revisions, so its headroom is
5.4 points above the final revision's 42.6 %, about 1,300 um2 or 13 % of the
final revision's cell area, and the floorplan check holds it there. Power
rises with the clock by about 14 % for the logic and the banks alike (4.0 mW
for each bank), and the drop with it, against the same 3 % for each rail.

Its first layout (run r14) used the final revision's RTL unchanged. It placed
at -4.0 ps in the write buffer's read pick, and the tree stage's repair closed
it, so the grade's patch changes only the clock of its design list.

Compact derivative
------------------

Both released revisions measure below their utilization targets, because the
released outline was fixed at base RTL freeze from a layout that still held
about 13,000 hold buffers. That outline stays frozen. For the next chip, which
places eight instances, both revisions also come in an outline sized for the
final revision at 47 % to 48 %: ``carmine_btb_compact`` (base) and
``carmine_btb_compact_final`` (final). Both carry the released RTL, design
lists, constraints and budgets unchanged, at 933 MHz, and take their netlists
from the released levels' synthesis. The compact final revision starts from the
compact base's floorplan database and keeps its outline, pins, banks, keep-out
and grid. No constraint names a place in the outline: the port budgets, clocks,
derates, bounds and case analysis are the same in either outline, so the
constraints needed no change for any level.

**Sizing.** The outline is derived in the released way: the core width is the
bank row rounded up to whole sites, and the core height is the banks and the
north band rounded up to whole rows, with the keep-out a sixth of the width by
a fifth of the height. The first outline came from release 1.1's routed cell
area of the final revision (10,164.5 um2) at 47.5 %: 4,304 sites by 538 rows,
a die of 35,411 um2. Its trial layout of the compact final revision (run r19)
routed clean with 10,253.5 um2 of cells, 89 um2 more than in the released
outline, which measured 47.91 %: inside the window, but 19 um2 from its top. The
outline was therefore sized again from the trial's cell area at 47.5 %, which
needs 186 um2 more placeable area. Two rows and eleven sites give 213 um2
(channels two sites wider, the centre gap three), for 47.46 % at the trial's
cell area.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Dimension
     - Compact, from sites and rows
     - Released
   * - Pair channel
     - 326 sites = 17.604 um
     - 19 um (351.9 sites)
   * - Centre gap
     - 533 sites = 28.782 um
     - 31 um (574.1 sites)
   * - Bank row
     - 8 x 16.72 + 4 x 17.604 + 28.782 = 232.958 um
     - 240.76 um
   * - Core width
     - 4,315 sites = 233.010 um
     - 4,459 sites = 240.786 um
   * - North band
     - 540 rows less the banks = 61.80 um
     - 66.5 um
   * - Core height
     - 540 rows of 0.27 um = 145.800 um
     - 558 rows = 150.660 um
   * - Aspect ratio
     - 233.010 / 145.800 = 1.598
     - 1.598
   * - Die, 2.16 um margin
     - 237.330 x 150.120 um = 35,628.0 um2 (limit 35,700)
     - 245.106 x 154.980 um = 37,986.5 um2
   * - Core area
     - 33,972.9 um2
     - 36,276.8 um2
   * - Banks
     - 8 x 16.72 x 84 um = 11,235.8 um2
     - the same
   * - Keep-out
     - 719 sites x 108 rows = 38.826 x 29.160 um = 1,132.2 um2
     - 40.122 x 30.132 um = 1,209.0 um2
   * - Placeable area
     - 21,604.9 um2
     - 23,832.0 um2
   * - Utilization at the trial's cell area
     - 10,253.5 / 21,604.9 = 47.46 %
     - 42.7 % (final, r17)

``flow/settings/floorplan_compact.tcl`` holds the three counts (326 and 533
sites, 540 rows), and the released formulas in ``flow/settings/floorplan.tcl``
turn them into the figures above, so the plan and the settings give the same
outline. The floorplan check reads both areas from the layout. The compact
levels' sign-off goals subtract the banks and the compact keep-out
(12,368.0 um2), not the released 12,444.8 um2, and the check and the goal give
the same figure on the same layout. The floorplan check holds the compact
final revision's routed layout to 47 % to 48 %, and reports the compact base.

**Topology.** The released topology is kept: the banks as four face-to-face
pairs on the south edge, the group registers at the north end of each pair
channel, the write buffer and the ``train_*`` pins at the centre gap, the L0
under the ``pred_l0_*`` and ``lookup_*`` pins west of the centre, the crossbar
and the compare stage in the centre and east of the north band, and the
keep-out 40 um east of the core's centre in the band above the banks. Every
part of the plan that is given as a share of the outline scales with it, and
the figures that depend on the new edges are derived again by the released
scripts: the pins keep their edges, order and pitches, with the north pins from
20 um as before (22.188 to 137.100 um) and the south pins in the centre gap
(105.372 to 125.532 um); the west edge's fence and the pair channels' group
fences come from the new channel positions. The 106 training pins take
20.2 um of the gap's 26.6 um inside the halos. The channels and the north band
lose about 7 % of their width and height, where the crossbar and the
write-buffer forwarding compete for wire; the trial and both compact layouts
routed globally without overflow.

**Grid.** The grid keeps the released layers, widths and pitches, and is laid
out again by the released grid stage for the new outline. The chip's bumps
over the compact die, 12 for each net at the same 40 um pitch, are the
sign-off's feed points (``flow/power_sources_compact.toml``), against the same
3 % for each rail and 3.5 mW for each SRAM.

**Saving.** The compact die is 2,358.5 um2 (6.2 %) smaller than the released
one, and the chip's eight instances save 18,868 um2.

Spare cells and the first metal-only ECO
----------------------------------------

The final revision carries the context scheme, and a late change to it must be
possible in metal alone once the chip's base layers are made. Its layout
therefore holds generic spare-cell groups, fixed before any change is mapped,
and its first change is a metal-only ECO on its routed database, the level
``carmine_btb_final_eco1``.

**Groups.** Each group is two NAND2 (``NAND2xp5``), two NOR2 (``NOR2xp33``),
two inverters (``INVx1``), an XOR2 and an XNOR2 (``xp5``), an AOI22 and an
OAI22 (``xp5``), a ``BUFx2`` and a scan flip-flop (``SDFHx1``), all LVT, and a
``TIELOx1`` that ties every input low, the flip-flop's clock, data, scan input
and scan enable included. Outputs are open. The group is 1.239 um2 and stands
on two rows, the tie and the small gates on the lower one.

**Grid.** Any cell of the block should be within about 14 um of a group. The
standard-cell area is cut into the regions that the floorplan database gives:
the north band above the banks' halos, and each channel between two banks
clear of their halos. Each region gets the regular grid with the fewest points
whose half diagonal is within a reach of 14.5 um, so that every point of the
region is within the reach of a grid point. Points in the keep-out or in a
4 um strip along the pins are dropped, and each group is placed on the rows
nearest its point, clear of the taps.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Region
     - Size (um)
     - Grid
     - Pitch (um)
     - Groups
   * - North band
     - 240.79 x 65.56
     - 13 x 3
     - 18.52 x 21.85
     - 37 (2 in the keep-out dropped)
   * - Each pair channel (4)
     - 16.84 x 85.10
     - 1 x 4
     - 16.84 x 21.28
     - 4 each, 16
   * - Centre gap
     - 28.84 x 85.10
     - 2 x 4
     - 14.42 x 21.28
     - 8
   * - Block
     -
     -
     -
     - 61 groups, 793 cells, 75.6 um2

The groups come to 0.74 % of the final revision's cell area and 1.6 % of its
48,978 synthesized cells (run r31). The floorplan check finds every sampled point on
the rows within 14.8 um of a group's centre (run r26).

**Flow.** The groups are created in the placement stage after the scan swap,
placed and fixed before global placement, and carry the prefix ``spare_``.
The scan stitch leaves their flip-flops out, and the tree builder never sees
them, since their clocks are tied. The logic cells and the tie nets are
``dont_touch``, which keeps them through the repairs and buffer removal; the
flip-flops are not, as the tree builder refuses a ``dont_touch`` register.
The floorplan check counts the spare flip-flops apart from the chains and
gives utilization with and without the groups. The spares are not counted
toward closing the utilization target. The spare-cell layout repairs hold
to 10 ps rather than 3, a margin kept for the ECO, which may add no buffer.

**The first ECO.** The stepping ``carmine_btb_final_eco1`` masks the responses
of the walked context hash (``doc/interface.rst``, *ECO stepping of the final
revision*) through the one term that already zeroes every prediction field,
the core reset of the 108 output gates. The plan's first form, a
combinational match of the walk's block flag and the response's hash, missed
by 115 ps at SS on estimated wires: the block flag comes from three gates
behind the write buffer's slot registers, about 330 ps after the clock, and
the mask then adds two gate levels and the reset tree to the prediction pins
(run r24). The match is therefore taken one cycle earlier, from the response
registers' input, into a spare flip-flop, and the specification's window
moved one cycle with it. The ECO stage maps it on the routed database:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Part
     - Spares
   * - 4-bit compare of the response registers' input with the walk register
     - two XOR2 and two XNOR2 of groups 18 and 19
   * - equality, gated by the block flag
     - two NAND2 and two NOR2 of group 18
   * - the match flip-flop, on the ``core_clk`` leaf whose arrival is nearest
       the launching registers', spliced into chain 7
     - the ``SDFHx1`` of group 18, and its ``BUFx2`` on the wire to the mask
   * - the mask on the reset of the output gates: seven pure reset roots and
       the gates on mixed reset nets
     - a NAND2, the ``BUFx2`` and an inverter of group 29
   * - STATUS bit 4 in the ring node
     - a NAND2, an inverter and the OAI22 of group 13

Sixteen spares and 42 nets in all, with no cell added, removed, moved or
resized (run r31, on the final revision's layout of that run; the groups are
the nearest free ones to each part, so they follow the layout). With
estimated wires on the touched nets (``make LEVEL=carmine_btb_final
eco1-edit``), the compare into the flip-flop has +258.6 ps at SS, the
flip-flop to the prediction pins +102.1 ps and the core reset to them
+117.7 ps, while the layout's worst setup at SS stays +56.8 ps.

Known weaknesses
----------------

* The routed base measures 40.4 % and the routed final revision 42.7 % (the
  layouts of release 1.1, run r17, against 39.9 % and 42.6 % in release 1.0),
  under the 48 % for which the outline was sized. The margin came from fewer hold buffers once the scan chains were
  stitched by clock leaf (run r08), and the final revision adds about 6.5 % of
  cell area to the base rather than 8 %.
* The compact base revision did not place as the plan has it: its L0 came to
  lie in the north-west corner over a westward band of the write buffer, and
  its global route was 19 % longer than the released base's (run r20). It
  closed after the tree stage's repairs, with about 4,700 more cells than the
  released base and 46.5 % utilization against the plan's about 45 %. A box
  that held the L0 in place during global placement made the wire longer
  still and was not kept.
* The fast speed grade closes with little setup margin: +9.0 ps at SS on the
  L0 lookup from ``lookup_addr_*``, the path that the final revision's L0
  select was registered for (run r11). A slower fetch unit than its 394 ps
  budget takes that margin first.
* The ECO stepping's mask is one cycle later than the walk: a response of
  the walked hash shown in *c* + 1 still shows a hit, and one shown in
  *w* + 7 is masked although the walk has ended (run r24). The L0 outputs
  can show the walked context in *c* + 1 and *c* + 2 as before.
* The final revision's spare-cell layout closes with +57.5 ps of setup at SS
  on an input path, 18.4 ps less than release 1.2's layout of the same RTL
  (run r26).
* The ECO's edit finds its nets by query on the layout it is given; the
  choice of the match flip-flop's clock leaf reads the timer, and a layout
  without its constraints stops the stage rather than fall back to distance.
* The north band, at about two thirds cells, is where the second crossbar level
  and the write-buffer forwarding compete for wire.
* The SRAM views are typical only (0.7 V, 25 C). Every timing figure through a
  bank, the hold check into the banks at FF and the SRAM power are estimates.
  The slack figures of release 1.0 (run r12) were timed with the SRAM's setup
  and hold checks at 50 ps, before the 10 % derate of those checks, and those
  of release 1.1 (run r17) with it.
* A request without a bank conflict of its own can still take seven cycles.
  When a request waits because both its blocks fall on the held block's bank,
  the request behind it, with its blocks on two other banks, is answered seven
  cycles after it was accepted. The six-cycle latency target is met for a
  stream without bank conflicts, where the latency is five cycles.
* The bump positions used for the drop analysis are an assumption until the
  chip's bump map is known.
* The fall of the ready and valid outputs at reset assertion is asynchronous and
  is not timed as a path.
* Isolation is by the 4-bit context hash, so contexts with equal hashes share
  entries (review finding DR-19), and the fetch unit must not steer with
  ``pred_l0_*`` across a context change (DR-20), which the block can't check.

Verification
------------

The testbench, the reference model and their runs are described in the
verification plan (``doc/verification.rst``), and the Murphi models in
``doc/models.rst``. The review of this plan, with the test or run that covers
each finding, is in ``doc/design_review.rst``.
