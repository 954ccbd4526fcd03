r21: whole sign-off of the compact levels
==========================================

The compact levels' routed layouts of run r20 were signed off in full with
``--record``, each in a clean clone of 4963ad8 with the build folder of r20
beside it, one run for each level at four threads, side by side. Each level's
rows of ``runs/signoff.csv`` come from its own run (bb883c3). Both own-check
runs (``make compact-own-checks``, ``make compact-final-own-checks``) passed
4 of 4 on the same layouts.

.. code-block:: text

   SIGNOFF PASS carmine_btb_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS carmine_btb_compact_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a recording run; the release run
compares the figures with these rows. The compact final revision's frozen
check passed against the compact base floorplan database, and ``make
compare-floorplans`` found 0 of 34 items different, placed and final.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb_compact``
     - ``carmine_btb_compact_final``
   * - setup at SS, TT, FF (func)
     - +33.9, +183.4, +257.9 ps
     - +34.2, +195.7, +269.7 ps
   * - hold at SS, TT, FF (func and shift)
     - +24.1, +12.8, +6.3 ps
     - +25.8, +15.4, +8.4 ps
   * - bank pins (1,104), setup at SS / hold at FF, checks derated to 55 ps
     - +129.7 / +12.7 ps
     - +138.0 / +13.5 ps
   * - port-register skew, core_clk, worst corner
     - 29.3 ps (53.6 ps allowed)
     - 23.3 ps
   * - clock slew at TT
     - 35.6 ps
     - 34.4 ps
   * - SRAM clock pins from the mean, SS (own clock report)
     - 8.6 ps
     - 6.1 ps
   * - static drop, VDD / VSS at SS
     - 1.09 / 1.21 %
     - 1.25 / 1.33 %
   * - power, sustained workload
     - 64.2 mW
     - 64.4 mW
   * - cell area, utilization (goal and floorplan check)
     - 10,041.6 um2, 46.48 %
     - 10,236.5 um2, 47.38 % (window 47 % to 48 %)
   * - die area
     - 35,628.0 um2 (at most 35,700)
     - 35,628.0 um2
   * - lookups per cycle, coverage, mutants (all, control)
     - 2.00; 100 %, 100 %; 93.3 %, 90 %
     - 2.00; 100 %, 100 %; 93.3 %, 95 %
   * - router DRC, DRC on 80 windows, LVS
     - 0, 0, clean
     - 0, 0, clean

The utilization goal of each compact level subtracts the banks and the compact
keep-out, and gave the floorplan check's figure on the same layout (46.478 and
47.381 % against 46.48 and 47.38 %), the test of review finding DR-C2.

The compact final revision against the released one
---------------------------------------------------

The released final revision's figures are release 1.1's (run r17). The worst
path of each kind comes from ``make paths`` on each routed database with its
extracted wires and propagated clocks at SS (``PATHS_DB``, ``PATHS_SPEF``,
``PATHS_PROPAGATED=1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``carmine_btb_final`` (r17)
     - ``carmine_btb_compact_final`` (r21)
     - Change
   * - die area
     - 37,986.5 um2
     - 35,628.0 um2
     - -2,358.5 um2 (-6.2 %)
   * - cell area
     - 10,164.5 um2
     - 10,236.5 um2
     - +72.0 um2 (+0.7 %)
   * - utilization
     - 42.65 %
     - 47.38 %
     - +4.7 points
   * - routed wire length
     - 759,138 um
     - 800,595 um
     - +5.5 %
   * - power
     - 64.0 mW
     - 64.4 mW
     - +0.5 %
   * - static drop, VDD / VSS
     - 1.25 / 0.85 %
     - 1.25 / 1.33 %
     - VSS +0.48 points
   * - setup at SS / hold at FF
     - +75.9 / +6.6 ps
     - +34.2 / +8.4 ps
     - -41.7 / +1.8 ps
   * - pins to L0 select
     - +66.2 ps
     - +21.7 ps
     - -44.5 ps
   * - pins to request queue
     - +92.9 ps
     - +47.5 ps
     - -45.4 ps
   * - pins to write buffer
     - +105.3 ps
     - +116.3 ps
     - +11.0 ps
   * - bank issue
     - +159.6 ps
     - +119.8 ps
     - -39.8 ps
   * - SRAM read
     - +606.9 ps
     - +615.7 ps
     - +8.8 ps
   * - crossbar to response
     - +83.2 ps
     - +54.8 ps
     - -28.4 ps
   * - to prediction pins
     - +113.9 ps
     - +113.3 ps
     - -0.6 ps
   * - write-buffer forward
     - +160.8 ps
     - +126.6 ps
     - -34.2 ps
   * - write-buffer read pick
     - +65.4 ps
     - +54.4 ps
     - -11.0 ps

The smaller outline costs 42 ps of setup margin at SS, about evenly over the
lookup, issue, crossbar and forwarding paths, where the band and channels are
7 % smaller and their wires more crowded, and 5.5 % more wire. The VSS drop
rises most: the compact die has 12 VSS bumps like the released one, but only 48
feed points on the M9 straps under them against 96, because fewer VSS straps
fall under the bumps in the new outline (the VDD bumps have 96). Both rails
stay under half of the 3 % limit. The bank issue path, which the plan expected
to gain from shorter wires to the far banks, lost 40 ps instead, with its
worst endpoint at bank 2's enable rather than bank 4's; why was not traced.
