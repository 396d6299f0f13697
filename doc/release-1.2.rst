Matsumoto-MSU release 1.2
=========================

Release 1.2 is commit ``2c3190c``. It delivers the same modular
squaring unit as releases 1.0 and 1.1, with the RTL of commit ``dc9fe2a``
and the same outlines and port budgets, on new layouts of both levels that
draw less power. The unit draws 56.39 mW at TT on the workload, 4.5% less
than in release 1.1, and leaks 4.44 mW at SS, 44.5% less. An earlier
candidate of this release, commit ``3ccc952`` (``runs/release-3.rst``),
passed both levels' sign-off but missed the tile views' boundary target;
this release fixes that and the power grids' rail-stack vias.

Changes since 1.1
-----------------

- The layout flow times the routed layout as sign-off does. Release 1.1's
  flow read the routed tile 26 ps worse than sign-off, mostly because the
  router's timer takes the clock at an output delay's reference pin early
  for setup where OpenSTA takes it late. The flow now sets those delays as
  OpenSTA reads them, times each corner in a mode of its own, reads the open
  extractor's parasitics on the routed stages, and times each input of a
  gate on its own. ``make timing-agreement`` holds the 100 worst setup and
  hold endpoints of every mode to sign-off within 3 ps; the tile agreed
  within 1.2 ps and the unit within 1.4 ps in the release run, with the
  unit's endpoints that AXI4-Lite inputs start left out at SS and FF.
- No extra setup margin. Both levels repair to the specification's
  uncertainty and derates, and the routed stages keep 2 ps of setup and
  hold, derived in the timing budgets page.
- A power recovery stage and an ECO stage on the routed database of each
  level (``runs/recovery-1.rst``): SLVT cells to LVT, repair buffers that
  timing no longer needs removed, cells and clock leaves sized down, clock
  buffers to LVT, and the last setup misses mended by swapping cells back.
- The router's crosstalk buffering, which no limit asks for, is off. It had
  buffered 770 nets of the unit over the tiles.
- The tile's output port buffers stay at BUFx4f or stronger, for the wires
  between tiles and into the control region.
- ``make power-breakdown`` splits both levels' power into groups at SS, TT
  and FF (``runs/power-1.rst`` for release 1.1).
- The tile views' 57 feed-through arcs are set to the hop that flat timing
  gives between abutted tiles, from a chain of four tiles timed flat and on
  the views (``runs/views-3.rst``). The views had read each hop up to
  0.79 ps slow, 11.8 ps over the sixteen tiles.
- The rail stacks of both power grids are single vias with pads of their
  own, where the arrays' pads had left each V2 and V4 cut narrower than its
  top metal (V2.M3.AUX.2, V4.M5.AUX.2 of the ASAP7 design rule manual); the
  unit's V5 is the kit's own VIA56.
- The floorplan check follows scan chains through pairs of inverters, which
  repair may put on a scan path.

Power
-----

Both releases at the sign-off workload's activity, from ``make
power-breakdown`` on the release runs (mW, unit as sixteen tiles and the
top; release 1.2 from the layouts of the release run, ``runs/release-4.rst``):

.. list-table:: Unit power at the workload's activity, 1.11 GHz, releases 1.1 and 1.2 (mW)
   :header-rows: 1

   * - group
     - SS, 1.1 / 1.2
     - TT, 1.1 / 1.2
     - FF, 1.1 / 1.2
     - leakage at SS, 1.1 / 1.2
   * - logic: accumulate trees and tile chain
     - 16.40 / 13.21
     - 15.66 / 14.62
     - 20.56 / 19.38
     - 2.43 / 0.89
   * - clock tree
     - 11.89 / 10.76
     - 11.82 / 11.50
     - 15.97 / 15.37
     - 1.95 / 1.09
   * - logic: conversion and operand copy
     - 8.18 / 6.46
     - 8.02 / 7.27
     - 10.48 / 9.56
     - 1.24 / 0.45
   * - logic: product trees
     - 6.18 / 6.09
     - 7.13 / 7.12
     - 9.58 / 9.57
     - 0.35 / 0.28
   * - flop clock pins
     - 4.58 / 4.65
     - 5.60 / 5.64
     - 7.23 / 7.28
     - 0.00 / 0.00
   * - logic: fold and digit broadcast
     - 4.73 / 3.99
     - 5.09 / 4.56
     - 6.60 / 5.89
     - 0.55 / 0.32
   * - flop data and internal
     - 4.50 / 4.71
     - 4.34 / 4.44
     - 5.58 / 5.71
     - 1.07 / 1.16
   * - other logic: control, scan, setup, AXI, checkpoint
     - 1.49 / 1.26
     - 1.39 / 1.26
     - 1.78 / 1.64
     - 0.40 / 0.24
   * - total
     - 57.96 / 51.13
     - 59.04 / 56.39
     - 77.77 / 74.39
     - 8.00 / 4.44

