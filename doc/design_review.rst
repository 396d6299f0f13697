Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. The
table keeps each fault that they could show, its fix and the test or run
that covers it. Rows R1 to R9 come from the first review of the plan, rows
S1 and S2 from a second one, and rows E1 to E5 from the review of the power
ECO of release 1.3. The second table keeps the review of the release 1.4
plan, the tile implemented again with the power change, whose rows R1 to R4
are its own, and the third the review of the release 1.5 plan, the unit in a
smaller outline (rows D1 to D4). A row whose cover is still to run says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slice tree of 34 rows sends about 30 carries out of column 21 within cycle A, and at slice 2 they cross the tile edge, about 100 ps outside any budget.
     - serious
     - Each slice tree is closed at 28 columns and columns 22 to 27 are registered as the overlap, which joins slice j+2 in the next pass. Every transfer between slices and tiles is flop to flop.
     - The model asserts every row width (Arithmetic, Bounds). The routed tile's slow view has no arc from a southbound input to a southbound output (run route-4).
   * - R2
     - A carry worth 2^1056 leaves slice 47 within cycle A and is lost; after the final fold coefficient 47 can reach 10,485,757, above 2^23 - 1.
     - serious
     - The top sums R47, V46, V47 and the spill of slice 47 into the overflow. The final step is a pass with digit 0, its overflow is split into a 4-bit index folded in conversion and a 22-bit low part that becomes coefficient 47, which is then at most 2^22 + 7.
     - Model self-test on M = 2^1023 + 1, M = 2^1024 - 1, all-ones coefficients and random moduli; bench runs extreme and long.
   * - R3
     - Loading the digit register from the operand chain head after conversion makes a squaring 101 cycles.
     - serious
     - The top forms x47 itself in the conversion cycle, from the registered rows of tile 15 and a copy of the four table entries that the final fold uses there, and loads it into the digit register.
     - Bench run workload prints cycles_per_squaring 100.
   * - R4
     - With a divider toggle that reset does not set, axi_clk may rise on the core edges where the fabric's clock does not, and AWADDR is sampled 900 ps early.
     - serious
     - Replaced by S1: the phase enters at the port ``axi_clk_en``, so no toggle exists.
     - Bench runs reset, in both phases of axi_clk_en, with inputs that are junk for the first 1,080 ps of each axi cycle.
   * - R5
     - A handshake completes at the first axi_clk edge of reset, and the write and its response are lost.
     - minor
     - The slave registers rst_n and drives its ready outputs low from that register. The interface specifies the outcome of a handshake at that edge and requires the fabric to keep VALID low during reset.
     - Bench runs reset, with an access in the first axi cycle after reset.
   * - R6
     - The unshifted final fold needs table slices one slice away, 572 bits north at every tile edge.
     - minor
     - No unshifted fold is done. The pass with digit 0 folds with the table where it lies, and conversion reads each slice one slice lower, so only 22 bits of low conversion sum go north at a tile edge, and the top sends the low part L of its overflow into tile 15.
     - Tile pin list against the tile edge table; the directed cases of R2.
   * - R7
     - With FAx1 mapping the accumulate path is 944 to 1,091 ps, and only SLVT 4:2 compressors from XOR2xp5 fit, which the default dont-use list bars.
     - minor
     - Compressors are written as XOR and majority, the xp cells are allowed, and the tile outline is derived from the first synthesis.
     - The routed tile meets setup at SS with scan flops, clock gates and derates, by 0.7 ps in sign-off, with 25.3% SLVT (runs route-4 and targets-1).
   * - R8
     - The broadcast with LVT repeaters reaches 908 to 959 ps, and clock-gate enables from the raw pass control 875 to 925 ps.
     - minor
     - SLVT repeaters of BUFx12f class, the top's broadcast registers clocked early, and pass control registered in each tile.
     - Flat timing across the hierarchy: +2.9 ps setup at SS and +2.6 ps hold at FF, both inside tiles (run targets-1).
   * - R9
     - Folding both overflow rows adds 26 broadcast bits and a ninth tree level to fix a path that has slack.
     - minor
     - Removed from the plan. The fallback is stronger repeaters, then a buffered tree in the channels.
     - No test; the plan no longer names it.
   * - S1
     - The unit and the fabric each take the axi_clk phase from reset release. One more reset flop on the way to the unit puts its axi_clk edges 900 ps after the fabric's, and timing on both sides still passes.
     - serious
     - The port ``axi_clk_en`` carries the fabric's phase, on core_clk with 405 ps inside the unit, and drives the divider's clock gate directly.
     - Bench runs reset in both phases; the port budget in the constraints.
   * - S2
     - With a two-cycle reset the AXI registers see reset on one core edge only, 900 ps after the reset register falls, while axi_clk paths are timed at 1,800 ps.
     - serious
     - The divider follows ``axi_clk_en`` during reset too, so every AXI register path is a true axi_clk path of 1,800 ps. The minimum reset is 20 core edges, the cycles within which a setup write reaches its tile, so every write acknowledged before reset has landed before a run can begin. It gives ten axi_clk edges.
     - The bench holds the power-up reset for 20 to 23 core edges and each reset of its reset test for 20, or 21 for the reset with a checkpoint held and the second pair of back-to-back resets, in both phases, and passes on the frozen and the patched RTL. The four-state reset check holds its reset for 20 core edges with axi_clk running.
   * - E1
     - One clock gate cannot drive a slice's 26 entry gates: an ICGx1 at SS takes about 250 ps with a 530 ps slew into 26 clock pins across the band, which breaks the insertion and skew limits and hold into the table registers at FF.
     - serious
     - Each branch gate drives the slice's leaf buffers, which keep their entry gates. A leaf buffer that also clocks other pins is copied beside itself for the entry gates. Each gate is sized by its table registers' arrival.
     - Sign-off clocks and slack of the ECO'd tile, and hold at FF after the ECO stage's repair rounds (run power-eco-1).
   * - E2
     - A later table clock moves every tile port budget, since the budgets are measured from the register nearest the mean arrival and the table registers are 72% of the tile's registers.
     - serious
     - The branch gates take the clock at the tile's clock input, ahead of the root buffer, so that each gate stands in for two tree levels. The table registers' arrival is a target of its own.
     - make table-clock on the ECO'd tile at SS, TT and FF (mean shift +4.8, +2.0 and +0.7 ps), and port slack in sign-off (run power-eco-1).
   * - E3
     - The hold's enable and repair land on frozen budgets and the leakage bound: one convert register for about 170 loads adds tens of ps to the paths into convert_out and the result adder, and each SLVT swap leaks about ten times an LVT cell.
     - serious
     - Copies of the convert bit sit among the gates, one for every sixteen, on their own clock buffer at the tree's second level. Slice 0's conversion, whose low sum is convert_out, is not held, since the gate's 34 ps at SS on that path was not recovered within the leakage bound. The fold index is not held either, since its AND with each table entry is shared with the accumulate tree.
     - Sign-off setup at SS on the ECO'd tile, and leakage at SS in make power-breakdown (run power-eco-1).
   * - E4
     - The tile's convert_out changes, so a tile-level output proof fails.
     - serious
     - Withdrawn with slice 0's hold: convert_out is unchanged, and every register and output is proved equal at the tile and at the unit.
     - make eco-equivalence, and its failing case make eco-equivalence-fails.
   * - E5
     - A hold on the top's coefficient-47 conversion enabled by the sequencer's convert bit would zero x47 in the conversion cycle, a cycle early.
     - serious
     - No hold at the top: its conversion draws 1.1 uW at TT in release 1.2's power breakdown. Such a hold would take digit_from_top on the x47 branch alone.
     - make eco-bench (the locked testbench on the patched RTL) and the unit's equivalence.

