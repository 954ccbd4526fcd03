Interface of carmine-btb
========================

carmine-btb answers two fetch-block lookups per cycle from a table of 4,096
branches and learns from the branch unit through a 16-entry write buffer. This
document gives what can be seen at its ports and in its ring registers, cycle by
cycle, so that you can verify the block from it. The reference model
(``model/btb_ref_model.sv``) follows it line by line.

Conventions
-----------

All core-domain signals are sampled on the rising edge of ``core_clk``. "Cycle
*c*" is the clock period that ends with a rising edge, and an event "in cycle
*c*" takes effect at the edge that ends it. A transfer on a valid/ready port
happens in cycle *c* when valid and ready are both high in *c*. "The state at
the start of cycle *c*" is the state after the edge that ends cycle *c* - 1.

Addresses carry bits [47:2] (instructions are four-byte aligned) and block
addresses bits [47:6]. Below, *a* is a block address seen as a 42-bit vector
``a[41:0] = addr[47:6]``, and the slot of a branch is ``pc[5:2]``.

Clocks and resets
-----------------

============= ==== ============================================================
Port          Dir  Description
============= ==== ============================================================
core_clk      in   933 MHz (1.071 ns), 1066.7 MHz (0.9375 ns) in the fast
                   speed grade, clocks everything but the ring node
ring_clk      in   100 MHz, asynchronous to core_clk, clocks the ring node
core_rst_n    in   Core reset, active low, asserted asynchronously, at least
                   four ring_clk cycles long
ring_rst_n    in   Ring reset, active low, asserted asynchronously, at least
                   two ring_clk cycles long
============= ==== ============================================================

At power-up both resets must be asserted, because the core takes its
configuration from the ring node's registers. After that each reset can be
asserted alone. Each reset is released through a two-stage synchronizer in its
own domain. The
core leaves reset at the second ``core_clk`` edge after ``core_rst_n`` rises.
``lookup_ready``, ``train_ready``, ``pred_valid`` and ``pred_l0_valid`` fall as
soon as ``core_rst_n`` is asserted, and ``ring_out_valid`` falls as soon as
``ring_rst_n`` is asserted, because each is gated with its domain's
synchronized reset.

Lookup port
-----------

================== ==== ======= ==============================================
Port               Dir  Width   Description
================== ==== ======= ==============================================
lookup_valid       in   1       A request is presented
lookup_ready       out  1       The block can take a request in this cycle
lookup_addr_0      in   [47:6]  Block 0 address
lookup_addr_1      in   [47:6]  Block 1 address
lookup_offset_0    in   4       Start slot in block 0
lookup_offset_1    in   4       Start slot in block 1
lookup_context     in   8       Context, not used by the base revision
================== ==== ======= ==============================================

A request carries two blocks. ``lookup_ready`` is high in cycle *c* when the
core is out of reset, no clear sweep or configuration change is in progress,
and the request queue holds fewer than two requests at the start of *c*. The
queue has two entries, so a request presented while ``lookup_ready`` is high is
never lost. A request accepted in cycle *c* is in the queue from cycle *c* + 1.

Prediction outputs
------------------

=============== ==== ======= =================================================
Port            Dir  Width   Description
=============== ==== ======= =================================================
pred_valid      out  1       One response, for the oldest request not answered
pred_hit_N      out  1       Block N holds a predicted-taken branch at or after
                             its start slot
pred_offset_N   out  4       Slot of that branch
pred_type_N     out  3       Type of that branch
pred_target_N   out  [47:2]  Target of that branch
=============== ==== ======= =================================================

N is 0 or 1. Every accepted request gets exactly one response, in request order,
unless a core reset drops it. While ``pred_valid`` is low every other ``pred_*``
output of this table is 0, and while ``pred_hit_N`` is low the offset, type and
target of block N are 0. The fetch unit takes a response in the cycle it is
shown; there is no ready.

Latency
~~~~~~~

