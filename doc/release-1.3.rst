Matsumoto-MSU release 1.3
=========================

Release 1.3 is commit ``f7cd0e8``. It delivers the modular squaring unit of
release 1.2 with a power ECO in both levels: a clock gate ahead of each
slice's 26 table entry gates, and a hold on the conversion inputs of slices 1
and 2 of every tile. The RTL change is ``eco/power.patch``, which make
applies to a copy of the frozen RTL, and the layouts are release 1.2's,
rebuilt by make and changed by a scripted ECO stage at each level. Ports,
pins, outlines and LEF abstracts of both levels are those of release 1.2,
and no placed cell of the tile moved. The unit draws 52.98 mW at TT on the
workload, 6.1% below release 1.2, and leaks 4.897 mW at SS, 10.4%
more. Both miss the release's power targets (8% lower, at most 5% more).

Changes since 1.2
-----------------

- The RTL patch gives each slice a branch clock gate (``u_table_gate``),
  enabled by that slice's setup write with ``scan_en`` as its test enable,
  ahead of its 26 entry gates, and holds the accumulator rows and overlaps
  of slices 1 and 2 at 0 outside the conversion cycle, with a copy of the
  registered convert bit for each held slice. Slice 0 is not held, because
  its low sum is ``convert_out``, on a path to the next tile with no room at
  SS for the hold gate (34 ps short, and still 3 ps short after 580 swaps to
  SLVT). The fold index is not held, because its AND with each table entry
  is shared with the accumulate tree and changes once a pass. The top's
  coefficient-47 conversion draws 1.1 uW and gets no hold.
- The patched RTL is proved equal to the frozen RTL at every register and
  every output of the tile and of the unit (``make eco-equivalence``), and
  the locked testbench passes on it and on the ECO'd netlists. A check of
  the project's own (``make power-intent``) sees no held input move outside
  the conversion cycle and no branch clock edge without a table write in the
  workload and setup runs, and fails on a copy with the enables tied to 1.
- The tile's ECO stage (``flow/tile_power_eco.tcl``) decodes each slice's
  setup write from the registered setup bus, puts the three branch gates on
  the tile's clock input beside the root buffer with the slices' leaf
  buffers behind them, and places 143 hold gates where only the conversion
  reads the held registers, with ten copies of the convert bit among them on
  clock buffers of their own. Repair rounds on the open extractor's
  parasitics swap cells to SLVT and add hold buffers, and put back any cell
  that repair moves (``runs/power-eco-1.rst``).
- The unit's ECO stage (``flow/unit_power_eco.tcl``) times the release 1.2
  unit on the new tile views and repairs setup and hold on extracted
  parasitics round by round, until both hold their 2 ps margins. It mends
  release 1.2's hold of +0.16 ps at ``tile[15].u_tile/control_in[7]``.
- Each ECO'd level has its own sign-off configuration
  (``signoff/msu_tile_eco.toml``, ``signoff/msu_eco.toml``) with release
  1.2's locked limits and a ``[frozen]`` table against release 1.2's layout.
  ``make signoff`` rebuilds release 1.2, signs it off, applies the ECO and
  signs off the ECO'd levels with every check of the project's own.
  ``make handoff`` now hands off release 1.3.
- ``make table-clock`` holds the table registers' clock arrival of the
  ECO'd tile within 5 ps of release 1.2's at SS, TT and FF.

Power
-----

Both releases at the sign-off workload's activity, from ``make
power-breakdown`` (release 1.2, ``runs/release-4.rst``) and ``make
eco-power-breakdown`` (release 1.3, ``runs/release-5.rst``) on the release
runs (mW, unit as sixteen tiles and the top):