Release 1.4
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The branch gates stay ICGx1 LVT, since the clock gate wrapper instantiates that cell, synthesis keeps it and the flow bars every ICG from sizing. At +53 to +70 ps on the table registers at SS, the tree either leaves the table late or makes every register late.
     - serious
     - The tile's clock tree step sizes the three branch gates to ICGx4 SLVT, and takes the 78 table entry gates behind them to ICGx1 SLVT, which wins back the branch gate's delay on the table's clock. The tree then balances the table against the rest itself, and the root buffer is placed where release 1.2 has it. With the entry gates left LVT, every register came 8 ps later at SS than in release 1.2.
     - make respin-tree-arrivals on the placed tree and make respin-clock-arrival on the routed tile at SS, TT and FF, with the failing case make respin-clock-arrival-fails; tile skew and insertion in sign-off.
   * - R2
     - Slice 0's hold lands on the path to convert_out, which had no room in release 1.3's frozen placement, and without slice 0 the power target is out of reach.
     - serious
     - Slice 0 is held, and the split of the conversion budget is to be derived again from the new tile's own paths if the low-sum side misses its 500 ps. It did not: placed again, the path to convert_out meets the release 1.2 split at SS, so the budget stays as it was.
     - Sign-off setup at SS of the tile (convert_out) and of the flat unit, and leakage at SS by threshold in make respin-power-breakdown.
   * - R3
     - CI is already over its aim, and the plan adds another tile build.
     - serious
     - make test builds release 1.2's and release 1.4's levels; release 1.3's ECO'd levels, their hand-off and their proofs move to make release-1.3, which the release run runs once.
     - CI's time in the release record.
   * - R4
     - One mean over all registers can hide an offset between the table registers, 72% of the tile's, and the rest, which scan hops turn into hold buffers at FF.
     - minor
     - The table registers' mean and all registers' mean are targets of their own, each within 5 ps of release 1.2's at every corner.
     - make respin-clock-arrival and make respin-tree-arrivals, and the tile's hold buffers against releases 1.2 and 1.3 in make respin-tile-census.

