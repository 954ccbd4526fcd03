Verification of carmine-btb
===========================

carmine-btb is verified at its top level by a self-checking testbench
(``tb/carmine_btb_tb.sv``) that runs the RTL beside a cycle-accurate reference
model (``model/btb_ref_model.sv``). Both were first written from the interface
specification alone, without reading the RTL. Later tests answer mutants that
survived the sign-off check, and they too check only the ports against the
model. The model gives the value of every output in every cycle, and the bench
stops at the first difference.

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with the RTL of ``rtl/files.f``, the
behavioural models in ``tb/models`` and the reference model, runs every test,
prints one line per run with its verdict and time, and then runs the error
injection, which must fail. Logs go to ``build/tb_work/bench/logs``, or to
``$BENCH_WORK/logs`` when you set ``BENCH_WORK``. A single run takes plusargs:

================== ===========================================================
Plusarg            Meaning
================== ===========================================================
``+test=NAME``     The test below (``random`` when left out)
``+seed=N``        Seed of the bench's own random generator (1 when left out)
``+period_ns=T``   Core clock period in ns, 1.071 when left out
``+inject_error``  Corrupts the expected ``pred_target_0`` in one cycle
================== ===========================================================

The same runs are listed in ``design.json`` for the sign-off bench check, which
adds ``+period_ns`` itself. The bench runs in the simulator named in
``tools/README.rst`` as well as in Verilator.

Clocks and phases
~~~~~~~~~~~~~~~~~

``core_clk`` runs at ``+period_ns``, rounded to whole picoseconds, and
``ring_clk`` at 10 ns with its edges on half picoseconds, so that no ring edge
ever meets a core edge. Resets change 0.4 ps off the picosecond grid, away from
both clocks. Inputs change at the falling edge of their clock, and outputs are
compared at the falling edge of ``core_clk``.

How a cycle is checked
----------------------

At every rising edge of ``core_clk`` the bench passes the port inputs to the
model, and at every rising edge of ``ring_clk`` the ring inputs. Each change of
``core_rst_n`` or ``ring_rst_n`` is passed at once, because the specification
lets the ready, valid and ring outputs fall as soon as a reset is asserted. At
every falling edge of ``core_clk`` all outputs of the table below are compared
with the model. On a difference the bench prints the cycle, each differing
signal with the expected and seen value, and the inputs of the last eight
cycles, and ends with ``BENCH FAIL``. ``scan_en`` and ``scan_in`` are held at 0
and ``scan_out`` is not compared, because the chains are added in the layout
and checked by the scan shift simulation.

===================================== =============================================
Outputs compared every cycle          Notes
===================================== =============================================
``lookup_ready``, ``train_ready``     Including the cycles of a reset
``pred_valid``, ``pred_hit_N``        With offset, type and target of both blocks
``pred_l0_*``                         All six outputs
``ring_out_valid``, ``ring_out_data``
===================================== =============================================

The bench also checks these rules without the model, so that a fault shared by
the model and the RTL still shows:

* every response belongs to the oldest request without one, and no response
  comes without a request;
* every response comes 5 to 8 cycles after its request was accepted, and a
  directed request that states its latency gets exactly that latency;
* ``pred_l0_valid`` is high exactly in the cycle after an accepted request;
* every zero rule of the prediction, L0 and ring outputs;
* no transfer is accepted while ``core_rst_n`` is low, and the ready and valid
  outputs are low during the core reset;
* ``ring_out_valid`` is low while ``ring_rst_n`` is low.

Eight cycles is the most that the specification allows. A request accepted
behind one other request can find that head waiting for one cycle, then wait
itself for one cycle behind the block that the head left in the holding
register, and then have its own second block held.

The reference model
-------------------

The model is a SystemVerilog class with one method for each clock edge, one
for each reset input and one for each group of outputs. It keeps the table as
eight arrays of 256 rows and works out each block's result in its issue cycle,
from the row and the write-buffer snapshot at the start of that cycle, exactly
as the specification's lookup result defines it. It also counts the corner
cases that it passes through (a merge into a holding entry, a held block whose
row was written in the hold cycle, an L0 replacement and so on), and a test
that is meant to reach a case fails when the count stays at zero.

Where the specification leaves a detail of timing open, the model takes the
reading below. A difference on one of these points is a question about the
specification before it is a fault of either side.

* The configuration toggle passes two ``core_clk`` flip-flops. The capture
  happens at the end of the first cycle in which the second one differs from
  the level last seen, so at the third core edge after the toggle changes.
* The ready outputs are low from the cycle after the capture. The
  configuration is applied at the end of the first later cycle that starts
  with the queue, the holding register, the lanes, the response register, the
  training input and match registers and the write buffer empty, also while a
  sweep runs. The ready outputs rise in the cycle after that, or 256 cycles
  later when a seed changed.
* The sweep writes rows 0 to 255 in the first 256 cycles out of reset, so the
  ready outputs first rise in the 257th cycle.
* After a core reset the reload request rises at the end of the first cycle
  out of reset and falls at the next capture. The ring node samples it through
  two ``ring_clk`` flip-flops and changes the toggle at the end of the first
  ring cycle in which the second one is high after being low. ``STATUS[0]``
  shows the second flip-flop.
* The ring node leaves its reset at the second ``ring_clk`` edge after the
  release and changes the toggle at the end of its first cycle out of reset.
* Every clear of the L0 also returns its replacement pointer to entry 0.
* With ``btb_enable`` clear an update is dropped when it leaves the match
  register, so it never takes a buffer entry.

The final revision adds these readings of the walker.

* The start request passes two ``core_clk`` flip-flops, which also sample
  during the core reset. The core takes it at the end of the first cycle in
  which the second one is high, the busy flag is low, no capture waits for its
  apply and no sweep runs.
* The busy flag passes two ``ring_clk`` flip-flops that have no reset and keep
  sampling through the ring reset. A read of WALK_CONTROL returns the request
  and the second flip-flop as they stand before the ``ring_clk`` edge that
  takes the data beat, like every other register.
