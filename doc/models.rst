Protocol models
===============

The write buffer's read-modify-write and the conflict unit's replay are
checked with two Murphi models before their RTL is written. Both follow the
Interface of carmine-btb, whose rules they restate at the smallest size at
which requests collide. You run them with ``make -C murphi``, which fails on
any error or on a run longer than five minutes. They need the Debian package
``rumur`` and a C compiler, and CI does not run them.

Message model
-------------

``murphi/messages.m`` has one state machine for each participant: the fetch
unit, the conflict unit, the branch unit with the training input register, the
write buffer and one bank. They talk through the messages of the interface:
lookup request and response, update, read offer, read grant or refusal, row
return, write offer, and write grant or refusal. A message that arrives in a
state that does not expect it stops the run with an error.

The bank serves a lane read ahead of any offer and refuses offers while a lane
holds it. A write offer carries the row built from the row as read and the entry
as it stands when the offer is made. An update whose entry has a write on offer
waits in the input register until the bank answers, so it merges after a
refusal and takes a new entry after a grant. This is the untimed form of the
write-cycle rule in the section Write buffer.

============================ ===================================================
Size                         Value
============================ ===================================================
Banks and rows               One bank of one row, two ways
PCs                          Two, both on the row
Buffer entries               Two
Accepted updates             Three, each taken or not, far or not, target one bit
Lookup requests              Two, competing with the buffer for the bank
============================ ===================================================

It checks that every request gets one response in order, that at most one
entry exists per PC, that one read-modify-write of the row is in flight at a
time, and that when all work is done each PC's way equals its accepted updates
applied one by one in acceptance order. A liveness property checks that from
every state the buffer can drain, which holds when lookups leave the bank idle.

Pipeline model
--------------

``murphi/pipeline.m`` steps one ``core_clk`` cycle per rule. The rule takes the
inputs of the cycle (a lookup request, an update, and a walk start or a
configuration capture) and computes every register of the next cycle from the
state at the start of the cycle. It contains the two-entry request queue, the
holding register, lanes A and B with the issue table of the section Conflict
unit, the training input register, the write buffer entries with their
waiting, reading and holding states, the search pointer, the order of the two
read-modify-writes in flight, the walker, and the drain and clear sweep of the
section Clear sweep and configuration.

In each lane's issue cycle the model builds what the block sees of each of its
PCs from the row and the write-buffer snapshot of that cycle, as the section
Lookup result states. It compares that view (valid, hysteresis and target) with
a reference that applies each accepted update one by one, two cycles after its
acceptance. The block has one more register stage on the training input (the
match register), so its updates are seen three cycles after acceptance, as the
section Visibility states. The extra stage only delays every update by one
cycle and changes no order, so the model keeps a single input register. A view that differs means an
update was seen twice, lost or seen too early.

============================ ===================================================
Size                         Value
============================ ===================================================
Banks and rows               Bank 0 with rows 0 and 1, bank 1 with one row
Blocks                       X on bank 0 row 0, Y on bank 0 row 1, Z on bank 1
PCs                          A and B in X (slots 0 and 1), C in Y
Contexts                     A and C in context 0, B in context 1
Buffer entries               Two
Accepted updates             Three in a run, each far, taken with target 0, or
                             not taken with target 1
Lookup requests              Unbounded, any pair of blocks but (Z, Z)
Walker                       Walks context 0 over rows 0 and 1
Configuration                A capture with a seed change, then drain and sweep
============================ ===================================================

Besides the view in every issue cycle, it checks:

* at most one response per cycle, so responses leave in request order;
* the latency rule, as stated under Findings below;
* one entry per PC, and one read-modify-write per row among the buffer and the
  walker;
* no update arrives without a free entry;
* at the end of a walk, no way and no buffered entry of context 0 remains;
* from every state, 24 idle cycles drain the queue, the holding register, the
  input register, the buffer and the walker. The rule that checks this runs the
  idle cycles inside one step and restores the state, which adds no states.

Results
-------

These figures come from ``make -C murphi`` with four threads.

========== ========== ========= ======
Model      States     Seconds   Result
========== ========== ========= ======
messages   775,930    6         pass
pipeline   2,531,366  188       pass
========== ========== ========= ======

``make -C murphi faults`` builds a broken copy of a model for each rule below
and expects the model to fail. Each counterexample is a directed test in
``tests/cases``.

