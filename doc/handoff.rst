Matsumoto-MSU hand-off
======================

Matsumoto-MSU reaches your chip as two hard blocks. The unit ``msu`` is the
block that you place, and it contains sixteen copies of the tile
``msu_tile``. The tile is handed off as well, because the unit's netlists and
parasitics stop at the tile's pins, so you need the tile's views to time the
unit. Both blocks are routed in ASAP7.

Files
-----

``make handoff`` writes each level of release 1.5 into a folder of its own,
``build/handoff/msu/`` for the unit and ``build/handoff/msu_tile/`` for the
tile, from the layouts in ``build/msu_compact/`` and
``build/msu_tile_respin/``. Release 1.5's tile is release 1.4's, file for
file, and its unit is release 1.4's netlist in a smaller outline. The table
names the unit's files. The tile's files have the same names with
``msu_tile`` in place of ``msu``.

Earlier releases are handed off into folders of their own with the same
layout. ``make handoff HANDOFF_RELEASE=1.4`` writes release 1.4 into
``build/handoff_1.4/`` (``make release-1.4`` builds that release's unit and
then does the same), ``make handoff HANDOFF_RELEASE=1.3`` writes release 1.3
into ``build/handoff_1.3/`` (``make release-1.3`` builds that release first),
and ``make handoff HANDOFF_RELEASE=1.2`` writes release 1.2 into
``build/handoff_1.2/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``msu.gds``
     - the final layout, with the cells' and, for the unit, the tile's layout merged in
   * - ``msu.lef``
     - the abstract, with every routing layer that the block uses closed off;
       the unit's VDD and VSS pins are on M9
   * - ``msu_SS.lib``, ``msu_TT.lib``, ``msu_FF.lib``
     - the timing and power view at each corner, one cell named ``msu``
   * - ``msu.v``
     - the final netlist without fill and tap cells, for timing and equivalence
   * - ``msu.physical.v``
     - the final netlist with every placed instance, fill, tap and tie cells
       included
   * - ``msu.spef``
     - the parasitics of the final layout, for every corner
   * - ``msu_func.sdc``, ``msu_shift.sdc``, ``msu_capture.sdc``
     - the constraints of the functional, scan shift and at-speed capture
       modes, each complete in itself

The physical netlist is written from the final DEF and compared with it, so
every master has as many instances in the file as in the layout. It holds the
instances of ``msu.v`` under the same names, plus the fill and tap cells.

Each Liberty view also carries the power of its level at its corner and at
the activity of the sign-off bench's workload run. The leakage is the cell's
``cell_leakage_power``. The dynamic power, internal and switching, is an
``internal_power`` group on ``clk`` that gives the energy of one 900 ps cycle
on the rising edge and none on the falling edge, so a power analysis with
``clk`` at 1.11 GHz reports it as internal power. A comment above the cell
names the workload, the sign-off runs, the corner's voltage and temperature
and the clock. The unit's figures are those of sixteen tiles and the top. The
integration guide (Power per unit) gives them, and they are written from
``flow/view_power_compact.tsv`` (release 1.4's from
``flow/view_power_respin.tsv``, release 1.3's from ``flow/view_power_eco.tsv``
and release 1.2's from ``flow/view_power.tsv``).

Two more folders hold files that you don't need. ``build/handoff/work/``
holds the logs and the reference pins that the constraints were written
with, and ``build/handoff/broken/`` holds the deliberately broken copies
that the failing cases read.

Rebuilding
----------

You rebuild the hand-off from a clean checkout in two steps:

.. code-block:: sh

   make compact-chain
   make handoff

``make compact-chain`` takes release 1.4's tile and release 1.5's unit to
GDS, with release 1.2's tile that release 1.4's tile starts from. ``make
handoff`` builds the views
and the extracted parasitics, rebuilds whatever is older than its inputs,
writes the files above and runs the checks below. It fails if any of them
fails, and it leaves a constraints file in place only after a fresh timing
session has read it cleanly.

Parasitics
----------

The ASAP7 kit has a single set of extraction rules, so one SPEF serves the
SS, TT and FF corners alike. You pair ``msu.spef`` with the Liberty of the
cells at the corner that you time. The corners differ in the cells and not in
the wires.

Constraints
-----------

Each mode file is the project's constraints of that level with the mode
fixed. The comments are kept, and every exception, such as the case analysis
on the test controls, carries its reason in the comment above it. The clocks,
periods and port budgets are given in ``doc/budgets.rst``.

Every port delay counts from the mean clock arrival at the block's registers.
In the project this reference comes from a sign-off helper, which you don't
have. The hand-off files name it instead, as the clock pin of the register
nearest that mean at SS on the final layout, in a line such as:

.. code-block:: tcl

   set core [list -clock core_clk -reference_pin [get_pins {u_sequencer.fill$_DFF_P_/CLK}]]

The pin changes from one layout to the next, so take it from the file of the
same build and don't copy it into your own constraints. The files also set
``set_propagated_clock [all_clocks]``, because the reference pins are only
meaningful on the built clock tree. To time the unit, you read ``msu.v`` and
``msu.spef`` with the cells and the tile's Liberty view at the same corner.

Hand-off check
--------------

``make handoff`` reads each constraints file in a fresh OpenSTA session on
the final netlist. Any error, and any warning, such as a name that matches no
object, fails the step.

It then checks the unit's views as your chip will read them. A fresh OpenROAD
session reads the technology LEF, ``msu.lef`` and the three Liberty views,
each into a corner of its own, and nothing else. It links
``tests/cases/views/one_unit.v``, a chip ``msu_chip`` that holds one unit as
``u_unit`` with every unit port on the chip port of the same name. The check
fails when:

- a corner's Liberty does not load, or loads without the cell ``msu``,
- a port of ``msu`` in the netlist lacks a pin of the same direction in the
  LEF or in any corner's Liberty,
- a signal pin is in the LEF and missing from a Liberty view, or the other
  way round, or the netlist leaves a pin of the views open,
- ``clk`` is not a clock pin (``clock : true``) in every Liberty view,
- the LEF lacks ``VDD`` with ``USE POWER`` or ``VSS`` with ``USE GROUND``.

It prints each count that it checked and ends with ``check_handoff: pass``.
You can run it alone with ``make handoff-check``.

``make handoff-fails``, which ``make handoff`` also runs, shows that the
checks can fail. It expects these failures:

- the check on a copy of the unit's SS Liberty without the pin ``irq``,
- the constraints writer on ``tests/cases/handoff/bare_exception.sdc``, a
  false path without a reason,
- the reading session on a copy of ``msu_func.sdc`` whose reference pins
  match nothing.

The target fails if any of them passes.
