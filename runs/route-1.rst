Tile clock tree and route
=========================

This run took the tile from its placement through the clock tree, timing
repair at SS and FF, global and detailed routing, fill and the GDS, and
wrote the unit's views from the routed tile. Each stage took under 8 s on 8
threads, 21 s in all with the GDS.

The tree builder was given a BUFx16f root, BUFx4 to BUFx12f SLVT buffers and
a skew limit of 30 ps. It built 380 buffers over 2,390 sinks, six levels
deep::

    [INFO CTS-0901]  Latency 148.0 - 174.5 ps, skew 26.5 ps, largest slew at a register 33.0 ps, wire 8326 um

With 5% derates the registers lie between 130.4 and 184.3 ps at SS, 53.8 ps
apart, inside the 380 ps and 60 ps allowed.

The first global route held back 45% of M2 and M3 and 25% of M4 to M6. It
left 471 gcell edges over that capacity, 131 after repair, all with free
tracks, clustered around the clock gates and scan enable leaves in the
middle of the tile. At 30% and 20% it left 9, then 2, and detailed routing
closed with no violation in six iterations.

The router's timer reads -22.9 ps at SS after routing, all on the broadcast
feed-throughs and other port paths, and meets every register path. It takes
the late latency of the reference register at launch and the early one at
capture, which costs 29 ps on a 160 ps tree::

    176.1  176.1   clock network delay (propagated)      launch, overflow_in[15]
    146.8 1046.8   clock network delay (propagated)      capture, overflow_out[15]
    -25.5          slack (VIOLATED)

OpenSTA, which sign-off runs, takes one latency for both ends of such a path.
On the same database and placement estimates it read +3.8 ps on this path
and +0.3 ps worst over the tile. A second run with a hold margin of 10 ps in
place of 5 gained 0.2 ps at SS and 0.5 ps at FF for 59 um2 of cells, and was
taken back.

.. list-table:: Tile after each stage, router's timer, SS setup and FF hold
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - area (um2)
   * - placement, ideal clocks
     - -5.7
     - -5.7
     - -
     - 2,229
   * - clock tree
     - -31.5
     - -2,153.9
     - -11.7
     - 2,295
   * - repair
     - -25.5
     - -1,432.3
     - 4.6
     - 2,376
   * - global route
     - -24.4
     - -1,392.5
     - 4.6
     - 2,394
   * - detailed route and fill
     - -22.9
     - -1,261.5
     - 3.6
     - 2,394

Hold at SS is +2.9 ps, and the tightest ends are the copy registers behind
the 20 ps input minimum. That is under the 4 to 6 ps by which hold inside a
block reads worse in flat timing. Sign-off was not run, so the feed-through
verdict rests on OpenSTA at placement estimates. OpenSTA's own extraction of
the routed tile left 115 clock nets partly unannotated, so its routed
figures (+4.6 ps setup, +3.5 ps hold at SS) are indicative only.
