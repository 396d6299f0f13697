Matsumoto-MSU timing budgets
============================

The unit is timed in two levels. Each of the sixteen ``msu_tile`` copies is a
hard block with its own constraints, and the control top ``msu`` is timed
with the tiles as macros. Every port delay counts from the mean clock arrival
at the registers of its level, so a budget on one side of a tile edge and the
budget on the other side add up to one core cycle. The constraints are in
``constraints/``, one file for each level and mode, and each sources the
shared file of its level.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - core_clk
     - axi_clk at the unit
   * - func
     - 0
     - 0
     - 900 ps
     - 1,800 ps, core edges 1, 2 and 5
   * - capture
     - 0
     - 1
     - 900 ps
     - 1,800 ps, core edges 1, 2 and 5
   * - shift
     - 1
     - 1
     - 5,000 ps
     - none, the AXI registers run on core_clk

Every clock has 27 ps of setup and 8 ps of hold uncertainty, and cells and
nets are derated by 5% early and late. At the tile the test controls are the
pins ``scan_en_in`` and ``test_mode_in``.

An output delay in these files is the cycle less the setup uncertainty less
the time that the level may use up to the pin. The uncertainty is then taken
once on each physical path, although each level checks its own part of it.
In shift the same time inside is kept and the output delays grow with the
period. Input delays do not change with the mode.

Unit ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - ``s_axi_*``
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
   * - ``rst_n``
     - core_clk
     - 495 / 0
     -
   * - ``axi_clk_en``
     - core_clk
     - 495 / 0
     -
   * - ``irq``
     - core_clk
     -
     - 450 / 0
   * - ``scan_in``, ``scan_out``
     - core_clk
     - 40% of the cycle / 0
     - 40% of the cycle / 0

The AXI4-Lite ports leave the unit 720 ps of each 1,800 ps axi_clk cycle.
``rst_n`` and ``axi_clk_en`` leave 405 ps, and ``irq`` 450 ps. The enable
goes straight to the divider's clock gate, whose latch closes at the rising
core edge near the root of the tree, so its 405 ps are shortened by the tree
depth up to the mean arrival. The scan ports have 2,000 ps outside in shift
and stay timed in func and capture at the same share of the cycle (360 ps),
so that no endpoint is left without a delay. In shift the AXI ports keep
their functional numbers against core_clk. Inputs are driven by a
BUFx4f_ASAP7_75t_L and outputs carry 5 fF.

Tile edges
----------

A tile edge is crossed in one of three ways. Most buses go from a register
in one tile to a register, or to the accumulate tree, in the neighbouring
tile. The broadcasts run north from the top through every tile to a copy
register in each. In the conversion cycle the low conversion sum crosses
north combinationally.

Crossing allowance
~~~~~~~~~~~~~~~~~~

Facing pins of neighbouring tiles are at the same x and at most 10 um apart,
which is a few picoseconds on M5. The rest of the 20 ps crossing allowance is
for the skew between the tiles' clock pins, which the top's tree must hold
within 10 ps. Hold assumes the opposite side: a tile drives no output earlier
than 28 ps after its mean clock (20 ps of output delay plus the 8 ps hold
uncertainty), and after 8 ps of skew a tile sees no input change earlier than
20 ps.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bus
     - inside up to the output pin (ps)
     - input delay, max / min (ps)
     - output delay in func, max / min (ps)
   * - ``operand``, ``acc``, ``overlap``, ``spill``, ``scan``
     - 180
     - 200 / 20
     - 693 / -20
   * - ``setup``
     - 300
     - 320 / 20
     - 573 / -20
   * - ``overflow``, ``digit``, ``control``
     - 756 at tile 0, a feed-through of 36
     - 720 / 20
     - 117 / 0
   * - ``convert``
     - 500
     - 520 / 20
     - 373 / -20
   * - ``scan_en``, ``test_mode``
     - 756
     - case analysis
     - 117 / 0

Inputs are driven by a BUFx4f_ASAP7_75t_L, the output buffer of the
neighbouring tile, and outputs carry 4 fF, the facing pin with its input
buffer and the wire across the channel.

Register to register buses
~~~~~~~~~~~~~~~~~~~~~~~~~~

``operand``, ``acc``, ``overlap``, ``spill`` and ``scan`` leave slice 2 of a
tile straight from their registers and enter slice 0 of the tile below.
The driving tile gets 180 ps for the clock-to-output time of the register,
the wire to the south edge and the port buffer. Synthesis needs about 175 ps
for this (about 115 ps to the last cell and 60 ps for the port buffer). The
receiving tile gets 900 - 27 - 200 = 673 ps, which the accumulate tree needs,
since ``acc_in``, ``overlap_in`` and ``spill_in`` are rows of the slice 0
tree. The split favours the tree: every ps taken from the driver is one more
for the deepest logic in the tile.

``setup`` is decoded after its register (distance less 3 and the local
strobe) before it leaves on the north edge. It gets 300 ps inside, and the
receiving tile only registers it, so 553 ps are left there.

Broadcasts
~~~~~~~~~~

``overflow``, ``digit`` and ``control`` enter tile 15 from the top and pass
north through every tile to tile 0, and each tile registers its copy near
the pins. All copies of the tile share one set of constraints, so the input
delay is the arrival at the farthest tile. The top's broadcast registers
reach the south pins of tile 15 by 120 ps, and each tile adds at most 40 ps,
36 inside and 4 across the channel:

    arrival at tile 0 = 120 + 15 x 40 = 720 ps.