The largest groups at TT are the accumulate trees, down 1.04 mW, and the
clock tree, down 0.32 mW. Leakage at SS fell from 7.995 to 4.435 mW: SLVT
cells leak 1.95 mW (5.98 mW in 1.1) and make up 6.8% of the cells (29.3%),
and the clock tree's buffers are mostly LVT now. The flops' clock pins are
unchanged, since no gating changed. The candidate ``3ccc952`` drew
55.52 mW at TT and leaked 4.41 mW at SS; its clock tree drew 10.46 mW at TT,
1.04 mW less than this release's, whose tile tree came out larger on the
split rail stacks.

Sign-off
--------

A clean checkout of ``2c3190c`` ran ``make signoff``, ``make
handoff`` and ``make trial`` with an empty build folder
(``runs/release-4.rst``). Both levels pass the sign-off command in full,
lock, levels and record included, and every check of the project's own
passes; ``signoff/pending`` is empty. Worst slack: tile setup +2.0 ps and
hold +2.0 ps, unit setup +3.7 ps and hold +0.2 ps, flat setup at SS +2.0 ps
and hold at FF +0.8 ps. The tile views are within 8.3 ps of flat timing at
every tile port and corner, the unit's views within 0.8 ps.

Open items
----------

- The unit's hold slack at FF is +0.16 ps in sign-off, at
  ``tile[15].u_tile/control_in[7]``: the ECO stage reported +2.1 ps after
  routing its 35 hold buffers, and the finished layout's extracted
  parasitics read +0.2 ps in the flow and in sign-off alike.
- The tile views read some broadcast inputs better than flat timing, by up
  to 8.3 ps at SS (limit 10 ps).
- The tile draws 3.435 mW at TT, 1.6% more than the power table in the
  views, which comes from the layouts of ``b370ebd``.
- The clock tree ahead of the gates draws 0.30 mW a tile, mostly to reach
  the 78 table entry gates, which stay shut outside setup. One gate ahead of
  each slice's table gates would stop that branch, but needs an RTL change.
  The conversion adders draw 0.41 mW a tile although their result is used
  once in 100 cycles, which also needs an RTL change to hold.
- The router gives paths from AXI4-Lite inputs no credit for the source
  latency of ``axi_clk`` that launch and capture share, and reads them 17 to
  19 ps pessimistic at FF and up to 31 ps at SS, at over 20 ps of hold and
  390 ps of setup slack. The timing agreement check leaves those endpoints
  of the unit out at SS and FF.
- One mutant at each level, a clock inversion at one table entry's clock
  gate, survives because no input at the unit's ports can show it.
- The unit's layout depends on its tile views through timing-driven
  placement.
- The kit's DRC deck still marks the vias on the grids' wide straps (the
  tile's V4 on its M5 straps, the unit's V5 to V7) and the router's M4 and
  M5 line ends, against the ASAP7 design rule manual, and marks rules that
  stock blocks break too: 17,542 places in 10 rules on the release 1.2 tile
  (19,874 in 11 on release 1.1's), none of them ``V2.M3.AUX.2`` any more,
  and 351,427 in 14 rules on the unit (393,057 in 13). The unit's top shows
  77 ``GATE.S.1`` and one ``GATE.ACTIVE.S.4`` that release 1.1 did not, which
  were not analysed (the integration guide, DRC with the kit's deck).
- Not measured at the chip level: IR drop from real feed points, DRC and LVS
  of a whole chip, orientations other than R0, the shift and capture modes
  at the chip level, and crosstalk. The integration guide lists them.

Rebuilding the views
--------------------

From a checkout of ``2c3190c`` on a machine with the tools that
``tools/README.rst`` lists and the ``signoff`` command::

    make signoff
    make handoff
    make trial

The first rebuilds both levels and signs them off, the second writes the
views into ``build/handoff/msu/`` and ``build/handoff/msu_tile/`` and checks
the unit's views, and the third builds the 24-unit test chip from those
views.