.. list-table:: Unit power at the workload's activity, 1.11 GHz, releases 1.2 and 1.3 (mW)
   :header-rows: 1

   * - group
     - SS, 1.2 / 1.3
     - TT, 1.2 / 1.3
     - FF, 1.2 / 1.3
     - leakage at SS, 1.2 / 1.3
   * - logic: accumulate trees and tile chain
     - 13.21 / 13.54
     - 14.62 / 14.76
     - 19.38 / 19.55
     - 0.89 / 1.01
   * - clock tree, the gates included
     - 10.76 / 8.59
     - 11.50 / 8.81
     - 15.37 / 11.73
     - 1.09 / 1.19
   * - logic: conversion and operand copy
     - 6.46 / 5.42
     - 7.27 / 5.91
     - 9.56 / 7.74
     - 0.45 / 0.53
   * - logic: product trees
     - 6.09 / 6.09
     - 7.12 / 7.12
     - 9.57 / 9.57
     - 0.28 / 0.28
   * - flop clock pins
     - 4.65 / 4.86
     - 5.64 / 5.87
     - 7.28 / 7.59
     - 0.00 / 0.00
   * - logic: fold and digit broadcast
     - 3.99 / 4.12
     - 4.56 / 4.68
     - 5.89 / 6.05
     - 0.32 / 0.34
   * - flop data and internal
     - 4.71 / 4.76
     - 4.44 / 4.46
     - 5.71 / 5.74
     - 1.16 / 1.19
   * - other logic: control, scan, setup, AXI, checkpoint
     - 1.25 / 1.45
     - 1.26 / 1.37
     - 1.64 / 1.78
     - 0.24 / 0.35
   * - total
     - 51.13 / 48.83
     - 56.39 / 52.98
     - 74.39 / 69.74
     - 4.44 / 4.90

The two groups that the ECO aims at fell at TT by 2.69 mW (the clock tree,
whose leaf buffers behind the branch gates and the entry gates' clock pins
now rest outside setup) and by 1.36 mW (the conversion), 0.25 mW a tile
together, against the 0.71 mW a tile that release 1.2's breakdown put in
them. Slice 0's conversion, which is not held, and the operand copy's
shift multiplexers stay in the conversion group. The copies of the convert
bit and their clock buffers add to the flops' clock pins, and the hold
buffers that the table registers' new clock spread called for add to the
scan and accumulate groups. The unit draws 6.1% less at TT, short of the 8%
target (51.88 mW). Leakage at SS rose 10.4%, over the 5% bound (4.66 mW):
the SLVT cells that setup repair needed after the hold gates leak 2.30 mW
(1.95 mW in 1.2), and the new cells and hold buffers the rest.

What the ECO changed
--------------------

The sign-off command's frozen check compares each ECO'd layout with release
1.2's, and both keep their ports, pins, pin order and outline, and the tile
every placed cell.

.. list-table:: The ECO'd layouts against release 1.2's, from the frozen check
   :header-rows: 1

   * - level
     - cells added
     - cells resized
     - cells moved or removed
     - nets routed again
   * - tile
     - 692 (fill included)
     - 286
     - 0
     - 1,722
   * - unit top
     - 53
     - 20
     - 0
     - 155

In the tile, 185 cells make the change: 143 hold gates, ten copies of the
convert bit with their inverters, clock buffers and feed buffers, three
branch gates, seven copies of leaf buffers behind them and eight gates that
decode each slice's setup write. The rest are hold buffers and the fill that
the new cells displaced, and the resized cells are threshold swaps of setup
repair. The unit's 53 cells are hold and setup buffers of its ECO stage on
the new tile views. The LEF abstracts of both levels are equal to release
1.2's, file for file.

The table registers' clock, tile alone with the constraints' driver at the
clock input (``make table-clock``), and in the flat unit (the release run's
flat timing), against release 1.2:

.. list-table:: Mean clock arrival at the 1,716 table registers of a tile (ps)
   :header-rows: 1

   * - corner
     - tile, 1.2 / 1.3
     - shift, mean and range
     - flat unit, shift of the table registers / of the other registers
   * - SS
     - 158.6 / 163.6
     - +4.98 (-5.3 to +12.7)
     - +3.5 / +5.6
   * - TT
     - 119.0 / 121.2
     - +2.15 (-5.7 to +7.6)
     - +3.3 / +6.0
   * - FF
     - 97.5 / 98.4
     - +0.89 (-5.7 to +6.2)
     - +3.9 / +6.6

