Census of the unit's top cells, releases 1.4 and 1.5
====================================================

The unit's top holds the control region's logic under tile 15 and a few
buffers in the channels between tiles. Release 1.5 sizes each channel, the
north channel and the control region from what they hold in release 1.4's
routed unit, and this record gives that census and the same count on the
derivative.

What was run
------------

``make compact-census`` ran ``scripts/unit_census.py`` on
``build/msu_respin/12_finish.def`` (release 1.4's routed unit, the layout of
release run ``runs/release-6.rst``) and on ``build/msu_compact/12_finish.def``
(release 1.5's unit as built from commit ``60fb0ec`` in the development
build). It reads the cell sizes from the kit's LEFs and the tile's LEF and
writes ``build/census/1.4.tsv`` and ``build/census/1.5.tsv``. A cell belongs
to the region in which its origin lies, and the region's height runs between
the rows' and tiles' edges. The kind comes from the cell's name and master:
the unit's clock trunk and delay chain (``clk_pair``, ``clk_quad``,
``clk_half``, ``clk_split``, ``clk_repeat``, ``clk_trunk_root``,
``clk_delay``), the top's own clock tree, the scan-enable tree, the hold
buffers, the port buffers, other buffers and inverters (repair), tie cells
and logic. The net of a hold or repair buffer is the bus of the tile pins and
ports that its chain of buffers reaches. Fill, taps and decaps are counted
apart.

Release 1.4
-----------

The control region holds 6,465 cells, 1,066.0 um2 in 20.25 um (42.5% of its
area), of which 384 are hold buffers (32.7 um2) and 708 repair buffers. Twelve
of the fifteen channels hold the clock trunk's node alone (one or two
buffers, 0.26 to 0.87 um2). The busiest three are these:

.. list-table:: Release 1.4's busiest channels
   :header-rows: 1

   * - channel
     - cells
     - area (um2)
     - what
   * - tiles 14 and 15
     - 148
     - 13.25
     - 1 trunk node, 44 scan-enable buffers, 8 repair buffers, 95 hold buffers on setup (59), convert (20), digit (11) and overflow (5)
   * - tiles 0 and 1
     - 53
     - 4.30
     - 53 hold buffers of the ``scan_in`` inputs of tile 0
   * - tiles 13 and 14
     - 30
     - 3.94
     - 1 trunk node, 27 scan-enable buffers, 1 repair and 1 hold buffer

The 95 hold buffers over tile 15 and the 53 under tile 0 serve nets that
start and end in the control region and tile 15, or in the north channel and
tile 0. The resizer places a new buffer on the nearest free row outside every
fence, and the fenced control region and north channel pushed them 25 um away,
across the tile. The north channel holds the 139 tie cells of tile 0's tied
inputs and the 8 ``scan_in`` port buffers, 6.66 um2 in 4.32 um. Between 263
and 285 nets cross each channel from tile to tile, and the horizontal wire in
a channel is under 50 um except over tiles 13 to 15 (up to 1,059 um).

Release 1.5
-----------

The derivative's channels are 1.08 um (two free rows) and its north channel
1.08 um. A repair buffer whose chain serves the cells of one fence joins it,
so the control region's hold buffers stay in it and the scan inputs' hold
buffers stand in the north fence.

.. list-table:: The unit's regions, releases 1.4 and 1.5
   :header-rows: 1

   * - region
     - height 1.4 (um)
     - cells 1.4
     - area 1.4 (um2)
     - height 1.5 (um)
     - cells 1.5
     - area 1.5 (um2)
   * - control region
     - 20.25
     - 6,465
     - 1,066.0
     - 17.01
     - 6,520
     - 1,077.4
   * - channel of tiles 14 and 15
     - 4.32
     - 148
     - 13.25
     - 1.08
     - 6
     - 0.63
   * - channel of tiles 13 and 14
     - 4.32
     - 30
     - 3.94
     - 1.08
     - 40
     - 4.23
   * - channel of tiles 12 and 13
     - 4.32
     - 9
     - 1.08
     - 1.08
     - 29
     - 3.12
   * - channel of tiles 11 and 12
     - 4.32
     - 2
     - 0.70
     - 1.08
     - 20
     - 3.11
   * - channels of tiles 1 to 11
     - 4.32
     - 1 or 2 each
     - 0.26 to 0.87
     - 1.08
     - 1 or 2 each
     - 0.26 to 0.87
   * - channel of tiles 0 and 1
     - 4.32
     - 53
     - 4.30
     - 1.08
     - 0
     - 0
   * - north channel
     - 4.32
     - 147
     - 6.66
     - 1.08
     - 196
     - 10.76

No channel of release 1.5 holds a hold buffer. The control region holds 398
hold buffers (setup 40, convert 17, overflow 31, digit 4, AXI4-Lite and reset
ports 208, scan 7, nets inside the region 91), and the north fence holds 49
hold buffers of the scan inputs. The channels hold the trunk's nodes, 83
scan-enable buffers (over tiles 11 to 15, as in release 1.4's 79) and 7 repair
buffers of ``scan_en``. The routed control region is 51.1% full.

Not checked
-----------

The census places a cell by its origin, so a cell astride a region's edge
counts where its lower left corner lies. It reads no timing.