Release 1.5
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - CI took 2,276 s with release 1.2's and release 1.4's levels, against an aim of 30 minutes, and a third unit through routing would add to it.
     - serious
     - make test builds the derivative's chain alone: release 1.2's tile, release 1.4's tile from it, the derivative's unit with its checks and hand-off, and the proofs of release 1.4's tile and the derivative's unit. Release 1.2's unit and release 1.4's re-timed unit with release 1.4's hand-off move to make release-1.4.
     - CI's time in the release record.
   * - D2
     - No single height reaches the area target: four-row channels alone give 9.97%.
     - minor
     - The channels, the north channel and the control region are each derived from what they hold, and the plan gives the sums.
     - The outline in make compact-floorplan-check (area and width bound, failing case make compact-floorplan-check-fails) and die_area_um2 in the sign-off figures.
   * - D3
     - The tie fence's start, given as a row, can be counted two ways, and one of them leaves the ties in the row that the kit's deck marked.
     - minor
     - The fence starts 0.54 um above tile 0's top edge, a setting of the derivative (north_fence_start), so the lowest real row holds fill and taps.
     - The kit's deck on the derivative by rule against release 1.4's unit.
   * - D4
     - Hold between tiles rests on the neighbours' clock pins, not on the channel's wire, and a hold buffer on operand, acc, overlap or spill spends the crossing's setup.
     - serious
     - The rebuilt trunk keeps every pair of neighbouring tiles' clock pins within 8 ps, and only scan nets take hold buffers in the channels. Buffers of nets between the control region and tile 15 join the control region.
     - make compact-neighbour-skew at SS, TT and FF with its failing case make compact-neighbour-skew-fails, and the channels' hold buffers by net in make compact-census.