* An update of the walked hash is dropped when it leaves the match register in
  any cycle from *c* + 1 up to and including the cycle of the last row write.
* The busy flag falls at the end of the first cycle after the walk's end in
  which the synchronized request is low, so at the earliest at the end of
  *w* + 7.
* The bench waits for its own traffic with the walker's rows left out, so
  that a test can go on while a walk runs. The apply still counts them.

Tests
-----

Every test starts with both resets asserted, releases the ring reset and then
the core reset, and waits for the sweep to end. Every test ends by draining
the traffic and checking that no request is left without a response.

============== ========================================================================
Run            What it does and checks
============== ========================================================================
workload       A program of seven functions with inner loops, forward branches, calls
               and returns, and one function in another 256 GiB window, is walked to
               give the fetch blocks. A request of two blocks is presented in every
               cycle and one update every four cycles, taken from the branches
               resolved eight blocks earlier. Every 700 cycles the program moves to
               the next of four contexts (0x00, 0x21, 0x5c and 0x12, of which 0x21
               and 0x12 share a hash), so each context learns the program in its own
               rows and the L0 sees a change of hash at every switch. After 1,500
               cycles of warm-up, 12,000 cycles are measured and
               ``FIGURE lookups_per_cycle`` is printed. The limits hold it to at
               least 1.8. This run also gives the activity for power.
conflicts      Directed pairs from ``tests/cases/conflict_pairs.seq``, each with its
               latency: blocks on different banks (5 cycles), one bank and row (one
               shared read, 5 cycles), one bank and two rows (6), a held stream (6
               for every request), a head that waits behind the held bank (7), and
               the two cases of DR-3. Then a 24-request stream without conflict at 5
               cycles each (DR-14), a held stream at 6, a waiting head at three
               spacings, and 600 random requests over two and three banks with
               updates.
forward        The three base-revision counterexamples of the Murphi models, on the
               empty table, each as found and replayed around its critical cycle.
               DR-1: a held block whose row the buffer writes in the hold cycle, at
               six offsets around the exact one, from a row with hysteresis 0 so
               that a second application of the update would predict taken. DR-2:
               a second update to the same PC in each cycle from the first one's
               input cycle to four cycles after its write, with the write held
               back by lanes on its bank. DR-10: far updates alone, merged before
               and after near ones and twice, with lookups before and after the
               write, and the sequence in ``tests/cases/forward_far.seq``. A lookup
               of a branch at every distance from 4 cycles before to 9 after its
               update, alone and in a stream. Two updates to one PC at every
               spacing from 1 to 12 cycles. Three PCs on one row. Then every one
               of the 16 slots with a new branch, a not-taken update over
               hysteresis 3, a taken update over hysteresis 0 and a kill, each in
               the buffer while its block passes through both lanes as a same-row
               pair, as block 0 or block 1 beside a held block and as the held
               block itself, with start slots before, at and after the branch.
backpressure   A full write buffer (24 updates on one bank while the lanes keep that
               bank busy). All 16 entries held by the lanes while a far update takes
               each entry in turn and the other entries merge, in half of the rounds
               with far updates merged into the entries after the kill and the rows
               checked afterwards for a branch that should have left. All 16 entries
               holding every slot in turn, looked up in both lanes while they wait.
               A full request queue (every head waits behind the held bank), updates
               in every cycle over all banks with random high address bits, and
               bursts with gaps on both ports.
core_reset     DR-6: eight core resets in mid-traffic, asserted at 0 to 0.999 of a
               clock cycle and at different points of the traffic, with requests and
               updates presented throughout the reset. A lookup and an update wait
               for the first ready cycle after each reset and must both be taken in
               it, and the branch is then looked up. Resets during the sweep and
               during a configuration drain. DR-7: a core reset with the toggle at
               each level after ring writes that turn the L0 off, so that reset
               values in the core would show as L0 hits. DR-8: the outputs are
               compared through every reset.
ring_reset     Frames with every hop count and reads of all eight addresses. DR-9: a
               ring reset between the header and data beats of a write, so that the
               frame is lost and nothing leaves during the reset, then a read in the
               third cycle after the release, which must be taken. DR-7: after one
               and after two writes, and after writes to all five registers, the
               core drains and takes the reset values, which includes a seed change
               and its sweep, while lookups go on. The ring master drives random
               data whenever ``ring_in_valid`` is low.
config         Each seed register written in mid-traffic (drain, apply, sweep),
               ``btb_enable`` and ``l0_enable`` in all four settings and back, a
               rewrite of the same value, writes to the read-only and reserved
               addresses, a write during the sweep. Then 108 rounds of a control
               write followed one to three ring cycles later by a seed or control
               write, with a drain that grows round by round, so that some applies
               fall between the second write and its capture (the run fails if none
               does). Frames for other nodes and served frames back to back.
l0             DR-4: a fetch model presents one request per cycle and chooses each
               next request from the ``pred_l0_*`` answer, following a trained loop
               of taken branches. It counts a bubble whenever the answer does not
               give the next request of the loop, and after warm-up a 12-request loop
               and a 9-request loop with a self-loop must run with no bubble, and every
               full response must agree with the loop. A 40-request loop exercises
               replacement. DR-18: one key written by two responses in consecutive
               cycles, a hit followed by a miss, from ``tests/cases/l0_same_key.seq``
               and from directed requests.
random         Two seeds of mixed traffic over 24 blocks, half of them with random
               high address bits: lookups in 85 % of cycles, updates in 30 % with
               6 % far, occasional ring writes that change enables and seeds, reads
               and frames for other nodes, walks of random contexts, one core reset
               and one ring reset. In 20 % of cycles the context changes to one of
               four (0x00, 0x46, 0x64 and 0xb9, of which 0x46 and 0x64 share a
               hash).
context        The final revision's isolation, DR-16 and DR-17, as the three tests
               below in one run.
walker         The walker tests below in one run, about 38,200 cycles.
============== ========================================================================

