Release run 1.2
===============

Release 1.2 is commit ``2c3190c``. A clean clone of that commit, placed
beside the locked limits so that ``signoff lock`` compared them, ran
``make signoff SIGNOFF_JOBS=8``, then ``make handoff`` and then
``make trial`` with an empty build folder, on 2026-12-26 from 18:54 UTC, while the first attempt's trial and the
kit deck's count on its hand-off GDS ran beside it.
It follows the candidate ``3ccc952`` (``runs/release-3.rst``) with three
changes: the tile views' feed-through arcs set to the hop between abutted
tiles (``runs/views-3.rst``), the power grids' rail stacks split into single
vias, and the floorplan check's scan trace through pairs of inverters.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: both layouts, both sign-off runs, every check of the project's own
     - every step passed
     - 3,763 s
   * - ``make handoff``: the hand-off files, the constraints read back, the hand-off check
     - passed, its failing cases failed
     - 119 s
   * - ``make trial``: 24 units on a test chip, port timing, seam DRC
     - passed, its failing cases failed
     - 1,237 s

First attempt
-------------

A first release run of commit ``8348fad`` (17:48 UTC) passed both levels in
full and every target of the specification, but failed the floorplan check
of the finished tile::

    check_floorplan: chain 2 has 158 flops
    check_floorplan: FAIL 7 of 8 chains run from scan_in to scan_out

Repair had rebuffered the scan path from ``slice[0].u_slice.overlap[0]`` to
the scan input of ``overlap[1]``, which also feeds logic, with two
inverters, and the check's trace followed buffers alone. The scan flush of
the same netlists passed all eight chains at their full lengths. Commit
``2c3190c`` traces through inverters and takes a net only behind an even
number of them, and the check's failing cases now include a copy of the
finished tile in which the second inverter of such a pair is a buffer. The
layouts of both runs are the same, file for file in their DEF. That first
run went on through ``make handoff`` and ``make trial``, which both passed.

Sign-off
--------

Both levels passed in full, lock, levels and record included::

    SIGNOFF PASS msu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=2341.2 wire_length_um=83311 power_mw=3.4349 period_ns=0.9 setup_slack_ns=0.002046 hold_slack_ns=0.002041 ...
    SIGNOFF PASS msu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=1098.5 wire_length_um=65357 power_mw=55.54 period_ns=0.9 setup_slack_ns=0.003664 hold_slack_ns=0.000156 ...