A block issues (reads its bank) in a cycle chosen by the conflict unit, no
earlier than the cycle after its request was accepted. The response of a
request is shown in cycle *i* + 4, where *i* is the issue cycle of its
later block. A request accepted in cycle *c* is answered in cycle
*c* + 5 + *h* + *w*, where *h* is 1 when one of its blocks passes through the
holding register (because the register was full when it issued, or because its
two blocks fall on one bank in different rows) and *w* is the number of cycles
from *c* + 1 on that it stayed in the queue, behind another request or at the
head. A conflict-free stream is
answered in *c* + 5.

L0 prediction outputs
~~~~~~~~~~~~~~~~~~~~~

================= ==== ======= ================================================
Port              Dir  Width   Description
================= ==== ======= ================================================
pred_l0_valid     out  1       A request was accepted in the cycle before
pred_l0_hit       out  1       The L0 predicts a taken branch in the request
                               that follows it
pred_l0_block     out  1       Block of that branch in the following request
pred_l0_offset    out  4       Slot of that branch
pred_l0_type      out  3       Type of that branch
pred_l0_target    out  [47:2]  Target of that branch
================= ==== ======= ================================================

``pred_l0_valid`` is high in cycle *c* + 1 exactly when a request was accepted
in cycle *c*. ``pred_l0_hit`` is then high when ``btb_enable`` and
``l0_enable`` are set and an L0 entry with key ``lookup_addr_0`` of that request
is valid at the start of cycle *c*. The other outputs show that entry's fields.
Outputs are 0 under the same rules as the prediction outputs. The fetch unit
steers the request that it presents in cycle *c* + 2 with this answer, which
describes the request it presents in cycle *c* + 1.

Training port
-------------

================ ==== ======= ================================================
Port             Dir  Width   Description
================ ==== ======= ================================================
train_valid      in   1       An update is presented
train_ready      out  1       The buffer can take an update in this cycle
train_pc         in   [47:2]  Address of the resolved branch
train_target     in   [47:2]  Its target
train_type       in   3       Its type, stored as given
train_taken      in   1       Its outcome
train_context    in   8       Context, not used by the base revision
================ ==== ======= ================================================

An update accepted in cycle *t* is held in the training input register in cycle
*t* + 1, where its PC is compared with the buffer's entries, waits in the match
register in cycle *t* + 2 and enters the write buffer at the end of *t* + 2.
``train_ready`` is high in cycle *t* when the core is out of reset, no clear
sweep or configuration change is in progress, and the number of free buffer
entries at the start of *t* is greater than the number of updates (zero to two)
waiting in the input and match registers. With ``btb_enable`` clear, updates are accepted and
dropped.

Ring port
---------

================ ==== ===== ==================================================
Port             Dir  Width Description
================ ==== ===== ==================================================
ring_in_valid    in   1     A frame beat is presented
ring_in_data     in   8     Beat data
ring_out_valid   out  1     A frame beat leaves
ring_out_data    out  8     Beat data, 0 while ring_out_valid is low
================ ==== ===== ==================================================

A frame is two beats in consecutive ``ring_clk`` cycles, a header and a data
beat. A cycle with ``ring_in_valid`` low ends any partial frame. Every beat
leaves on ``ring_out_*`` one ``ring_clk`` cycle after it arrives.

========== ========= =========================================================
Beat       Bits      Meaning
========== ========= =========================================================
header     [7:4]     Hop count: 0 addresses this node, 15 marks a frame that
                     has been served
header     [3]       1 for a write, 0 for a read
header     [2:0]     Register address
data       [7:0]     Write data, or read data on the way back
========== ========= =========================================================

A header whose hop count is 15 leaves unchanged. One whose hop count is
between 1 and 14 leaves with the count decreased by one. One whose hop count
is 0 is served by this node: it leaves with hop count 15, and its data beat
leaves with the register's value (a read) or unchanged after being written into
the register (a write). Writes to read-only or reserved addresses are ignored.

While ``ring_rst_n`` is asserted the node drops the frames it holds and
``ring_out_valid`` is low. The ring master keeps ``ring_in_valid`` low while
the reset is asserted and for three ``ring_clk`` cycles after its release.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

