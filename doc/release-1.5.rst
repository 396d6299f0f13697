Matsumoto-MSU release 1.5
=========================

Release 1.5 is a derivative of release 1.4, beside it: the same tile, file
for file, and the same unit netlist, placed and routed again in an outline
11.3% smaller. The unit keeps release 1.4's width, south pins and pin order
of both edges, so the chip team's routing to the control port, clock, reset
and interrupt stands, and ``scan_in`` keeps its x on the new north edge.
Release 1.4 stays as it was frozen, and ``make handoff HANDOFF_RELEASE=1.4``
still hands it off.

Outline
-------

.. list-table:: Unit outline, releases 1.4 and 1.5
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - outline
     - 123.984 x 487.350 um
     - 123.984 x 432.270 um
   * - area
     - 60,423.7 um2
     - 53,594.6 um2 (11.3% less; target at most 54,381.3)
   * - channel between tiles
     - 4.32 um (16 rows)
     - 1.08 um (4 rows)
   * - tile pitch along the column
     - 29.16 um
     - 25.92 um
   * - north channel
     - 4.32 um (16 rows)
     - 1.08 um (4 rows)
   * - control region
     - 20.25 um (75 rows)
     - 17.01 um (63 rows)
   * - height over width
     - 3.93
     - 3.49
   * - 24-unit test chip of the trial
     - 2,978.208 x 497.610 um, 1,481,986 um2
     - 2,978.208 x 442.530 um, 1,317,946 um2 (11.1% less)

Each height is derived in the plan (Floorplan, Compact unit). A channel's own
cells (a trunk node, a strip of scan-enable buffers, a few repair buffers)
fill at most 16% of one row, but the router's tap step drops every band of
fewer than four rows, so a channel is the row left out beside each tile edge
and two free rows. The north channel holds the left-out row, a row of fill and
taps, and the tie fence of two rows, which starts 0.54 um above tile 0. The
control region's height was chosen at global route: 56 rows ran out of hold
buffers, 63 rows met timing with margin, and the routed region is 51% full
(``runs/compact-1.rst``). The census of both units by region is in
``runs/census-1.rst``.

Changes since 1.4
-----------------

- ``flow/msu_compact.tcl`` holds the derivative's settings and sources
  release 1.4's. The shared unit scripts take three settings whose release
  1.2 values leave them unchanged: the floorplan takes out the rows beside the
  tiles itself where the tap step would drop the whole band, a repair buffer
  whose chain of buffers serves the cells of one fence joins that fence (the
  resizer had put 95 hold buffers of the control region's nets into tile 15
  in the channel over it in release 1.4), and the last buffer of the delay
  chain ahead of the top's own tree is sized to the tiles' mean arrival.
- The unit's trunk is built by release 1.2's script for the 25.92 um pitch.
  Neighbouring tiles' clock pins are within 1.8 ps of each other at SS, TT
  and FF (``make compact-neighbour-skew``, bound 8 ps), and no channel holds
  a hold buffer.
- ``signoff/msu_compact.toml`` signs the unit off with the locked unit limits
  and freezes its ports, pins and pin order against release 1.4's routed
  unit, the scan inputs excepted. ``make compact-floorplan-check`` holds the
  area and the width.
- ``make test`` builds release 1.5's chain alone (release 1.2's tile, release
  1.4's tile and the derivative's unit), with its checks, hand-off and the
  proofs of the tile's and the unit's finished netlists. Release 1.2's unit
  and release 1.4's re-timed unit move to ``make release-1.4``. ``make
  signoff`` signs off releases 1.2, 1.4 and 1.5, and ``make handoff`` hands
  off release 1.5. CI's rehearsal took 1,547 s on an idle machine
  (release 1.4: 2,276 s).
- The shift-power window is 5,500 cycles, longer than the longest chain
  (5,011 flops), and the session holds the window against the longest chain
  that the same run's flush measured.

Power
-----

The unit at the sign-off workload's activity, from ``make
respin-power-breakdown`` and ``make compact-power-breakdown`` (mW, unit as
sixteen tiles and the top):

.. list-table:: Unit power at the workload's activity, 1.11 GHz, releases 1.4 and 1.5 (mW)
   :header-rows: 1

   * - group
     - SS, 1.4 / 1.5
     - TT, 1.4 / 1.5
     - FF, 1.4 / 1.5
     - leakage at SS, 1.4 / 1.5
   * - logic: accumulate trees and tile chain
     - 13.54 / 13.54
     - 15.20 / 15.20
     - 20.12 / 20.12
     - 0.87 / 0.87
   * - clock tree, the gates included
     - 7.80 / 7.78
     - 8.00 / 7.98
     - 10.60 / 10.57
     - 1.13 / 1.13
   * - logic: conversion and operand copy
     - 4.21 / 4.21
     - 4.49 / 4.49
     - 5.85 / 5.85
     - 0.53 / 0.53
   * - logic: product trees
     - 6.05 / 6.05
     - 7.07 / 7.07
     - 9.51 / 9.51
     - 0.28 / 0.28
   * - flop clock pins
     - 4.69 / 4.69
     - 5.69 / 5.69
     - 7.35 / 7.35
     - 0.00 / 0.00
   * - logic: fold and digit broadcast
     - 4.02 / 4.00
     - 4.62 / 4.60
     - 5.97 / 5.94
     - 0.30 / 0.30
   * - flop data and internal
     - 4.65 / 4.65
     - 4.39 / 4.39
     - 5.64 / 5.64
     - 1.14 / 1.14
   * - other logic: control, scan, setup, AXI, checkpoint
     - 1.13 / 1.17
     - 1.10 / 1.15
     - 1.42 / 1.48
     - 0.25 / 0.25
   * - total
     - 46.08 / 46.09
     - 50.56 / 50.57
     - 66.47 / 66.47
     - 4.49 / 4.50
   * - of which SLVT cells
     - -
     - -
     - -
     - 1.94 / 1.95

