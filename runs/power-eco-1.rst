Power ECO of the tile
=====================

Release 1.3 carries two RTL changes into the routed release 1.2 tile as an
ECO: a branch gate ahead of each slice's 26 table entry gates, and a hold on
the conversion inputs. The stage (``flow/tile_power_eco.tcl``, driven round
by round by ``flow/tile_power_eco.sh``) makes the change in one session,
routes it, and then repairs on the open extractor's parasitics until both
margins hold. Every figure below was taken on the release 1.2 tile
(``build/msu_tile/11_eco.odb`` and its ``final.spef``) in this stage, in the
flow's timing, which read release 1.2 itself at -1.3 ps setup at SS where
sign-off reads +2.0 ps. The table clock is the mean shift of the 1,716 table
registers' clock arrival against release 1.2.

Where the branch gates take the clock
-------------------------------------

Release 1.2 reaches the entry gates through the root buffer, a first-level
buffer and a leaf buffer. An ICG is slower than the BUFx12f it replaces, so
the gate must stand in for more than one level. Five placements were timed
after routing:

.. list-table:: Branch gate placement and table clock shift (ps)
   :header-rows: 1

   * - clock of the gate
     - gate placed
     - SS
     - FF
   * - root buffer's net, ICGx1
     - among the leaf buffers
     - +53 to +70 by slice
     - -
   * - own BUFx10 at the clock input
     - among the leaf buffers
     - +22.5
     - +9.9
   * - own BUFx10 at the clock input, ICGx8DC
     - beside the root buffer
     - +16.0
     - +9.5
   * - root buffer's net for slice 0 only, ICGx8DC
     - among slice 0's leaf buffers
     - +11.0 (slice 0)
     - +10.7 (slice 0)
   * - the tile's clock input, ICGx4 and ICGx5
     - beside the root buffer
     - +4.8
     - +0.7

The last is kept. The three gates add 6.6 fF to the clock input, which the
constraints' driver at the tile's clock port turns into 7.4 ps at SS for every
register of the tile (``clk`` 7.2 to 15.6 ps), so the table registers now sit
about 2.6 ps ahead of the rest of the tile, and the register nearest the mean
arrival moved from ``slice[0].u_slice.overlap[2]`` to a table register. The
round after the change sizes each gate (ICGx3 to ICGx5) on a sample of its
slice's registers: slice 0, 55 um from the root, stays 9 to 11 ps late at SS
with the largest gate, slice 2 ends 1 ps early.

What the hold costs
-------------------

With every slice held, the flow read -34 ps at SS on 13 paths from slice 0's
accumulator rows to ``convert_out``, which leave the tile with 373 ps of
output budget and were already SLVT along their length. Threshold swaps
without a bound reached -3.1 ps after 580 cells, at 18.8% more leakage in the
tile. Slice 0's conversion is therefore not held: its low sum is
``convert_out``, and only slices 1 and 2 are. The fold index is not held
either. Its AND with each of four table entries is shared with the accumulate
tree, so its hold took 88 more gates a slice, and it changes once a pass. The
hold then needs 143 gates on 200 nets of 112 registers, where the plan counted
about 170 for all three slices.

The copies of the convert bit took three tries. Clocked on the tree's third
level with the registers they copy, a copy's QN came 100 ps after its clock
(DFFHQNx3 on a leaf with a 71 ps slew), which held slice 0's paths to
``convert_out`` 46 ps short. Clocked on the first level, the convert bit's
input, which arrives at 720 ps, missed them by 35 ps. They are now clocked
by a BUFx2 of their own on the second level, and take the input through a
small buffer on ``control_in[7]`` itself, which saves the port buffer's 37 ps.
Three slice buffers straight on the input had made the feed-through to
``control_out[7]`` 3.2 ps short.

Result
------

The stage on ``build/msu_tile/11_eco.odb``, three rounds (about 40 s):

.. code-block:: text

   eco: 112 held registers set 200 nets
   eco: 143 conversion inputs to hold, 211 loads
   eco: slice 1, 68 hold gates under 5 copies of the convert bit
   eco: slice 2, 75 hold gates under 5 copies of the convert bit
   eco: 185 cells added, 349 nets changed
   eco: slice 0 takes ICGx5_ASAP7_75t_SL
   eco: setup mended past the leakage bound, 0.2578 mW at SS
   eco: 190 cells to SLVT
   eco: 2 cells put back where they stood
   eco: setup mended past the leakage bound, 0.2630 mW at SS
   eco: setup 1.6 ps, hold 2.0 ps, short of the margins

.. list-table:: The tile before and after the ECO stage, flow timing
   :header-rows: 1

   * - figure
     - release 1.2
     - after the change
     - ECO'd
   * - setup at SS (ps)
     - -1.3
     - -5.7
     - +1.6
   * - hold at FF (ps)
     - +2.0
     - -11.4
     - +2.0
   * - leakage at SS, flow (mW)
     - 0.2421
     - 0.2507
     - 0.2630
   * - table clock at SS / TT / FF (ps, make table-clock)
     - 0
     - +7.4 / - / +1.7
     - +5.0 / +2.1 / +0.9

Setup repair swaps cells of failing paths to SLVT within the tile's share of
the unit's leakage bound (13.9 uW) and past it until setup reaches 1.5 ps.
It passed the bound in the first repair round, so the leakage target is
traded for setup; at half a ps in the flow, sign-off had read ``acc_out[43]``
0.08 ps short. Hold repair added about 500 buffers: the table registers'
arrival now spreads from -5.2 to +12.7 ps about release 1.2's, and the scan
hops between them and their neighbours take the difference. Hold repair
keeps each cell's footprint, and the cells that it moved aside were put
back, since no start cell may move. The copies of the convert bit, port
registers of ``control_in``, were first clocked on the second level and
stood 53 ps ahead of the mean arrival at SS, over sign-off's 45 ps; on the
third level they stand within 25 ps.

Tile power at TT on the workload, from the sign-off command's power check,
against the release run of release 1.2: 3.435 to 3.217 mW (-0.218 mW) on
the layout kept. On an earlier ECO'd layout (copies of the convert bit as
DFFHQNx3, one for every eight gates), which drew 3.228 mW, the leaf buffers
behind the branch gates gave -0.154 mW and the entry gates -0.033 mW, all
other logic -0.086 mW, while the copies and their clock took +0.045 mW and
the new hold buffers +0.017 mW. The cells that only the conversion reads
drew 0.344 mW in release 1.2 and 0.256 mW there. The release run gives the
unit's figures of record (``runs/release-5.rst``).

Not settled here: the unit's power target (8% below release 1.2) asks for
about 0.28 mW a tile, and this ECO gives about 0.2 mW; slice 0's
conversion, which timing keeps unheld, would be most of the rest.