The runs of ``design.json`` are these twelve, with the random test at seeds 1
and 2. The tests of the context and walker runs can also be run alone, with
their own names as ``+test``. A walk start that waits when a ring reset comes
needs the walker's input driven unknown inside the block, which this bench
does not reach, so a bench of its own covers it (``make walk-reset-sim``,
*Walk start at a ring reset* in ``doc/checks.rst``).

==================== ==================================================================
Test                 What it does and checks
==================== ==================================================================
isolation            Blocks of contexts A (0x21) and B (0x94) are built on one bank, row
                     and tag, so that only the entry's hash tells them apart. Banks: B
                     trains a branch in each of eight rows, A looks the rows up and must
                     miss, then A trains its own and each context sees only its own,
                     also through A's alias 0x12. Write buffer: B's new branch waits in
                     the buffer while requests of both contexts keep its bank busy, and
                     A's requests for B's block must miss in the snapshot. One PC in
                     both contexts, with a far update of B between two of A's. L0: B
                     fills a key, and A's request with the same address must not get
                     B's answer.
l0_switch            DR-16. A fills an L0 key with its branch. Then a request of B follows
                     A's key request at spacings of 1 to 6 cycles, which must invalidate
                     the entry instead of filling it, and A's next request of the key
                     must miss in the L0. The same with A and B swapped.
l0_walk              DR-17. Two loops of taken branches fill the L0 in A and in B. A walk
                     of A starts while A's loop runs, so that responses of A's blocks
                     issued before the start arrive after the L0 clear and must not
                     refill it. A's keys and B's are then looked up during the walk,
                     and after the walk A must find nothing in the banks.
walker_row_collision ``murphi_walker_row_collision`` replayed: branches of contexts 0 and 1
                     share bank 0, row 0, a not-taken update of context 1's branch waits
                     while lanes hold bank 0, and the bank is released at five offsets
                     around the walk's start, so that the walker's row 0 read meets the
                     buffer's read-modify-write of that row. Context 0's branch must be
                     gone and context 1's must show the update once. A second pass adds
                     an update on row 5 ahead of it, so that both read slots are in
                     flight at the start, and a third pass walks context 1, whose
                     updates the walk's clear drops. After each round 18 updates of the
                     context not walked fill the buffer while lanes hold bank 0, so that
                     an entry left behind by the clear shows in ``train_ready``.
walker_drain_sweep   ``murphi_walker_drain_sweep`` replayed: a walk starts, lanes hold
                     bank 0 and release it at four offsets from a seed change's capture,
                     so that the walker's row 0 read falls into the capture cycle and
                     the drain. Then, without lanes, the seed change follows the walk's
                     start at eight spacings over 32 rows of context 1, so that the
                     capture falls on every cycle of a walker row's read-modify-write.
                     No branch may survive the sweep, and the walk must end with it.
walk_full            A walk of all 2,048 rows while lookups and updates of the walked
                     context, another context and context 0 go on, with branches on every
                     bank and on the first and last rows. WALK_CONTROL is polled until
                     it reads 0, a start written during the walk must be ignored, and
                     afterwards the walked context's branches must be gone and the other
                     context's must remain. Near the end the traffic stops, an update of
                     the walked context is accepted so that it is kept just after the
                     last row write, and a request issued at *w* + 2 hits its branch. Its
                     response at *w* + 6, the walk's last cycle, must invalidate the
                     previous request's L0 key instead of filling it.
walk_start           DR-25: the buffer holds 16 entries of the walked context, and a 17th
                     update waits, while lookups of their blocks keep bank 0 busy over the
                     walk's start. Every entry must be freed in one cycle, and lookups
                     from then on must not see them. DR-26: updates of the walked context
                     in every cycle, so that a write of one of their entries is granted
                     in the cycle in which the walk frees it. Each walk is ended by a core
                     reset.
walk_meets           A walk against a drain for a rewrite of CONTROL, ``l0_enable`` off and
                     on again, and a ring reset followed by reads of WALK_CONTROL and
                     WALK_CONTEXT in the first cycle that the ring master may use. Then a
                     seed change whose sweep ends the walk, and a core reset in mid-walk
                     with a new start written during the sweep, a lookup and an update
                     taken in the first ready cycle after the reset, and a second core
                     reset while that walk runs. DR-27: a core reset right after a start,
                     before the ring node has seen the busy flag, after which the start
                     must be taken again after the sweep. DR-28: a ring reset while the
                     seeds are not zero, whose apply of the reset values starts a sweep
                     that must end the walk.
==================== ==================================================================

Every test of the final revision also requires, through the model's case
counts, the corner cases that it is written for: a lookup of the walked
context during the walk, an update dropped by the walk, a walker read in the
capture cycle, a walker row in flight at a capture, a walk ended by a sweep
and so on.

Directed sequences
~~~~~~~~~~~~~~~~~~

Files in ``tests/cases`` with the ``.seq`` suffix hold directed sequences, one
command a line, ``#`` starting a comment. A block is written
``BANK:ROW:TAG`` and is built from those fields under the seeds in force, so
that a sequence states the conflict it wants and not an address. ``TAG`` is a
small number, which the bench spreads over all 14 tag bits so that every bit
of the tag compare changes in some test. Cycles count from the start of the
file or from the last ``drain``.

=============================================== ==========================================
Command                                         Meaning
=============================================== ==========================================
``lookup CYCLE BLOCK SLOT BLOCK SLOT``          Present a request from that cycle until it
                                                is taken
``... LATENCY``                                 Also check its latency (0 for any)
``... LATENCY HIT SLOT HIT SLOT``               Also check the hit and slot of each block
``update CYCLE BLOCK SLOT TARGET TAKEN [TYPE]`` Present an update of the branch at that
                                                slot. ``near`` and ``near2`` are two
                                                targets in its 256 GiB window, ``far`` is
                                                one outside it
``context VALUE``                               Set the context field, in hex, of the
                                                requests and updates that follow
``drain``                                       Wait until everything has completed
``expect CASE``                                 Drain, then fail unless the reference
                                                model reached ``CASE`` while the file ran
=============================================== ==========================================

