Matsumoto-MSU release 1.4
=========================

Release 1.4 is commit ``73df553``. It delivers the modular squaring unit of
release 1.2 with a power change in every tile: a clock gate ahead of each
slice's 26 table entry gates, and a hold on the conversion inputs of all
three slices. The RTL change is ``eco/respin.patch``, which make applies to a
copy of the frozen RTL. The tile is placed and routed again from that copy
behind release 1.2's outline, pins and pin order, so its LEF abstract is
release 1.2's, and release 1.2's routed unit is timed again on the new tile
views by release 1.3's unit ECO stage. The unit draws 50.56 mW at TT on the
workload, 10.3% below release 1.2, and leaks 4.493 mW at SS, 1.3% more, which
meets both power targets that release 1.3 missed.

Changes since 1.3
-----------------

- The RTL patch is release 1.3's with slice 0 held as well. Each slice's
  accumulator rows and overlaps pass through AND gates enabled by its own
  copy of the registered convert bit. The fold index and the top's
  coefficient-47 conversion stay unheld, as in release 1.3. Between
  conversions ``convert_out`` now carries only the part of slice 0's sum that
  comes from the table entries and the fold index, so the tile is proved
  register by register and ``convert_out`` in the conversion cycle, and the
  unit at every register and output (``make respin-equivalence``).
- The tile is implemented again with release 1.2's flow. The floorplan and
  pins are read from release 1.2's routed tile. The clock tree step sizes
  the branch gates to ICGx4 SLVT, takes the 78 table entry gates behind them
  to SLVT, builds the tree with its root buffer at release 1.2's place and
  repairs slew with a margin. Release 1.2's power recovery runs after
  routing (``runs/respin-1.rst``).
- Slice 0's hold fits release 1.2's conversion budget: the tile meets 500 ps
  from its registers to ``convert_out`` with 1.6 ps to spare at SS, so the
  split between ``convert_out`` and ``convert_in`` stays.
- The unit is release 1.2's routed unit, timed on the new tile views and
  repaired on extracted parasitics by release 1.3's unit ECO stage, which
  added 8 cells and resized 11.
- Each level has a sign-off configuration of its own
  (``signoff/msu_tile_respin.toml``, ``signoff/msu_respin.toml``) with
  release 1.2's locked limits and a ``[frozen]`` table against release 1.2's
  layout. ``make signoff`` builds and signs off releases 1.2 and 1.4,
  ``make handoff`` hands off release 1.4, and release 1.3 moves to ``make
  release-1.3``. ``make test`` builds releases 1.2 and 1.4.
- ``make respin-tree-arrivals`` and ``make respin-clock-arrival`` hold the
  table registers' and all registers' mean clock arrival within 5 ps of
  release 1.2's, on the placed tree and on the routed tile.

Power
-----

The three releases at the sign-off workload's activity, from ``make
power-breakdown`` (release 1.2) and ``make respin-power-breakdown`` (release
1.4) in the release run of 1.4, and ``make eco-power-breakdown`` in release
1.3's own release run (mW, unit as sixteen tiles and the top):

