Integration trial: 24 units from their views
============================================

The trial places 24 copies of ``msu`` on a test chip ``msu_trial`` from the
hand-off files ``msu.lef``, ``msu_SS.lib``, ``msu_TT.lib`` and ``msu_FF.lib``
alone, in the way the integration guide tells a chip team to. The copies
stand in one row, all R0, abutted at a pitch of 123.984 um, over a fabric
stub each. The chip is routed to fill, every unit port is timed at SS and FF
in the router and in OpenSTA, and the kit's DRC deck runs across the seam of
two copies of ``msu.gds``. The figures come from ``make trial`` on an empty
``build/integration`` at commit ``6508407`` on 2026-12-26, against the
hand-off views of release 1.0. The trial of the release 1.1 run, on the
unit's new layout, is recorded in ``runs/release-2.rst``.

.. image:: ../doc/images/msu_trial.png
   :alt: the routed trial, 24 units in a row over the fabric's rows

The trial
---------

The die is 2,978.208 x 497.610 um. The units sit at x = 1.296 + 123.984k um
and y = 8.640 um, so every origin is on the 0.432 um grid of the guide. The
thirty rows below them hold the fabric. Each stub is fenced into the upper
twenty rows under its own unit, and the lower ten rows are kept for the clock
and repair buffers and the reset synchronizer. Four rows above the units hold
the tie cells of the scan inputs.

Each stub holds 67 registers that drive the unit's AXI4-Lite inputs, each
toggling on its own, and 41 that capture its AXI4-Lite outputs, all on the
stub's AXI clock. That clock is ``core_clk`` through an ICGx1 whose enable
comes from a divider register, and the same divider sets the register that
drives ``axi_clk_en``, as the guide's AXI clock enable section describes.
Registers on ``core_clk`` drive ``rst_n`` and capture ``irq``. The reset is
synchronized in the middle of the row and passed from stub to stub, one
register a unit. ``scan_en`` and ``test_mode`` have a tie cell each below the
unit, each ``scan_in`` pin has one above it, and ``scan_out`` is left open.
The constraints time the AXI4-Lite pins as two-cycle paths of ``core_clk``,
as the views do, with the unit's 5% derates and 27 ps and 8 ps of clock
uncertainty (``tests/integration/msu_trial.sdc``).

The clock tree
--------------

The first tree was built in one pass over the units' clk pins and the
fabric's registers. The tree builder counts the views' clock tree paths, and
it put the registers 372 ps behind the units' clk pins at SS and 233 ps at
FF, with the whole tree 830 to 1,240 ps deep. At FF, 711 fabric registers,
nearly all of them capturing the units' outputs, missed hold by up to 66 ps
before repair, and repair added 2,481 hold buffers.

The tree is now built from one tap a unit (``tests/integration/cts.tcl``).
The trunk runs from the clock input to the 24 taps, and each tap drives its
unit's clk pin and, through a delay line, its stub's root. Each line is
lengthened until the stub's registers follow the clk pin by the unit's own
insertion delay, so that the unit and its stub share the tree down to the
tap.

With the stubs delayed by the mean register arrival that the guide gives
(370 ps at SS), 82 registers that capture ``s_axi_rdata`` and
``s_axi_rresp`` still missed hold at FF, by up to 18.5 ps. The views' output
arcs leave only about 35 ps between the unit's mean register arrival and its
earliest output change at FF, and the 5% derates on the unit's tree and on
the stub's line take most of that. The stubs are now delayed by the views'
``min_clock_tree_path`` at a 20 ps clock transition, 320.64 ps at SS. No unit
port then misses hold, and only the reset's hop between the middle stubs
does.

.. list-table:: Clock trees as built, before repair, on a first global route
   :header-rows: 1

   * - tree
     - clock cells
     - stub registers behind clk, SS and FF
     - ends short of hold at FF, worst
     - hold buffers
   * - one pass over every sink
     - 641
     - 372 ps, 233 ps
     - 711, -66.0 ps
     - 2,481
   * - taps, the guide's mean arrival
     - 695
     - 367 ps, 216 ps
     - 84, -18.5 ps
     - 339
   * - taps, the views' earliest arrival
     - 645
     - 316 ps, 187 ps
     - 2, -25.7 ps (reset)
     - 14

The router also pads every end that meets hold narrowly when its hold margin
is zero or more, which cost 950 buffers on the fabric at the flow's 5 ps. The
trial repairs hold to -0.01 ps instead. The router's own lines on these
points are kept with the tools (``tools/README.rst``).

Results
-------