======= ================== ====== ======= ======================================
Address Name               Access Reset   Fields
======= ================== ====== ======= ======================================
0       CONTROL            RW     0x03    [0] btb_enable, [1] l0_enable
1       INDEX_SEED_LOW     RW     0x00    Bank and row seed [7:0]
2       INDEX_SEED_HIGH    RW     0x00    Bank and row seed [15:8]
3       TAG_SEED_LOW       RW     0x00    Tag seed [7:0]
4       TAG_SEED_HIGH      RW     0x00    Tag seed [15:8]
5       STATUS             RO     --      [7:4] revision (1 for the base, 2
                                          for the final revision, 3 for its
                                          first ECO stepping), [0] reload
                                          request from the core
6       WALK_CONTEXT       RW     0x00    Final revision: context whose entries
                                          the next walk clears
7       WALK_CONTROL       RW     0x00    Final revision: [0] a write with bit 0
                                          set starts a walk, reads 1 while a
                                          walk runs
======= ================== ====== ======= ======================================

Unused bits of every register read 0 (CONTROL[7:2], STATUS[3:1] and
WALK_CONTROL[7:1]). In the base revision addresses 6 and 7 read 0.

Every write to addresses 0 to 4 changes the configuration toggle at the same
``ring_clk`` edge. The core synchronizes the toggle in two ``core_clk`` stages
and, at each change it sees, captures all five registers at once. Frames can
follow each other without an idle cycle. Two writes are then at least two
``ring_clk`` cycles apart, far longer than the capture takes, so the registers
hold still while they are captured. The captured configuration is applied as
below.

The toggle, the reload request and, in the final revision, the walk request and
the walker's busy flag each cross between the clocks through a two-stage
synchronizer. A change at an edge of one clock is seen after the second
edge of the other clock and acted on at the third, or at the fourth when the
first stage resolves late. The core therefore captures a toggle change at the
third ``core_clk`` edge after it, and takes a walk request at the third at the
earliest. The node changes the toggle at the third ``ring_clk`` edge after the
reload request rises, and WALK_CONTROL[0] follows the busy flag from the second.

The ring reset clears the toggle, which is a change when it was set. The node
leaves reset at the second ``ring_clk`` edge after ``ring_rst_n`` rises and
changes the toggle at the next edge, so the core takes the reset values. A
reload request that the node already sees at that edge is answered by that one
change. After ``core_rst_n`` is released the core raises its reload request,
the node changes the toggle when it sees the request rise, and the core drops
the request when it captures. A write to addresses 0 to 4 and a reload rise
that the node sees at the same ``ring_clk`` edge change the toggle once. During
its own reset the core follows the toggle without capturing.

Scan ports
----------

=========== ==== ===== =======================================================
Port        Dir  Width Description
=========== ==== ===== =======================================================
scan_en     in   1     Shift enable, held low in functional operation
scan_in     in   16    Chain inputs
scan_out    out  16    Chain outputs
=========== ==== ===== =======================================================

Chains 0 to 14 hold the ``core_clk`` flip-flops and chain 15 the ``ring_clk``
ones. The reset synchronizers are not on a chain.

Table
-----

Hashing
~~~~~~~