The register nearest the mean arrival, from which the tile's port budgets
count, moved at SS from ``slice[0].u_slice.overlap[2]`` (157.9 ps) to a
table register (163.7 ps). The three branch gates' clock pins on the tile's
clock input put every register of the tile later: 7.4 ps at SS behind the
constraints' driver at the tile's clock port, and 5.6 to 6.6 ps in the flat
unit, whose tree drives sixteen such inputs. The table registers, driven by
the gates, move less than the rest of the tile at every corner.

Sign-off
--------

A clean checkout of ``f7cd0e8`` ran ``make signoff``, ``make handoff``
and ``make trial`` with an empty build folder (``runs/release-5.rst``).
Release 1.2's levels came out as in its own release run and passed again,
and both ECO'd levels pass the sign-off command in full, lock, frozen, levels
and record included. Every check of the project's own passes on both
releases' levels, ``make table-clock`` included, and ``signoff/pending`` is
empty. Worst slack: tile setup +1.6 ps and hold +2.0 ps, unit setup +3.3 ps
and hold +2.1 ps, flat setup at SS +2.1 ps and hold at FF +0.1 ps. The tile
views are within 8.6 ps of flat timing at every tile port and corner, the
unit's views within 0.8 ps, and the flow's routed timing within 0.7 ps of
sign-off at the 100 worst endpoints of every mode. The trial placed 24 units
of release 1.3 and met every unit port (worst hold +2.7 ps at FF).

Open items
----------

- The unit draws 52.98 mW at TT, 6.1% below release 1.2, where the target
  asks 8% (51.88 mW). Holding slice 0's conversion would give most of the
  rest, but its path to ``convert_out`` has no room for the hold gate at SS.
  Three configurations were tried (``runs/power-eco-1.rst``).
- The unit leaks 4.897 mW at SS, 10.4% more than release 1.2, over the 5%
  bound (4.66 mW). The ECO's setup repair passed the tile's share of the
  bound to reach 1.5 ps of setup, and about 500 hold buffers mend the scan
  hops that the table registers' clock spread left short.
- Flat hold at FF is +0.1 ps, at a scan input of a table register in
  ``tile[9]``, where the tile alone reads +2.0 ps.
- The table registers' mean arrival at SS is 4.98 ps after release 1.2's,
  within the 5 ps bound by 0.02 ps, and single registers range from -5.3 to
  +12.7 ps.
- The router gives paths from AXI4-Lite inputs no credit for the source
  latency of ``axi_clk`` that launch and capture share, so the timing
  agreement check leaves those endpoints of the unit out at SS and FF.
- One mutant at each level, a clock inversion at one table entry's clock
  gate, survives because no input at the unit's ports can show it.
- The kit's DRC deck marks the tile in 18,077 places in 11 rules (17,542 in
  10 for release 1.2). The new rule, ``V1.S.4``, is drawn by the kit's
  DFFHQNx1 in the ten copies of the convert bit, 0.1 nm short of the
  manual's 27 nm. The rest rose on the ECO's routes, in rules that release
  1.2 already broke (``runs/kit-deck-3.rst``). The unit shows 360,005
  markers in 15 rules (351,427 in 14), 70,773 of them in the top (70,755). The 77 ``GATE.S.1`` and one
  ``GATE.ACTIVE.S.4`` of release 1.2's unit top do not apply
  (``runs/kit-deck-2.rst``).
- Not measured at the chip level: IR drop from real feed points, DRC and LVS
  of a whole chip, orientations other than R0, the shift and capture modes
  at the chip level, and crosstalk. The integration guide lists them.

Rebuilding the views
--------------------

From a checkout of ``f7cd0e8`` on a machine with the tools that
``tools/README.rst`` lists and the ``signoff`` command::

    make signoff
    make handoff
    make trial

The first rebuilds release 1.2 and signs it off, applies the ECO to both
levels and signs off the ECO'd levels, the second writes the views of
release 1.3 into ``build/handoff/msu/`` and ``build/handoff/msu_tile/`` and
checks the unit's views, and the third builds the 24-unit test chip from
those views. ``make eco-rtl-checks`` proves the RTL patch and runs the
testbench and the power-intent check on the patched copy.
