Release run 1.4
===============

Release 1.4 is commit ``73df553``. A clean clone of that commit, placed
beside the locked limits so that ``signoff lock`` compared them, ran
``make signoff SIGNOFF_JOBS=8`` with an empty build folder on 2026-12-27
from 07:50 UTC. ``make release-1.3`` ran in the same clone once ``make
signoff`` had rebuilt release 1.2's levels, and ``make handoff`` and ``make
trial`` once it had built release 1.4's levels, while sign-off went on with
them. ``make power-breakdown``, ``make respin-power-breakdown`` and ``make
respin-tile-census`` ran after it. A CI rehearsal ran beside it on another
clone, and the kit deck's count on the development build.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: release 1.2 rebuilt and signed off with every check of the project's own, then release 1.4's tile and unit built and signed off with every check on them
     - every step passed
     - 8,012 s
   * - ``make release-1.3``: release 1.3's ECO'd levels built, handed off into ``build/handoff_1.3``, the ECO'd tile's netlist proved and ``make eco-rtl-checks``
     - passed, its failing cases failed
     - 1,294 s
   * - ``make handoff``: release 1.4's hand-off files, the constraints read back, the hand-off check
     - passed, its failing cases failed
     - 110 s
   * - ``make trial``: 24 units of release 1.4 on a test chip, port timing, seam DRC
     - passed, its failing cases failed
     - 1,397 s
   * - ``make power-breakdown``, ``make respin-power-breakdown``, ``make respin-tile-census``
     - written
     - 53, 52 and 1 s

Sign-off
--------

Release 1.2's levels came out as in its own release run, figure for figure
(tile power 3.4349 mW, unit hold +0.156 ps), and passed again in full. Both levels of release 1.4 passed
in full, lock, frozen and record included, and the unit's levels check::

    SIGNOFF PASS msu_tile_respin: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=2361 wire_length_um=87571 power_mw=3.0705 period_ns=0.9 setup_slack_ns=0.001612 hold_slack_ns=0.002035 ...
    SIGNOFF PASS msu_respin: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... cell_area_um2=1099.4 wire_length_um=65358 power_mw=50.564 period_ns=0.9 setup_slack_ns=0.002409 hold_slack_ns=0.00205 ...

The record check compares them with the rows of ``runs/signoff.csv`` that
the development build's sign-off runs of the same layouts wrote
(``runs/respin-1.rst``). The frozen check against release 1.2:

.. code-block:: text

   msu_tile_respin: cells_added 1640, cells_removed 1400, cells_resized 9244, cells_moved 14229, nets_rerouted 20546
   msu_respin:      cells_added 8, cells_removed 0, cells_resized 11, cells_moved 0, nets_rerouted 81

The tile is placed and routed anew inside release 1.2's ports, pins, pin
order and outline, which the frozen check holds, and its LEF abstract, like
the unit's, is equal to release 1.2's file for file.

Every target of the project's own passed on release 1.2's levels and on
release 1.4's, with their failing cases: flat setup at SS +1.8 ps and hold
at FF +2.0 ps (at a scan input of a table register in ``tile[14]``), tile
views against flat within 4.3 ps, unit views within 1.0 ps, SLVT 6.2% tile,
3.4% unit top, 6.1% unit, clock insertion 180 ps tile and 405 ps unit with
skew 35 and 49 ps, static drop 0.907% VDD and 0.883% VSS, views' power
within 0.1% of the script, timing agreement within 1.4 ps, the scan flush
and floorplan checks, and the clock arrival checks:

.. code-block:: text

   check_clock_arrival: SS table registers (1716 -> 1716) mean 158.6 -> 159.8 ps, shift +1.3 ps
   check_clock_arrival: SS all registers (2390 -> 2393) mean 157.9 -> 159.5 ps, shift +1.6 ps
   check_clock_arrival: TT table registers (1716 -> 1716) mean 119.0 -> 119.5 ps, shift +0.4 ps
   check_clock_arrival: TT all registers (2390 -> 2393) mean 118.7 -> 119.4 ps, shift +0.7 ps
   check_clock_arrival: FF table registers (1716 -> 1716) mean 97.5 -> 97.1 ps, shift -0.3 ps
   check_clock_arrival: FF all registers (2390 -> 2393) mean 97.3 -> 97.4 ps, shift +0.1 ps
   check_clock_arrival: PASS the table's and all registers' means within 5 ps at every corner

On the placed tree, before routing, the table's mean moved -0.6, -0.7 and
-1.0 ps and all registers' +0.8, +0.4 and -0.1 ps at SS, TT and FF. The
unit draws 50.56 mW at TT on the workload (release 1.2: 56.39) and leaks
4.493 mW at SS (4.435), from ``make respin-power-breakdown``; ``make
power-breakdown`` gave release 1.2's figures again. ``make
respin-tile-census`` counted 466, 973 and 460 hold buffers and 6.9%, 8.1%
and 6.2% SLVT cells in the tiles of releases 1.2, 1.3 and 1.4.

The trial placed 24 units of release 1.4 from their views, routed with no
DRC violation, and met setup and hold at every unit port at SS and FF:
worst setup +569.1 ps at SS, worst hold +7.3 ps at FF (release 1.2: +583.5
and +12.1 ps; release 1.3: +569.3 and +2.7 ps), router and OpenSTA within
0.07 ps at 2,664 pins. The seam of two abutted copies showed no marker that
one copy alone lacks. ``make release-1.3`` rebuilt release 1.3's ECO'd
levels from the same commit, handed them off and passed their proofs.

Not run in this release run: ``make respin-rtl-checks``, which passed in the
development build on the same RTL change (662 s, its failing cases failed,
before the patch's header was corrected), the kit deck's count, which ran on
the hand-off GDS of the same layouts in the development build
(``runs/kit-deck-4.rst``), and CI, rehearsed on a clean clone with an empty
HOME: ``.ci/run`` passed in 2,716 s on ``73df553`` beside this run and the
kit deck's count, and in 2,276 s on ``0698007``, whose changes after
``73df553`` are documents, on an otherwise idle machine.
