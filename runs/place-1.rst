First placement at full size
============================

This run took both levels from the first synthesis of the full RTL through
scan insertion and timing-driven placement, with ideal clocks, and decided
the tile outline and the column floorplan of the unit.

The tile synthesized to 13,806 cells with 2,390 flops, 6.5% of them SLVT.
Sized at 72% from its cells, the scan flop swap and the taps, it came out
at 122.256 um by 25.110 um (93 rows, 4.87 times as wide as tall) and placed
at 74.2% with 14,912 cells, taps included. The unit's own logic took 4,636
cells in a control region of 20.25 um under tile 15, with 1,173 buffers in
the 4.32 um channels.

Two faults were found and fixed in the flow during the run. Timing repair
put buffers in front of scan inputs and moved cells, which broke the chains,
so the chains are now taken apart after repair and stitched again by the
final places, and setup is then repaired by sizing alone. A chain that ended
on a flop that also drove a tile output made the tile's timing view charge
that output with the scan-out load, about 280 ps, which put the unit at
-105 ps. Each chain now ends on a flop that drives no other port.

.. list-table:: Worst paths after placement
   :header-rows: 1

   * - level
     - path
     - slack (ps)
   * - msu_tile
     - slice 2 conversion to ``carry_out``, against a 500 ps budget
     - -5.7
   * - msu_tile
     - overflow copy through the accumulate tree into R of slice 1
     - +6.0
   * - msu_tile
     - value through the product tree into P of slice 2
     - +6.9
   * - msu_tile
     - ``digit_in`` to ``digit_out`` feed-through
     - +0.6
   * - msu
     - tile 15 ``carry_out`` through the x47 adder to tile 15 ``convert_in``
     - -35.2
   * - msu
     - overflow and digit broadcast into tile 0
     - +179.5 and +200.4

The conversion loop is the only failing path at both levels. It leaves tile
15 through its carry, passes the x47 adder in the top and returns into the
value register of slice 2 of tile 15, all in one cycle. The top's adder took
about 325 ps against about 220 ps that the tile budgets leave it. Hold, the
clock tree and routing were not run.
