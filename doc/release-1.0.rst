Matsumoto-MSU release 1.0
=========================

Release 1.0 is commit ``e30fcfb``. It delivers the modular squaring unit
``msu`` and its tile ``msu_tile`` as routed ASAP7 blocks, with the views
that you need to place 24 units on a chip. The RTL is that of commit
``dc9fe2a``.

Delivered
---------

- The RTL of both levels, the testbench, the reference model and the
  specification (the plan and the interface pages).
- The layout flow, which rebuilds both levels from the RTL to GDS, and the
  constraints of the ``func``, ``shift`` and ``capture`` modes.
- The hand-off views of both levels: GDS, LEF abstract, Liberty at SS, TT
  and FF, final and physical netlists, SPEF and self-contained constraints,
  listed in the hand-off page.
- The integration guide, with the pin table, the power grid and power, the
  clocks, resets and scan chains, and the accuracy of the views.

Sign-off
--------

A clean checkout of ``e30fcfb`` ran ``make signoff`` and then
``make handoff`` with an empty build folder. ``runs/release-1.rst`` records
the run, its time and the sign-off lines of both levels, and the README's
table takes its figures from it.

Open items
----------

- The unit's layout flow reads the tile views before their input
  capacitance is set, since with the final views its placement and clock
  tree came out 145 ps short in the flow's own timing. The reason is not
  known.
- The tile repairs setup with 20 ps of extra margin. The view's old call for
  a 907 ps period, which asked for it, came from the router's extraction,
  but a tile without the margin was not laid out and signed off.
- One mutant at each level, a clock inversion at one table entry's clock
  gate, survives because no input at the unit's ports can show it.
- Only the R0 orientation, one unit alone, ideal supplies on the M9 pins and
  the functional workload were checked; the integration guide lists what
  was not measured.

Rebuilding the views
--------------------

From a checkout of ``e30fcfb`` on a machine with the tools that
``tools/README.rst`` lists and the ``signoff`` command::

    make signoff
    make handoff

The first rebuilds both levels and signs them off, the second writes the
views into ``build/handoff/msu/`` and ``build/handoff/msu_tile/`` and
checks the unit's views. ``make routed`` followed by ``make handoff`` gives
the same views without the sign-off runs.