The tiles are release 1.4's, so only the top's share moves. The clock tree
and the broadcast draw 0.02 mW less each at TT on the shorter column, and the
top's other logic 0.05 mW more, which was not traced cell by cell. The top
holds 447 hold buffers against release 1.4's 533 (``runs/census-1.rst``). The unit draws 50.57 mW at TT, 0.01% above release
1.4 (bound 1%, 51.07 mW), and leaks 4.496 mW at SS, 0.07% above (bound 1%,
4.538 mW). In scan shift at 200 MHz it draws 48.55 mW at TT over the new
window (release 1.4: 48.51 mW over the same window).

Sign-off
--------

Release 1.5's unit passes the sign-off command in full (``SIGNOFF PASS
msu_compact``, frozen and record included) on release 1.4's tile views, and
every check of the project's own passes on it. Worst slack: unit on the
tile's views setup +3.2 ps at SS and hold +2.09 ps at FF (release 1.4: +2.4
and +2.05), flat setup at SS +1.8 ps and hold at FF +2.0 ps (release 1.4: the
same), at a scan input of a table register in ``tile[0]``. The tile is
release 1.4's (setup +1.6 ps, hold +2.0 ps). The tile views are within
4.9 ps of flat timing at every tile port and corner, the unit's views within
2.8 ps, and the flow's routed timing within 0.64 ps of sign-off at the 100
worst endpoints of every mode. SLVT shares are 6.2% (tile), 4.4% (unit top)
and 6.1% (unit with its tiles). Clock insertion at SS is 180 ps in the tile
and 399 ps in the unit, skew 35 ps and 43 ps. Static IR drop of tile and unit
together is 0.85% on VDD and 0.87% on VSS. The trial placed 24 units of
release 1.5 from their views alone, routed with no violation, and met every
unit port at SS and FF (worst setup +522.0 ps at SS, worst hold +7.3 ps at
FF, as in release 1.4), with the router and OpenSTA within 0.06 ps at all
2,664 timed unit pins, and the seam of two abutted copies was clean.

Open items
----------

- Flat hold at FF is +2.0 ps, at the flow's margin with nothing more in hand,
  as in release 1.4.
- The ``irq`` output leaves 151 ps of its 450 ps budget at SS, against
  262 ps in release 1.4, since the NOR gate between its register and its
  port buffer was placed about 41 um east of both (187 ps slew on the
  register's 14 fF). The views' delay from
  ``clk`` to ``irq`` is about 110 ps longer, and the trial's worst setup moved
  with it from +569.1 to +522.0 ps.
- The scan-enable tree's buffers of the control region's flops stand in the
  channels over tiles 11 to 15 (83 cells), as release 1.4's did, and their
  wires cross those tiles on M7. They are kept as built and join no fence.
- The control region's height rests on one global route at each of four
  heights, two of them with the flow before the fence rule, and on no repeat.
- Release 1.4's open items stand: ``convert_out`` is not 0 between
  conversions, the branch gates' enables are repaired with a 20% slew margin,
  the odd-pair failing case of the floorplan check runs on release 1.2's
  tile, the timing agreement leaves the unit's AXI4-Lite input endpoints out
  at SS and FF, and the kit's deck still marks the wide straps' vias and the
  router's line ends. On release 1.5's unit it marks 346,844 places in 12
  rules, 57,532 in the top (release 1.4: 360,073 in 14, 70,761); the 77
  ``GATE.S.1`` markers on the north channel's ties are gone and the router's
  M4 and M5 rules in the top rose by 102 (``runs/kit-deck-5.rst``).
- Not measured at the chip level: IR drop from real feed points, DRC and LVS
  of a whole chip, orientations other than R0, the shift and capture modes
  at the chip level, and crosstalk.

Rebuilding the views
--------------------

From a checkout of the release commit on a machine with the tools that
``tools/README.rst`` lists and the ``signoff`` command::

    make compact-chain
    make handoff
    make trial

The first builds release 1.2's tile, release 1.4's tile from it and release
1.5's unit, the second writes the views of release 1.5 into
``build/handoff/msu/`` and ``build/handoff/msu_tile/`` and checks the unit's
views, and the third builds the 24-unit test chip from those views. ``make
signoff`` signs off releases 1.2, 1.4 and 1.5 and runs every check of the
project's own on them.