The counterexamples of the Murphi models are kept as ``murphi_*.seq`` beside
their traces. Their critical cycle depends on the visibility of an update,
which moved when the training path gained its match register, so each file
replays its trace with the update or the request moved over a few cycles on
fresh rows. The reference model decides the hits of the requests beside the
update, ``expect`` requires the case that the trace is about, and a request
after the drain must show a fixed result. You can therefore keep the files
when the buffer's timing changes again, as long as the replays still bracket
the critical cycle. A failing ``expect`` tells you that they no longer do.

Error injection
~~~~~~~~~~~~~~~

The run ``+test=random +seed=1 +inject_error`` inverts bit 0 of the expected
``pred_target_0`` in the first cycle after cycle 600 with a response. It must
end with ``BENCH FAIL`` at that cycle, and ``tb/run_bench.sh`` fails when it
does not. It is not one of the runs of ``design.json``.

Broken copies
~~~~~~~~~~~~~

Each test of the final revision has been seen to fail on a copy of the RTL
with one small fault, kept as a patch in ``tests/cases`` of the final
revision's patch. ``make final-bench-broken`` (or ``make
LEVEL=carmine_btb_final bench-broken``) runs ``tb/run_broken.sh`` of the
level's patched copy of the sources, which copies its ``rtl/``, applies each
fault patch, runs its test in the simulator of ``tools/README.rst`` and fails
unless every run ends with ``BENCH FAIL``. The base level has no broken copies,
and the target fails there. The table gives the cycle at which each test
stopped, the same at commit 5c35738 of the final sources and in the continuous
integration at commit d20ab10. A patch that no longer applies also fails the
target, so you must rebase the patches when the RTL changes under them.

================================= ========================================= ==================== ======
Patch                             Fault                                     Test                 Cycle
================================= ========================================= ==================== ======
``bench_isolation_way_hash``      Lane tag compare ignores the hash         isolation            342
``bench_isolation_snapshot_hash`` Write-buffer snapshot ignores the hash    isolation            413
``bench_isolation_l0_hash``       L0 lookup ignores the hash                isolation            407
``bench_l0_switch_fill``          L0 filled across a change of hash         l0_switch            356
``bench_l0_walk_fill``            L0 fills of the walked hash not blocked   l0_walk              480
``bench_walker_row_collision``    Walker reads the row of a buffer          walker_row_collision 1,526
                                  read-modify-write in flight
``bench_walker_drain_sweep``      Drain leaves out walker rows in flight    walker_drain_sweep   2,644
``bench_walk_full_last_row``      Walk ends one row short                   walk_full            9,125
``bench_walk_start_snapshot``     Entries freed by the clear missing from   walk_start           393
                                  the snapshot of the clear cycle
``bench_walk_meets_drain``        Walker reads during a drain               walk_meets           2,182
``bench_workload_lookup_index``   Lookup index without the hash             workload             1,062
================================= ========================================= ==================== ======

Three copies passed the first version of their tests, which were then
improved. The isolation test looked up only context A's own blocks beside B's
buffered entry, so the snapshot never met an entry of the other hash. The full
walk did not look up its last row, where the other context's traffic had also
replaced the walked branch. The drain test held the walker's bank with lanes,
whose responses kept the core from draining until the walker's write had
been made, so it now also runs without lanes.

Review findings and model counterexamples
-----------------------------------------

Every finding of the design review that the bench can see has a run aimed
at it. The findings about the layout, timing and
supply are checked by the sign-off command and the floorplan check, not by
the bench.

========== ============== ===================================================
Finding    Run            How the run shows the fix
========== ============== ===================================================
DR-1       forward        Held block whose row is written in the hold cycle,
                          at six offsets, and ``murphi_held_block_snapshot``.
                          The model must reach the hold-cycle write.
DR-2       forward        Second update in every cycle of the first one's
                          read-modify-write, ``murphi_message_write_offer``
                          and ``murphi_write_cycle_merge``. The model must
                          reach merges into reading and holding entries and
                          an update in its entry's write cycle.
DR-3       conflicts      Held block 1 beside the next head's block 1, and a
                          same-row pair beside a held block, with latencies.
                          The workload run measures the lookups per cycle.
DR-4       l0             Fetch model steered by ``pred_l0_*``, no bubble on
                          two loops that fit the L0.
DR-5       walker         ``murphi_walker_row_collision`` and
                          ``murphi_walker_drain_sweep`` replayed, a full
                          walk beside traffic, and a walk against drains,
                          sweeps and both resets.
DR-6       core_reset     Eight resets at phases 0 to 0.999 of a cycle in
                          traffic, no transfer during the reset, and both
                          transfers taken in the first ready cycle.
DR-7       core_reset,    Core and ring resets after one and after two ring
           ring_reset     writes, with the L0 turned off by the writes.
DR-8       every run      Outputs compared through every reset, and the zero
                          rule of each hit output. The four-state part is
                          left to the four-state simulation.
DR-9       ring_reset     Frame cut by the ring reset, nothing leaves during
                          it, and a read in the third cycle after release.
DR-10      forward        Far updates alone, merged and repeated, and
                          ``forward_far.seq``.
DR-11      none           Keep-out rails, checked by the floorplan check.
DR-12      none           Input path budget, checked by placed timing.
DR-13      none           North band density, checked by the floorplan check.
DR-14      every run      Latency of 5 to 8 cycles on every response, and
                          exact latencies in the conflicts run (5 cycles on a
                          stream without conflict).
DR-15      none           IR drop at SS, checked by sign-off.
DR-16      context        Requests of two contexts on one L0 key at six
                          spacings, in both orders (l0_switch).
DR-17      context        A walk started while the walked context's loop
                          fills the L0 (l0_walk).
DR-18      l0             One key written by two responses in consecutive
                          cycles, from ``l0_same_key.seq`` and directly.
DR-19      context        Contexts 0x21 and 0x12 share entries, 0x94 sees
                          none of them (isolation).
DR-20      context        ``pred_l0_*`` after a change of context compared
                          with the model (l0_switch). The rule binds the
                          fetch unit, which the bench does not model across
                          a change.
