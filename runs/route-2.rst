Unit clock trunk and route
==========================

These runs took the unit from its placement on the routed tile's views to
the GDS. The top's own registers get a tree from the tree builder, and the
sixteen tile clk pins a trunk built by the flow. Each stage took under 6 s
on 8 threads, and the GDS merge 11 s.

The trunk is a binary tree along the column. Its root sits in the control
region under the column and feeds a repeater in channel 4 and a split in
channel 8. The halves, quarters and pairs hang off nodes in channels 7 and
8, 3, 4, 11 and 12, and 1, 2, 5, 6, 9, 10, 13 and 14, each branch of a level
one, two or four tile pitches long on M7 plus half a pitch across its
channel, and each pair drives two tile clk pins. Its 17 buffers are placed
by the flow and kept from repair. A chain of BUFx4 at the root of the top's
own tree brings its registers to the mean of the tiles' registers, counted
as the clk pin arrival plus the tile's clock tree path in its slow view.

The first run sized that chain on placement estimates. They put the tile
pins at 270 ps, and the routed wires at 197 to 212 ps, so the top's
registers ended up about 60 ps behind the tiles'. The chain is now sized on a
global route of the clock nets, and timing repair of the unit works on
global routes for the same reason. A non-default rule of double width on
the trunk was written by the router as taper and dropped.

The same run left 21 markers, all M8 spacing between VDD and VSS straps::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (0.0000, 2.6700) - (124.8480, 3.0700) on Layer M8

The technology asks 0.5 um beside M8 wires over 0.5 um wide and 1.0 um
beside M9 wires over 1.0 um wide, where the straps had 0.4 and 0.8. With
the spacing widened the route closes clean. This changes the unit's power
grid from stage 3 on.

.. list-table:: Unit after routing, router's timer at SS and FF
   :header-rows: 1

   * - figure
     - first run
     - final run
   * - chain at the root of the top's tree
     - 9 buffers
     - 8 buffers
   * - tile clk pins at SS, routed (ps)
     - 197 to 212
     - 208.8 to 210.8
   * - registers with the tiles' own trees, early to late (ps)
     - -
     - 325.1 to 412.1, 87.0 apart
   * - WNS at SS (ps)
     - -48.2
     - -46.2
   * - TNS at SS (ps)
     - -290.4
     - -290.1
   * - hold at SS and FF (ps)
     - 20.7, 6.0
     - 19.5, 6.3
   * - router violations
     - 21
     - 0
   * - gcell edges over adjusted capacity
     - 17
     - 11

The unit misses setup only on the conversion loop, from ``carry_out`` of
tile 15 through the x47 adder into ``convert_in`` of tile 15 and into the
digit register. Launch and capture share the tile 15 clk pin, so the tree
cannot help::

    223.1 ^ tile[15].u_tile/clk (msu_tile)
    876.0 v tile[15].u_tile/carry_out[0] (msu_tile)
   1186.7 ^ tile[15].u_tile/convert_in[21] (msu_tile)
    -46.2   slack (VIOLATED)

The tile's arc alone is 622 ps, and its 5% late derate adds 31 ps that the
budget of the loop does not hold. The x47 adder takes 311 ps against about
265 ps left to it. This needs a change of budget or of the adder. Sign-off
was not run, and the trunk's matched lengths were checked by placement and
skew, not by measuring each routed branch.
