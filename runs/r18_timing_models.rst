r18: the timing models in a chip timer
======================================

The SS and FF timing models of the three levels had only been read for the
worst slacks of their writing session. This run loads each model as the one
instance of a chip top and times the block's port arcs, then times the same
top with the routed netlist and its SPEF, and compares the two arc by arc
(*Timing models in a chip timer* in the integration notes). No layout was
built. The release 1.1 build outputs (``final``, ``synth``, ``views``) were
copied in, and ``make views`` wrote every view again from those layouts, since
the checked-out scripts were newer than the copied files. Every rewritten
LEF, netlist, model, SPEF and SDC was byte-identical to the release's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Step
     - Commit
     - Command
     - Outcome
   * - 1
     - 3d59728
     - ``make views``, then ``make LEVEL=carmine_btb_final views`` and
       ``make LEVEL=carmine_btb_fast views``
     - every views check passed, and the model check passed at SS and FF on
       each level, 784 arcs on the base and 816 on the other two
   * - 2
     - 3d59728, build of step 1
     - ``make models-case``, ``make LEVEL=carmine_btb_final models-case`` and
       ``make LEVEL=carmine_btb_fast models-case``
     - the check failed on each of the three faulty SS models of each level,
       on the arc that was changed
   * - 3
     - 3d59728, build of step 1, probes outside make
     - the base revision at SS with the top's derates left out, and again with
       an 80 ps transition on every input
     - no optimistic arc without derates; 8 scan-input setup arcs optimistic
       by more than 2 ps at 80 ps

Two causes of false results were found and mended before the figures below.
First, with the netlist read under the top and its SPEF read by ``read_spef
-path u_btb`` alone, the timer found 412 partially unannotated drivers, one a
port net, and warned that their loads were not joined to their drivers by
resistors. The clock then reached ``clkbuf_0_core_clk`` at 31.95 ps in place of
49.54 ps (SS, no derate), and the netlist looked faster than the model on
every arc. OpenSTA gave the same count. A SPEF of the top that joins each top
port to the block pin below it with a 1 mOhm resistor, read first, brought the
count to 0 in both timers. The 82 drivers left unannotated are the unused
``CON`` outputs of adder cells, as in the block's own session.

Second, the model's clock-to-output arcs carry no derate, while its setup and
hold arcs carry the block's. Against the block timed alone with its derates,
the model's latest ``pred_hit_0`` was 626.15 ps against 656.86 ps, and its
earliest 516.11 ps against 490.90 ps, both 5 % off. With the block's derates
in the top constraints of both views, the model gave 657.46 ps and 490.30 ps.
The check therefore reads the derates of the hand-off constraints. Without
them (step 3) no arc was optimistic, but setup times were up to 34.5 ps too
large (``lookup_addr_0[24]``).

Figures
-------

Largest optimism and largest pessimism of each port group, in ps, from
``check_model`` in step 1. A negative figure means that the group has no arc on
that side.

============= ============ ============ ============ ============ ============ ============
Port group    Base SS      Base FF      Final SS     Final FF     Fast SS      Fast FF
============= ============ ============ ============ ============ ============ ============
lookup_*      0.13 / 0.46  0.15 / 0.30  0.88 / 0.62  0.99 / 0.29  0.76 / 0.34  0.79 / 0.68
pred_*        -0.07 / 0.60 -0.04 / 0.37 -0.04 / 0.64 -0.02 / 0.41 0.01 / 0.83  0.00 / 0.52
pred_l0_*     0.00 / 0.40  -0.08 / 0.35 -0.07 / 0.69 -0.03 / 0.41 -0.01 / 0.49 -0.01 / 0.45
train_*       0.06 / 0.30  0.06 / 0.36  0.05 / 0.68  0.05 / 0.28  0.20 / 0.25  0.21 / 0.23
ring_*        0.03 / 0.25  0.03 / 0.29  0.03 / 0.25  0.03 / 0.28  0.03 / 0.29  0.03 / 0.33
scan_*        1.97 / 0.59  1.96 / 0.44  1.98 / 0.85  1.98 / 0.37  1.87 / 0.43  1.87 / 0.47
resets        0.03 / -0.02 0.03 / -0.03 0.03 / -0.02 0.03 / -0.03 0.05 / -0.03 0.06 / -0.04
arcs compared 784          784          816          816          816          816
============= ============ ============ ============ ============ ============ ============

The summary lines of step 1:

.. code-block:: text

   check_model: PASS carmine_btb SS: 784 arcs within 2 ps, largest optimism 1.97 ps (scan_in[13] setup), largest pessimism 0.60 ps (pred_hit_0 clock_to_output_max)
   check_model: PASS carmine_btb FF: 784 arcs within 2 ps, largest optimism 1.96 ps (scan_in[13] setup), largest pessimism 0.44 ps (scan_out[0] clock_to_output_max)
   check_model: PASS carmine_btb_final SS: 816 arcs within 2 ps, largest optimism 1.98 ps (scan_in[7] setup), largest pessimism 0.85 ps (scan_out[8] clock_to_output_max)
   check_model: PASS carmine_btb_final FF: 816 arcs within 2 ps, largest optimism 1.98 ps (scan_in[7] setup), largest pessimism 0.41 ps (pred_l0_target[15] clock_to_output_min)
   check_model: PASS carmine_btb_fast SS: 816 arcs within 2 ps, largest optimism 1.87 ps (scan_in[14] setup), largest pessimism 0.83 ps (pred_target_1[33] clock_to_output_min)
   check_model: PASS carmine_btb_fast FF: 816 arcs within 2 ps, largest optimism 1.87 ps (scan_in[7] setup), largest pessimism 0.68 ps (lookup_context[2] setup)

The base revision has 32 arcs fewer because its 16 context inputs drive
nothing. They and ``scan_en``, held at 0, are the only ports without arcs, and
both views agree on them.

The faulty copies of step 2 failed as follows on the base revision:

.. code-block:: text

   check_model: FAIL carmine_btb SS: pred_hit_0 clock_to_output_max (core_clk): model 646.96 ps, netlist 656.86 ps, optimistic by 9.90 ps
   check_model: FAIL carmine_btb SS: lookup_valid setup (core_clk): model 206.43 ps, netlist 216.48 ps, optimistic by 10.05 ps
   check_model: FAIL carmine_btb SS: train_valid hold (core_clk) missing in the model view

Scan inputs
-----------

The largest optimism on every level is on the setup of the scan inputs whose
port wires are long, ``scan_in[5]`` to ``scan_in[14]`` with 8 to 18 fF, while
the short ones stay under 0.2 ps. For ``scan_in[13]`` of the base revision at
SS, the slack of the model and of the netlist were equal at a 0 ps input
transition and differed by 1.97, 3.76 and 3.82 ps at 20, 80 and 160 ps. The
model's setup tables therefore follow the input transition less steeply than
the netlist does on a long port wire. The cause inside the model writer was
not found. At 80 ps on every input (step 3), 8 arcs failed the 2 ps bar, the
worst ``scan_in[6]`` at 5.80 ps, and every other group stayed within 0.2 ps of
optimism.

Not checked
-----------

The check runs at one operating point, a 20 ps transition on every input and
5 fF on every output. The models' pin capacitances and the rest of their
tables are not compared, and at a slower input transition the scan inputs fail
the bar, as step 3 shows. Both views are timed in the router's timer, which
also wrote the models. OpenSTA read the netlist view under the same top for
the annotation count only. The shift mode has no model and was not checked.