.. list-table:: Unit power at the workload's activity, 1.11 GHz, releases 1.2, 1.3 and 1.4 (mW)
   :header-rows: 1

   * - group
     - SS, 1.2 / 1.3 / 1.4
     - TT, 1.2 / 1.3 / 1.4
     - FF, 1.2 / 1.3 / 1.4
     - leakage at SS, 1.2 / 1.3 / 1.4
   * - logic: accumulate trees and tile chain
     - 13.21 / 13.54 / 13.54
     - 14.62 / 14.76 / 15.20
     - 19.38 / 19.55 / 20.12
     - 0.89 / 1.01 / 0.87
   * - clock tree, the gates included
     - 10.76 / 8.59 / 7.80
     - 11.50 / 8.81 / 8.00
     - 15.37 / 11.73 / 10.60
     - 1.09 / 1.19 / 1.13
   * - logic: conversion and operand copy
     - 6.46 / 5.42 / 4.21
     - 7.27 / 5.91 / 4.49
     - 9.56 / 7.74 / 5.85
     - 0.45 / 0.53 / 0.53
   * - logic: product trees
     - 6.09 / 6.09 / 6.05
     - 7.12 / 7.12 / 7.07
     - 9.57 / 9.57 / 9.51
     - 0.28 / 0.28 / 0.28
   * - flop clock pins
     - 4.65 / 4.86 / 4.69
     - 5.64 / 5.87 / 5.69
     - 7.28 / 7.59 / 7.35
     - 0.00 / 0.00 / 0.00
   * - logic: fold and digit broadcast
     - 3.99 / 4.12 / 4.02
     - 4.56 / 4.68 / 4.62
     - 5.89 / 6.05 / 5.97
     - 0.32 / 0.34 / 0.30
   * - flop data and internal
     - 4.71 / 4.76 / 4.65
     - 4.44 / 4.46 / 4.39
     - 5.71 / 5.74 / 5.64
     - 1.16 / 1.19 / 1.14
   * - other logic: control, scan, setup, AXI, checkpoint
     - 1.25 / 1.45 / 1.13
     - 1.26 / 1.37 / 1.10
     - 1.64 / 1.78 / 1.42
     - 0.24 / 0.35 / 0.25
   * - total
     - 51.13 / 48.83 / 46.08
     - 56.39 / 52.98 / 50.56
     - 74.39 / 69.74 / 66.47
     - 4.44 / 4.90 / 4.49
   * - of which SLVT cells
     - -
     - -
     - -
     - 1.95 / 2.30 / 1.94

The clock tree fell by 3.50 mW at TT against release 1.2 (0.81 mW more than
release 1.3 took off), since the branch gates shut the table's leaf buffers
and the entry gates' clock pins outside setup and the tree was built again
around them. The conversion group fell by 2.78 mW (1.42 mW more than release
1.3), which is slice 0's conversion, held in this release. The accumulate
group rose by 0.58 mW at TT on the new placement and routing; its cause was
not traced cell by cell. The
unit draws 10.3% less at TT than release 1.2, past the 8% target (51.88 mW),
and leaks 1.3% more at SS, within the 5% bound (4.66 mW). SLVT cells leak
1.94 mW at SS (1.95 mW in 1.2, 2.30 mW in 1.3).

.. list-table:: Routed tile of each release, from ``make respin-tile-census``, the power breakdowns and the sign-off runs
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
     - 1.4
   * - standard cells
     - 15,637
     - 16,329
     - 15,877
   * - SLVT cells (share)
     - 1,077 (6.9%)
     - 1,316 (8.1%)
     - 983 (6.2%)
   * - hold buffers
     - 466
     - 973
     - 460
   * - leakage at SS, LVT / SLVT cells (power breakdown)
     - 0.150 / 0.119 mW
     - 0.157 / 0.141 mW
     - 0.154 / 0.119 mW
   * - tile power at TT (sign-off)
     - 3.435 mW
     - 3.217 mW
     - 3.071 mW

What changed in the layouts
---------------------------

The sign-off command's frozen check compares each layout of release 1.4 with
release 1.2's. Both keep their ports, pins, pin order and outline, and the
LEF abstracts of both levels are equal to release 1.2's, file for file. The
tile is placed and routed anew inside them (1,640 cells added, 1,400
removed, 9,244 resized and 14,229 moved against release 1.2's, counted by
name), and the unit top keeps release 1.2's placement but for 8 cells added
and 11 resized by its ECO stage on the new tile views, with 81 nets routed
again.

The tile's clock tree puts its root buffer where release 1.2 has it, so the
clock pin's capacitance in the views stays within 0.14 fF of release 1.2's.

