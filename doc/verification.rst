Verification of carmine-btb
===========================

carmine-btb is verified at its top level by a self-checking testbench
(``tb/carmine_btb_tb.sv``) that runs the RTL beside a cycle-accurate reference
model (``model/btb_ref_model.sv``). Both were written from the interface
specification alone, without reading the RTL. The model gives the value of
every output in every cycle, and the bench stops at the first difference.

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with the RTL of ``rtl/files.f``, the
behavioural models in ``tb/models`` and the reference model, runs every test,
prints one line per run with its verdict and time, and then runs the error
injection, which must fail. Logs go to ``build/tb_work/bench/logs``. A single
run takes plusargs:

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
  training input register and the write buffer empty. The ready outputs rise
  in the cycle after that, or 256 cycles later when a seed changed.
* A configuration captured while a sweep runs is applied at the capture edge,
  and the sweep goes on without starting again.
* The sweep writes rows 0 to 255 in the first 256 cycles out of reset, so the
  ready outputs first rise in the 257th cycle.
* After a core reset the reload request rises at the end of the first cycle
  out of reset and falls at the next capture. The ring node samples it through
  two ``ring_clk`` flip-flops and changes the toggle at the end of the first
  ring cycle in which the second one is high after being low. ``STATUS[0]``
  shows the second flip-flop.
* The ring node leaves its reset at the second ``ring_clk`` edge after the
  release and changes the toggle at the end of its first cycle out of reset.
  The toggle keeps its level through the reset.
* Every clear of the L0 also returns its replacement pointer to entry 0.
* With ``btb_enable`` clear an update is dropped when it leaves the training
  input register, so it never takes a buffer entry.

The latency formula of the specification counts only the cycles in which a
request waits at the queue head. A request accepted behind a head that waits
also loses that cycle, because it reaches the head one cycle later. The model
follows the issue rules of the conflict unit, which give 7 cycles for the third
request of the waiting-head case in ``tests/cases/conflict_pairs.seq`` where the
formula gives 6.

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
               resolved eight blocks earlier. After 1,500 cycles of warm-up, 12,000
               cycles are measured and ``FIGURE lookups_per_cycle`` is printed. The
               limits hold it to at least 1.8. This run also gives the activity for
               power.
conflicts      Directed pairs from ``tests/cases/conflict_pairs.seq``, each with its
               latency: blocks on different banks (5 cycles), one bank and row (one
               shared read, 5 cycles), one bank and two rows (6), a held stream (6
               for every request), a head that waits behind the held bank (7), and
               the two cases of DR-3. Then a 24-request stream without conflict at 5
               cycles each (DR-14), a held stream at 6, a waiting head at three
               spacings, and 600 random requests over two and three banks with
               updates.
forward        The three base-revision counterexamples of the Murphi models, on the
               empty table. DR-1: a held block whose row the buffer writes in the
               hold cycle, at six offsets around the exact one, from a row with
               hysteresis 0 so that a second application of the update would
               predict taken. DR-2: a second update to the same PC in each cycle
               from the first one's input cycle to four cycles after its write, with
               the write held back by lanes on its bank. DR-10: far updates alone, merged before and after near ones
               and twice, with lookups before and after the write, and the
               sequence in ``tests/cases/forward_far.seq``. A lookup of a branch at
               every distance from 4 cycles before to 9 after its update, alone and
               in a stream. Two updates to one PC at every spacing from 1 to 12
               cycles. Three PCs on one row.
backpressure   A full write buffer (24 updates on one bank while the lanes keep that
               bank busy), a full request queue (every head waits behind the held
               bank), updates in every cycle over all banks, and bursts with gaps on
               both ports.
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
               and after two writes the core drains and takes the reset values,
               which includes a seed change and its sweep, while lookups go on.
config         Each seed register written in mid-traffic (drain, apply, sweep),
               ``btb_enable`` and ``l0_enable`` in all four settings and back, a
               rewrite of the same value, writes to the read-only and reserved
               addresses, a write during the sweep, frames for other nodes and served
               frames back to back.
l0             DR-4: a fetch model presents one request per cycle and chooses each
               next request from the ``pred_l0_*`` answer, following a trained loop
               of taken branches. It counts a bubble whenever the answer does not
               give the next request of the loop, and after warm-up a 12-request loop
               and a 9-request loop with a self-loop must run with no bubble, and every
               full response must agree with the loop. A 40-request loop exercises
               replacement. DR-18: one key written by two responses in consecutive
               cycles, a hit followed by a miss, from ``tests/cases/l0_same_key.seq``
               and from directed requests.
random         Two seeds of mixed traffic over 24 blocks: lookups in 85 % of cycles,
               updates in 30 % with 6 % far, occasional ring writes that change
               enables and seeds, reads and frames for other nodes, one core reset
               and one ring reset.
============== ========================================================================

The runs of ``design.json`` are these ten, with the random test at seeds 1
and 2.

Directed sequences
~~~~~~~~~~~~~~~~~~

