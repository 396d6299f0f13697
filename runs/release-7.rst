Release run 1.5
===============

Release 1.5 is commit ``016cf43``. A clean clone of that commit, placed
beside the locked limits so that ``signoff lock`` compared them, ran
``make signoff SIGNOFF_JOBS=8`` with an empty build folder on 2026-12-27
from 13:16 UTC. ``make release-1.3`` ran in the same clone once ``make
signoff`` had rebuilt release 1.2's levels. ``make respin-routed`` ran there
too while ``make signoff`` signed off release 1.2, so that sign-off found
release 1.4's levels built. ``make handoff``, ``make trial`` and ``make
respin-rtl-checks`` ran once it had built release 1.4's tile, while sign-off
went on, and the hand-off built release 1.5's unit. ``make power-breakdown``,
``make respin-power-breakdown``, ``make compact-power-breakdown`` and ``make
respin-tile-census`` ran after it. A CI rehearsal ran beside it on another
clone.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: releases 1.2 and 1.4 rebuilt and signed off with every check of the project's own, then release 1.5's unit signed off with every check on it
     - every step passed
     - 9,203 s
   * - ``make release-1.3``: release 1.3's ECO'd levels built, handed off into ``build/handoff_1.3``, the ECO'd tile's netlist proved and ``make eco-rtl-checks``
     - passed, its failing cases failed
     - 1,339 s
   * - ``make respin-routed``, beside sign-off: release 1.4's tile and re-timed unit to GDS and views
     - built
     - 460 s
   * - ``make handoff``: release 1.5's unit built, its hand-off files, the constraints read back, the hand-off check
     - passed, its failing cases failed
     - 332 s
   * - ``make trial``: 24 units of release 1.5 on a test chip, port timing, seam DRC
     - passed, its failing cases failed
     - 1,244 s
   * - ``make respin-rtl-checks``: the patched RTL proved against the frozen RTL, the locked testbench and the power-intent check on it
     - passed, its failing cases failed
     - 578 s
   * - ``make power-breakdown``, ``make respin-power-breakdown``, ``make compact-power-breakdown``, ``make respin-tile-census``
     - written
     - 40, 40, 39 and 0 s

Sign-off
--------

Releases 1.2 and 1.4 came out as in release 1.4's release run
(``runs/release-6.rst``): the final DEF of each of their four levels is byte
for byte that run's, and every sign-off figure but the simulator's run time
is equal. This shows that the settings that release 1.5 added to the shared
unit scripts leave releases 1.2 and 1.4 as they were. All four passed again in
full. Release 1.5's unit passed in full, lock, frozen and record included::

    SIGNOFF PASS msu_compact: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... die_area_um2=53595 core_area_um2=53528 cell_area_um2=1102.7 wire_length_um=59186 power_mw=50.569 period_ns=0.9 setup_slack_ns=0.003216 hold_slack_ns=0.002089 ...

The record check compares the figures with the rows of ``runs/signoff.csv``
that the development build's sign-off run of the same layout wrote
(``runs/compact-1.rst``); they are equal. The frozen check against release
1.4's routed unit kept the ports, the pins (the eight ``scan_in`` pins, which
move with the north edge, excepted) and the pin order, with 637 cells added,
680 removed, 2,446 resized and 6,165 moved against release 1.4's placement,
counted by name, and 11,761 nets routed again. The hand-off GDS of release 1.5
is byte for byte the development build's, on which the kit's deck was counted
(``runs/kit-deck-5.rst``).

Every target of the project's own passed on release 1.5's unit with release
1.4's tile, with their failing cases: flat setup at SS +1.8 ps and hold at FF
+2.0 ps (at a scan input of a table register in ``tile[0]``), tile views
against flat within 4.9 ps, unit views within 2.8 ps, SLVT 6.2% tile, 4.4%
unit top, 6.1% unit, clock insertion 180 ps tile and 399 ps unit with skew
35 and 43 ps, static drop 0.853% VDD and 0.868% VSS, views' power within
0.04% of the script, timing agreement within 0.64 ps, shift power 48.55 mW
at TT over 5,500 cycles, the scan flush, the floorplan check with the area
and width bounds, and the neighbour skew check:

.. code-block:: text

   check_floorplan: pass die area 53594.6 um2 (at most 54381.3)
   check_floorplan: pass die width 123.984 um (123.984)
   check_floorplan: pass channels 1.08 to 1.08 um
   check_neighbour_skew: SS worst neighbours 1 and 2 at 1.79 ps, all pins within 2.15 ps
   check_neighbour_skew: TT worst neighbours 1 and 2 at 1.58 ps, all pins within 1.90 ps
   check_neighbour_skew: FF worst neighbours 1 and 2 at 1.39 ps, all pins within 1.72 ps
   check_neighbour_skew: pass, every pair of neighbours within 8.0 ps at SS, TT, FF

``make compact-census`` counted no hold buffer in any channel of release 1.5
(release 1.4: 95 over tile 15, 53 under tile 0 and 1 over tile 14), 398 in
the control region and 49 on the scan inputs in the north fence
(``runs/census-1.rst``). ``make compact-power-breakdown`` gave 50.57 mW at TT
and 4.496 mW of leakage at SS (release 1.4: 50.56 and 4.493 mW), and the
release 1.2 and 1.4 breakdowns gave their release run's figures again. Over
the new shift window of 5,500 cycles the unit draws 47.80 mW at TT in scan
shift in release 1.2, 48.51 mW in release 1.4 and 48.55 mW in release 1.5.

The trial placed 24 units of release 1.5 from their views on a test chip of
2,978.208 x 442.530 um (release 1.4: 497.610 um tall), routed with no DRC
violation, and met setup and hold at every unit port at SS and FF: worst
setup +522.0 ps at SS, at ``irq``, and worst hold +7.3 ps at FF (release 1.4:
+569.1 and +7.3 ps), router and OpenSTA within 0.06 ps at 2,664 pins. The
seam of two abutted copies showed no marker that one copy alone lacks. ``make
release-1.3`` rebuilt release 1.3's ECO'd levels from the same commit, handed
them off and passed their proofs, and ``make respin-rtl-checks`` passed.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed in 1,700 s on
``06e3486``, whose change after ``016cf43`` is the tools README, beside this
run, and in 2,082 s on ``aef748c``, whose code is that of ``016cf43``, beside
the development build's targets, trial and kit deck. Release 1.4's CI took
2,276 s on an idle machine. After the release run, ``.ci/run`` passed in
1,547 s on ``787a6f8``, whose changes after ``016cf43`` are documents and the
tools README, with the machine otherwise idle.

Not run in this release run
---------------------------

The kit deck's count, which ran on the same layouts in the development build
(``runs/kit-deck-5.rst``), and ``make release-1.4``, which passed in the
development build.
