Runs
====

One row per run of the layout flow that decided something. Slack is at SS
with 5% derates and the func constraints, in ps; hold is at FF. A dash means
that the stage was not reached or the figure was not read. Each run has a
record of its own beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`place-1`
     - msu_tile
     - placement
     - -5.7
     - -5.7
     - -
     - -
     - -
     - 2,229 in 122.256 x 25.110
   * - :doc:`place-1`
     - msu
     - placement
     - -35.2
     - -192.2
     - -
     - -
     - -
     - 50,245 in 124.848 x 491.670
   * - :doc:`route-1`
     - msu_tile
     - GDS
     - -22.9
     - -1,261.5
     - 3.6
     - 2 edges, free tracks
     - 0
     - 2,394 in 122.256 x 25.110
   * - :doc:`route-2`, first
     - msu
     - detailed route
     - -48.2
     - -290.4
     - 6.0
     - 17 edges, free tracks
     - 21
     - 50,546 in 124.848 x 491.670
   * - :doc:`route-2`, final
     - msu
     - GDS
     - -46.2
     - -290.1
     - 6.3
     - 11 edges, free tracks
     - 0
     - 50,588 in 124.848 x 491.670
   * - :doc:`route-3`
     - msu_tile
     - GDS and full sign-off
     - +2.4 (sign-off)
     - 0
     - +2.6
     - 0
     - 0
     - 2,369 in 121.392 x 24.840
   * - :doc:`route-3`
     - msu
     - GDS
     - +10.2 (router)
     - 0
     - +7.4
     - 0
     - 0
     - -
   * - :doc:`route-4`
     - msu_tile
     - full sign-off, PASS
     - +0.7
     - 0
     - +3.9
     - 0
     - 0
     - 2,385 in 121.392 x 24.840
   * - :doc:`route-4`
     - msu
     - full sign-off, PASS
     - +6.7
     - 0
     - +5.5
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`views-1`
     - msu
     - full sign-off, FAIL on levels and record only
     - +26.9
     - 0
     - +9.3
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`release-1`
     - msu_tile
     - clean build, full sign-off, PASS
     - +0.7
     - 0
     - +3.9
     - 0
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`release-1`
     - msu
     - clean build, full sign-off, PASS
     - +26.9
     - 0
     - +9.3
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`integration-1`
     - msu_trial, 24 units from their views
     - fill, port timing, seam DRC
     - +510.8
     - 0
     - +6.8
     - 0
     - 0
     - 1,481,986 die, 2,978.208 x 497.610
   * - :doc:`views-2`
     - msu
     - full sign-off, PASS
     - +27.4
     - 0
     - +8.7
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`release-2`
     - msu_tile
     - clean build, full sign-off, PASS
     - +0.7
     - 0
     - +3.9
     - 0
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`release-2`
     - msu
     - clean build, full sign-off, PASS
     - +27.4
     - 0
     - +8.7
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`release-2`
     - msu_trial, 24 units from the views of release 1.1
     - fill, port timing, seam DRC
     - +569.7
     - 0
     - +7.3
     - 0
     - 0
     - 1,481,986 die, 2,978.208 x 497.610
   * - :doc:`recovery-1`
     - msu_tile
     - recovery and ECO stages, full sign-off, PASS
     - +1.9
     - 0
     - +2.0
     - 0
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`release-3`, first attempt
     - msu_tile and msu
     - clean build, both full sign-off PASS, tile views 14.8 ps off flat
     - +1.9, +2.8
     - 0
     - +2.0, +1.5
     - 0
     - 0
     - 3,015 and 60,424 die
   * - :doc:`release-3`
     - msu_tile
     - clean build, full sign-off, PASS
     - +1.4
     - 0
     - +2.1
     - 0
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`release-3`
     - msu
     - clean build, full sign-off, PASS
     - +3.4
     - 0
     - +2.1
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`views-3`
     - msu_tile views on the layouts of ``3ccc952``
     - boundary check with the feed-through arcs set, 0 of 8,099 ports over 10 ps
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`release-4`, first attempt
     - msu_tile and msu
     - clean build, both full sign-off PASS, floorplan check's scan trace stopped at an inverter pair
     - +2.0, +3.7
     - 0
     - +2.0, +0.2
     - 0
     - 0
     - 3,015 and 60,424 die
   * - :doc:`release-4`
     - msu_tile
     - clean build, full sign-off, PASS
     - +2.0
     - 0
     - +2.0
     - 0
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`release-4`
     - msu
     - clean build, full sign-off, PASS
     - +3.7
     - 0
     - +0.2
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`power-eco-1`
     - msu_tile ECO on the layouts of release 1.2
     - every slice held: -34 ps at SS into convert_out, 3 ps short after 580 SLVT swaps; slices 1 and 2 held, ECO stage done
     - +1.6
     - 0
     - +2.0
     - -
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`power-eco-1`
     - msu_tile and msu ECO'd, first whole sign-off
     - msu_tile_eco PASS; msu_eco PASS but levels, which ran before the tile's run ended
     - +1.6, +3.3
     - 0
     - +2.0, +2.1
     - 0
     - 0
     - 3,015 and 60,424 die
   * - :doc:`release-5`
     - msu_tile_eco
     - clean build, release 1.2 rebuilt and signed off, ECO, full sign-off, PASS
     - +1.6
     - 0
     - +2.0
     - 0
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`release-5`
     - msu_eco
     - clean build, ECO on the ECO'd tile's views, full sign-off, PASS
     - +3.3
     - 0
     - +2.1
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`respin-1`
     - msu_tile from the release 1.4 patch, outline and pins of release 1.2
     - routed with every clock tree trial; entry gates to SLVT and root buffer at release 1.2's place kept; first sign-off FAIL on slew at a branch gate enable, second PASS after a slew repair with margin
     - +1.6
     - 0
     - +2.0
     - 0
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`respin-1`
     - msu re-timed on the new tile views
     - unit ECO stage, 8 cells added and 11 resized; sign-off PASS with --record after the views took their power table
     - +2.4
     - 0
     - +2.05
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`release-6`
     - msu_tile_respin
     - clean build, release 1.2 rebuilt and signed off, tile implemented again, full sign-off, PASS
     - +1.6
     - 0
     - +2.0
     - 0
     - 0
     - 3,015 die, 121.392 x 24.840
   * - :doc:`release-6`
     - msu_respin
     - clean build, unit ECO on the new tile's views, full sign-off, PASS
     - +2.4
     - 0
     - +2.05
     - 0
     - 0
     - 60,424 die, 123.984 x 487.350
   * - :doc:`compact-1`
     - msu_compact, 49-row control region, flow before the fence rule
     - global route
     - +2.9
     - 0
     - +7.0
     - 0
     - -
     - 53,126 die, 123.984 x 428.490
   * - :doc:`compact-1`
     - msu_compact, 56-row control region
     - global route, hold repair at its buffer limit
     - -4.9
     - -8.8
     - -30.4
     - 0
     - -
     - 53,360 die, 123.984 x 430.380
   * - :doc:`compact-1`
     - msu_compact, 63-row control region
     - global route
     - +4.5
     - 0
     - +7.5
     - 0
     - -
     - 53,595 die, 123.984 x 432.270
   * - :doc:`compact-1`
     - msu_compact, 70-row control region, flow before the fence rule
     - global route
     - +0.7
     - 0
     - +7.9
     - 0
     - -
     - 53,829 die, 123.984 x 434.160
   * - :doc:`compact-1`
     - msu_compact
     - routed, full sign-off with --record, PASS
     - +3.2
     - 0
     - +2.09
     - 0
     - 0
     - 53,595 die, 123.984 x 432.270
   * - :doc:`release-7`
     - msu_compact
     - clean build, releases 1.2 and 1.4 rebuilt byte for byte, release 1.5's unit on release 1.4's tile, full sign-off, PASS
     - +3.2
     - 0
     - +2.09
     - 0
     - 0
     - 53,595 die, 123.984 x 432.270
