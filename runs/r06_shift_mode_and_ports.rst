r06: shift-mode hold and port buffers
======================================

Sign-off's slack, electrical and clocks checks on the final layout of r04
failed in two places:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 226 ports meet logic with no buffer or pad between:
           core_rst_n, lookup_addr_1[10], lookup_addr_1[11], ... and 221 more
   FAIL  slack        39 of 42 items passed
           fail hold/shift/SS: -0.039002 ns (at least 0), scan_in[2] to
           u_l0.g_entry[27].payload_q[10]$_DFF_P_/SI; 7 of 23239 endpoints miss
           fail hold/shift/FF: -0.031167 ns (at least 0), scan_in[2] to
           u_l0.g_entry[27].payload_q[10]$_DFF_P_/SI; 9 of 23239 endpoints miss
   PASS  clocks       16 of 16 items passed

The stages had timed the functional mode alone. Its constraints remove the hold
check from ``scan_in`` and to ``scan_out``, so the first flop of each chain
was never padded. The stages from the clock tree on now read both modes and
time the shift mode in two more scenes (``shift_slow``, ``shift_fast``), and
every repair covers all four. On the r04 layout a hold repair in that setup
found 8 endpoints and added 55 buffers.

Timing repair had also removed about half of the port buffers that synthesis
had placed. Placement now replaces the single-load port buffers of synthesis
(16 on this netlist) with those of ``buffer_ports``, which the later repairs
keep, and so buffers every port.

The first try of r06 stopped at the new overflow check with 4 edges, at the
corners of the keep-out and of bank 4. The router reported them as over the
reserved capacity with free tracks (``GRT-9010``). The reserve was removed, the
global route then ended with none, and detailed routing stayed clean.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r04
     - r06
   * - setup slack, func SS (ns)
     - 0.066
     - 0.061
   * - hold slack, func FF (ns)
     - 0.006
     - 0.006
   * - hold slack, shift SS (ns)
     - -0.039
     - 0.015
   * - hold slack, shift FF (ns)
     - -0.031
     - 0.006
   * - ports without a buffer
     - 226
     - 0
   * - clock slew at TT (ps)
     - 33.2
     - 33.7
   * - port-register skew, core_clk at SS (ns)
     - 0.026 (limit 0.054)
     - 0.022 (limit 0.054)
   * - clock latency, core_clk at SS (ns)
     - 0.285
     - 0.303

The r04 worst setup path runs from the conflict unit's holding register
(``u_conflict.held``) to the address pins of bank 6, which is the one-cycle
bank issue path that the plan names as the block's tightest.

On r06 the slack, electrical and clocks checks all passed (42, 13 and 16
items). The worst setup path of r06 runs from ``lookup_addr_0[6]`` into the L0
output register, 61 ps inside the period, and the worst hold slack is 6 ps at
FF, on a scan path of the ring node. The clocks check took 39 minutes.

The whole sign-off then ran on the r06 layout (``make signoff``, 62 minutes).
Every check that applies passed except ``record``:

.. code-block:: text

   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for carmine_btb: run once with --record, and commit it
   SIGNOFF FAIL carmine_btb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
   * - router violations
     - 0
   * - DRC violations (stock markers not judged)
     - 0 (85,061)
   * - signal wire length
     - 701,199 um, 848,468 vias
   * - static drop, VDD and VSS
     - 1.30 % and 0.86 % (limit 3 %)
   * - power at SS, of which the banks
     - 63.6 mW, 49.7 mW
   * - placed cells, cell area
     - 68,478, 10,268 um2

The record check needs a whole run with ``--record``, whose row in
``runs/signoff.csv`` is then committed. That run was not made here, so the
layout is not signed off yet. The DRC deck ran on 80 of the die's 400 windows,
and the SRAM power and every path through a bank rest on the SRAM's typical
view, so those figures are estimates.