Files in ``tests/cases`` with the ``.seq`` suffix hold directed sequences, one
command a line, ``#`` starting a comment. A block is written
``BANK:ROW:TAG`` and is built from those fields under the seeds in force, so
that a sequence states the conflict it wants and not an address. Cycles count
from the start of the file or from the last ``drain``.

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
``drain``                                       Wait until everything has completed
=============================================== ==========================================

The counterexamples of the Murphi models are kept as ``murphi_*.seq`` beside
their traces and state the hits that their traces expect.

Error injection
~~~~~~~~~~~~~~~

The run ``+test=random +seed=1 +inject_error`` inverts bit 0 of the expected
``pred_target_0`` in the first cycle after cycle 600 with a response. It must
end with ``BENCH FAIL`` at that cycle, and ``tb/run_bench.sh`` fails when it
does not. It is not one of the runs of ``design.json``.

Results
-------

The table gives the runs on the RTL of commit 4972a5e, built with
``tb/run_bench.sh`` in Verilator. The simulator of ``tools/README.rst`` gives
the same verdicts at the same cycles. The error injection ended in
``BENCH FAIL`` at cycle 600, as it must.

============================== ======= ===== ============================================
Run                            Verdict Time  First difference
============================== ======= ===== ============================================
``+test=workload +seed=1``     pass    0.2 s
``+test=conflicts +seed=1``    pass    0.0 s
``+test=forward +seed=1``      pass    0.0 s
``+test=backpressure +seed=1`` pass    0.1 s
``+test=core_reset +seed=1``   fail    0.1 s cycle 3442, ``lookup_ready`` 1, expected 0
``+test=ring_reset +seed=1``   fail    0.0 s cycle 1229, both ready outputs 1, expected 0
``+test=config +seed=1``       fail    0.0 s cycle 351, both ready outputs 1, expected 0
``+test=l0 +seed=1``           pass    0.1 s
``+test=random +seed=1``       fail    0.0 s cycle 930, both ready outputs 1, expected 0
``+test=random +seed=2``       fail    0.0 s cycle 342, both ready outputs 1, expected 0
============================== ======= ===== ============================================

The workload run measured ``FIGURE lookups_per_cycle 2.000`` over 12,000
cycles. Its requests pair consecutive blocks of the program path, which almost
never share a bank, so the holding register, once filled, stays full and no
head ever waits. The L0 run steered 786 requests of the 12-request loop and
591 of the 9-request loop from the L0 with no bubble, and the 40-request loop,
which does not fit, cost a bubble on nearly every request.

In the four-state simulator the passing runs show no unknown output from the
first comparison on, which supports DR-8 at the ports.

Every failing run stops at the first of the differences below, all in the
timing of a configuration change. To find what lies behind the first one, a
copy of the model with all four taken the RTL's way was run outside the
repository. No output then differed in any run or in the random test at seeds
3 to 5, so the lookup path, the write buffer, the L0 and the ring frames agree
with the model cycle for cycle. The config run then stopped only on its own
check that a capture during a sweep is applied at once, which that copy no
longer does. Each difference is open against the RTL and stays in the
runs until it is settled. The cycles given for D2 to D4 come from that copy,
with the differences before them taken the RTL's way.

==== ====================================================== =====================================================
ID   Seen in the RTL                                        Specification
==== ====================================================== =====================================================
D1   The ready outputs fall in the fourth core cycle after  Two synchronizer stages, capture at the change they
     the one in which the ring toggle changes (config run,  show, ready low from the cycle after the capture: low
     toggle changed in cycle 348, ready low from 352).      from the third cycle (351).
D2   After an apply that starts no sweep, the ready outputs The ready outputs are high once no configuration
     rise two cycles after the first cycle that starts      change is in progress, so one cycle after the apply.
     drained (random run, seed 2: drained at 355, ready at
     357, expected 356). With a sweep both agree.
D3   A configuration captured during a sweep is applied in  Applied at once. Seen only when the capture falls in
     the next cycle, and the ready outputs rise one cycle   the last cycles of the sweep (random run, seed 1:
     after the sweep ends (cycle 3638, expected 3637).      cycle 3637).
D4   The ring reset clears the toggle, so that with the     The toggle changes on a write to addresses 0 to 4 and
     toggle at 1 the core captures and drains during the    once after the release. A change during the reset is
     ring reset (ring_reset run, ready low at 1583).        not among them.
==== ====================================================== =====================================================

The other checks were seen to fail on bad inputs outside the repository: a
directed latency or hit changed in a copy of a sequence file, and stand-ins for
the RTL that kept a ready output high during the core reset, left a block
payload set without its hit, raised ``ring_out_valid`` during the ring reset or
dropped a response. With the model comparison switched off, each of these was
reported by its own check. The check of ``pred_l0_valid`` was not seen to fail.

Not covered
-----------

* The final revision (context hashing, the walker, DR-5, DR-16 and DR-17) has
  no test, since the base RTL has no such function. The two walker
  counterexamples of the Murphi models (``murphi_walker_drain_sweep`` and
  ``murphi_walker_row_collision``) belong to it and are not run.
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
