carmine-btb design review
=========================

The plan was reviewed before design work started. It was read three times
independently, and each read was given only the block's requirements and the
plan. One read followed ordinary operation, one limits, errors and mode
changes, and one the budgets. Each worked concrete cases through the plan step
by step, recomputed its area, pin and timing figures, and reported only faults
that it could show with a failing case. The plan and the interface
specification were then fixed. DR-1 to DR-15 come from those reads.
DR-16 to DR-18 were found later by reading the fixed plan against the final
revision and the L0 write. DR-19 to DR-29 come from one more independent read
of the final revision's specification, made after it was written in full, in
the same way as the first reads. DR-F1 to DR-F5 come from a read of the fast
speed grade's plan against the requirements, the limits and the released
constraints and runs, which looked for failures against the budgets, at the
limits and at mode changes. DR-C1 to DR-C4 come from a read of the compact
derivative's plan against the requirements, the limits, the released floorplan
settings, pin table and release figures, which looked for failures in sizing,
budgets and hand-off. DR-E1 to DR-E6 come from two reads of the plan's spare
cells and first metal-only ECO against the requirements, the walker and
prediction-output sections of the specification, the final revision's RTL,
the scan scripts and the release figures, which looked for failures in
operation, at limits and mode changes, and against the budgets. A test or run
written in the last column is what must show the fix. Where that test is not
written yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The forward compare was taken once per request. A block held for one
       cycle then read a row that the write buffer had written and freed in the
       hold cycle, and the compare stage applied the same update again (a
       hysteresis of 1 was read as 2 and predicted taken).
     - Each lane compares its block with the write buffer in the cycle in which
       that block issues.
     - forward run (held block whose row is written in the hold cycle), pipeline
       model
   * - DR-2
     - serious
     - The row to be written was built before the write cycle. An update that
       merged into the entry while the write waited for an idle bank cycle was
       lost when the entry was freed.
     - The row is built from the entry as it stands in the write cycle, the
       entry is freed at that edge, and an update arriving in that cycle takes
       a new entry.
     - forward run (a merge in each cycle of the read-modify-write), message
       and pipeline models
   * - DR-3
     - serious
     - With read paths tied to block indexes, a held block 1 beside the next
       request's block 1 needed one read port twice. A same-row pair beside a
       held block needed three tag compares, and a request answered in two
       halves had no register to wait in.
     - Lanes A and B carry their block's request, index, slot, tag and forward
       result. A half-response register follows the compare stage. A same-row
       pair shares one read only while the holding register is empty.
     - conflicts run, workload run (lookups per cycle)
   * - DR-4
     - serious
     - An L0 that answered the current request one cycle later reached the
       fetch unit after its next request was chosen (450 ps in, 430 ps out and
       30 ps of uncertainty leave 161 ps for a same-cycle answer), so every
       taken branch still cost a bubble. Entries written only on taken updates
       kept predicting after the branch stopped being taken.
     - The L0 is keyed by a request and predicts the request after it. It is
       filled, updated and invalidated from the full response and never changes
       that response.
     - l0 run (fetch model steering from ``pred_l0_*``, no bubble on an L0
       hit), placed timing at SS of the L0 input path
   * - DR-5
     - serious
     - Final revision. A walker clear and a write-buffer read-modify-write of
       the same row restored the cleared entry. The walker also missed the L0,
       was not part of a drain, and could write back after a seed change had
       cleared the table.
     - The walker goes through the write buffer's read-modify-write path under
       the one-per-row rule, drops that context's buffered updates, clears its
       L0 entries, finishes within a drain and is cancelled by a clear sweep.
     - pipeline model, walker run (``murphi_walker_row_collision`` and
       ``murphi_walker_drain_sweep`` replayed, a full walk beside traffic, a
       walk against drains, sweeps and both resets)
   * - DR-6
     - serious
     - ``core_rst_n`` asserted just after an edge left the registered ready
       outputs high until the next edge, so a request and an update were
       accepted into logic in reset and lost.
     - Both ready outputs are gated with the synchronized core reset and fall
       at once. A core reset drops accepted requests without a response, and
       the interface specification states it.
     - core_reset run (reset at every phase of traffic, a handshake during
       reset fails the run)
   * - DR-7
     - serious
     - After a core reset that followed an even number of ring writes, the core
       ran on reset values while the ring read back the programmed ones. A ring
       reset with the toggle already at 0 left the core on the old values.
     - After its reset the core asks for a reload, and the ring node answers
       with a toggle. After its own reset the ring node toggles once. The core
       captures at every toggle change.
     - core_reset and ring_reset runs, after an even and an odd number of
       writes, with a lookup in the first cycle after release
   * - DR-8
     - serious
     - Valid bits behind clock gates whose enables stayed low during reset
       never took the synchronous reset. After reset the L0 hit on random
       addresses and ``pred_l0_hit`` was unknown.
     - Every clock-gate enable includes the synchronous reset, and every hit
       output is low while its valid is low.
     - four-state simulation from unknown flip-flops and SRAM words, netlist
       runs from random start states
   * - DR-9
     - serious
     - The ring has no ready. A frame in the first cycle after ``ring_rst_n``
       rose met a node still in reset and was lost, and frames for nodes
       further down the ring were dropped during the reset.
     - The ring master keeps ``ring_in_valid`` low during the reset and for
       three ``ring_clk`` cycles after it, and ``ring_out_valid`` is low during
       the reset.
     - ring_reset run (the first frame that the rule allows is taken, and no
       frame leaves during the reset)
   * - DR-10
     - minor
     - A branch whose new target left its PC's bits [47:38] kept its old entry,
       which went on predicting the old target.
     - Such an update removes the branch's entry from the banks.
     - forward run
   * - DR-11
     - minor
     - M1 and M2 rails at the row pitch crossed the 35 x 27 um keep-out about
       100 times, and the grid is frozen for the final revision.
     - Rails and straps stop at the keep-out's edges.
     - floorplan check in CI (no cell and no M1 to M5 shape inside the
       keep-out)
   * - DR-12
     - serious
     - The plan gave the input paths 600 ps inside. With 450 ps outside that is
       1,050 ps against the 1,041 ps left after uncertainty, before setup and
       derate.
     - The inside budget is about 530 ps, and ``L0_ENTRIES`` is chosen by the
       L0 input path as well as by the cell count.
     - placed timing at SS of the input, hash and L0 paths, recorded in
       ``runs/``
   * - DR-13
     - serious
     - With every unit but the bank drivers in the 49 um north band, the band
       was at about 77 % cells while the core was at 48 %.
     - The write buffer and training registers are placed in a 23 um centre
       gap between the bank pairs, and the floorplan check measures the band's
       density.
     - floorplan check in CI, congestion map at global route
   * - DR-14
     - minor
     - With the holding register full, as it stays after a first conflict, a
       request was answered in cycle 6, and one behind a waiting head in cycle
       7, while the plan promised one more cycle only for a held block.
     - Latency is 5 cycles with the holding register empty, 6 while it is full,
       and one more for each cycle the queue head waits.
     - every testbench run checks the bound for each request, conflicts run
       (5 cycles on a stream without conflict)
   * - DR-15
     - minor
     - Static drop was planned at the typical corner. At SS the 3 % limit is
       18.9 mV and each SRAM draws 5.6 mA.
     - Drop and power are judged at SS, the corner that the limits set.
     - sign-off IR drop at SS
   * - DR-16
     - serious
     - Final revision. A request of context A followed by a request of context B
       filled the L0 entry keyed by the first request with B's branch, so a
       later lookup in context A was steered by a target learned in context B.
     - Fixed in the specification. An entry is filled only when the request and
       its predecessor share a context hash, and otherwise the entry under that
       key is invalidated.
     - context run, l0_switch test (two contexts on one L0 key at six
       spacings, in both orders)
   * - DR-17
     - serious
     - Final revision. Blocks of a context already in the pipeline when a walk
       starts refilled that context's L0 entries after the walker had cleared
       them, and the entries survived the walk.
     - Fixed in the specification. Fills for that context are blocked from the
       walk's start until every block issued before its last row write has left
       the pipeline.
     - context run, l0_walk test (a walk started while the walked context's
       loop fills the L0, then lookups of its keys during and after the walk),
       and walk_full test (a response at the walk's last cycle)
   * - DR-18
     - minor
     - A loop of one request writes the same L0 key in two consecutive cycles.
       With the key matched a cycle before the write, the second write missed
       the entry just taken by the first and took another, leaving two entries
       with one key.
     - Fixed in the specification. The key is matched and written in the same
       cycle.
     - l0 run (back-to-back writes of one key)
   * - DR-19
     - serious
     - Isolation was stated per context, but the table holds only a 4-bit hash of
       the 8-bit field. Contexts 0x12 and 0x21 have one hash and share every
       entry, and a walk of one clears the other.
     - The specification states that isolation is by the hash, gives the
       example, and limits isolated contexts to 16 with different hashes.
     - documented limit. The isolation test uses contexts of different hashes
       and checks that two of one hash (0x21 and 0x12) share
   * - DR-20
     - serious
     - ``pred_l0_*`` answers in cycle *c* + 1 for the request after the key's.
       A fetch unit that switched context in *c* + 1 steered with a target of
       the old context.
     - The fetch unit must not steer with that answer across a change of
       context, as the interface specification now states.
     - documented rule of the interface, which binds the fetch unit outside
       the block. The l0_switch test compares ``pred_l0_*`` with the model for
       a request of another context in *c* + 1. The bench's fetch model (l0
       run) keeps one context, so no test steers across a change
   * - DR-21
     - serious
     - WALK_CONTEXT crossed into the core on every use. A ring reset during a
       walk changed the walked hash in mid-walk.
     - The core copies the hash into its walk register at the end of the taking
       cycle and uses only the copy. A ring reset clears the request, then
       WALK_CONTEXT one ``ring_clk`` edge later, and leaves a running walk to
       go on.
     - walker run, walk_meets test (a ring reset in mid-walk with WALK_CONTROL
       and WALK_CONTEXT read in the first cycle allowed, while lookups of the
       walked context are compared with the model); the walk reset test for a
       start still waiting when the ring reset comes (``make walk-reset-sim``)
   * - DR-22
     - serious
     - Walker rows could take both read-modify-write slots, and an update stream
       waited for the whole walk, overflowing the match register's back
       pressure budget.
     - At most one read-modify-write is a walker row, so training always keeps a
       slot.
     - walker run, walk_full test (updates of the other contexts go on during
       the walk, ``train_ready`` and every lookup are compared with the model)
   * - DR-23
     - minor
     - A stream that reads one bank in every cycle holds the walk on that bank,
       because the walker uses only idle cycles.
     - Not changed, by design: lookups keep their bandwidth. The specification
       states the effect.
     - walker run, walker_row_collision test (lanes on bank 0 hold the
       walker's row 0 read until they stop)
   * - DR-24
     - minor
     - The limit of two read-modify-writes was worded per source, which allowed
       two buffer entries and one walker row at once.
     - The limit counts buffer entries and walker rows together.
     - walker run (the model counts buffer entries and walker rows together,
       and every output is compared with it), walker_row_collision test (two
       entries in flight at the walk's start)
   * - DR-25
     - serious
     - Freeing several buffer entries of the walked hash in one cycle was not
       covered by the snapshot rule, so a snapshot taken in that cycle could
       forward a freed entry.
     - Every entry of the walked hash is freed at the end of cycle *c* + 1, and
       updates of that hash are dropped from then on.
     - walker run, walk_start test (a full buffer of the walked hash at the
       start, beside lookups of its blocks)
   * - DR-26
     - minor
     - A buffer write granted in the cycle in which its entry was freed by the
       walk was left undefined.
     - That write is made. The walker later clears the row, since its rows are
       all visited after *c* + 1.
     - walker run, walk_start test (updates of the walked hash in every cycle
       around the start, the case required in the model)
   * - DR-27
     - minor
     - A core reset during a walk lost a start that the ring node had not yet seen
       taken.
     - The request is still high in the ring node, and the core takes it again
       after the clear sweep.
     - walker run, walk_meets test (a core reset before the ring node sees the
       busy flag, then the start taken again after the sweep)
   * - DR-28
     - minor
     - A ring reset loads the reset values, and an apply of seeds that were not
       zero starts a clear sweep, which the specification did not relate to a
       running walk.
     - A sweep-starting apply ends the walk, since the sweep clears every row.
     - walker run, walk_meets test (a ring reset with seeds that are not zero
       ends the walk)
   * - DR-29
     - minor
     - Contexts compete for the 4,096 entries, so one context's training can
       replace another's way and L0 entry.
     - Not changed. The specification states it, and isolation covers what is
       seen, not capacity.
     - documented, not tested
   * - DR-F1
     - serious
     - The SRAM's 10 % derate was set on its delays only, so its setup and hold
       checks of 50 ps each were timed underated. At 0.9375 ns the bank issue
       path was held to 857.5 ps where 852.5 ps are meant, and hold into the
       1,104 bank pins to 58 ps where 63 ps are meant.
     - The setup and hold checks of the SRAM are derated by 10 % too (early and
       late, since the timer applies the late factor to setup and the early
       one to hold), in the constraints of every level.
     - run r13 (both release layouts timed again: hold at the bank pins +1.9
       and +1.5 ps at FF, setup +145.2 and +175.6 ps at SS); run r16 (fast
       grade: +92.1 ps setup at SS and +15.9 ps hold at FF on the bank pins)
   * - DR-F2
     - minor
     - Fourteen ``set_max_delay`` bounds are written as 1,071 ps. Read
       unchanged by the fast grade, the walk and configuration crossings would
       keep a bound longer than its period.
     - The fast grade has constraints of its own, with every crossing, reset
       and chain-end bound at 937.5 ps, and its limits hold every bound to one
       period.
     - sign-off sdc check of the fast grade, run r16 (``max_delays_ns`` 0.9375)
   * - DR-F3
     - minor
     - The plan offered 57 % of the placeable area as free for upsizing, where
       the specification's 48 % leaves 5.4 points above the final revision's
       42.6 %, about 1,300 um2.
     - The plan states the real headroom, and the floorplan check holds the
       fast grade to 48 %.
     - floorplan check of the fast grade, run r14 (43.8 %)
   * - DR-F4
     - minor
     - Scaling the branch unit's 590 ps with the clock (517 ps) also shrinks the
       140 ps of wire across the core, which does not scale, and hands up to
       17 ps to the chip.
     - ``train_*`` in and out get 394 + 140 = 534 ps.
     - sign-off sdc and slack checks of the fast grade, run r16 (``train_ready``
       +147.1 ps at SS)
   * - DR-F5
     - minor
     - The locked bench runner passes the 933 MHz period, so ``make bench`` runs
       the fast RTL at a core-to-ring ratio of 9.33 to 1, not 10.67 to 1.
     - No change to the runner. The sign-off bench runs at the period of the
       level's design list, and the ring crossings are handshakes that do not
       depend on the ratio, so the fast grade's bench figures come from
       sign-off.
     - sign-off bench of the fast grade, run r16 (16 of 16 items, 1.99 lookups
       per cycle; the power check's workload ran ``core_clk`` at 0.938 ns)
   * - DR-C1
     - serious
     - The outline was sized at exactly 48 % under a die limit of 35,300 um2.
       A core of 144.8 um is 536.3 rows: 536 rows give 48.03 % and fail, 537
       rows give 47.89 % with 24 um2 of cell growth left (the final revision
       grew 23.5 um2 between two runs on one floorplan), and 47 % needs a die
       of about 35,650 um2, over that limit at any aspect from 1.5 to 1.65.
     - The window is 47 % to 48 %, with the outline sized at about 47.5 % and
       rounded up to whole sites and rows; the die limit is 35,700 um2, 47 % at
       the released cell area. The outline was sized from a trial layout of the
       compact final revision, which measured 47.91 %, and sized again at
       47.5 % from the trial's cell area.
     - floorplan check of the compact final revision's routed layout (47.38 %
       in the window, run r20); sign-off goals on die_area_um2 and
       utilization_pct, run r21
   * - DR-C2
     - serious
     - The released utilization goal subtracts 12,444.8 um2, which holds the
       released keep-out of 1,209 um2. With the compact keep-out of about
       1,120 um2 the same formula reads about 0.2 points high and fails a
       layout that measures 47.9 %.
     - The compact levels' goals subtract the banks and the compact keep-out
       (12,368.0 um2), and the floorplan check reads both areas from the
       placed or routed layout.
     - the floorplan check and the sign-off goal give the same figure on the
       same layouts, run r21
   * - DR-C3
     - serious
     - The derivative held only the final revision. If the context scheme is
       not accepted for the next chip, its eight slots fit no signed-off base
       revision, since the only one is the released 245.106 x 154.98 um.
     - The derivative carries both revisions: ``carmine_btb_compact`` with the
       new floorplan, and ``carmine_btb_compact_final`` built from its floorplan
       database with the outline, pins, banks, keep-out and grid frozen.
     - sign-off of both compact levels with the frozen check of the compact
       final revision against the compact base floorplan, and the floorplan
       comparison of the two (0 of 34 items differ, placed and final), runs
       r20 and r21
   * - DR-C4
     - minor
     - The sizing table gave 35,170 um2 for 235.92 x 149.12 um, which is
       35,180 um2, and in whole rows the die is larger again.
     - The plan derives the outline from site and row counts, as the floorplan
       settings do.
     - the plan's table and ``flow/settings/floorplan_compact.tcl`` give the
       same outline as the floorplan stage's log (233.010 x 145.800 um core,
       237.330 x 150.120 um die), run r20

   * - DR-E1
     - serious
     - A mask on the hit after the way compare left the offset, type and
       target of a masked block on the pins, since they come from the way
       select; a mask on a lane's valid at the compare stage also drives the
       response's control and can leave a request unanswered.
     - The mask zeroes a whole response through the one term that zeroes every
       prediction field, the core reset ANDed into each ``pred_hit_N``,
       offset, type and target bit, whose input becomes the reset ANDed with
       the inverse of the match; ``pred_valid`` and the L0 outputs stay on
       the reset.
     - the ``eco`` test (every field 0 in masked responses from a bank hit and
       from a forwarded hit) in the ECO stepping's bench, the ECO stage's
       function check of all 108 prediction ports, and the ECO stepping's
       sign-off bench and equivalence, run r27
   * - DR-E2
     - serious
     - The masked window had two definitions a cycle apart, and a rule judged
       at the compare stage is undefined for a request whose blocks are
       compared in different cycles through the holding register; the L0's
       edge was not stated.
     - The rule is judged per response in the cycle in which it is shown. The
       match is registered (run r24: the combinational mask missed by 115 ps),
       so a response shown in *t* is masked when the walk blocked updates in
       *t* - 1 and its hash equalled the walk register: *c* + 2 to *w* + 7.
       The specification states the L0's edge in *c* + 1 and *c* + 2.
     - the ``eco`` test: responses on each side of both boundaries, a
       same-bank request straddling each boundary through the holding
       register; ``doc/interface.rst``, section *ECO stepping of the final
       revision*
   * - DR-E3
     - serious
     - A spare scan flip-flop placed before global placement is taken by the
       scan stitch, and the floorplan check fails on unchained flip-flops; a
       used spare outside every chain leaves a register untested.
     - Spare flip-flops are ``SDFHx1`` with the prefix ``spare_``, created
       after the scan swap, left out of the stitch and counted apart by the
       floorplan check; the used one is spliced into a ``core_clk`` chain in
       metal and the chain list follows it.
     - trial layout of run r26 (stitch, floorplan check, scan shift); on the
       ECO stepping the scan shift of 16 chains with the match flop in chain
       7, and its floorplan check, run r27
   * - DR-E4
     - serious
     - The detailed router moves neighbouring nets and clock trunks when it
       routes the touched nets, which a ``[frozen]`` table that keeps only
       the grid layers does not see.
     - Every untouched wire is held as special wiring during the ECO's route,
       and the sign-off goal on ``nets_rerouted`` is the count of touched
       nets, fixed before the route.
     - the ECO stage's wire comparison (the 42 nets that differ are exactly
       the touched ones) and the sign-off frozen figures (``nets_rerouted`` 42,
       ``cells_*`` 0), run r31 (40 on the layout of run r27); route trial r23
   * - DR-E5
     - serious
     - The final revision closed hold at FF with +6.6 ps, the ECO's route can
       move clock leaves and neighbours, and the ECO may add no hold buffer.
     - The spare-cell layout repairs hold to 10 ps; clock nets are held first;
       skew and hold are recorded before and after the ECO.
     - hold at FF of the spare-cell layout, +12.0 ps (run r26); hold and skew
       before and after the ECO, run r27
   * - DR-E6
     - minor
     - The walk register has no reset, so a match from it alone is unknown
       after reset in four states and reaches the prediction outputs.
     - The match is gated by the walk's block flag ahead of its register and
       the mask.
     - four-state runs of the ECO stepping's RTL, synthesized and layout
       netlists (``make xprop-sim``), run r27

The reads also worked the following cases through and found them sound:

* two blocks on different banks, and a same-bank pair with the holding register
  empty
* the two-entry queue with a registered ready at one request per cycle, and the
  order of responses
* about 1.97 lookups per cycle with blocks on random banks
* two PCs on one row written one after the other, and the write buffer keeping
  up with one update every four cycles
* the 256-cycle clear sweep and the first access after it, and the drain before
  a configuration change
* scan chains split by clock, with the clock-gate test enable
* the 213 x 133 um outline at 48.3 % (final) and 44.6 % (base), and the fit of
  the bank row and the keep-out
* 267 pins on the north edge, 106 on the south and 55 on the west
* the cell estimates, the 180 um of wire on the issue path, the output and
  training budgets, and the latency of 5 cycles without conflict