With the index seed *s* and the tag seed *u*::

  index[10:0] = a[10:0] ^ a[21:11] ^ a[32:22] ^ {2'b00, a[41:33]}
              ^ s[10:0] ^ {6'b0, s[15:11]}
  bank        = index[2:0]
  row         = index[10:3]
  tag[13:0]   = a[24:11] ^ a[38:25] ^ {11'b0, a[41:39]}
              ^ u[13:0] ^ {12'b0, u[15:14]}

The same function places lookup blocks and training PCs (``a = pc[47:6]``).

Entries
~~~~~~~

A row holds way 0 in bits [63:0] and way 1 in bits [127:64]. Within a way:

========= ====== =============================================================
Bits      Name   Meaning
========= ====== =============================================================
[63]      valid  Entry holds a branch
[62:49]   tag    Tag of the branch's block
[48:45]   slot   Slot of the branch
[44:42]   type   Type, as trained
[41:40]   hyst   Hysteresis, predicted taken when hyst[1] is set
[39:4]    target Target bits [37:2]
[3:0]     spare  0 in the base revision, the context hash in the final
========= ====== =============================================================

A way *matches* a branch when it is valid and its tag and slot equal the
branch's. A target is rebuilt as ``{addr[47:38], target[37:2]}`` from the
block address of the lookup.

Lookup result
~~~~~~~~~~~~~

A block with address *a* and start slot *s* reads its row in its issue cycle
*i* and takes a snapshot of the write-buffer entries whose PC lies in block *a*,
as they are at the start of cycle *i*. At most one entry exists per PC, so the
snapshot holds at most one entry per slot. Its candidates are:

* each way that is valid, whose tag equals the block's, whose slot is at least
  *s*, whose slot has no entry in the snapshot, and whose hyst[1] is set;
* each snapshot entry whose slot is at least *s* and that is not a kill
  (below), with the hysteresis it will have when written: ``map[h]``, where *h*
  is the hysteresis of the way that matches it, or 1 when no way matches or the
  entry is marked fresh. It is a candidate when that value has bit 1 set.

``pred_hit_N`` is set when there is a candidate, and the result is the
candidate with the lowest slot. A way candidate shows its own type and target,
and an entry candidate the entry's. Two candidates never share a slot. With
``btb_enable`` clear every hit is 0.

Write buffer
~~~~~~~~~~~~

Each of the 16 entries holds one branch PC and the net effect of the updates
that it has merged:

================ ============================================================
Field            Meaning
================ ============================================================
pc               Branch address [47:2]
kill             The entry removes the branch
fresh            The row's hysteresis is ignored, as if the branch were absent
map              Hysteresis map, four 2-bit values, ``map[h]`` for h = 0..3
type, target     From the latest update that is not a kill, target bits [37:2]
state            Waiting, reading or holding (below)
================ ============================================================

An update is *far* when ``train_target[47:38]`` differs from
``train_pc[47:38]``. One update acts on an entry as follows. A far update sets
kill and fresh and makes the map the identity. Any other update clears kill
(setting fresh if kill was set), sets type and target, and composes the map
with one step, ``map'[h] = step(map[h])``, where step is ``min(h + 1, 3)`` when
taken and ``max(h - 1, 0)`` when not. A new entry starts with kill and fresh
clear and the identity map, and then takes its first update.

At the end of the cycle in which an update waits in the match register, it
merges into the entry that holds its PC, or else takes the lowest-numbered
entry that is free at the start of that cycle. If the entry that holds its PC is
written to its bank in that same cycle, the update takes a new entry instead,
because that entry is freed at the same edge and is not reused there.

An entry is written into its row by a read-modify-write through its bank's idle
cycles:

1. Read. In each cycle the buffer offers one read: the first waiting entry at
   or after the search pointer (wrapping at 15), whose row (bank and row) is
   not the row of a reading or holding entry, while fewer than two entries are
   reading or holding. The offer is granted when no lane uses its bank in that
   cycle and no granted write does. A granted entry becomes reading and the
   pointer moves to the entry after it. The pointer is 0 after a core reset and
   keeps its place across an apply.
2. Hold. A read granted in cycle *r* returns the row as it is in cycle *r* at
   the end of cycle *r* + 2, and the entry is holding from *r* + 3.
3. Write. In each cycle the buffer offers one write, for the holding entry whose
   read was granted first. The written row is built from the row as read and
   the entry as it stands at the start of the write cycle. The offer is granted
   when no lane uses the bank, and the entry is freed at the end of that cycle.

The written row is built as follows. A kill clears the matching way to all
zeros, or leaves the row as it was. Otherwise the new way is valid, with the
PC's tag and slot, the entry's type and target, and hysteresis ``map[h]``, with
*h* as in the lookup result. It replaces the matching way, or else goes into
way 0 if invalid, way 1 if invalid, or else the way with the lower hysteresis
(way 0 on a tie).

Visibility
~~~~~~~~~~

An update accepted in cycle *t* is seen by every block that issues in cycle
*t* + 3 or later, and by no block that issues earlier. The row and the snapshot
are taken in the same cycle, and a bank never reads and writes in one cycle, so
a block sees each update once, either in its row or in the snapshot.

Conflict unit
-------------

In each cycle the conflict unit issues up to two blocks, in lanes A and B, from
the holding register and the queue head, as they are at the start of the cycle.

======================= =========================================================
State                   Issue
======================= =========================================================
holding register full,  The held block issues in lane A. If either of the head's
head present            blocks is on another bank, the first such block (block 0
                        before block 1) issues in lane B, the other one goes into
                        the holding register, and the head leaves the queue.
                        Otherwise the held block issues alone and the head waits.
holding register full,  The held block issues alone.
no head
holding register empty, Blocks on different banks issue in lanes A and B. Blocks
head present            on one bank and row share one read. Blocks on one bank
                        and different rows: block 0 issues in lane A and block 1
                        goes into the holding register. The head leaves.
======================= =========================================================

The write buffer uses the banks that the lanes leave idle.

L0
--

The L0 holds ``L0_ENTRIES`` entries (32 in this revision). Each is keyed by the
full block-0 address of one request and holds the first predicted-taken branch
of the request accepted after it: block (0 when block 0 hits, else 1), slot,
type and target.

In the cycle in which a request's response is shown, the L0 is written with
the key of the request accepted before it, unless this request is the first
since the last clear. If the response has a hit, the entry with that key is
overwritten, or else a new entry is taken: the lowest-numbered invalid one, or
else the one under the replacement pointer, which then moves on by one. The
pointer is at entry 0 after a core reset and after every clear. If the
response has no hit, an entry with that key is invalidated. Nothing is written
while ``btb_enable`` or ``l0_enable`` is clear. The key is looked up and written
in the same cycle, so there is never more than one entry per key. A write is
seen by requests accepted from the next cycle on.

The L0 never changes ``pred_hit_N``, which is always the banks' and the write
buffer's.

Clear sweep and configuration
-----------------------------

When the core leaves reset, it clears the L0 and starts a clear sweep, which
writes zero rows into all eight banks in parallel. The sweep writes one row in
each of the 256 cycles after the core leaves reset, or after the apply that
starts it, so both ready outputs can be high from the 257th cycle.

A captured configuration is applied once the core is drained. From the cycle
after the capture, ``lookup_ready`` and ``train_ready`` are low. The core
applies the configuration in the first cycle that starts with the queue, the
holding register, the lanes, the response registers, the training input
and match registers and the write buffer all empty, and the ready outputs can be high
again from the next cycle. Applying it clears the L0 at the end of that cycle
and, when either seed changes and no sweep is running, starts a clear sweep. A
running sweep does not delay the apply, and it goes on to its last row. A
capture in the cycle of an apply is kept for the next one. Requests and updates accepted before the capture complete under the
old configuration, and those accepted after the ready outputs rise again use
the new one.

Cases where requests meet
-------------------------

============================================= =================================
Case                                          Outcome
============================================= =================================
A lookup and an update of the same branch     The update is seen by blocks that
                                              issue from cycle *t* + 3 on
Two updates to one PC                         Both take effect, in order of
                                              acceptance, in one entry or in
                                              two read-modify-writes
An update to a PC whose entry is written in   It takes a new entry, so it is
the cycle it waits in the match register      neither lost nor applied twice
An update merging into an entry that is       It is written with the entry at
reading or holding                            the write cycle, so it is kept
Two blocks of one request on one bank         Block 0 first, block 1 a cycle
                                              later from the holding register
Two blocks on one bank and row                One read, when the holding
                                              register is empty
A held block and a write of its row           The held block takes its row and
                                              snapshot in its own issue cycle,
                                              so it sees the update exactly once
A write-buffer read or write and a lane on    The lane uses the bank and the
one bank                                      buffer tries again later
A buffer write and a buffer read on one bank  The write goes first
Two entries on one row                        One read-modify-write at a time,
                                              in pointer order, so the order of
                                              updates to different PCs of one
                                              row is free (it can decide which
                                              way a new branch takes)
Two responses for one L0 key in consecutive   One entry, written twice
cycles
A configuration change during traffic         Old configuration up to the
                                              capture, drain, new afterwards
A core reset in mid-traffic                   Accepted requests and buffered
                                              updates are dropped, the ready
                                              outputs fall at once, and a
                                              request in the first ready cycle
                                              is served normally
A ring reset in mid-traffic                   Frames in the node are lost; the
                                              core drains and takes the reset
                                              values; lookups go on before and
                                              after the drain
============================================= =================================

Throughput
----------

Two lookups are accepted per cycle, one request of two blocks, while the
blocks of successive requests fall on different banks. On the sustained
workload, a request every cycle with one update every four cycles, the
testbench measures at least 1.8 lookups per cycle.

Final revision
--------------

The final revision isolates contexts from each other by a hash of their
context fields. Everything above holds for it, with the changes in this
section. STATUS reads revision 2. The fast speed grade is the final revision
at 1066.7 MHz, and every rule of this section and the ones above holds for it
cycle for cycle.

Context hash
~~~~~~~~~~~~

A request's blocks and an update each carry the hash of their context field::

  hash[3:0] = context[3:0] ^ context[7:4]

``lookup_context`` gives the hash of both blocks of a request and
``train_context`` that of an update. The hash joins the table as follows.

========================= =====================================================
Where                     Change
========================= =====================================================
Index                     ``index[3:0]`` is XORed with the hash, so one PC in
                          two contexts lies in two different rows
Entry bits [3:0]          Hold the hash of the context that trained the branch
Way match                 Valid, tag, slot and bits [3:0] equal the branch's
                          (for a lookup candidate: tag and bits [3:0] equal
                          the block's)
Write buffer              An entry holds one PC of one context. An update
                          merges into the entry with its PC and its hash, and a
                          snapshot takes the entries of the block's address
                          and hash
Row build                 The new way is written with the entry's hash in bits
                          [3:0]
L0 key                    Block-0 address and hash of a request. A lookup
                          matches both
========================= =====================================================

L0 across a context change
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the cycle in which a request's response is shown, the L0 write of the base
revision is made only when the request and the one accepted before it have the
same hash. When the hashes differ, the entry with the earlier request's key is
invalidated instead, so an entry only ever predicts a request of its own
context. ``pred_l0_*`` in cycle *c* + 1 describes the request that followed the
key's request in that context: when the fetch unit presents a request of
another context in cycle *c* + 1, it must not steer with that answer.

Walker
~~~~~~

The walker clears every entry of one context hash from the banks. You start it
through the ring: write the context into WALK_CONTEXT, then write 1 to
WALK_CONTROL. WALK_CONTROL[0] reads 1 from that write until the walk has ended
and the core has seen the start request fall. While it reads 1, writes to
WALK_CONTEXT and WALK_CONTROL are ignored. Writes to addresses 6 and 7 do not
change the configuration toggle.

The start request is a level in the ring node, set by the write and cleared
when the node sees the core's busy flag high. It crosses into ``core_clk``
through a two-stage synchronizer, and the busy flag crosses back the same way.
WALK_CONTROL[0] reads the request or the synchronized busy flag. The core
takes the request in the first cycle *c* in which it sees the request high,
its busy flag is low, and no drain and no clear sweep is running. A drain runs
from the cycle after a capture up to its apply. At the end of cycle *c* the
core sets its busy flag and copies the hash of WALK_CONTEXT into its walk
register. WALK_CONTEXT is held data: it cannot change from the start write
until the busy flag has fallen, or until a ring reset clears it as described
below, so the copy needs no synchronizer. Everything below uses the walk
register, from cycle *c* + 1 on.

At the end of cycle *c* + 1:

* every write-buffer entry of the walked hash is freed, whether waiting,
  reading or holding, and the rows read for such entries are discarded (a
  write granted in that cycle is made);
* every L0 entry of the walked hash is invalidated.

The walker offers reads from cycle *c* + 2. An update of the walked hash that
waits in the match register in any cycle from *c* + 1 up to the walker's last
row write, or up to the walk's end when a sweep ends it, is dropped.

The walker visits the 2,048 rows bank by bank, row *k* being bank ``k[10:8]``
and row ``k[7:0]``, from *k* = 0 to 2,047. Each row takes one read-modify-write
through the write buffer's read and write offers. At most two
read-modify-writes are reading or holding at a time, buffer entries and walker
rows together, and at most one of them is a walker row, so the buffer always
keeps one for training.

1. Read. In each cycle the walker's read offer, for its next row, goes ahead of
   the buffer's, when the walker has a row left, no drain is running, no walker
   row is reading or holding, that row is not the row of a reading or holding
   entry, and fewer than two read-modify-writes are reading or holding.
   Otherwise the buffer makes its own offer as in the base revision, counting
   walker rows in the limit of two and skipping the row of a reading or holding
   walker row. An offer is granted under the base rules. A granted walker row
   is reading, and the walker moves to the next row.
2. Hold. The row returns as in the base revision, and the walker row is holding
   from *r* + 3.
3. Write. Walker rows take their turn with the buffer's holding entries in the
   order their reads were granted. The written row is the row as read, with
   each way that is valid and holds the walked hash in bits [3:0] set to all
   zeros. The row is written even when nothing in it changes.

A row therefore takes at least four cycles, and a walk at least 8,192 cycles
(8.8 us). Like the buffer, the walker waits while lanes use its bank, so a
stream that reads one bank in every cycle holds the walk on that bank until the
stream moves on.

The walk ends at the end of cycle *w* + 6, where *w* is the cycle of the write
of row 2,047, or in the apply cycle of a configuration that starts a clear
sweep. From cycle *c* + 1 to that end, every L0 write of a key with the walked
hash invalidates that key's entry instead of filling or updating it. Every
block issued before the last row write has then left the pipeline, so no
response read from a row before it was cleared refills the L0.

A drain starts no walker read, and the core counts a walker row that is reading
or holding as not drained. After the apply, the walk goes on with its next row,
unless the apply starts a clear sweep, which ends the walk.

A core reset clears the busy flag and drops the walk. If the ring node had not
yet seen the busy flag, its request is still high, and the core takes it again
after the clear sweep. A ring reset leaves a running walk to go on. It clears
the request at the node's first ``ring_clk`` edge in reset and WALK_CONTEXT at
the second, by when the core has seen the request fall. A start still waiting
in the core when the ring reset comes is taken with the WALK_CONTEXT that was
written if the core takes it at or before the second ``core_clk`` edge after
the node's first edge in reset (the third when the synchronizer's first stage
resolves late). Otherwise it is lost. The ring master therefore writes the walk
again after a ring reset, and the write is ignored if the walk was taken.

The walker uses only the banks' idle cycles, so it takes no lookup bandwidth.
During a walk, a lookup of the walked context can find an entry in a row that
is not yet cleared; the order of lookups and walker writes on one row follows
the rules above. The ECO stepping below shows such a response as a miss.

Isolation is by the context hash, so contexts whose fields have the same hash
(0x12 and 0x21, for example) share entries, and a walk clears both. Contexts
that must be isolated from each other need different hashes, at most 16 at a
time. Contexts still compete for entries: one context's training can replace
another's way in a row and another's L0 entry.

Cases where requests meet, final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================= =================================
Case                                          Outcome
============================================= =================================
One PC trained in two contexts of             Two entries in two rows, each
different hashes                              seen only by its own context
A lookup in context A of a branch trained in  No hit, in the banks, the write
context B of another hash                     buffer and the L0
Two requests of different hashes in a row     The L0 entry keyed by the first
                                              is invalidated, not filled
A walk and a buffer read-modify-write of one  One at a time: the later read is
row                                           offered only after the earlier
                                              write
A walk and an update of the walked context    The update is dropped until the
                                              walker's last row write
A walk and a configuration change             The walk pauses for the drain and
                                              goes on after the apply, or ends
                                              when the apply starts a sweep
A walk and a core reset                       The walk is dropped, the busy
                                              flag clears, and the sweep
                                              clears every row. A request not
                                              yet seen taken starts the walk
                                              again after the sweep
A walk and a ring reset                       The walk goes on, and
                                              WALK_CONTROL[0] reads the busy
                                              flag, unless the reset values'
                                              apply starts a sweep (seeds that
                                              were not zero), which ends it
A start waiting in the core and a ring reset  Taken with the written
                                              WALK_CONTEXT up to the second
                                              ``core_clk`` edge after the
                                              node's first edge in reset (the
                                              third if the synchronizer
                                              resolves late), else lost
A start while a walk runs                     Ignored
============================================= =================================

ECO stepping of the final revision
----------------------------------

The first ECO stepping of the final revision (level ``carmine_btb_final_eco1``)
changes one rule. During a walk, the responses of the walked context show no
hit, in the window given below. The change is made in metal on the final
revision's layout. Everything else of the final
revision holds for it cycle for cycle, with STATUS[7:4] reading 3, so that
software can tell the two steppings apart.

Responses during a walk
~~~~~~~~~~~~~~~~~~~~~~~

The walk blocks updates from cycle *c* + 1, the walk register's first cycle, to
its end at *w* + 6 (*c* and *w* as in the walker's section above). A response
shown in cycle *t* is shown with both blocks as misses when the walk blocked
updates in cycle *t* - 1 and the response's request hash equals the walk
register of that cycle. ``pred_hit_0`` and ``pred_hit_1`` are then 0, and every
offset, type and target bit of both blocks is 0. This holds whether the entry
came from a bank or from write-buffer forwarding. ``pred_valid`` is unchanged,
so the response still answers its request. Every response of another hash, and
every response outside the window below, is shown as in the final revision.

The masked window, *c* + 2 to *w* + 7, is one cycle later than the walk's own,
because the match is registered. It is formed in the cycle before the response
is shown, from the request hash at the input of the response registers, and
the prediction outputs are masked from that register.

The rule depends only on the cycle in which a response is shown, not on the
cycles in which its blocks were compared. A request whose two blocks pass
through the holding register on either side of a boundary therefore follows
the cycle of its response alone.

=================== ========================================================
Cycle shown         Response of the walked hash
=================== ========================================================
up to *c* + 1       As in the final revision
*c* + 2 to *w* + 7  Both blocks misses, every field 0
*w* + 8 and later   As in the final revision
=================== ========================================================

A walk ended by a clear sweep ends in the apply cycle, which comes after a
drain, so no response is shown near that end. A core reset drops the walk, and
responses after the reset are shown as in the final revision.

The mask does not change what the core learns. The L0 is written from the
response before the mask, and during a walk every L0 write of the walked hash
is an invalidation anyway. Latency and throughput are those of the final
revision, because a masked block is a miss in its normal cycle and not a
stall.

L0 outputs
~~~~~~~~~~

The L0 outputs are not masked. The walker invalidates the walked hash's L0
entries at the end of *c* + 1, so ``pred_l0_*`` can still predict from an
entry of the walked context in *c* + 1 (for a request accepted in *c*) and in
*c* + 2 (for one accepted in *c* + 1). From *c* + 3 to the walk's end no L0
entry of the walked hash exists, since its fills are blocked. If the fetch unit
must not follow the walked context at all, it must ignore an L0 answer of that
context in those two cycles.

Cases where requests meet, ECO stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's table holds with these rows added.

============================================= =================================
Case                                          Outcome
============================================= =================================
A lookup of the walked hash that finds an     Both blocks misses, every field
entry in a bank row not yet cleared, shown    0, ``pred_valid`` as before
from *c* + 2 to *w* + 7
A lookup of the walked hash that finds an     The same, up to *w* + 7
update kept after the last row write in the
write buffer
Responses of the walked hash in *c* + 1 and   The first as before, the second
*c* + 2                                       masked
Responses of the walked hash in *w* + 7 and   The first masked, the second as
*w* + 8                                       before
A request of the walked hash whose blocks     Judged by the cycle in which its
pass through the holding register across a    response is shown
boundary
A lookup in a context sharing the walked      Masked as the walked context
hash (0x12 while 0x21 is walked)
A lookup of another hash during the walk      As in the final revision
A core reset during the walk                  The walk is dropped, and no
                                              response is masked after the
                                              reset
A ring reset during the walk                  The walk goes on and so does the
                                              mask, unless the reset values'
                                              apply starts a sweep
An L0 answer of the walked context in         Shown, since the L0 outputs are
*c* + 1 or *c* + 2                            not masked
============================================= =================================
