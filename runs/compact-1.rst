Floorplan of the compact unit
=============================

Release 1.5 places release 1.4's unit netlist, with release 1.4's tile views,
in a smaller outline. This record keeps the runs that set its three heights
and the three faults that they showed in the shared unit scripts.

What was run
------------

Each trial ran the unit's stages from the floorplan through global route
(``make build/msu_compact/10_global_route.odb``, about three minutes on eight
threads) with four-row channels and a four-row north channel, and a control
region of 49, 56, 63 or 70 rows, each in a build folder of its own with a
settings file that sources ``flow/msu_compact.tcl`` and sets
``control_height``. The chosen floorplan then ran through routing, fill, GDS
and views (commit ``60fb0ec``).

Rows beside the tiles
---------------------

The first floorplan had no row at all in the channels or the north channel:
the tap step, asked to leave a row out beside each tile, drops every band of
free rows under four rows, so two free rows and three free rows vanished
alike (six-row channels kept four). The global placer then stopped at once
(``GPL-0303``, region north has no free row area). The derivative now runs
the tap step with no halo in y, which keeps the four rows, and the floorplan
takes out the row beside each tile edge with its taps (32 rows, 192 taps).
Release 1.2's setting keeps the tap step's halo.

Hold buffers beyond the fence
-----------------------------

In the first trials the channel over tile 15 held 135 to 141 hold buffers of
nets from the control region into tile 15's south pins (setup, convert,
digit, overflow), and the channel over tile 14 a few more. A probe that
stopped the repair step right after hold repair found them already there:
the resizer places a new buffer on the nearest free row outside every
fence, and the control region's fence turned them out across the tile.
Release 1.4 has 95 of them in the same channel (``runs/census-1.rst``). The
derivative's settings turn on a rule in the shared fence step: a repair
buffer whose chain of buffers serves the cells of one fence, tile pins and
ports aside, joins that fence and moves to its nearest row. The scan
inputs' hold buffers join the north fence by the same rule.

The top's delay chain
---------------------

The chain that brings the top's own registers to the tiles' mean arrival
adds one BUFx4 at a time until the top is within 10 ps below the tiles, so
it lands anywhere from 10 ps early to 10 ps late. The derivative tries five
sizes for the chain's last buffer and keeps the nearest. The gain is small
(at 63 rows the top went from +14.5 to +5.4 ps, at 56 rows the BUFx4 that
the chain had was already the nearest at -8.0 ps).

Control region
--------------

.. list-table:: The control region's height at global route (SS setup, FF hold)
   :header-rows: 1

   * - rows
     - height (um)
     - flow
     - hold buffers after the tree and at global route
     - gcell edges over the adjusted capacity
     - setup (ps)
     - hold (ps)
   * - 49
     - 13.23
     - before the fence rule
     - not read
     - 740
     - +2.9
     - +7.0
   * - 56
     - 15.12
     - final
     - 1,351 and 1,563, both at the limit
     - 1,116
     - -4.9
     - -30.4
   * - 63
     - 17.01
     - final
     - 1,367 and 567
     - 317
     - +4.5
     - +7.5
   * - 70
     - 18.90
     - before the fence rule
     - not read
     - 202
     - +0.7
     - +7.9
   * - 75 (release 1.2)
     - 20.25
     - release 1.2
     - 1,216 and 629
     - 20
     - +12.3
     - +5.8

Every edge over the adjusted capacity had free tracks, and most lie in the
control region. At 56 rows the top's registers sat 8.0 ps before the tiles'
mean and the hold repair after the tree met its buffer limit, which left
hold at -30.4 ps; at 63 rows they sat 5.4 ps after it. The 49-row trial met
at global route with the earlier flow, but 56 rows did not with the final
one, so 63 rows were taken as the densest height that met with margin. The
outline is then 123.984 um by 432.270 um, 53,594.6 um2, 11.3% less than
release 1.4's 60,423.7 um2.

The routed unit
---------------

Detailed routing of the 63-row unit ended with no violation and no antenna
violation. The flow's own timing after the last fixes, on the open
extractor's parasitics, was +3.1 ps setup at SS and +2.1 ps hold at FF.

Not checked
-----------

The trials were judged at global route alone, and the 49-row and 70-row
trials ran before the fence rule and the chain sizing. No trial was
repeated, so the spread between runs of one height is not known.
