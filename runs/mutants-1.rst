Mutant survivors of the first draw
==================================

The sign-off mutant check draws 30 mutants over the RTL and 20 more in
control logic at each level, and runs every entry of the bench against each
one. The tile's check places its mutant in tile 15 of the unit and drives it
through the unit's bench. A mutant is caught when a run fails or hangs. The
checks of 2026-12-25, with the bench of commit ``3a90369``, left four
survivors, and three different changes lie behind them.

.. list-table:: Survivors of the 2026-12-25 checks
   :header-rows: 1

   * - level
     - mutant
     - change
     - now
   * - ``msu_tile``
     - 103 (control)
     - ``setup_target == TARGET_VALUE`` stuck at 1 for slice 0, so a table write to coefficient 45 also writes the value
     - caught by ``test=setup``
   * - ``msu``
     - 29 (all)
     - in the accumulate tree of tile 0, slice 0, bit 3 of ``a`` stuck at 0 in ``a & c`` of the majority of stage 3, adder 2
     - caught by ``test=setup``
   * - ``msu_tile``
     - 10 (all)
     - ``CLK`` of the clock gate of table entry 9 in slice 2 inverted
     - not caught, since no input at the unit's ports shows it
   * - ``msu``
     - 15 (all)
     - the same inversion in tile 1
     - not caught, for the same reason

Table writes and the value
--------------------------

Mutant 103 turns every table write to coefficient 45 into a write of the
value as well. No run of the old bench wrote the table after the value, so
the overwritten coefficient was always loaded again before it was used.
The ``setup`` run now writes table entries 0 and 25 again, with their own
data, after the value is known, and then checks that a run with T = 0
captures that value unchanged. The mutant fails the first check after the
writes::

    BENCH FAIL at core cycle 12125: T = 0 after table writes: a run with T = 0 did not capture the loaded value unchanged

Fold rows of slice 0
--------------------

The three inputs of the mutated adder in survivor 29 depend only on table
entries 4 to 15 of slice 0, each gated by its overflow bit. The interface
requires slice 0 of every entry to be 0, so a valid table keeps these rows
at zero and the mutant has no effect. A table outside that rule does reach
them, and the plan's pass equations still give the exact result when no sum
is large enough to split in more than one way.

The new step in the ``setup`` run writes entries 8 and 11 with slice 0 set
to 0x0FFFFF and 0x0AAAAA and every other slice cleared, and squares
48 * 2^1034 once. Then O(1) = 48^2 = 2^11 + 2^8 is the only overflow, every
tree sum stays below 2^22, and the result must be exactly
(0x0FFFFF + 0x0AAAAA) * 2^990. Bit 3 is set in both slices, so the mutant
drops a carry of 16::

    BENCH FAIL at core cycle 16127: slice 0 rows: result is 0x1aaa99 * 2^990 + 0x0, expected 0x1aaaa9 * 2^990

The step then writes the two entries back from the modulus and checks two
squarings of a random value.

Inverted clock of a table entry
-------------------------------

Survivors 10 and 15 invert the clock pin of one entry's clock gate. The gate
then opens while the core clock is high and gives its edge at the falling
clock edge, half a cycle before the normal one. The entry still takes
``setup_q``, which the tile holds for the whole cycle, so it stores the same
data. Only a register that samples entry 9 at the end of that same cycle
could see the difference, which means an accumulate cycle of the tile
during the cycle in which the table write arrives. Entry 9 is not one of
the entries that conversion uses.

The unit never lets that happen while ``scan_en`` is low, as sign-off holds
it. A setup write while BUSY gets SLVERR, and BUSY rises one core cycle
after START takes effect, before the next write can complete. A write
before START holds the run in its pending state for 20 core cycles, and the
setup register of tile 15 takes the write 2 core cycles after it is sent,
that of tile 0 after 17. Reset clears the pending counter and leaves a write
in flight on the setup bus. After reset you need two more writes
(ITERATIONS and CONTROL) before a run can fold anything, and by then that
write has long landed. In a trace of a table write to tile 1 posted directly
before START, the entry was written 11 core cycles before the tile's first
accumulate cycle, which folds nothing because O(-1) is zero. That trace ran
in the simulator on 2026-12-25 from a copy of the bench with probes added,
which was not kept.

The ``setup`` run also gained the step that comes closest to the mutant. It
loads a value with x47 = 2^22 - 1, so that O(0) has bit 10 set however the
product splits, writes a wrong slice 1 of entry 10 and corrects it directly
before START. The run must wait for the correction to reach tile 0 before
pass 1 folds entry 10. On 2026-12-26 this step failed in the simulator on a
copy of the RTL with the hold-off cut to 8 cycles and passed with it cut to
12. It also reaches the pending wait in the sequencer
(``rtl/msu_sequencer.sv:103``), the one branch that the unit's coverage had
not reached with the other steps.

Results
-------

The figures before come from the mutant checks whose reports are in
``build/signoff/msu_tile.mut`` and ``build/signoff/msu.mut``, run on
2026-12-25 at 23:07 and 23:11 UTC with the bench of commit ``3a90369``.
They ran as ``signoff run signoff/LEVEL.toml --only mutants -j 3 --out build/signoff/LEVEL.mut``. The figures after come
from these runs, started on 2026-12-26 at 00:08 UTC::

    signoff run signoff/msu_tile.toml --only design,bench,mutants -j 3 --out build/mut_helper/msu_tile
    signoff run signoff/msu.toml --only design,bench,mutants -j 3 --out build/mut_helper/msu

.. list-table:: Mutants caught
   :header-rows: 1

   * - level and draw
     - before (2026-12-25)
     - after (2026-12-26)
   * - ``msu_tile``, all
     - 96.7%, 29 of 30 (4 and 28 set aside and redrawn)
     - 96.7%, 29 of 30 (4 and 28 set aside and redrawn)
   * - ``msu_tile``, control
     - 95%, 19 of 20
     - 100%, 20 of 20
   * - ``msu``, all
     - 93.3%, 28 of 30
     - 96.7%, 29 of 30
   * - ``msu``, control
     - 100%, 20 of 20
     - 100%, 20 of 20

Coverage of the unit, from
``signoff run signoff/msu.toml --only bench,coverage -j 3 --out build/mut_helper/msu_cov``
on 2026-12-26 at 00:18 UTC, is 100% of lines (332 of 332) and 100% of
branches (158 of 158).

In the bench logs of ``build/signoff/msu.function`` (2026-12-25, 19:50 UTC)
and of the coverage run above, the ``setup`` run grew from 12 us to 16 us of
simulated time, and all ten runs from 204 us to 208 us. The sign-off figure
``rtl_simulation_s`` of the same two runs went from 24.5 s to 26.0 s, against
the limit of 40 s. Other timing jobs
shared the machine during the later runs, and the same runs in the mutant
checks, made side by side, took 26.3 s and 31.2 s.

Open items
----------

- Survivors 10 and 15 remain, since no sequence at the unit's ports reaches
  them. A bench that drives ``msu_tile`` on its own could catch them, with
  a table write in an accumulate cycle, but such a bench is not in the
  sign-off configuration.
- The bench also ran in the project's simulator, all ten runs passing, but
  only on the RTL. The gate-level runs of sign-off were not repeated.
