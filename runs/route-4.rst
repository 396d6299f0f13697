Clean unit sign-off: GDS merge, grid, margins and fences
========================================================

This run followed ``route-3`` and took both levels through the whole
sign-off command from a clean checkout. The unit's first full run at commit
``a4eac86`` failed on five checks, and each had its own cause.

.. list-table:: Unit sign-off failures and their fixes
   :header-rows: 1

   * - check
     - what the report said
     - cause and fix
   * - lvs, drc
     - ``msu_tile is not drawn as in its library``, and 14,000 to 33,000 M2, M3 and M5 markers over tile 15
     - The GDS merge renamed the tile's cells that clashed with the unit's and then deleted the renamed ones, so the unit's copy of the tile had 44 cell types in place of 173. The tile's GDS is now read over its abstract, whole.
   * - drc
     - ``1320 of 'Min. spacing between V6 : 45nm'`` in the control region
     - The unit's M2 to M7 via arrays now get a cut pitch of 78 nm.
   * - ir
     - ``drop/VDD: 1.4496 % (at most 1)``, ``drop/VSS: 1.2734 %``
     - M8 and M9 straps at a 15 um pitch in place of 30, M8 at 1.6 um wide. Wider M7 straps were tried first and crowded the control region's lower layers with via arrays, so global routing overflowed and setup fell to -72 ps.
   * - slack
     - ``min_period/func/SS: -0.007039 ns, tile[0].u_tile/clk``
     - The tile's view asked for a 907 ps period. The tile now repairs setup with 20 ps of margin after the tree and 10 ps after global route.
   * - levels
     - the tile's run was not a PASS
     - The tile's record row, written with ``--record``.

The next run showed two more faults of the same kind as before. The tie
cells above tile 0 shared their names with their nets, which the sign-off
netlist reader refuses, and the fence that holds those tie cells made the
open tools' placement checker stop with ``vector::_M_range_check``. The tie
nets are now named apart, and the finished layout carries no fences.

Both levels then passed every check of the sign-off command on a clean
build of commit ``54ea56b`` (``SIGNOFF PASS``), with the figures recorded
in ``runs/signoff.csv``.

.. list-table:: Sign-off figures, commit 54ea56b
   :header-rows: 1

   * - figure
     - msu_tile
     - msu
   * - setup slack, worst mode and corner
     - +0.7 ps
     - +6.7 ps
   * - hold slack
     - +3.9 ps
     - +5.5 ps
   * - static IR drop, worst rail
     - 0.32%
     - 0.61%
   * - power at TT, workload
     - 3.58 mW
     - 59.4 mW, tiles included
   * - clock latency and skew, own registers
     - 147 ps, 25 ps
     - 369 ps, 16 ps
   * - placed cells
     - 16,216
     - 10,581 besides the tiles
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 96.7%, 95%
     - 93.3%, 100%
   * - DRC and router violations
     - 0, 0
     - 0, 0

The tile's setup margin of 0.7 ps is thin, and the lock check did not run
in this build, which was made outside the project's usual place.