The record check compares these figures with ``runs/signoff.csv``, which
holds those of the layouts of ``b370ebd``; every figure lies within its
bound (the unit's hold slack 1.9 ps lower, within 2% of the period).

.. list-table:: Sign-off figures, candidate ``3ccc952`` and release 1.2
   :header-rows: 1

   * - figure
     - ``msu_tile``, ``3ccc952`` / 1.2
     - ``msu``, ``3ccc952`` / 1.2
   * - setup slack at SS, worst mode
     - +1.4 / +2.0 ps
     - +3.4 / +3.7 ps
   * - hold slack, worst corner
     - +2.1 / +2.0 ps
     - +2.1 / +0.2 ps
   * - static IR drop, VDD and VSS
     - 0.257%, 0.270% / 0.247%, 0.300%
     - 0.697%, 0.632% / 0.682%, 0.580%
   * - power at TT, workload
     - 3.382 / 3.435 mW
     - 55.52 / 55.54 mW on the tile views' power table
   * - cells placed
     - 15,736 / 15,637
     - 6,820 / 6,857 and sixteen tiles
   * - cell area and wire
     - 2,359.8 / 2,341.2 um2, 83,632 / 83,311 um
     - 1,095.7 / 1,098.5 um2, 66,480 / 65,357 um

The unit's worst hold, +0.16 ps at FF from ``u_sequencer.control[7]`` to
``tile[15].u_tile/control_in[7]``, was +2.1 ps in the ECO stage's own timing
after it routed its 35 hold buffers; the finished layout's extracted
parasitics read +0.2 ps in the flow and in sign-off alike. The unit's power
at sign-off counts each tile at the 3.382 mW of the views' power table; the
tile itself draws 3.435 mW.

Checks of the project's own
---------------------------

``make targets`` ran on the netlists and parasitics of these sign-off runs::

    check_flat_timing: pass setup at SS, flat: 2.0 ps (at least 0.0), tile[10].u_tile/slice[0].u_slice.operand[22]$_DFF_P_/D
    check_flat_timing: pass hold at FF, flat: 0.8 ps (at least 0.0), tile[15].u_tile/control_q[7]$_DFF_P_/D
    check_boundary: pass setup at SS: flat less view -8.3 ps at tile[0].u_tile/overflow_in[22] (view 195.2, flat 186.9), at most 10; 0 ports over
    check_boundary: pass setup at TT: flat less view -4.8 ps at tile[0].u_tile/control_in[5] (view 441.5, flat 436.7), at most 10; 0 ports over
    check_boundary: pass setup at FF: flat less view -4.1 ps at tile[12].u_tile/control_out[5] (view 542.6, flat 538.5), at most 10; 0 ports over
    check_boundary: pass hold at SS: flat less view -3.9 ps at tile[1].u_tile/overflow_out[3] (view 444.1, flat 440.2), at most 10; 0 ports over
    check_boundary: pass hold at TT: flat less view -3.7 ps at tile[1].u_tile/overflow_out[3] (view 310.2, flat 306.5), at most 10; 0 ports over
    check_boundary: pass hold at FF: flat less view -3.5 ps at tile[0].u_tile/overflow_in[3] (view 233.7, flat 230.1), at most 10; 0 ports over
    check_boundary (unit views): setup +0.8 ps, hold -0.8 ps at worst, 0 ports over at SS, TT and FF
    check_slvt: pass msu with its 16 tiles SLVT share 6.8% of 257049 cells (at most 32%)
    check_clock_tree: pass tile insertion 179.6 ps at tile 13 (at most 380)
    check_clock_tree: pass tile skew 34.6 ps at tile 7 (at most 60)
    check_clock_tree: pass unit insertion 404.3 ps over 39932 flops (at most 650)
    check_clock_tree: pass unit skew 48.6 ps, 355.7 to 404.3 (at most 120)
    check_ir_drop: pass VDD drop of msu_tile and msu added up 0.929% (at most 3.0%)
    check_ir_drop: pass VSS drop of msu_tile and msu added up 0.880% (at most 3.0%)
    check_view_power: 3 corners within 5.0% (largest gap 2.01%, dynamic at SS)
    check_shift_power: TT dynamic 47.37 mW, leakage 0.43 mW, total 47.80 mW
    compare_endpoints (tile): pass, every compared endpoint within 3.0 ps (largest gap 1.14 ps)
    compare_endpoints (unit): pass, every compared endpoint within 3.0 ps (largest gap 1.36 ps; 89 setup and 71 to 77 hold endpoints at SS and FF left out by their AXI4-Lite start)
    targets: every check passed but those listed in signoff/pending

``signoff/pending`` is empty. The tile SLVT share is 6.9% and the top's
3.3%. Every failing case failed as it must. The scan flush (all eight
chains at 4,980 to 4,996 flops), the reset checks and the floorplan check
passed.

The tile views' power table comes from the layouts of ``b370ebd`` (3.382 mW
a tile at TT), and the views lie 1.5% to 2.0% under the power script at each
corner, within the 5% of ``make view-power``.

Power
-----

``make power-breakdown`` ran on the sign-off runs of the first attempt, whose
layouts this run rebuilt file for file; the table by group and corner against
release 1.1 is in the release note. The unit draws 56.39 mW at TT (59.04 mW
in 1.1, 4.5% less) and leaks 4.435 mW at SS (7.995 mW, 44.5% less). Against
the candidate ``3ccc952`` (55.52 mW), the clock tree grew by 1.04 mW at TT:
each tile laid out on the split rail stacks has 24 BUFx12f clock buffers
where the candidate's had 19.

Integration trial
-----------------

``make trial`` placed 24 copies of the unit from the release's hand-off views
in one row at a pitch of 123.984 um, over a fabric stub each (die 2,978.208 x
497.610 um), and routed it to fill with no DRC violation::

    check_ports: pass setup at SS: router less OpenSTA +0.06 ps at u_unit_23/rst_n (router 624.94, OpenSTA 624.88), at most 2.0; 0 pins over
    check_ports: pass setup at SS: worst unit port slack 583.5 ps at u_unit_00/axi_clk_en; 0 pins fail
    check_ports: pass hold at FF: router less OpenSTA +0.04 ps at u_unit_18/s_axi_rdata[11] (router 59.62, OpenSTA 59.58), at most 2.0; 0 pins over
    check_ports: pass hold at FF: worst unit port slack 12.1 ps at u_unit_18/s_axi_wdata[29]; 0 pins fail

The fabric's registers stood 307 ps behind the units' clk pins at SS and
182 ps at FF. The kit's DRC deck found nothing at the seam of two copies
that one copy alone lacks::

    check_seam: pass 0 markers at the seam of two copies at a pitch of 123.984 um that one copy alone lacks

and 904 markers at a pitch 9 nm wider, as it must. The first attempt's
trial gave the same lines.

Not checked
-----------

- The kit's DRC deck counted the tile of this release on the first attempt's
  hand-off GDS, equal file for file to this run's (17,542 markers in 10
  rules, no ``V2.M3.AUX.2``) and the unit (351,427 in 14 rules; the
  integration guide, DRC with the kit's deck). The unit's top shows 77
  ``GATE.S.1`` and one ``GATE.ACTIVE.S.4`` that release 1.1 did not; they
  were not analysed.
- Crosstalk, the TT corner at the chip level and the test modes at the chip
  level, as in release 1.1.
