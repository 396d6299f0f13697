Release run 1.3
===============

Release 1.3 is commit ``f7cd0e8``. A clean clone of that commit, placed
beside the locked limits so that ``signoff lock`` compared them, ran
``make signoff SIGNOFF_JOBS=8`` with an empty build folder on 2026-12-27
from 01:58 UTC. ``make eco-rtl-checks`` ran in the same clone beside it, and
``make handoff`` and ``make trial`` ran there once ``make signoff`` had built
the ECO'd levels (03:11 UTC), while sign-off went on with them; the kit deck's
count and a CI rehearsal ran beside it on other copies.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: release 1.2 rebuilt and signed off with every check of the project's own, then the ECO, both ECO'd levels signed off and every check on them
     - every step passed
     - 7,702 s
   * - ``make eco-rtl-checks``: the patched RTL synthesized, proved against the frozen RTL at both levels, its failing case, the testbench and the power-intent check
     - passed, its failing cases failed
     - 14 min
   * - ``make handoff``: release 1.3's hand-off files, the constraints read back, the hand-off check
     - passed, its failing cases failed
     - 112 s
   * - ``make trial``: 24 units of release 1.3 on a test chip, port timing, seam DRC
     - passed, its failing cases failed
     - 1,298 s

Sign-off
--------

Release 1.2's levels came out as in its own release run, figure for figure
(tile power 3.4349 mW, unit hold +0.156 ps), and passed again in full. The
ECO'd levels passed in full, lock, frozen, levels and record included::

    SIGNOFF PASS msu_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=2400.3 wire_length_um=85467 power_mw=3.2166 period_ns=0.9 setup_slack_ns=0.001611 hold_slack_ns=0.001997 ...
    SIGNOFF PASS msu_eco: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... cell_area_um2=1103.1 wire_length_um=65537 power_mw=52.977 period_ns=0.9 setup_slack_ns=0.003267 hold_slack_ns=0.002054 ...

The record check compares them with the rows of ``runs/signoff.csv`` that
the first whole sign-off runs of the same layouts wrote
(``runs/power-eco-1.rst``). The frozen check against release 1.2:

.. code-block:: text

   msu_tile_eco: cells_added 692, cells_removed 0, cells_resized 286, cells_moved 0, nets_rerouted 1722
   msu_eco:      cells_added 53, cells_removed 0, cells_resized 20, cells_moved 0, nets_rerouted 155

.. list-table:: Sign-off figures, release 1.2 and release 1.3
   :header-rows: 1

   * - figure
     - ``msu_tile``, 1.2 / 1.3
     - ``msu``, 1.2 / 1.3
   * - setup slack at SS, worst mode
     - +2.0 / +1.6 ps
     - +3.7 / +3.3 ps
   * - hold slack, worst corner
     - +2.0 / +2.0 ps
     - +0.2 / +2.1 ps
   * - power at TT, workload
     - 3.435 / 3.217 mW
     - 55.54 / 52.98 mW (the tiles on their views)
   * - cell area
     - 2,341.2 / 2,400.3 um2
     - 1,098.5 / 1,103.1 um2

Every target of the project's own passed on release 1.2's levels and on
the ECO'd levels, with their failing cases: flat setup at SS +2.1 ps and
hold at FF +0.1 ps (at a scan input of a table register in ``tile[9]``),
tile views against flat within 8.6 ps (setup at SS, the views optimistic),
unit views within 0.8 ps, SLVT 8.1% tile, 3.4% unit top, 7.9% unit, clock
insertion 176 ps tile and 411 ps unit with skew 47 and 56 ps, static drop
0.89% VDD and 0.91% VSS, views' power within 0.1% of the script, timing
agreement within 0.7 ps, the scan flush and floorplan checks of both ECO'd
levels, and the table registers' clock (+4.98, +2.15 and +0.89 ps at SS, TT
and FF, against 5 ps). The unit draws 52.98 mW at TT and leaks 4.897 mW at
SS (``make eco-power-breakdown``, run in the same clone after ``make
signoff``, 67 s), which miss the release's two power targets.

The trial placed 24 units of release 1.3 from their views, routed with no
DRC violation, and met setup and hold at every unit port at SS and FF:
worst setup +569.3 ps at SS, worst hold +2.7 ps at FF (release 1.2: +583.5
and +12.1 ps), router and OpenSTA within 0.06 ps at 2,664 pins. The seam of
two abutted copies showed no marker that one copy alone lacks.

Not run in this release run: the kit deck's count, which ran on the hand-off
GDS of the same layouts in the development build (``runs/kit-deck-3.rst``),
and CI, rehearsed on a clean clone with an empty HOME (.ci/run on commit ``5443ee6``, whose changes after ``f7cd0e8`` are documents and the tools README, passed in 2,237 s).
