r03 and r04: first routed layouts
==================================

Both runs routed the unfenced placement of the 46,060-cell netlist to the
final views. They differ only in the leaf that clocks each bank.

In r03 each bank was hung on the leaf of its own read and address registers,
found by tracing up to six cells from the SRAM pins. Most of those registers
are behind clock gates, so only seven to nine free-running leaves were left,
and banks 4 to 7 all took leaf 66, which lies 83 to 154 um from their clock
pins. In r04 every free-running leaf of ``core_clk`` is a candidate (45), and
each bank takes the nearest. The copy of the leaf buffer still sits at the
clock pin, so the distance is wire on the branch that feeds it. The nearest
free-running leaf is still 121 and 140 um from banks 6 and 7, because the
registers around the east banks are gated.

The first attempt of r03 stopped at filling (``DPL-0050 No fillers found for
SLVTN``): rows that hold SLVT cells need the SLVT filler and decap cells, which
were then added.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup WNS at SS after the tree (ps)
     - 50.2
     - 49.2
   * - hold WNS at FF after the tree (ps)
     - 4.2
     - 4.2
   * - setup WNS at SS, extracted (ps)
     - 51.6
     - 54.2
   * - hold WNS at FF, extracted (ps)
     - 1.9
     - 3.8
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - stage times: tree, routing, ECO (s)
     - 57, 133, not run
     - 52, 128, 40

In r04 the ECO stage added 1,631 hold buffers and resized 331 cells, which
brought hold at FF to 6.9 ps, and rerouted the 3,889 nets whose pins changed.
The final layout has 68,353 cells (10,320 um2, 43.3 % of the placeable area),
of which 13,233 are hold buffers and 1,524 clock buffers.

Global routing in r04 ended with 9 overflowing gcell edges near the north-west
corner of the keep-out, and the stage went on without an error, because the
router accepts a small remainder. Detailed routing cleared them, but the stage
now counts the overflow and stops on any (r05).

Most hold buffers sit on the scan paths, where one flop's output drives the
next flop's scan input directly. The chains are stitched by place before the
tree, so neighbours in a chain can hang on leaves up to 50 ps apart. This is
timed in both modes and is a known cost in area.