===================== ===================================== =============================== ============================
Copy                  Rule removed                          Failure seen                    Test
===================== ===================================== =============================== ============================
messages_write_cycle  An update waits while its entry's     Final row lost an update        murphi_message_write_offer
                      write is on offer
pipeline_snapshot     Held block compares in its own        Held block missed an update     murphi_held_block_snapshot
                      issue cycle (DR-1)                    accepted two cycles before
pipeline_write_cycle  Update in the write cycle takes a     Lookup missed a merged update   murphi_write_cycle_merge
                      new entry (DR-2)
pipeline_walker_row   Walker keeps the one-per-row rule     Two read-modify-writes of one   murphi_walker_row_collision
                      (DR-5)                                row in flight
pipeline_drain        Drain waits for the walker's open     Walker's write restored a       murphi_walker_drain_sweep
                      read-modify-write (DR-5)              branch after the sweep
===================== ===================================== =============================== ============================

The drain copy also cuts the run to one accepted update, because the full copy
had not reached the failure within the five-minute limit.

What the models leave out
-------------------------

* Way replacement. No row holds more than two PCs, so a new branch always finds
  a free or matching way. The victim choice is not checked.
* Type. It moves with the target and is left out. Targets are one bit.
* The pipeline after the issue stage. The compare stage, half-response
  registers and response outputs are taken as a fixed delay of four cycles,
  and the model checks lanes in their issue cycle.
* Start slots and the choice of the first candidate. The model checks each
  PC's view, which fixes the candidates.
* The L0 and the walker's L0 rule.
* Hashing and seeds. Blocks and PCs are placed directly on banks and rows.
* Core and ring resets, the ring crossing, and a capture without a seed
  change. The sweep takes one cycle instead of 256.
* Longer runs of updates. The pipeline model stops accepting updates after
  three, and it has two buffer entries, not 16. With three entries and four
  updates it passed 5 million states without finishing in five minutes.
* In the pipeline model a request carries no sequence number. Order follows
  from the FIFO queue, one holding register and at most one response per cycle.

Decisions taken where the specification is open
-----------------------------------------------

These are modelled as stated here. Each one needs a sentence in the interface.

#. An update that takes a new entry uses a lowest-numbered entry that is free
   at the start of the cycle. The entry freed by a write in the same cycle is
   not reused at that edge.
#. A read returns the row as it is in the grant cycle. The one-per-row rule
   keeps the row unchanged up to the write.
#. The walker shares the buffer's read port and its limit of two
   read-modify-writes in flight. Its read offer goes ahead of the buffer's when
   its row is free. Its write takes its turn in grant order with the buffer's
   writes.
#. When a walk starts, every buffered entry of the walked context is dropped,
   reading and holding entries too, and a row return for a dropped entry is
   discarded. An update of that context that leaves the input register (the
   block's match register) in any cycle from the one after the start up to the
   walker's last row write, or up to the walk's end when a sweep ends it, is
   dropped.
#. While a walk runs, lookups of the walked context may see its branches
   cleared or not, row by row. The model does not check their view.
#. During a drain the walker starts no new read. The drain waits for its open
   read-modify-write. A configuration without a sweep lets the walk go on, and
   a sweep ends it.
#. A walk is started only while no drain or sweep is in progress.

Findings
--------

No counterexample was found in the rules as the interface states them. Two
rules are ambiguous, and a third rule is missing.

* Latency. The section Latency says that a request is answered in cycle
  *c* + 5 while the holding register is empty. A request whose two blocks are
  on one bank and in different rows sends block 1 through the holding register
  and is answered in *c* + 6, even if the register was empty. The model checks
  this form, which holds in every state: a request accepted in cycle *c* is
  answered in cycle *c* + 5 + *h* + *w*. Here *h* is 1 when one of its blocks
  passes through the holding register, and *w* is the number of cycles from
  *c* on in which the queue head waited.
* Order of writes. The case of two updates to one PC holds for each PC. Between
  different PCs on one row, the writes follow the search pointer, not
  acceptance, so the way that a new branch takes can differ from what
  acceptance order gives. The lookup result does not depend on it.
* The walker. The section Final revision does not give the one-per-row rule,
  the dropping of buffered updates, the drain or the sweep. Without the
  one-per-row rule, the model finds two read-modify-writes of one row in
  flight. Without the drain rule, it finds a write-back after the sweep. The
  decisions above fill these in. No broken copy was run without the dropping
  of buffered updates.
