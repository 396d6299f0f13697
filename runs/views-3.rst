Feed-through arcs of the tile views
===================================

The release run of release 1.2 (``runs/release-3.rst``, commit ``3ccc952``)
passed both levels' sign-off but not the boundary target of the
specification: the unit timed on the tile views read the broadcast inputs
up to 11.8 ps worse than flat timing at TT and 10.8 ps at FF, on 62 ports at
each corner (limit 10 ps; 8.5 ps at SS). This record finds the cause and
the fix. Every figure here was taken on the layouts of that release run
(its build folder, unchanged), with the same unit netlist and parasitics on
both sides; only the tile views differ between the rows.

Where the difference builds up
------------------------------

The three broadcasts (``overflow``, ``digit`` and ``control``, 57 bits) enter
tile 15 and pass through every tile to tile 0, a feed-through buffer
(BUFx6f_ASAP7_75t_SL) in each tile. Both sessions take the same worst path
through ``tile[10].u_tile/overflow_in[15]``, from ``u_overflow.overflow[15]``
through all sixteen tiles to the register in tile 0. At TT, each hop from
one tile's feed-through buffer to the next one's:

.. list-table:: One hop of ``overflow[15]`` at TT, setup (ps)
   :header-rows: 1

   * - session
     - wire into the tile
     - through the tile
     - hop
   * - flat, netlists and parasitics of both levels
     - 3.36 (unit and tile wire to the buffer)
     - 14.40 (the buffer)
     - 17.76
   * - unit on the tile views
     - 0.47 (unit wire to the tile pin)
     - 18.04 (the view's arc)
     - 18.51

Fifteen hops at 0.75 ps give the 11.8 ps. The view reads each hop slower
than flat; hold on the same ports was the other side of the same error
(views 7.1 ps optimistic at TT). Over the 57 bits, the error a hop ran from
-0.31 ps to +0.79 ps and did not follow the length of the tile's input or
output wire (``overflow_in[9]``: 3.50 fF of input wire, -0.05 ps a hop;
``overflow_in[1]``: 2.45 fF, +0.74 ps).

What the views' arcs hold
-------------------------

The router writes each feed-through arc with two timing groups for the same
pin pair, 0.3 to 0.4 ps apart; OpenSTA takes the slower for setup and the
faster for hold. Against the same tile timed alone in OpenSTA, with an
ideal input ramp and a lumped load, the router's tables agree at small
loads (``overflow_out[15]``, rise at 5 ps input transition and no load:
11.76 and 12.03 ps against 12.00 ps) and grow steeper with load (at 184 fF:
109.06 ps against 103.08 ps).

Attempt 1, arcs timed in OpenSTA from an ideal ramp at the tile pin, over
the views' own table points: the unit on those views read the broadcasts up
to 26.9 ps better than flat at TT (setup) and 20.5 ps worse (hold). A
tile's input wire is timed there from an ideal ramp, where in the unit it is
driven by the neighbour's buffer; the hop came out 1.9 ps short
(``overflow[25]``: 13.85 ps against 15.74 ps). OpenSTA's own
``write_timing_model`` writes the arcs against load only, at one input
transition, and was not tried further.

Attempt 2, the fix: time the hop where it happens, between abutted tiles. A
chain of four tiles, each feed-through output wired to the next tile's
input through a short wire of 10 ohm and 0.1 fF
(``scripts/feedthrough_chain.py``), is timed by OpenSTA once flat, on the
tile's routed netlist and its parasitics under each copy, and once on the
views (``scripts/feedthrough_hops.tcl``), without derates, the first tile
driven by a BUFx6f_ASAP7_75t_SL at 20 ps. The hop from the second tile to
the third is where the transitions have settled. On the router's views the
chain showed the unit's pattern (at TT, fall: ``overflow[15]`` +0.73 ps,
``overflow[1]`` +0.70 ps, ``overflow[25]`` +0.13 ps, ``digit[2]`` -0.02 ps
a hop). Each arc then keeps one timing group, with the slower table of each
kind, and its delay tables move by the flat hop less the view's hop, edge by
edge (``scripts/feedthrough_arcs.py``; it stops on a shift over 3 ps, a
group related to another pin or an arc that no session timed). Largest
shifts: 0.62 ps at SS, 0.73 ps at TT, 0.65 ps at FF, all at
``overflow_out[15]``. Timed again on the shifted views, the chain's hops
were within 0.22 ps of flat at TT.

Result
------

``make boundary-slack`` on the release layouts with the shifted views
(flat less view, worst port at each corner; positive means the views are
pessimistic):

.. list-table:: Tile views against flat timing (ps)
   :header-rows: 1

   * - views
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
     - ports over 10 ps
   * - as released (``3ccc952``)
     - +8.5
     - +11.8
     - +10.8
     - +7.0
     - -7.1
     - -6.6
     - 62 at TT, 62 at FF
   * - attempt 1, ideal ramp
     - -
     - -26.9
     - -
     - -
     - +20.5
     - -
     - 1,054 setup and 282 hold at TT
   * - attempt 2, chain
     - -4.9
     - -4.4
     - -4.2
     - -3.8
     - -3.7
     - -3.5
     - 0

The views now err on the optimistic side by up to 4.9 ps on some broadcast
ports, where the unit's wire between tiles (83 ohm and 0.48 fF at
``overflow[15]``) and its neighbours differ from the chain's. The unit's own
setup and hold are judged flat as well (``make flat-timing``), so no miss
can hide behind that.

The unit's layout reads the tile views, so it was laid out again on them;
the figures of that layout and its sign-off are in the release record that
follows it.
