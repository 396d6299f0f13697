Release run 1.1
===============

Release 1.1 is commit ``2e65ca5``. A clean clone of that commit, placed
beside the locked limits so that ``signoff lock`` compared them, ran
``make signoff SIGNOFF_JOBS=8``, then ``make handoff`` and then
``make trial`` with an empty build folder, on 2026-12-26 from 07:36 UTC. The
CI run of the same commit (``.ci/run`` with an empty HOME) shared the
machine for its first 25 minutes and passed in 1,481 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: both layouts, both sign-off runs, every check of the project's own
     - every step passed
     - 3,518 s
   * - ``make handoff``: the hand-off files, the constraints read back, the hand-off check
     - passed, its failing cases failed
     - 71 s
   * - ``make trial``: 24 units on a test chip, port timing, seam DRC
     - passed, its failing cases failed
     - 1,343 s

Sign-off
--------

Both levels passed in full, lock, levels and record included::

    SIGNOFF PASS msu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=3.5837 period_ns=0.9 setup_slack_ns=0.000726 hold_slack_ns=0.003873 ...
    SIGNOFF PASS msu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... power_mw=59.043 period_ns=0.9 setup_slack_ns=0.027446 hold_slack_ns=0.008729 ...

The tile's layout is that of release 1.0, and its figures repeat. The unit
was laid out again (``runs/views-2.rst``). Its power check counted each tile
from the power in the tile's views, which carries the tile's own run at TT
(3.584 mW), and noted that power and IR drop are then estimates.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``msu_tile``
     - ``msu``
   * - setup slack at SS, worst mode
     - +0.7 ps
     - +27.4 ps
   * - hold slack, worst corner
     - +3.9 ps
     - +8.7 ps
   * - static IR drop, VDD and VSS
     - 0.266%, 0.324%
     - 0.647%, 0.635%
   * - power at TT, workload
     - 3.584 mW
     - 59.04 mW with its sixteen tiles
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - cells placed
     - 16,216
     - 9,811 and sixteen tiles
   * - top cell area and wire
     - 2,384.7 um2, 83,981 um
     - 1,365.2 um2, 76,443 um

Checks of the project's own
---------------------------

``make targets`` ran on the netlists and parasitics of these sign-off runs::

    check_flat_timing: pass setup at SS, flat: 27.7 ps (at least 0.0)
    check_flat_timing: pass hold at FF, flat: 3.9 ps (at least 0.0)
    check_boundary: pass setup at FF: flat less view +8.8 ps at tile[10].u_tile/digit_in[14] (view 458.0, flat 466.8), at most 10; 0 ports over
    check_boundary: pass hold at FF: flat less view -4.6 ps at tile[1].u_tile/overflow_out[11] (view 289.5, flat 284.9), at most 10; 0 ports over
    check_boundary: pass setup at TT: flat less view +0.6 ps at scan_out[1] (view 123.6, flat 124.2), at most 10; 0 ports over
    check_slvt: pass msu with its 16 tiles SLVT share 29.3% of 269267 cells (at most 32%)
    check_clock_tree: pass unit insertion 389.2 ps over 39932 flops (at most 650)
    check_clock_tree: pass unit skew 31.0 ps, 358.2 to 389.2 (at most 120)
    check_ir_drop: pass VDD drop of msu_tile and msu added up 0.913% (at most 3.0%)
    check_ir_drop: pass VSS drop of msu_tile and msu added up 0.958% (at most 3.0%)
    check_view_power: 3 corners within 5.0%
    check_shift_power: TT dynamic 50.11 mW, leakage 0.85 mW, total 50.95 mW

.. list-table:: Targets
   :header-rows: 1

   * - target
     - limit
     - measured
   * - flat setup at SS, flat hold at FF
     - at least 0
     - +27.7 ps, +3.9 ps
   * - tile views against flat, every tile port, SS, TT and FF
     - within 10 ps
     - setup +7.7, +8.8, +8.8 ps; hold +6.2, +5.2, -4.6 ps
   * - unit views against flat, every unit port, SS, TT and FF
     - within 10 ps
     - setup +0.4, +0.6, +0.4 ps; hold +0.6, +0.3, +0.2 ps
   * - SLVT share: tile, unit, unit with its tiles
     - at most 32%
     - 30.1%, 9.7%, 29.3%
   * - clock insertion and skew at SS: tile, unit with tile flops
     - 380 and 60 ps, 650 and 120 ps
     - 163.9 and 27.6 ps, 389.2 and 31.0 ps
   * - IR drop of tile and unit, VDD and VSS
     - 3% per rail
     - 0.913%, 0.958%
   * - unit power on its views against the power script, SS, TT and FF
     - within 5%
     - dynamic 0.00%, leakage within 0.04%
   * - tile outline and utilization
     - 4 to 6 times as wide as tall, 72%
     - 121.392 x 24.840 um (4.89), 75.5% placed
   * - unit outline and channels
     - at most 6 times as tall as wide, at most 10 um
     - 123.984 x 487.350 um (3.93), 4.32 um

