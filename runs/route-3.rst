Conversion without a loop, port buffers and the first full tile sign-off
========================================================================

This run followed ``route-2``, whose unit missed setup by 46 ps on the loop
from the conversion carry of tile 15 through the top's x47 adder back into
tile 15. It changed the conversion, gave every port a buffer, and ran the
whole sign-off command on the tile.

The conversion first moved the carry into the slice that forms it, so that
each slice adds the low sum from below, its own overlap and its own carry,
and tile 15 handed x47 to the top on its operand chain head. The tile's
timing view then gave the clock-to-``operand_out`` arc as 1,053 ps, and the
unit read -319 ps::

    372.6  372.6   clock network delay (propagated)
    1134.7 1507.3 v tile[15].u_tile/operand_out[14] (msu_tile)
    -319.0         slack (VIOLATED)

The top now forms x47 itself from the registered rows of tile 15, its own L
and e, and a copy of table entries 0 to 3 of slice 47, so the operand chain
is register to register again and no path leaves a tile and returns to it.

The first full tile run failed four checks on one name: the scan enable
buffers and their nets shared names, which the sign-off netlist reader
refuses. Its electrical check then found 148 ports wired straight into
logic. Port buffers added before the final restitch of the chains were
taken out again with the chains, so they now go in after it, and later
repairs may remove no buffer. A buffered output keeps a net of its own name,
since a net named after a port that it no longer reaches made the sign-off
reader see loops and fighting drivers on 191 nets.

.. list-table:: Before and after, SS setup and FF hold
   :header-rows: 1

   * - level
     - route-2 (ps)
     - this run, router's timer (ps)
     - this run, sign-off (ps)
   * - tile setup
     - -22.9
     - -23.4
     - +2.4
   * - tile hold
     - +3.6
     - +2.7
     - +2.6
   * - unit setup
     - -46.2
     - +10.2
     - see the unit's record
   * - unit hold
     - +6.3
     - +7.4
     - see the unit's record

The tile's sign-off run on commit ``a4eac86`` passed every check but the
record, which needs the committed table of figures: bench, coverage (100%
of lines and branches), mutants (96.7% of all, 95% of control), gate-level
simulation, equivalence, RTL, structure, crossings, placement, grid,
routing, DRC and LVS, parasitics, power (3.52 mW), IR drop (0.32%), slack in
all three modes at SS, TT and FF, clocks (148 ps latency, 26 ps skew,
23 ps slew at TT) and electrical. The router's timer still reads -23.4 ps on
the feed-throughs, for the reason given in ``route-1``.