DR-21      walker         Ring reset in mid-walk, the walk goes on with its
                          copied hash (walk_meets).
DR-22      walker         Updates of other contexts during a full walk
                          (walk_full).
DR-23      walker         Lanes hold the walker's row 0 read
                          (walker_row_collision).
DR-24      walker         Two buffer entries in flight at a walk's start
                          (walker_row_collision).
DR-25      walker         A full buffer of the walked hash at the start
                          (walk_start).
DR-26      walker         A write granted in the clear cycle (walk_start).
DR-27      walker         Core reset before the ring node sees the busy
                          flag (walk_meets).
DR-28      walker         Ring reset with seeds that are not zero
                          (walk_meets).
DR-29      none           Capacity shared between contexts, documented.
========== ============== ===================================================

The protocol models gave five counterexamples. The three of the base revision
run in the forward run: ``murphi_held_block_snapshot``,
``murphi_message_write_offer`` and ``murphi_write_cycle_merge``. The two walker
counterexamples run in the walker run as the tests walker_row_collision and
walker_drain_sweep. Their traces (``tests/cases/murphi_walker_*.txt``) place
the walker's read in one exact cycle, which the bench reaches by holding bank 0
with lanes and releasing it at a few offsets around that cycle.

Results
-------

The table gives the runs of ``tb/run_bench.sh`` in Verilator on the final
revision at commit 5c35738, with the time of each run and the cycles that it
printed. All twelve runs took 2.6 s together, and the error injection ended
in ``BENCH FAIL`` at cycle 600, as it must. The simulator of
``tools/README.rst`` gives the same verdicts and ends every run in the same
cycle, and ``make bench-broken`` caught all eleven broken copies at the same
commit.

============================== ======= ===== =======
Run                            Verdict Time  Cycles
============================== ======= ===== =======
``+test=workload +seed=1``     pass    0.3 s 13,841
``+test=conflicts +seed=1``    pass    0.0 s 1,371
``+test=forward +seed=1``      pass    0.1 s 4,989
``+test=backpressure +seed=1`` pass    0.1 s 8,392
``+test=core_reset +seed=1``   pass    0.1 s 5,329
``+test=ring_reset +seed=1``   pass    0.1 s 4,571
``+test=config +seed=1``       pass    0.4 s 35,931
``+test=l0 +seed=1``           pass    0.0 s 2,931
``+test=random +seed=1``       pass    0.2 s 7,560
``+test=random +seed=2``       pass    0.2 s 7,426
``+test=context +seed=1``      pass    0.1 s 9,672
``+test=walker +seed=1``       pass    0.7 s 38,226
============================== ======= ===== =======

The workload run measured ``FIGURE lookups_per_cycle 2.000`` over 12,000
cycles, with 19 context switches. Its requests pair consecutive blocks of the
program path, which almost never share a bank, so the holding register, once
filled, stays full and no head ever waits. A switch moves the program to other
rows, but both blocks of a request take the same hash into index bits [2:0],
so their banks still differ. The L0 run steered 786 requests of the 12-request
loop and 591 of the 9-request loop from the L0 with no bubble, and the
40-request loop, which does not fit, cost a bubble on nearly every request. In
the config run 10 of the 108 rounds applied a configuration while a newer ring
write waited for its capture.

The first runs on the final RTL found one fault in it. The write of a walker
row was counted as a freed buffer entry, so the free count rose by one on
every walker row, wrapped after 16 rows and took ``train_ready`` low in
mid-walk with the buffer empty. The walker tests and the config run showed
it, the config run because its writes to the addresses that the base revision
reserved now start a walk. Commit 7395a50 leaves walker writes out of the
count. They also found one fault in the model, which read WALK_CONTROL with
the busy flag as it stood after the ``ring_clk`` edge of the data beat instead
of before it, unlike every other register.

Two faults of the bench itself were found while the base revision's runs were
compared with the simulator of ``tools/README.rst``. Several calls drew two
random values among their arguments, whose order of evaluation the language
leaves open, so the random runs followed different streams in the two
simulators. Verilator 5.046 also gave 0 for ``block()`` calls inside an
assignment pattern, so the snapshot stream of the forward run used address 0
for its filler blocks. Both are mended, and random draws must stay one to a
statement.

The four differences in the timing of a configuration change that stopped five
runs on the first RTL (commit 4972a5e) were settled by later changes to the
specification, the model and the RTL, and every run has passed since.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command measures coverage over all twelve runs and draws mutants
from the RTL as Yosys reads it. The figures below come from ``make bench``,
which runs
``signoff run signoff/carmine_btb.toml --only lock,design,bench,coverage,mutants -j 4``,
on the final revision at commit 5c35738 (draw 1), and the same run with
``--seed 2`` (draw 2). The twelve runs took 3.2 s of simulation there. The
base revision's figures, from commit ed9f7af, are given beside them.

=========================== ============= ============= ============= ======
Check                       Final, draw 1 Final, draw 2 Base, draw 1  Bar
=========================== ============= ============= ============= ======
Lines                       679 of 679                  590 of 590    90 %
Branches                    274 of 274                  232 of 232    90 %
Mutants over all modules    28 of 30      30 of 30      28 of 30      26
Mutants in control logic    19 of 20      20 of 20      19 of 20      14
=========================== ============= ============= ============= ======

No code is excluded from coverage. The check could not prove the survivors of
draw 1 within its time limit, and it proves the reset term of the east group's
lane A clock-gate enable in some runs of the draw and not in others. The rerun
of the draw in run r10 left that mutant as a fourth survivor.

Each survivor is therefore proved with the equivalence tool, by
``make mutant-proofs``. The target copies the RTL, applies the mutant's patch
from ``tests/mutants``, and proves the mutated copy equal to the RTL from a
reset of both domains, for every input sequence, with ``scan_en`` at 0. The
banks are compared at their pins. The target fails unless every proof ends
equal, and a proof that runs out of time counts as not proved. Its failing
case, ``make mutant-proofs-bad``, runs the same proof on an observable mutant
(the last-seen flip-flop of the toggle synchronizer inverted) and passes only
when the proof finds a difference. The results come from run r10.