That leaves 900 - 27 - 720 = 153 ps from the pin to the copy register at
tile 0, setup included. The output delay of 117 ps limits the feed-through
to 36 ps at that arrival. A tile about 60 um tall meets this with an SLVT
buffer of the BUFx12f class at each port. Since an arrival only grows along
the column, the output hold delay of 0 keeps every later tile above its own
20 ps input minimum. The test controls take the same path and budget. They
are static in every mode, so only the output delay matters there.

Conversion
~~~~~~~~~~

In the conversion cycle slice 0 of tile t+1 forms its low conversion sum
from its own registers and sends it north as ``convert_out``. Slice 2 of tile
t adds its own overlap and carry to it and loads the result into its value
and operand registers.

.. list-table::
   :header-rows: 1

   * - segment
     - allowance (ps)
   * - tile t+1, registers to ``convert_out``
     - 500
   * - crossing north
     - 20
   * - tile t, ``convert_in`` to the registers of slice 2, setup included
     - 353
   * - total, with 27 ps of uncertainty
     - 900

Release 1.4 holds slice 0's conversion inputs at 0 outside the conversion
cycle, so an AND gate enabled by a copy of the convert bit stands on the
path to ``convert_out``. Placed again with the gates beside their loads, the
tile meets the 500 ps of the low-sum side with the rest of the split
unchanged, so the split of release 1.2 stands.

The carry of each slice stays in that slice, so no loop runs through two
tiles. The first version of the conversion sent the carry of slice 2 south
and the finished coefficient back north, a loop of two tiles that missed by
46 ps at the unit after routing (run ``route-2``). The top forms x47 for its
digit register from the registered rows of tile 15, so nothing leaves tile 15
and returns to it in one cycle either.

Top side
~~~~~~~~

The top meets tile 15 with the mirror of these budgets. It launches the
broadcasts to arrive at the south pins of tile 15 by 120 ps and no earlier
than 20 ps, drives ``setup_in`` by 320 ps and ``convert_in`` (the register L)
by 520 ps, and receives the southbound buses 200 ps after its mean clock.

Exceptions
----------

There are no false paths, multicycle paths or delay limits. The sign-off
command counts two exceptions at each level, the case analysis on the two
test controls.

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - reason
   * - ``msu_tile``
     - ``set_case_analysis`` on ``scan_en_in``, 1 in shift, 0 otherwise
     - scan enable opens every clock gate in shift and is static within a mode
   * - ``msu_tile``
     - ``set_case_analysis`` on ``test_mode_in``, 1 in shift and capture
     - test mode reaches only its feed-through in the tile and is static within a mode
   * - ``msu``
     - ``set_case_analysis`` on ``scan_en``, 1 in shift, 0 otherwise
     - scan enable opens every clock gate in shift and is static within a mode
   * - ``msu``
     - ``set_case_analysis`` on ``test_mode``, 1 in shift and capture
     - test mode holds ``irq`` low in both test modes and is static within a mode

The three modes together cover the logic that the two controls select. The
generated clock axi_clk sits on the GCLK pin of the divider's clock gate
(``u_clock_divider.u_axi_gate.u_icg``), which is where the AXI registers'
clock begins. In shift it is not created, since scan_en holds the gate open
and the AXI registers then run on core_clk.

The layout must leave the instantiated clock gates in place, and it must
write the timing views from these files with ``no_port_drivers`` set to 1,
which leaves out the driving cells. The session that sets the views' port
checks also sets ``port_budgets`` to 0 and places its own port delays, and
flat sessions across the tiles hand in the unit's reference pins as
``port_reference``. Sign-off sets none of these.

Check against synthesis
-----------------------

Synthesis reads the functional mode at the slow corner, with LVT cells and
SLVT allowed, and prices SLVT leakage so that fast cells go only where a path
needs them. The estimate includes wires, port buffers and an ideal clock
tree, and counts port delays from the registers' clock. The figures below
come from the first synthesis, before the conversion was changed, with each
tile as a black box timed by the tile's synthesized view.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - SLVT share
     - worst estimated slack
   * - ``msu_tile``
     - 13,806
     - 2,390
     - 6.5%
     - -12 ps, ``control_in`` to ``control_out`` and registers to ``carry_out``
   * - ``msu``, tiles aside
     - 5,079
     - 1,604
     - 0.0%
     - +1 ps, ``carry_out`` of tile 15 through the x47 adder to the digit register
   * - 16 tiles and the top
     - 225,975
     -
     - 6.3%
     -

The feed-through misses by 12 ps in the estimate, because the estimate
takes the smallest hold buffer (HB1xp67) at both ports. The layout must use
the stronger buffers named under Broadcasts.

The tile's SLVT cells are the feed-through buffers and the cells on the
conversion and accumulate paths. A build with the default leakage price used
32.1% SLVT in the tile for an estimate 6 ps worse, so more fast cells buy
nothing there, and LVT alone missed by 69 ps. The timer, with ideal clocks
and no wires, gives the tile -24.7 ps on ``setup_q`` to ``setup_out``, whose
register drives some 1,700 table flops until the layout buffers that net,
and the unit +70.5 ps on the same x47 path.

Margins in the layout
---------------------

Both levels repair setup before routing with no margin beyond the 27 ps of
uncertainty and the 5% derates above. Wires estimated before routing read
the tile's paths 15 to 20 ps slower than the routed wires, so the repair
still leaves slack. Hold is repaired to 5 ps before routing for the same
estimates.

After routing, the recovery and ECO stages time each level on the open
extractor's parasitics as sign-off does. At the 100 worst setup and hold
endpoints of every mode the two agree within 1 ps, and the difference comes
mostly from which register the constraints take as the mean clock arrival.
Those stages keep 2 ps of setup and 2 ps of hold slack, which covers that
difference with room to spare. ``runs/recovery-1.rst`` records how the flow
came to agree with sign-off, and ``make timing-agreement`` checks it on every
sign-off run.
