Power in scan shift, first measurement
======================================

The unit's power in scan shift was measured at 200 MHz by
``make -j3 shift-power`` at commit ``661bdb3`` on 2026-12-26, from 05:47 to
05:53 UTC, and ``make shift-power-fails`` ran right after it. Both read the
finished layouts that were in the build folder, which were not rebuilt for
this run.

.. list-table:: Inputs
   :header-rows: 1

   * - file
     - written (UTC)
     - SHA-256, first 12 digits
   * - ``build/msu_tile/12_finish.v``
     - 05:15
     - ``39bf85222c23``
   * - ``build/msu_tile/final.spef``
     - extracted 00:27
     - ``a39900efd8bc``
   * - ``build/msu/12_finish.v``
     - 05:16
     - ``6d4e2321808e``
   * - ``build/msu/final.spef``
     - extracted 05:12
     - ``4a9c8a3ef7d0``

Activity
--------

The simulator ran the scan flush bench on both final netlists for 10,000
cycles of a 5 ns clock, with ``scan_en`` and ``test_mode`` at 1, ``rst_n``
and ``axi_clk_en`` at 0, the AXI4-Lite inputs idle and a new random bit on
every ``scan_in`` each cycle (seed 1). The cell models ran without delays.
The first 5,000 cycles fill every chain, and the SAIF covers the rest of the
run, from 25,000 ns to 49,998.5 ns, which holds 5,000 shift edges. The flush
check passed on the same run::

    scan_flush: pass chain 0, 4996 flops, not inverted
    scan_flush: pass chain 7, 4995 flops, inverted
    scan_flush: PASS

The file holds 332,712 nets of the unit and its sixteen tiles, none of them
unknown at any time in the window. The simulation took 1 minute 18 seconds.

Annotation
----------

The simulator's SAIF lists nets, not cell pins. The timer's ``read_saif``
takes each name in a scope as a pin of that scope, and on this file it
annotated the unit's 130 ports and none of the 953,505 cell pins. The
session therefore reads the file itself and gives every net's activity to
the net's leaf pins and ports::

    shift_power: 332712 nets over 24998.5 ns, 953635 pins annotated, 0 nets not in the design, 0 nets unknown for part of the window
    shift_power: pins without activity: 0 on the clock network, 0 on scan flops, 0 ports, 0 others, 33 unconnected

The 33 unconnected pins are full adders' CON and SN outputs that nothing
reads, two in each tile and one in the top. The timer still takes the clock's own activity
(two toggles a period, duty 0.5) at 734 of the 39,932 flop clock pins, where
its activity propagation does not reach, and the file's activity at the
other 39,198. The two agree to 0.004% (4.0000e8 and 3.99984e8 toggles per
second)::

    shift_power: flop clock pins by activity source: clock 734 user 39198, 4e+08 to 4e+08 per s

Power
-----

Each corner's session read the shift constraints, the unit's SPEF and the
tile's SPEF under each of the sixteen tile instances. There is one
extraction corner for the kit, so the same files serve all three corners.
A session took about 4 minutes on 4 threads, with the three side by side.

.. list-table:: Unit power in scan shift at 200 MHz (mW)
   :header-rows: 1

   * - corner
     - dynamic
     - leakage
     - total
     - clock tree, dynamic
     - flops, dynamic
     - logic, dynamic
     - sixteen tiles, dynamic
     - top, dynamic
   * - SS
     - 42.90
     - 5.89
     - 48.79
     - 10.23
     - 13.85
     - 18.83
     - 41.33
     - 1.57
   * - TT
     - 50.22
     - 0.86
     - 51.08
     - 11.58
     - 16.92
     - 21.73
     - 48.35
     - 1.87
   * - FF
     - 66.45
     - 0.53
     - 66.98
     - 15.66
     - 21.91
     - 28.88
     - 63.98
     - 2.47

Dynamic power is internal plus switching power. The groups are those of the
timer's report, in which the clock tree holds the buffers and clock gates
and the flops include their clock pins. The per-corner figures are in
``build/integration/shift_power/summary.tsv``, and the timer's report at TT
reads::

    Clock                6.473345e-03 5.102205e-03 1.544122e-04 1.172996e-02  23.0%
    Total                2.942008e-02 2.080279e-02 8.572188e-04 5.108009e-02 100.0%

At every corner the shift draws less than the workload in the functional
mode at 1.11 GHz (59.24 mW at TT in sign-off). Each shift cycle takes
about 251 pJ of dynamic energy at TT, against about 52 pJ a core cycle in
the workload, because every flop toggles about every other cycle and every
clock gate is open. The leakage is lower than the workload's (0.86 mW
against 1.16 mW at TT, 5.89 mW against 8.04 mW at SS). The leakage tables of
ASAP7 depend on the cells' input states, which differ between the two
activities, but the gap was not analysed further.

Failing cases
-------------

``make shift-power-fails`` passed. The session stopped on an activity file
that holds the unit's clock, scan and test ports only
(``tests/cases/shift_power/ports_only.saif``), and the summary failed on a
corner that lost its internal power figure::

    shift_power: FAIL no activity on 55766 clock network pins such as clk_delay_0/A, 159728 scan flop pins such as irq_q$_DFF_P_/D, 119 ports such as axi_clk_en, 737998 other pins such as _09771_/A
    check_shift_power: FAIL can't run: build/integration/shift_power/broken/TT has no internal_mw

Not covered
-----------

- Glitches. The simulation has no delays, and no net but the clock nets
  toggled more than once a cycle in the file, so the logic's power is that
  of settled transitions only.
- Real test patterns. Random scan data toggles each flop about every other
  cycle, and the data nets average 0.43 toggles a cycle. Patterns with a
  quieter fill will draw less, and capture cycles were not simulated.
- Other seeds and a longer window.
- Peak current and IR drop at the shift edge. The figures are averages over
  25 us, and the static IR drop of the integration guide is that of the
  workload.
- The chip's own drivers of ``clk``, ``scan_en`` and the scan ports, which
  lie outside the unit.