.. list-table::
   :header-rows: 1

   * - Survivor (draw 1)
     - Patch
     - Proof (r10)
     - Why no output changes
   * - Bit 67 of the cleared way in the row builder stuck at 0
     - ``row_builder_bit67``
     - equal, 32 s
     - Bit 67 is spare bit 3 of way 1. Every write leaves it as read or sets
       it to 0, and no output reads it.
   * - Second stage of the toggle synchronizer inverted
     - ``toggle_sync_inverted``
     - equal, 15 s
     - The last-seen flip-flop and the change detector see both values
       inverted, so they find the same changes. The synchronized core reset
       masks the capture in the first cycles.
   * - Half-response register left out of the response unit's idle flag
     - ``response_idle_without_half``
     - not proved, no answer after 1,537 s
     - While the half register is full, the other block of its request is in
       the queue, the holding register or the crossbar, so the core is not
       drained anyway.
   * - Reset term of the east group's lane A clock-gate enable stuck at 0
     - ``east_gate_a_without_reset``
     - not proved, no answer after 1,450 s
     - The group register is loaded before any lane reads it.

The row builder mutant changes the write data of a bank whenever way 0 is
cleared and the spare bit was read as 1, so a proof with the banks compared at
their pins must fail. Its proof therefore takes bit 67 of every bank apart
from the SRAM in both copies (``spare_bit_golden.patch`` and
``spare_bit_mutant.patch``). The write data bit is dropped, and the read data
bit comes from an input of its own in each copy, so the proof covers every
value that the spare bits could hold in either design.

Two survivors are still open, and ``make mutant-proofs`` fails on them. The
idle flag mutant needs the invariant that a full half register comes with a
block of its request in the queue, the holding register or the crossbar. The
clock-gate mutant leaves the east group's lane A register at its power-up
value through the reset, and its proof needs the fact that no lane reads that
register before a bank read loads it. For both, the equivalence tool found no
relation between the registers of the two copies before its budget ran out,
and it found no input sequence on which the copies differ. No test can catch
either mutant if the arguments above hold, so both stay listed as survivors.

In the final revision, draw 2 left no survivor, after the check had proved two
control mutants to change no output and drawn others in their place. Draw 1
left three survivors, the row builder, toggle synchronizer and idle flag
mutants of the table above, and the check proved the clock-gate reset term in
that run (an earlier run of the same draw at commit 34b2163 of the final
sources had left it as a survivor). The proofs of r10 were made on the base
RTL and were not repeated on the final revision's sources.

An earlier run of draw 1 on the final revision, at commit 04dcfa1, found
weaker tests of the walker, which were then improved. Both survivors are now
caught by the test named. The reset term of the east group's clock-gate
enable, left undecided at commit 34b2163, loads the lane A read register,
which has no reset and is used only in the cycle after a read of its group,
which loads it.

========================================= ===================================================
Survivor                                  Outcome
========================================= ===================================================
The walk's clear drops the read slots of  The row collision test only ever had one entry in
the other contexts (the hash compare of   flight, in slot 0, at the start. It now adds a
slot 1 inverted)                          second one, and fills the buffer afterwards, where
                                          the lost entry would show (walker_row_collision).
Bit 1 of the walk's tail counter stuck at The tail then lasts four cycles instead of six.
0                                         The full walk now trains a branch just after the
                                          last row write, whose response at *w* + 6 must not
                                          fill the L0 (walk_full).
========================================= ===================================================

The base revision's earlier draws found the weaker tests below, which were then
improved. Each survivor is now caught by the run named, except those of the
last two rows, which change no output. These draws ran on the RTL of commits
165eb6b and fad47f4, with the row builder left out of the draw for the reason
in the next section, and on the base RTL with the earlier bench.

========================================= ===================================================
Survivor                                  Outcome
========================================= ===================================================
A west group row bit stuck at 1           Every near target had that bit set. Targets now
                                          mix all PC bits (all runs).
Seed register without its reset           The ring master drove 0 while idle. It now drives
                                          random data, and the ring reset test writes every
                                          register before a reset (ring_reset).
A capture register loaded in every cycle  A second ring write now lands while the core
(tag seed, ``btb_enable``)                drains for the first (config).
One entry's kill read by the other        A kill now sits in each entry while the others
entries' merges                           merge (backpressure).
Kill bit not set when a far update        Far updates now merge into every entry index, and
merges into entry 9                       the row is checked for the branch (backpressure).
Fresh bit of lane B slot 8 stuck at 1     The snapshot test now trains to hysteresis 3 and
                                          0 before the opposite update (forward).
Slot bit 0 of entry 5 in the lane A       Every entry now holds every slot in turn while its
snapshot                                  block issues in both lanes (backpressure).
A way 0 tag bit cleared when way 1 is     Test tags now use all 14 bits, and
removed                                   ``forward_far.seq`` removes way 1 beside a live
                                          way 0 (forward).
Kill bit of lane B slot 6 stuck at 0      No output changes: a kill always comes with the
                                          identity map and the fresh bit, which already
                                          make the entry no candidate.
Load enable of the training input data    No output changes: the data is read only in the
(two mutants)                             cycle after an accepted update, so extra loads are
                                          never used.
========================================= ===================================================

Row builder and the mutant check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL before commit 5b30072, most runs failed with no mutant on, because
the row builder placed the written way with ``written[64*replace_way +: 64]``.
Yosys writes that back as a part-select with a start of -64, which Verilator
5.046 reads as a start of 0, so a branch written into way 1 was lost. The same
netlist passed every run in the simulator of ``tools/README.rst``, and a
ten-line module that selects 128 bits from a 64-bit vector at start -64 shows
the difference between the two simulators. The row builder now uses constant
part-selects. Keep in mind that a variable part-select into a wider vector can
break the mutant check in the same way.

ECO stepping
------------