.. list-table:: Power of the unit (mW)
   :header-rows: 1

   * - corner
     - workload at 1.11 GHz, dynamic / leakage
     - on the unit's views alone
     - scan shift at 200 MHz, dynamic / leakage
   * - SS
     - 49.96 / 8.00
     - 49.96 / 8.00
     - 42.81 / 5.82
   * - TT
     - 57.89 / 1.15
     - 57.89 / 1.15
     - 50.11 / 0.85
   * - FF
     - 77.07 / 0.70
     - 77.07 / 0.70
     - 66.29 / 0.52

The four-state reset check passed, and failed on the copy with a reset
removed. The scan flush passed on all eight chains of the tile (298 and 299
flops) and of the unit (4,980 to 4,996 flops). The floorplan check passed at
both levels. Each check of the project's own failed on its bad input, as its
``-fails`` target requires: among the new ones, the view without its clock
pin's power (0.000 against 57.894 mW at TT) and an activity file that covers
no scan flop.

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

Integration trial
-----------------

``make trial`` placed 24 copies of the unit from the hand-off's
``msu.lef`` and three Liberty views on the test chip ``msu_trial``
(2,978.208 x 497.610 um), abutted in R0 at 123.984 um over a fabric stub
each, built the clock tree from one input to a tap for each unit and routed
it to fill with no violation. The layout took 19 s and the seam DRC most of
the rest. The method is that of ``runs/integration-1.rst``.

.. image:: ../doc/images/msu_trial.png
   :alt: the routed trial, 24 units in a row over the fabric's rows

::

    block clk pins: 24, at 467.8 to 474.2 ps
    fabric registers behind the unit clk pins: 308.9 ps on average
    check_ports: pass setup at SS: router less OpenSTA -0.08 ps at u_unit_20/s_axi_rresp[1] (router 1544.80, OpenSTA 1544.88), at most 2.0; 0 pins over
    check_ports: pass hold at SS: router less OpenSTA +0.13 ps at u_unit_00/s_axi_rdata[1] (router 64.69, OpenSTA 64.55), at most 2.0; 0 pins over
    check_ports: pass hold at FF: worst unit port slack 17.2 ps at u_unit_09/s_axi_bresp[0]; 0 pins fail
    check_seam: pass 0 markers at the seam of two copies at a pitch of 123.984 um that one copy alone lacks

.. list-table:: Trial figures
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst unit-port setup slack
     - +569.7 ps (``rst_n``)
     - +707.3 ps (``axi_clk_en``)
   * - worst unit-port hold slack
     - +36.8 ps (``s_axi_bresp[0]``)
     - +17.2 ps (``s_axi_bresp[0]``)
   * - router less OpenSTA, 2,664 unit pins, setup and hold
     - -0.08 to +0.13 ps
     - -0.06 to +0.05 ps
   * - whole-chip setup and hold slack in the router's timing
     - +569.7 ps, +25.4 ps
     - +694.1 ps, +7.3 ps

The chip holds the 24 units and 3,507 standard cells (2,715 registers and
clock gates, 792 buffers and gates), with 264 tie cells, 2,329 taps and
904,938 fill cells. The 24 clk pins lie within 6.4 ps of each other at SS.
The kit's DRC deck found nothing at the seam of two copies that one copy
alone lacks, in eight pieces over the unit's full height and 10.25 um to
either side, and failed with 904 markers at a pitch 9 nm wider. The port
check failed on a port moved by 2.5 ps and on a port short of hold, as it
must.

What was not run
----------------

Everything that the three make targets hold was run. The chip-level items
that the integration guide lists under What was not measured were not.
