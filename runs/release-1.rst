Release run 1.0
===============

Release 1.0 is commit ``e30fcfb``. A clean clone of that commit, placed
beside the locked limits so that ``signoff lock`` compared them, ran
``make signoff SIGNOFF_JOBS=8`` and then ``make handoff`` with an empty
build folder, on 2026-12-26 from 02:29 UTC. Another job (the CI run of the
same commit) shared the machine for its first 28 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: both layouts, both sign-off runs, every check of the project's own
     - every step passed
     - 3,241 s
   * - ``make handoff``: the hand-off files, the constraints read back, the hand-off check
     - passed, its failing cases failed
     - 88 s

Sign-off
--------

Both levels passed in full, lock, levels and record included::

    SIGNOFF PASS msu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=3.5837 period_ns=0.9 setup_slack_ns=0.000726 hold_slack_ns=0.003873 ...
    SIGNOFF PASS msu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... power_mw=59.238 period_ns=0.9 setup_slack_ns=0.02685 hold_slack_ns=0.009338 ...

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``msu_tile``
     - ``msu``
   * - setup slack at SS, worst mode
     - +0.7 ps
     - +26.9 ps
   * - hold slack, worst corner
     - +3.9 ps
     - +9.3 ps
   * - static IR drop, VDD and VSS
     - 0.266%, 0.324%
     - 0.648%, 0.579%
   * - power at TT, workload
     - 3.584 mW
     - 59.24 mW with its sixteen tiles
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - cells
     - 16,216
     - 10,597 and sixteen tiles

Checks of the project's own
---------------------------

``make targets`` ran on the netlists and parasitics of these sign-off runs::

    check_flat_timing: pass setup at SS, flat: 27.1 ps (at least 0.0)
    check_flat_timing: pass hold at FF, flat: 3.9 ps (at least 0.0)
    check_boundary: pass setup at TT: flat less view +8.7 ps at tile[7].u_tile/overflow_in[4] (view 348.7, flat 357.5), at most 10; 0 ports over
    check_boundary: pass hold at FF: flat less view -4.7 ps at tile[0].u_tile/overflow_in[11] (view 284.3, flat 279.6), at most 10; 0 ports over
    check_boundary: pass setup at TT: flat less view +3.9 ps at s_axi_bready (view 776.6, flat 780.5), at most 10; 0 ports over
    check_slvt: pass msu with its 16 tiles SLVT share 29.3% of 270053 cells (at most 32%)
    check_clock_tree: pass unit insertion 402.7 ps over 39932 flops (at most 650)
    check_clock_tree: pass unit skew 40.5 ps, 362.2 to 402.7 (at most 120)
    check_ir_drop: pass VDD drop of msu_tile and msu added up 0.914% (at most 3.0%)
    check_ir_drop: pass VSS drop of msu_tile and msu added up 0.903% (at most 3.0%)

.. list-table:: Targets
   :header-rows: 1

   * - target
     - limit
     - measured
   * - flat setup at SS, flat hold at FF
     - at least 0
     - +27.1 ps, +3.9 ps
   * - tile views against flat, every tile port, SS, TT and FF
     - within 10 ps
     - setup +7.7, +8.7, +8.6 ps; hold +5.7, -4.7, -4.7 ps
   * - unit views against flat, every unit port, SS, TT and FF
     - within 10 ps
     - setup +3.7, +3.9, +3.4 ps; hold -3.0, -3.1, -2.8 ps
   * - SLVT share: tile, unit, unit with its tiles
     - at most 32%
     - 30.1%, 9.3%, 29.3%
   * - clock insertion and skew at SS: tile, unit with tile flops
     - 380 and 60 ps, 650 and 120 ps
     - 164.2 and 27.6 ps, 402.7 and 40.5 ps
   * - IR drop of tile and unit, VDD and VSS
     - 3% per rail
     - 0.914%, 0.903%
   * - tile outline and utilization
     - 4 to 6 times as wide as tall, 72%
     - 121.392 x 24.840 um (4.89), 75.5% placed
   * - unit outline and channels
     - at most 6 times as tall as wide, at most 10 um
     - 123.984 x 487.350 um (3.93), 4.32 um

The four-state reset check passed, and failed on the copy with a reset
removed. The scan flush passed on all eight chains of the tile (298 and 299
flops) and of the unit (4,980 to 4,996 flops). The floorplan check passed at
both levels. Each check of the project's own failed on its bad input, as its
``-fails`` target requires.

Hand-off
--------

``make handoff`` wrote eleven files for each level into
``build/handoff/msu/`` and ``build/handoff/msu_tile/``. Each mode's
constraints were read back in a fresh session without a message, and the
hand-off check passed::

    check_handoff: corners SS, TT, FF loaded as msu_SS, msu_TT, msu_FF
    check_handoff: LEF has 130 signal pins and VDD POWER, VSS GROUND
    check_handoff: SS Liberty has 130 signal pins, clk a clock
    check_handoff: pass

On a Liberty view without ``irq`` it failed with three problems, as it must.

What was not run
----------------

The bench ran over its 40 s at times while the CI run shared the machine
(41 s to 57 s in all; the sign-off command notes this and passes). The DRC
of abutted units and the chip-level checks that the integration guide lists
were not run.