Detailed routing ended with no violation after three passes, and global
routing found no edge over its capacity. ``make trial`` took 24 minutes: the
layout 18 s from netlist to fill, the four timing sessions about 20 s, the
seam DRC 22 minutes with four windows at a time (each pair's piece 470 to
550 s on one thread, each single copy's about 55 s), and the DRC of its
failing case 2 minutes.

.. list-table:: The trial, commit 6508407
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - cells
     - 24 units, 3,584 standard cells (2,691 registers, 24 clock gates, 645 clock buffers, 116 repair and 14 hold buffers, 94 gates), 264 tie cells, 2,329 tap cells, 904,757 fill cells
     -
   * - area
     - die 1,481,986 um2, units 1,450,166 um2, standard and tie cells 910 um2
     -
   * - clock at the 24 unit clk pins
     - 466.8 to 475.0 ps, 8.2 ps apart
     - 334.2 to 341.5 ps, 7.3 ps apart
   * - clock at the 2,691 fabric registers
     - 766.9 to 814.7 ps, 47.8 ps apart
     - 512.5 to 538.6 ps, 26.1 ps apart
   * - fabric registers behind the unit clk pins, on average
     - 309.1 ps (views' earliest 320.6)
     - 182.8 ps (views' earliest 203.2)
   * - setup slack, unit ports
     - +510.8 ps, ``u_unit_22/axi_clk_en``
     - +663.5 ps, ``u_unit_22/axi_clk_en``
   * - hold slack, unit ports
     - +43.0 ps, ``u_unit_22/s_axi_rdata[5]``
     - +18.4 ps, ``u_unit_22/s_axi_rdata[5]``
   * - setup and hold slack, whole chip
     - +510.8 ps, +24.7 ps
     - +663.5 ps, +6.8 ps
   * - router less OpenSTA at 2,664 timed unit pins, worst
     - setup -0.11 ps, hold +0.14 ps
     - setup -0.05 ps, hold +0.10 ps
   * - DRC markers at the seam that one copy alone lacks
     - 0
     -

Every clock figure is OpenSTA's, the mean of the early and late arrival on
the routed parasitics. The 432 tied and open pins of each corner (``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``) are untimed in both timers, and the
check fails where one of them is timed or any other pin is not. From
``make trial-ports``::

    check_ports: pass setup at SS: router less OpenSTA -0.11 ps at u_unit_23/s_axi_rdata[3] (router 1464.89, OpenSTA 1465.00), at most 2.0; 0 pins over
    check_ports: pass hold at FF: router less OpenSTA +0.10 ps at u_unit_17/s_axi_rdata[3] (router 81.87, OpenSTA 81.77), at most 2.0; 0 pins over
    check_ports: pass hold at FF: worst unit port slack 18.4 ps at u_unit_22/s_axi_rdata[5]; 0 pins fail

The seam
--------

The deck ran on a window 10.25 um either side of the seam of two copies at
123.984 um, over their full height in eight flattened pieces that overlap by
1 um, and on each copy alone 4 um beside the seam. The check drops markers
within 0.5 um of a cut edge and compares every marker within 2 um of the
seam with those of the single copies. Every rule of the deck reaches less
than 2 um across the seam, but for the latch-up rule, which a neighbour's
taps can only help. The seam is clean, so the abutted pitch stands and no
halo pitch was needed::

    check_seam: 40786 markers at cut edges, left out
    check_seam: the units' own at the seam, found with one copy alone too: V0.S.1 1, V2.M3.AUX.2 2088, V4.M5.AUX.2 2912, V5.M6.AUX.2 641, V6.M7.AUX.2 1912, V7.M8.AUX.2 2772
    check_seam: pass 0 markers at the seam of two copies at a pitch of 123.984 um that one copy alone lacks

At a pitch 9 nm wider the same check found 904 markers in the bottom 20 um
alone (FIN.S.1 742, WELL.S.2 74, LIG.S.4-5 75, M8.S.1 8, M8.S.8 4, GATE.S.1
1), and ``make trial-seam-fails`` expects that failure.

The kit's deck marks the unit's own layout heavily, at the seam and away from
it alike. Most markers are the via rules that want each via exactly as wide
as its metal (``V2.M3.AUX.2`` to ``V7.M8.AUX.2``, and V7 lies only in the
power grid), and the spacing rules ``M1.S.2`` and ``LIG.S.4-5``. A lone
DFFHQNx1 of the kit's library already breaks ``LIG.S.4-5``. The unit passed
the sign-off command's DRC on the same layout, and this run does not judge
those markers.

Not checked
-----------

- No supply grid was drawn above the fabric's rails, and no Pad straps join
  the units' M9 pins, so supply connection and IR drop at the chip level are
  not measured.
- The chip was timed at SS and FF in the functional mode only, not at TT and
  not in the shift and capture modes. Crosstalk was not timed.
- No LVS, no DRC of the whole trial and no GDS of it. DRC covered the one
  seam of two R0 copies at 123.984 um.
- The scan chains are not stitched at the chip level, and the fabric was not
  simulated.
- The 126.576 um pitch with halos, and every orientation but R0, were not
  laid out.
