r02: fenced write buffer overflows at global route
===================================================

The run took the new outline (240.79 x 150.66 um core) through the clock tree,
with the write buffer fenced into the 31 um centre gap as the plan places it.
Global routing stopped with overflow on every routing layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6              680773        361384           53.08%             4 /  0 / 20659
   Total          4744381       1894141           39.92%            12 / 13 / 43264
   [WARNING GRT-1285] 4110 nets must cross the edge of the area from (106.0, 0.0) to
   (138.5, 85.5) um, but at these settings the router counts 3409 tracks across it

A map of the congestion report showed the horizontal overflow over the full
height of banks 3 and 4, the banks beside the centre gap, and vertical overflow
at the north end of the gap. Of the nets that crossed bank 3, 772 ran from the
gap to channel 2-3 alone. They end on the bank input gates (``AO32``,
``AO221``) next to the write-data and address pins of banks 2 and 3, which face
the channel. The SRAM view blocks M1 to M4, so these nets can cross a bank on M6
only, and the gap's two long edges offer no other horizontal layer.

Three placements of the same netlist were routed globally, on the placed design
and without timing repair, to find the fix:

.. list-table::
   :header-rows: 1

   * - Write buffer
     - Setup WNS at placement (ps)
     - TNS (ps)
     - Overflow (gcell tracks)
     - Routing usage
   * - fenced to the gap (r02)
     - -238.9
     - -90,444.7
     - 41,424
     - 37.9 %
   * - fenced to the gap and 24 um of the north band
     - -106.5
     - -23,024.2
     - 15,883
     - 38.8 %
   * - not fenced
     - -33.0
     - -202.1
     - 53
     - 25.3 %

Without the fence, timing-driven placement keeps part of the buffer in the gap,
next to the ``train_*`` pins, and moves its bank write paths into channels 2-3
and 4-5, beside the pins they drive. The fence was removed from the placement
settings. The plan still names the centre gap as the write buffer's place.

Unchecked: these three figures rest on one placement seed each.
