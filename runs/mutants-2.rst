Mutant survivor of the bench with minimum resets
================================================

The testbench now holds the power-up reset for 20 to 23 core edges and each
reset of its reset test for 20 or 21, the minimum of the interface page. The
sign-off command's bench, coverage and mutant checks of ``msu_tile`` and
``msu`` (``make function``, ``-j 8``, from 07:29 UTC on 2026-12-28) and
those of ``msu_compact`` and ``msu_tile_respin`` (``-j 4``, from 07:46) ran
again on it, with the bench list of commit ``ef84e09``, as::

    signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j N --out build/signoff/LEVEL.function

Every bench run and the coverage of both unit configurations passed, but
control mutant 101 of the unit survived in ``msu`` and in ``msu_compact``::

    survivor 101 (control): rtl/msu_tile.sv:98: tile[13].u_tile.setup_strobe stuck at 1 in
    'setup_strobe && setup_distance < DISTANCE_BITS'(SLICES)', in the logic of tile[13].u_tile.setup_local

In the full sign-off runs of ``msu`` and ``msu_respin`` at commit
``e28d8c7`` on 2026-12-28, with the earlier bench, the ``checkpoint`` run had
caught it.

Cause
-----

The mutant makes tile 13 decode the setup payload that it holds on every
cycle, with or without a strobe. The payload stays on the bus after the
last write, so tile 13 writes that data again on every cycle of the next
run when the last write is a coefficient of the value in tile 13 (39 to
41), and the squaring result is lost. A last write to a table entry, or to
another tile, does no harm.

The testbench starts each value load at a random coefficient and wraps at
47, so a load ends in tile 13 with a chance of 3 in 48. Printing the start
of each load in a scratch copy of the bench with the mutant forced showed
the ``checkpoint`` run's loads ending on coefficients 23 and 39 with the
earlier bench, which failed "checkpoint by irq", and on 9 and 29 with the
new one. The longer resets shift the bench's random stream, and no run of
the list ends a load in tile 13 any more.

Fix
---

Every configuration's bench list gains ``+test=checkpoint +seed=9
+phase=1``, whose second load ends on coefficient 41. The run was picked
from a scan of eight tests with seeds 1 to 12 in both phases on the forced
mutant, in which 25 of 192 runs failed, because it fails early and runs in
the other phase from the existing ``checkpoint`` run. On the mutant it fails on the frozen RTL and on the RTL with the
release 1.4 patch::

    BENCH FAIL at core cycle 9821: checkpoint by irq: checkpoint 3 is ...0210c971 mod M, expected ...642c5c02

and on the RTL it passes after 16,561 core cycles.

Results
-------

The runs after the fix used the bench list of commit ``d6226f4`` and started
at 08:03 UTC, ``msu_tile`` and ``msu`` with ``-j 6`` and ``msu_compact``
with ``-j 4``. ``msu_tile_respin`` ran only with ten runs, and caught 30 of
30 (one more proved equivalent, 4 and 28 set aside and redrawn) and 20 of
20.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level and draw
     - bench of ``e28d8c7``
     - new resets, ten runs
     - new resets, eleven runs
   * - ``msu_tile``, all
     - 29 of 30 (survivor 10)
     - 29 of 30 (survivor 10)
     - 29 of 30 (survivor 10)
   * - ``msu_tile``, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - ``msu``, all
     - 29 of 30 (survivor 15)
     - 29 of 30 (survivor 15)
     - 29 of 30 (survivor 15)
   * - ``msu``, control
     - 20 of 20
     - 19 of 20 (survivor 101)
     - 20 of 20
   * - ``msu_compact``, all
     - not run (``msu_respin``, with the same RTL and bench: 30 of 30)
     - 30 of 30
     - 30 of 30
   * - ``msu_compact``, control
     - not run (``msu_respin``: 20 of 20)
     - 19 of 20 (survivor 101)
     - 20 of 20

Coverage stayed at 100% of lines and branches at both levels (``msu``: 332
of 332 lines and 158 of 158 branches, ``msu_compact``: 334 and 158). The
bench runs took 57 s in all for ``msu`` and 55 s for ``msu_compact``, beside
a CI rehearsal, against 55 s with ten runs.

Every run of the list also passed in the project's simulator on the RTL with
the release 1.4 patch (``make respin-bench``) and on that with the release
1.3 patch (``make eco-bench``). The four-state reset check now holds its
reset for 20 core edges and passed, and failed on the copy whose write
response flag loses its reset, with BVALID unknown in 19 of 21 samples.

Full sign-off runs
------------------

With the bench list of commit ``d6226f4``, every configuration then ran the
sign-off command in full on the development build, whose layouts are those
of release 1.5, as ``signoff run signoff/LEVEL.toml -j N`` into its default
folder, two or three runs side by side (the thread count of each was not
recorded). The gate-level simulation and the power check use the bench too.

.. list-table:: Full sign-off runs on 2026-12-28 (UTC)
   :header-rows: 1

   * - level
     - start
     - verdict
     - power at TT
     - worst setup, worst hold
   * - ``msu_compact``
     - 08:28
     - ``SIGNOFF PASS``, 31 passed
     - 50.572 mW
     - +3.216 ps, +2.089 ps
   * - ``msu_tile_respin``
     - 08:54
     - ``SIGNOFF PASS``, 29 passed
     - 3.0661 mW
     - +1.612 ps, +2.035 ps
   * - ``msu_tile``
     - 09:14
     - ``SIGNOFF PASS``, 28 passed
     - 3.4268 mW
     - +2.046 ps, +2.041 ps
   * - ``msu_respin``
     - 10:15
     - ``SIGNOFF PASS``, 31 passed
     - 50.565 mW
     - +2.409 ps, +2.050 ps
   * - ``msu``
     - 10:16
     - ``SIGNOFF PASS``, 30 passed
     - 55.542 mW
     - +3.664 ps, +0.156 ps
   * - ``msu_compact``, again
     - 10:15
     - ``SIGNOFF PASS``, 31 passed
     - 50.572 mW
     - +3.216 ps, +2.089 ps

The first runs of ``msu_respin`` (08:54) and ``msu`` (09:14) failed one
check, ``levels``, and passed every other: each ran beside the run of its
own tile, which empties the tile's report folder when it starts, so the
unit's run found no run of its own that had judged the tile's GDS. Run again
after the tile's run had passed, both passed in full.

The cell counts, areas, wire lengths and slacks equal those of the release
runs (``runs/release-4.rst``, ``runs/release-6.rst``,
``runs/release-7.rst``). The power figures, which follow the bench's
activity, moved by at most 0.24%: ``msu_tile`` 3.4349 to 3.4268 mW, ``msu``
55.54 to 55.542 mW, ``msu_tile_respin`` 3.0705 to 3.0661 mW, ``msu_respin``
50.564 to 50.565 mW and ``msu_compact`` 50.569 to 50.572 mW.

Not run
-------

The project's targets on the routed levels (``make signoff`` after the
sign-off command) were not run again. Survivors 10 and 15 remain, as in
``runs/mutants-1.rst``.

Open
----

Mutant 101 is caught by one run only, whose last value load ends in tile 13.
The bench starts each load at a random coefficient, so a change to the
bench's random stream can let a mutant of this kind survive again.
