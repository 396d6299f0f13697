Matsumoto-MSU release 1.1
=========================

Release 1.1 is commit ``2e65ca5``. It delivers the same modular squaring
unit as release 1.0, with the RTL of commit ``dc9fe2a``, the tile's layout
of release 1.0 and a new layout of the unit. The hand-off views now carry
power, and a test chip of 24 units shows that the unit can be placed from
its abstract and models alone.

Changes since 1.0
-----------------

- One set of tile views. The unit's layout flow reads the same tile views
  as sign-off, flat timing and the hand-off. On the final views the unit had
  come out 145 ps short in the flow's own timing, because placement left the
  tie cells of tile 0 25 um from their pins and a repair step then moved the
  unit's clock trunk. Each tied input now has its own tie cell beside its
  pin, and the trunk is fixed once built (``runs/views-2.rst``).
- The control region's fence keeps its port and repair buffers, which the
  legalizer had put into the channels between tiles, up to 80 um from their
  ports. The top's cell area fell from 1,456.7 to 1,365.2 um2 and its wire
  from 88,601 to 76,443 um, and the unit's views now agree with flat timing
  within 0.6 ps at every port.
- Power in the views. Every Liberty view of both levels carries the level's
  leakage and its dynamic power at the workload's activity, as energy per
  core cycle on ``clk``. ``make view-power`` checks the unit's views against
  the power script at SS, TT and FF.
- Power in scan shift at 200 MHz, from a simulated shift through all eight
  chains (``make shift-power``).
- A 24-unit integration trial (``make trial``): placement from the views,
  the chip's clock tree, routing to fill, port timing at SS and FF in the
  router and in OpenSTA, and the kit's DRC deck across the seam of two
  abutted units. The integration guide now tells you to clock the fabric at
  the unit's earliest register arrival, not at its mean.
- ``make test``, and so CI, runs the hand-off with its check and failing
  cases.
- The GDS is written without time stamps, so that a rebuild of the same
  layout gives the same file.

Sign-off
--------

A clean checkout of ``2e65ca5`` ran ``make signoff``, ``make handoff`` and
``make trial`` with an empty build folder. ``runs/release-2.rst`` records
the run, and the README's table takes its figures from it. Both levels pass
the sign-off command in full.

Open items
----------

- The tile repairs setup with 20 ps of extra margin. Its own flow reads the
  routed tile 26 ps worse than sign-off does, and a tile without the margin
  was not laid out and signed off.
- One mutant at each level, a clock inversion at one table entry's clock
  gate, survives because no input at the unit's ports can show it.
- The unit's layout depends on its tile views through timing-driven
  placement, whose result moves with any change to them. Since the fixes
  above, the unit's routed slack came out within 0.5 ps with and without the
  power in the tile views, but a threshold remains in the clock stage: the
  delay chain that brings the top's registers to the tiles' adds a buffer at
  a time (about 23 ps).
- Not measured at the chip level: IR drop from real feed points, DRC and LVS
  of a whole chip, orientations other than R0, the shift and capture modes
  at the chip level, and crosstalk. The integration guide lists them.

Rebuilding the views
--------------------

From a checkout of ``2e65ca5`` on a machine with the tools that
``tools/README.rst`` lists and the ``signoff`` command::

    make signoff
    make handoff
    make trial

The first rebuilds both levels and signs them off, the second writes the
views into ``build/handoff/msu/`` and ``build/handoff/msu_tile/`` and checks
the unit's views, and the third builds the 24-unit test chip from those
views. ``make routed`` followed by ``make handoff`` gives the same views
without the sign-off runs.