.. list-table:: Tile clock against release 1.2
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - clock pin capacitance in the views, 1.2 / 1.4 (fF)
     - 4.97 / 4.84
     - 5.17 / 5.03
     - 5.47 / 5.33
   * - mean arrival of the 1,716 table registers, shift (ps), routed
     - +1.3
     - +0.4
     - -0.3
   * - mean arrival of all 2,393 registers, shift (ps), routed
     - +1.6
     - +0.7
     - +0.1
   * - table / all registers on the placed tree, before routing, shift (ps)
     - -0.6 / +0.8
     - -0.7 / +0.4
     - -1.0 / -0.1

The branch gates are sized to ICGx4 SLVT by the tile's clock tree step, and
the table's 78 entry gates behind them go to SLVT, which takes the branch
gate's delay back on the table's clock (``runs/respin-1.rst``).

Sign-off
--------

A clean checkout of ``73df553`` ran ``make signoff``, ``make handoff``,
``make trial`` and ``make release-1.3`` with an empty build folder
(``runs/release-6.rst``). Release 1.2's levels came out as in its own
release run and passed again, and both levels of release 1.4 pass the
sign-off command in full, lock, frozen, levels and record included. Every
check of the project's own passes on both releases' levels, the clock
arrival checks included, and ``signoff/pending`` is empty. Worst slack: tile
setup +1.6 ps and hold +2.0 ps, unit setup +2.4 ps and hold +2.05 ps, flat
setup at SS +1.8 ps and hold at FF +2.0 ps. The path to ``convert_out``, with
slice 0's hold on it, keeps 1.6 ps at SS within release 1.2's 500 ps, so the
conversion budget's split stays. The tile views are within 4.3 ps of flat
timing at every tile port and corner, the unit's views within 1.0 ps, and
the flow's routed timing within 1.4 ps of sign-off at the 100 worst
endpoints of every mode. The trial placed 24 units of release 1.4 and met
every unit port (worst setup +569.1 ps at SS, worst hold +7.3 ps
at FF, against +12.1 ps in release 1.2 and +2.7 ps in release 1.3).

Open items
----------

- ``convert_out`` is not 0 between conversions, since the fold index and
  the table entries stay unheld. The unit's function is unchanged.
- Flat hold at FF is +2.0 ps, at the flow's margin with nothing more in hand.
- The branch gates' enables cross the tile from the write decoders; their
  slew is repaired with a 20% margin after the tree.
- The odd-pair failing case of the floorplan check runs on release 1.2's
  tile.
- The router gives paths from AXI4-Lite inputs no credit for the source
  latency of ``axi_clk`` that launch and capture share, so the timing
  agreement check leaves those endpoints of the unit out at SS and FF.
- The kit's DRC deck marks the tile in 18,082 places in 10 rules (release
  1.3: 18,077 in 11) and the unit in 360,073 places in 14 rules (360,005 in
  15), 70,761 of them in the top, in rules that stock blocks break too,
  while sign-off's DRC passes. The release 1.3 rule ``V1.S.4`` is gone. The
  vias on the grids' wide straps and the router's M4 and M5 line ends still
  break the ASAP7 design rule manual (``runs/kit-deck-4.rst``).
- Not measured at the chip level: IR drop from real feed points, DRC and LVS
  of a whole chip, orientations other than R0, the shift and capture modes
  at the chip level, and crosstalk. The integration guide lists them.

Rebuilding the views
--------------------

From a checkout of ``73df553`` on a machine with the tools that
``tools/README.rst`` lists and the ``signoff`` command::

    make signoff
    make handoff
    make trial

The first rebuilds release 1.2 and signs it off, then builds release 1.4's
tile and unit and signs them off, the second writes the views of release 1.4
into ``build/handoff/msu/`` and ``build/handoff/msu_tile/`` and checks the
unit's views, and the third builds the 24-unit test chip from those views.
``make respin-rtl-checks`` proves the RTL patch and runs the testbench and
the power-intent check on the patched copy, and ``make release-1.3`` builds
release 1.3 again.
