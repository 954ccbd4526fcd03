r10: proofs of the surviving mutants
====================================

The sign-off mutant check of draw 1 left survivors that it could not prove
equal within its time limit. The verification guide argued that none of them
changes an output, but gave no proof. This run draws the same mutants again
and proves each survivor with the equivalence tool, as ``make mutant-proofs``
does. The RTL is that of commit 5b30072, the bench that of commit 469dca1.

Draw 1 again
------------

``signoff run signoff/carmine_btb.toml -j 4 --only mutants`` at commit 469dca1
took 499 s and passed both bars. It caught 28 of the 30 mutants over all
modules and 18 of the 20 in control logic, and proved one more of those equal.
Its survivors were the three of the guide and the reset term of the east
group's lane A clock gate, which some earlier runs of the same draw had proved::

  note: survivor 17 (all): rtl/btb_wb_row_builder.sv:48: bit 3 of the value after 'written[127:64] = 64'd0;' stuck at 0 in 'if (replace_way) begin', in the logic of u_wbuf.u_row_builder.written (Yosys's $mux, pin B, bit 67 of 128)
  note: survivor 18 (all): rtl/btb_sync.sv:11: u_cfg.u_toggle_sync.stage2_q inverted
  note: survivor 94 (control): rtl/btb_bank_group.sv:54: '!rst_n' stuck at 0 in '|read_a || !rst_n', in the logic of u_group_east.u_gate_a.enable
  note: survivor 108 (control): rtl/btb_response.sv:119: u_resp.half_valid stuck at 0 in '!half_valid', in the logic of u_resp.idle

Each survivor is written as a patch in ``tests/mutants`` that makes the same
change in the source. The toggle synchronizer and the east group are shared
modules, so their patches change the one instance alone (an inverted output
of that synchronizer, and a parameter that drops the reset term in the east
group only).

The proofs
----------

Each proof compares the mutated copy with the RTL from a reset of both
domains, for every input sequence, with ``scan_en`` at 0 and the banks compared
at their pins. The budget was 1,800 s at 4 threads. The times are those of the
whole target for the decided proofs, and the tool's search time for the two
that ended with no answer.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - r10
     - Time
   * - row_builder_bit67 (17)
     - argued, not proved
     - proved equal
     - 32 s
   * - toggle_sync_inverted (18)
     - argued, not proved
     - proved equal
     - 15 s
   * - east_gate_a_without_reset (94)
     - proved in some runs of the check
     - no answer, budget used
     - 1,450 s
   * - response_idle_without_half (108)
     - argued, not proved
     - no answer, budget used
     - 1,537 s
   * - toggle_seen_inverted (failing case)
     - not drawn
     - difference found on ``lookup_ready``
     - 52 s

The first proof of the row builder mutant, with the banks compared at their
pins, could not pass, because the mutant writes 0 where the RTL writes back a
spare bit that it read as 1. An attempt with the behavioural SRAM model in
place of the banks gave no answer within 1,200 s even for the RTL against
itself. The proof now takes bit 67 of every bank apart from the SRAM in both
copies, with its write dropped and its read from an input of each copy's own.
It passed, so no output depends on that bit in either design and the two
designs agree whatever the bit holds.

The idle flag mutant needs the invariant that a full half register comes with
a block of its request in the queue, the holding register or the crossbar.
The tool found no relation between the registers of the two copies and stopped
at 1,537 s, so this survivor stays open. The clock-gate mutant ended the same
way at 1,450 s. The tool named the enable pin of that clock gate as the one
point that differs, which it does in every reset cycle, but it found no input
sequence that carries the difference to a port. The group register then holds
its power-up value instead of 0 until the first read of an east bank in lane A,
and the proof needs the fact that no lane uses it before that read. A second
attempt, with every library clock gate read as a load enable of its registers,
which claims less, ended with no answer after 686 s of a 900 s budget. The failing case ended with
``mutant proof: differs`` and ``make mutant-proofs-bad`` passed, as it must.

Not checked
-----------

* The idle flag and clock-gate mutants are neither proved nor caught, so
  ``make mutant-proofs`` fails on them.
* The proofs start from a reset of both domains at once. A reset of one
  domain while the other runs is not covered by them.
* Unknown values of the mutated copy are read as 0, as the mutant check
  simulates them. Those of the RTL may take any value.
