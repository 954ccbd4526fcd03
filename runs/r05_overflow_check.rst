r05: overflow check and layer reserve
======================================

The routing stage now counts the overflowing gcell edges in the congestion
report after each global route and stops on any. On the r04 reports it counted
9 edges after the first route and 34 after the incremental update that
followed the timing repair, so both runs would have stopped there.

The 9 edges were single tracks at the north-west corner of the keep-out, at
115 % of what the router allows with 15 % of every layer held back. Detailed
routing had filled them without a violation, so the reserve was lowered to
10 %. From the r04 clock tree database:

.. list-table::
   :header-rows: 1

   * - Step
     - 15 % reserve (r04)
     - 10 % reserve (r05)
   * - first global route
     - 9 edges
     - 0 edges
   * - after repair, incremental update
     - 34 edges
     - 7 edges
   * - after repair, full global route
     - not run
     - 0 edges

The 7 edges after the incremental update were single tracks at the edges of
banks 3, 4 and 5, where the hold buffers went in. The stage now routes the
whole design globally again after the repair, which took 8 s.

r05 ended with no router or antenna violation, setup WNS 56.7 ps at SS and
hold WNS 5.2 ps at FF on extracted wires, before the ECO stage.