The first ECO stepping of the final revision (level ``carmine_btb_final_eco1``)
carries its changes to the reference model, the bench and the runs in
``eco/carmine_btb_final_eco1.patch``, beside the RTL. Make applies that patch
after the final revision's to a copy of the sources, and ``make
final-eco1-bench`` and ``make final-eco1-bench-broken`` run on the copy. The
final revision's own files stay as they are.

Making the patch
~~~~~~~~~~~~~~~~

You edit a copy of the final revision's patched sources and let
``scripts/eco_patch.sh`` write the patch from it:

1. Run ``make final-copy``, which writes the final revision's patched sources
   to ``build/carmine_btb_final/src``.
2. Copy that folder to a work folder, and apply the current patch inside it
   with ``patch -p1 < eco/carmine_btb_final_eco1.patch``.
3. Edit the work folder and run its tests.
4. Run ``scripts/eco_patch.sh build/carmine_btb_final/src WORK
   eco/carmine_btb_final_eco1.patch``. It keeps the patch's leading paragraph
   and writes ``diff -ruN`` of the two folders after it, without dates.
5. Run ``make final-eco1-copy`` and check with ``diff -r`` that
   ``build/carmine_btb_final_eco1/src`` equals the work folder.

Model and bench
~~~~~~~~~~~~~~~

The model shows both blocks of a response as misses, with every field 0, when
the walk blocked updates in the cycle before the response is shown and the
request's hash equals the walk register of that cycle. It takes the walk flag
that already blocks the walked hash's L0 fills, high from *c* + 1 to *w* + 6,
and the walk register one cycle late, as the match register does, so the
masked responses are those shown from *c* + 2 to *w* + 7. STATUS reads
revision 3. The model keeps each response's hits before the mask and whether
each hit came from the write buffer, and counts the cases that the ECO test
requires.

The bench compares every output with the model as before. It adds one rule
that reads the model's delayed walk flag and walk register, because the window
cannot be seen at the ports: a response of the walked hash shown in the cycle
after one in which the walk blocked updates shows no field of either block. It
also logs each response with its cycle in the model's numbering, its hash, the
hits shown and the hits before the mask, so that a test can look at the
responses of exact cycles around *c* and *w*.

The ECO test runs after the walker tests in the walker run
(``+test=walker,eco``), because the twelve runs of ``design.json`` are the
most that the sign-off command takes. ``+test=eco`` runs it alone, in about
19,600 cycles. Contexts A (0x21, hash 3), its alias 0x12 and B (0x94) are
those of the final revision's tests, and 0x02, 0x01, 0x07 and 0x0b give hashes
that differ from A's in one bit each.

============== ================================================================
Part           What it does and checks
============== ================================================================
STATUS         STATUS[7:4] must read 3, at the start and after a ring reset.
Walk start     Four walks of A, each started under a request in every cycle
               that lasts until *c* + 12 and until the ring node has seen the
               busy flag. Every block of these requests holds a trained branch.
               The requests are pairs on two banks, then same-bank pairs whose
               block 1 passes through the holding register, so that every
               response straddles two compare cycles, and then both kinds again
               with requests that take A, its alias, B and the four one-bit
               neighbours in turn. The responses in *c* - 1, *c* and *c* + 1
               must show their hits. From *c* + 2 to *c* + 4 a response of hash 3
               must show every field 0, and any other its hits. Each walk is
               ended by a core reset, after which A's retrained branches must
               hit.
Ring reset     A ring reset 40 cycles into a full walk of A. The walk must go
               on, and six requests each of A and its alias must see misses
               where the model finds 12 bank hits, while B's requests hit.
Walk end       Two full walks of A beside lookups of A and B in 30 % of cycles.
               An update of A is accepted at *r* + 2, where *r* is the read of
               the last row, so that it is kept after the last row write
               (*w* = *r* + 3) and forwarded to blocks issued from *w* + 2.
               Same-bank pairs of an untrained block and the updated branch's
               block are presented from *w* and from *w* + 1 in the two walks, one
               response every two cycles, so that one walk shows responses in
               *w* + 6 and *w* + 8 and the other in *w* + 7. Every response of A
               from *w* + 1 to *w* + 7 must show every field 0, and every one
               from *w* + 8 on must show block 1's hit.
Cases          The run must reach a walk dropped by a core reset, a hit of the
               walked hash shown in *c* + 1, a masked hit in *c* + 2 and in
               *w* + 7, a hit shown in *w* + 8, and masked hits from a bank row
               and from write-buffer forwarding.
============== ================================================================

Final revision's tests on the ECO stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision's tests run on the ECO stepping with their code unchanged.
Where the specification changed, they expect the new outputs through the
model. To find those tests, the final revision's bench and model were run test
by test on the ECO stepping's RTL with the registered match, in the simulator
of ``tools/README.rst``. Workload, conflicts, forward, backpressure,
core_reset, l0, isolation, l0_switch, walker_row_collision and
walker_drain_sweep passed, and the tests below stopped at their first
difference. The counts of masked hits come from the ECO stepping's model in
its own runs of the same tests. The tests walker_row_collision and
walker_drain_sweep mask responses of the walked hash that hold no hit, and
isolation and l0_switch mask no response, so their outputs did not change.

=============== =============================================================
Test            What changed
=============== =============================================================
ring_reset      Reads of STATUS return 0x30, not 0x20
config          Reads of STATUS, and its walks, started by the writes to
                addresses 6 and 7, mask responses that hold no hit
random (seed 1) Reads of STATUS, and 263 bank hits of the walked hash masked
                in its random walks
random (seed 2) Reads of STATUS
l0_walk         71 bank hits of A masked during A's walk (the lookups of A's
                keys while the walk runs)
walk_full       624 bank hits and one forwarded hit masked, among them the
                tail probe's response in *w* + 6, which now shows a miss while
                the L0 still invalidates its key
walk_start      12 forwarded hits masked, from lookups of the walked
                context's buffered entries issued before the walk's clear and
                shown after *c* + 1
walk_meets      488 bank hits of the walked context masked
=============== =============================================================

Broken copies of the ECO stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch adds ten broken copies of the mask, each of which the ECO test must
fail. ``make final-eco1-bench-broken`` runs them with the final revision's
eleven.

=================================== ========================================== ======
Patch                               Fault                                      Cycle
=================================== ========================================== ======
``bench_eco_mask_without_block``    Match without the walk's block flag        371
``bench_eco_mask_hit_only``         Hits masked, offsets, types and targets    427
                                    on the reset alone
``bench_eco_mask_block_0_only``     Block 1 left out of the mask               427
``bench_eco_mask_late``             Mask from *c* + 3                          427
``bench_eco_mask_early_end``        Mask ended with the walker's rows, before  10,956
                                    *w* + 7
``bench_eco_mask_hash_bit_2``       Hash bit 2 left out of the compare         1,467
``bench_eco_mask_valid``            ``pred_valid`` taken into the mask         427
``bench_eco_mask_l0``               ``pred_l0_hit`` taken into the mask        427
``bench_eco_mask_combinational``    Match not registered, the shown            426
                                    response's hash compared in its own cycle
                                    (*c* + 1 to *w* + 6)
``bench_eco_status_revision``       STATUS left at revision 2                  330
=================================== ========================================== ======

The target fails on the ECO stepping, because walk_start no longer catches
``bench_walk_start_snapshot``. That copy drops the entries freed by the walk's
clear from the snapshot of blocks issued in *c* + 1. Only blocks of the walked
hash take those entries, their responses are shown from *c* + 5 inside the
window (*c* + 2 to *w* + 7), and every L0 write of the walked hash during the
walk is an invalidation, so the fault changes no output of the ECO stepping.
The copy is still not caught with the registered match, and it stays in the
list as a miss. This is an argument, not a proof. A proof of that copy against
the ECO stepping's RTL with the combinational match, made by hand in the way
of ``make mutant-proofs`` (whose target copies the base RTL), ended with no
answer after 1,462 s. It found no relation between the registers of the two
copies and no input sequence on which they differ. It was not repeated on the
registered match.

Results
~~~~~~~

``make final-eco1-bench``, which runs the sign-off command's lock, design,
bench, coverage and mutant checks on the ECO stepping's copy, passed every
check with the registered match (the patch of commit d59efcc). The twelve runs
took 4.8 s of simulation, the walker run with the ECO test 1.4 s and 57,582
cycles, and the workload run measured ``FIGURE lookups_per_cycle 2.000``, the
same as the final revision's. Lines (681) and branches (274) were all covered.
The draw of mutants was the final revision's draw 1, and no mutant fell on the
mask, the match register or the revision field. 28 of 30 were caught over all
modules and 19 of 20 in control logic. The check proved the clock-gate reset
term to change no output and drew the idle flag mutant in its place, so the
survivors were the row builder, toggle synchronizer and idle flag mutants of
the table above. The ten broken copies therefore stand for the mutants of the
mask. ``make final-eco1-bench-broken`` at the same commit caught all ten, at
the cycles of the table, and the final revision's copies but the one above.
The final revision's ``make final-bench`` passed the same checks in the same
session, with the same figures and mutant counts, but there the proof of the
clock-gate reset term ended without an answer and that mutant stayed a
survivor in place of the idle flag mutant.

Synthesis of the ECO stepping (``make final-eco1-synth``) gave 49,014 standard
cells with 11,284 registers, against 49,058 cells and 11,283 registers for the
final revision (``make final-synth``) in the same session. The one register
more is the match register.

Each test of the twelve runs, run alone in the simulator of
``tools/README.rst``, which runs in four states, passed on the registered
match. There the walk register, which has no reset, is unknown until the first
walk, and the bench compares every output with ``!==``, so an unknown reaching
a prediction output through the match register would have failed a run. The
cycle counts of these runs were not compared with Verilator's.

Not covered
-----------

* This bench does not test a start still waiting in the core when a ring
  reset comes; the walk reset bench does (*Walk start at a ring reset* in
  ``doc/checks.rst``). The ring master's rewrite after the ring reset is not
  modelled.
* The fetch unit's rule of DR-20, never to steer with ``pred_l0_*`` across a
  change of context, binds a unit outside the block. The bench's fetch model
  keeps one context.
* The walker's row order and its row writes are seen only through lookups,
  ``train_ready`` and WALK_CONTROL. A row written at another time shows only
  where a lookup of the walked context meets that row near its write, and the
  end of the walk only where a response or a WALK_CONTROL read falls in its
  last cycles, as the walk_full test arranges once.
* A walk is ended by a core reset in most walker tests, so the full walk of all
  2,048 rows runs twice per walker run (walk_full, and the first walk of
  walk_meets). The random runs start walks that last past their end.
* The broken copies run in the simulator of ``tools/README.rst`` only, not in
  Verilator.
* Scan shift and ``scan_out`` are left to the scan simulation, and the
  four-state check of DR-8 to the four-state run. The bench only compares the
  outputs through the resets.
* ``STATUS[0]`` is read only when no reload is in flight, because the cycle in
  which the reload request reaches the ring node depends on the model's
  reading of the crossing above.
* Resets of both domains at once, and a core reset while the ring is in reset,
  are not tested. The specification treats each reset alone.
* Clock periods other than the stated ones are not run. The bench takes
  ``+period_ns`` but keeps the ring clock at 10 ns.
* The write buffer's search pointer is seen only through the order of writes,
  so a wrong pointer that happens to give the same order goes unseen.
* In the ECO stepping no test checks that an L0 answer of the walked context is
  still shown in *c* + 1 or *c* + 2. The L0 is the final revision's and is
  compared with the model in every cycle.
* The four-state check of ``doc/checks.rst`` starts no walk. On the ECO
  stepping with the registered match it passed on the RTL and on the
  synthesized netlist, and the bench runs with walks in the four-state
  simulator (above), but no check of its own looks for an unknown output during
  a walk. Its third part, on the layout's netlist, did not run, because the ECO
  stepping has no layout netlist in this tree.
* The ECO stepping's broken copies run in the simulator of ``tools/README.rst``
  only, as the final revision's do, and ``bench_walk_start_snapshot`` is not
  caught on that level (above).
