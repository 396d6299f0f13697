Matsumoto-MSU integration
=========================

The unit ``msu`` is a hard block in ASAP7, 123.984 um wide and 432.270 um
tall. It holds sixteen ``msu_tile`` copies in one column over a control
region, and it has one clock pin, an AXI4-Lite slave, an interrupt and eight
scan chains. This page tells you how to place 24 copies on your chip from the
abstract ``msu.lef`` and the timing views ``msu_SS.lib``, ``msu_TT.lib`` and
``msu_FF.lib`` alone. The hand-off page lists the files and how they are
rebuilt.

This page describes release 1.5, a derivative of release 1.4. Its tile is
release 1.4's, file for file (``build/msu_tile_respin/``), and its unit is
release 1.4's unit netlist placed and routed again in a shorter outline
(``build/msu_compact/``, settings in ``flow/msu_compact.tcl``). The width,
the south pins and the pin order of both edges are release 1.4's, and the
``scan_in`` pins keep their x on the new north edge. ``make handoff`` writes
the views, the abstract and the constraints into ``build/handoff/`` from
``build/msu_tile_respin/`` and ``build/msu_compact/``. The other figures come
from the sign-off runs of the tile (``build/signoff/msu_tile_respin/``) and of
release 1.5's unit (``build/signoff/msu_compact/``, configuration
``signoff/msu_compact.toml``) and from ``make compact-targets``, which runs
the targets named on this page on those levels into
``build/targets_compact/``, in the release run of commit ``016cf43``
(``runs/release-7.rst``). The integration trial of release 1.5 is part of the
same run. Where a figure was not measured again on release 1.5, the text
names the run it comes from: the release 1.4 run of commit ``73df553``
(``runs/release-6.rst``), the release 1.3 run (``runs/release-5.rst``), the
release 1.2 run (``runs/release-4.rst``) or the release 1.1 run
(``runs/release-2.rst``).

If you still place an earlier release, ``make handoff HANDOFF_RELEASE=1.4``
writes release 1.4 into ``build/handoff_1.4/``, and ``make release-1.4``
builds that release's unit first and then hands it off. ``make handoff
HANDOFF_RELEASE=1.3`` (or ``make release-1.3``, which builds that release
first) writes release 1.3 into ``build/handoff_1.3/``, and ``make handoff
HANDOFF_RELEASE=1.2`` writes release 1.2 into ``build/handoff_1.2/``.

Placing the unit
----------------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The outline is 123.984 x 432.270 um, exactly 2,296 sites of 0.054 um by
1,601 rows of 0.27 um. Place every copy in R0 (N). The abstract has no
SYMMETRY statement, so it declares no other orientation, and a placer that
honours LEF symmetry keeps the drawn one. The geometry rules out the others
as well:

- R90 and R270 turn the M5 pins and the M9 power pins across the preferred
  direction of their layers and the cell rows inside on end, which ASAP7 does
  not allow.
- MX (FS) and R180 (S) move the ports to the north edge and ``scan_in`` to
  the south edge, and they swap VDD and VSS at each rail end on the east and
  west edges relative to your rows.
- MY (FN) reverses each pair of M9 pins, so that VDD lies west of VSS, and it
  puts the M5 pins 24 nm off the M5 tracks that R0 copies use.

Only R0 was checked by DRC, LVS and the IR analysis.

The M5 pin centres lie at 0.012 + 0.048k um from the unit's origin, on the
M5 tracks of ASAP7. With the kit's track and site grids starting at your
chip's origin, put the origin of every copy on a multiple of 0.432 um in x,
which keeps the pins on your M5 tracks and the outline on your placement
sites, and on a row boundary in y.

Keep-out
~~~~~~~~

The abstract obstructs the whole outline on M1 to M9 and on the LVTN, LVTP,
SLVTN and SLVTP layers. You can place no cell under the unit and draw no
wire or via of your own over it up to M9. Only the layer above M9 (Pad) is
free there. Leave these halos around each copy:

- one row (0.27 um) free of your cells along the north and south edges and
  1.296 um along the east and west edges, the halo that the unit itself keeps
  around each tile, because the via stacks of a rail at the edge would cross
  the obstruction,
- 1.0 um between the M9 pins and any M9 shape of yours, the ASAP7 spacing for
  metal 1.6 um wide beside a parallel run over 1.8 um,
- a clear M5 approach below the south edge for 122 pins and above the north
  edge for 8. Each pin is an M5 rectangle 0.024 um wide that reaches 0.216 um
  into the outline from the edge, and no two are closer than 0.096 um.

The unit's M1 and M2 rails end on the east and west edges where its rows run
the full width (the control region and the channels between tiles), with
VSS at 0.27 + 0.54k um and VDD at 0.54k um above the unit's origin. Its M8
straps end on the same edges, 29 for each supply, with VSS centred at
2.27 + 15k um and VDD at 4.87 + 15k um (k = 0 to 28). If your rows or M8
straps meet those edges, they must carry the same supply at the same height.

Pins
~~~~

Every signal pin is on M5. Positions are the x of the pin centres from the
unit's south-west corner, taken from ``msu.lef``, and buses run from bit 0 at
the west. Budgets are the external delays of the unit's constraints and of the
``[[timing.port]]`` entries of its sign-off configuration, max / min in ps.
They count from the mean clock arrival at the unit's registers, and the unit
uses the rest of each cycle. Inputs are driven by a BUFx4f_ASAP7_75t_L and
outputs carry 5 fF in every mode.

.. list-table:: Signal pins of ``msu``
   :header-rows: 1

   * - pins
     - direction
     - layer, edge, x (um)
     - clock
     - func
     - capture
     - shift
   * - ``clk``
     - in
     - M5, south, 61.980
     - core_clk
     - period 900
     - period 900
     - period 5,000
   * - ``rst_n``
     - in
     - M5, south, 63.084
     - core_clk
     - 495 / 0
     - 495 / 0
     - 495 / 0
   * - ``axi_clk_en``
     - in
     - M5, south, 64.188
     - core_clk
     - 495 / 0
     - 495 / 0
     - 495 / 0
   * - ``irq``
     - out
     - M5, south, 65.292
     - core_clk
     - 450 / 0
     - 450 / 0, held low
     - 450 / 0, held low
   * - ``scan_en``
     - in
     - M5, south, 66.780
     - static
     - tied 0
     - tied 0
     - tied 1
   * - ``test_mode``
     - in
     - M5, south, 67.500
     - static
     - tied 0
     - tied 1
     - tied 1
   * - ``s_axi_awaddr[12:0]``
     - in
     - M5, south, 0.540 to 13.692
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_awready``
     - out
     - M5, south, 14.796
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_awvalid``
     - in
     - M5, south, 15.900
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_wdata[31:0]``
     - in
     - M5, south, 17.004 to 51.036
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_wready``
     - out
     - M5, south, 52.140
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_wstrb[3:0]``
     - in
     - M5, south, 53.196 to 56.508
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_wvalid``
     - in
     - M5, south, 57.612
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_bready``
     - in
     - M5, south, 58.716
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_bresp[1:0]``
     - out
     - M5, south, 59.820 to 60.876
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_bvalid``
     - out
     - M5, south, 62.076
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_araddr[12:0]``
     - in
     - M5, south, 68.556 to 81.756
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_arready``
     - out
     - M5, south, 82.860
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_arvalid``
     - in
     - M5, south, 83.916
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_rdata[31:0]``
     - out
     - M5, south, 85.020 to 119.052
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_rready``
     - in
     - M5, south, 120.156
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_rresp[1:0]``
     - out
     - M5, south, 121.260 to 122.316
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``s_axi_rvalid``
     - out
     - M5, south, 123.420
     - axi_clk
     - 1,080 / 0
     - 1,080 / 0
     - 1,080 / 0 on core_clk
   * - ``scan_in[7:0]``
     - in
     - M5, north, 9.036 to 115.356
     - core_clk
     - 360 / 0
     - 360 / 0
     - 2,000 / 0
   * - ``scan_out[7:0]``
     - out
     - M5, south, 9.132 to 115.452
     - core_clk
     - 360 / 0
     - 360 / 0
     - 2,000 / 0

axi_clk has a period of 1,800 ps, so each AXI4-Lite port leaves 720 ps to the
unit. ``rst_n`` and ``axi_clk_en`` leave it 405 ps and ``irq`` 450 ps of the
900 ps core cycle. The scan ports take 40% of the cycle outside in every
mode. The derivation of these budgets is in the timing budgets page (Unit
ports).

Copies side by side
~~~~~~~~~~~~~~~~~~~

No signal pin is on the east or west edge, so the copies can abut there. Two
R0 copies at a pitch of 123.984 um meet only with supply shapes, the rail
ends on M1 and M2 and the M8 strap ends, and each meets the same supply at the
same height. Their nearest M9 pins are then 14.784 um apart, and a row of 24
copies is 2,975.6 um wide. If you would rather keep the seams apart, use the
1.296 um halo on each side, a pitch of 126.576 um. Either way, your signals
reach each copy from below its south edge and, for ``scan_in``, from above
its north edge, so rows of units need routing room there and none between
neighbours.

The kit's DRC deck finds nothing at the seam of two R0 copies at 123.984 um
that one copy alone lacks, over their full height and 10 um to either side
(``runs/integration-1.rst``), and the trials of releases 1.3 to 1.5 found the
same on the GDS of each release. On release 1.5's GDS a pitch 9 nm wider
gives 757 markers in the bottom 18 um alone (``FIN.S.1``, ``WELL.S.2``,
``LIG.S.4-5`` and M8 spacing), so keep the pitch exact. In the trial, 30 rows
(8.1 um) below the row of units and four rows above it gave room to route
every unit pin with no overflow. Keep such a band at least four rows tall,
because the tap step of the trial's router dropped bands of three rows or
fewer beside a block.

Changes against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

If you have placed release 1.4, only the height and what depends on it
change. The tile is the same, the unit's netlist is the same but for the scan
stitching of the control region (Test), and the width, every south pin and
the pin order of both edges are unchanged. The channels between tiles and
above tile 0 shrink from 4.32 um to 1.08 um and the control region from
20.25 um to 17.01 um, so the tile pitch along the column is 25.92 um instead
of 29.16 um. The plan (Floorplan, Compact unit) derives these heights.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - outline
     - 123.984 x 487.350 um, 1,805 rows
     - 123.984 x 432.270 um, 1,601 rows
   * - area
     - 60,423.7 um2
     - 53,594.6 um2, 11.3% less
   * - test chip of the trial, 24 units
     - 2,978.208 x 497.610 um, 1,481,986 um2
     - 2,978.208 x 442.530 um, 1,317,946 um2, 11.1% less
   * - ``scan_in`` pins, y
     - 487.134 to 487.350 um
     - 432.054 to 432.270 um
   * - VDD and VSS pins on M9, y
     - 0.261 to 487.089 um
     - 0.261 to 432.009 um
   * - M8 straps for each supply
     - 33
     - 29
   * - ``clk`` pin capacitance at SS
     - 5.39 fF
     - 6.36 fF

The M7, M8 and M9 straps keep release 1.4's widths and pitches, and the M9
pins keep their x. Sign-off passes with the unit on the tile's views at
+3.2 ps setup at SS and +2.09 ps hold at FF (release 1.4: +2.4 and +2.05 ps,
``runs/release-6.rst``), and flat timing gives +1.8 ps and +2.0 ps as before,
the hold at a scan input of a table register in ``tile[0]``. Power is
unchanged within 0.1% (Power per unit), and the clock insertion moves by a
few picoseconds (Core clock). One port moves more: the views' delay from
``clk`` to ``irq`` is about 110 ps longer at SS than in release 1.4, and the
trial's worst setup slack, at ``irq``, fell from +569.1 ps to +522.0 ps. Time
your path from ``irq`` again on the new views.

DRC with the kit's deck
~~~~~~~~~~~~~~~~~~~~~~~

If you run the kit's KLayout deck (the ASAP7 platform's DRC runset,
``asap7.lydrc``) over your chip, it marks the unit's own layout in some
360,000 places (release 1.3), although the unit passed its sign-off DRC.
Sign-off runs the same deck but fails only on rules that stock ASAP7 blocks
keep (the sign-off command's help, decks, section ASAP7), and every rule in
the table below is one that they break too. Each rule was held against the
ASAP7 PDK Design Rule Manual, PDK Release 1p7 (the manual below, cited by
section), to tell the markers of the unit's layout from those of the kit.
On release 1.5's unit the deck marks 346,844 places in 12 rules, 57,532 of
them in the top (``runs/kit-deck-5.rst``).

Release 1.2 keeps the grid scripts and router rules of release 1.1, and its
layouts were not counted. The table counts the markers on the GDS of release
1.1 (commit ``2e65ca5``)
with ``make kit-deck`` on 2026-12-26, ``KIT_DECK_GDS_msu_tile`` and
``KIT_DECK_GDS_msu`` naming those files. A marker in a cell counts once for
each copy of the cell. The unit's tiles column holds the markers in the
sixteen tiles' own layout, exactly sixteen times the tile's, and the top
column the rest, the top's grid over the tiles included.

.. list-table:: Markers of the kit's deck, release 1.1
   :header-rows: 1

   * - rule
     - tile
     - unit, tiles
     - unit, top
     - against the manual
   * - ``V2.M3.AUX.2``
     - 2,089
     - 33,424
     - 7,584
     - broken by the grids' rail stacks (3.13)
   * - ``V4.M5.AUX.2``
     - 4,178
     - 66,848
     - 0
     - broken by the tile's V4 on its M5 straps and by the unit's rail stacks, which the deck misses (3.15)
   * - ``V5.M6.AUX.2``
     - 6,537
     - 104,592
     - 6,513
     - the deck's check is wrong, the tile's V5 keep the rule, the unit's rail stacks break it (3.15)
   * - ``V6.M7.AUX.2``
     - 0
     - 0
     - 22,944
     - broken on the unit's M7 straps (3.17)
   * - ``V7.M8.AUX.2``
     - 0
     - 0
     - 33,264
     - broken on the unit's M8 straps (3.17)
   * - ``M4.S.3``
     - 19
     - 304
     - 1
     - broken by the router's M4 line ends (3.14)
   * - ``M4.S.4``
     - 15
     - 240
     - 1
     - broken by the router's M4 line ends (3.14)
   * - ``M4.S.5``
     - 1,538
     - 24,608
     - 508
     - broken by the router's M4 wires (3.14)
   * - ``M5.S.5``
     - 404
     - 6,464
     - 92
     - broken by the router's M5 wires (3.14)
   * - ``M1.S.2``
     - 2,417
     - 38,672
     - 1,697
     - does not apply, the kit's SDFHx1 to SDFHx3 as drawn
   * - ``LIG.S.4-5``
     - 2,390
     - 38,240
     - 1,692
     - does not apply, the kit's SDFHx1 to SDFHx3 as drawn
   * - ``LIG.LISD.S.7``
     - 156
     - 2,496
     - 564
     - does not apply, the kit's TIELOx1 as drawn
   * - ``V0.S.1``
     - 131
     - 2,096
     - 213
     - does not apply, the kit's ICGx1 and TIELOx1 as drawn
   * - all
     - 19,874
     - 317,984
     - 75,073
     -

The unit's layout breaks the manual in these places:

- The rail stacks of both grids joined the M2 rails to the straps through via
  arrays. Their M3 pads, and in the unit their M5 and M6 pads too, lie across
  their layer, so each cut is narrower than its top metal (sections 3.13 and
  3.15). The deck marks only some of them, and none of the unit's V4. From
  release 1.2 on, the stacks are single cuts with pads of their own at a
  60 nm pitch, and the unit's V5 is the kit's own VIA56
  (``flow/tile_pdn.tcl``, ``flow/unit_pdn.tcl``). On each level's grid alone
  (``make kit-deck-grids``, 40 rows 32.4 um wide, run on commit ``2c3190c``)
  no V2, V3 or V4 of a rail stack is narrower than its top metal (the tile's
  738 narrow V2 before, the unit's 246 narrow V2 and 246 narrow V4), and the
  deck marks no rule that was clean before: the tile's grid keeps 492
  ``V4.M5.AUX.2`` on its M5 straps and 48 ``V5.M6.AUX.2``, the unit's 246
  ``V5.M6.AUX.2``, 246 ``V6.M7.AUX.2`` and 252 ``V7.M8.AUX.2``, all on wide
  straps (next item). Both levels of release 1.2 were laid out and signed
  off with the split stacks. On the release 1.2 tile (``make kit-deck`` on
  the hand-off GDS of the release run's first attempt, equal file for file to
  the release run's, ``runs/release-4.rst``; 44 minutes) the
  deck marks no ``V2.M3.AUX.2`` (2,089 in release 1.1); the table below gives
  the tile's count by rule. The release 1.2 unit (the same run's hand-off
  GDS, 120 minutes) shows 351,427 markers in 14 rules, 280,672 in its tiles
  and 70,755 in the top, against 393,057 in 13 in release 1.1: no
  ``V2.M3.AUX.2``, ``V5.M6.AUX.2`` 9,761 in the top (6,513), and 77
  ``GATE.S.1`` and one ``GATE.ACTIVE.S.4`` in the top that release 1.1 did
  not show. The 77 ``GATE.S.1`` lie in the lowest row of the channel above
  tile 0, at seven places where two of the tie cells of tile 0's inputs
  (TIELOx1_ASAP7_75t_L) stand one site apart with a FILLERxp5 between them.
  The gates there keep the 54 nm pitch. No row lies under that row, so its
  gate ends are bare, and the kit's TIELOx1 draws its gates 0.5 nm further
  down than its fillers. The deck then measures the 88 nm from one tie's gate
  to the next past the shorter filler gate, and marks it once between each
  pair of fins. The manual asks for gates of equal length for this check
  (section 3.4), so these markers do not apply. Release 1.1 happened to
  place no two ties a site apart. A north fence that starts at the channel's
  second row (``flow/unit_floorplan.tcl``) leaves fill alone in the lowest
  row, and a trial on the release 1.2 layout left no marker
  (``runs/kit-deck-2.rst``). The frozen floorplan of releases 1.2 to 1.4
  keeps the fence as it is. The one ``GATE.ACTIVE.S.4`` lies inside the
  unit's only AO211x2_ASAP7_75t_SL, which repair chose in release 1.2, and
  the cell gives it when placed alone. The marked gate crosses the cell's
  upper active, and the rule covers only gates that touch no active, so it
  does not apply either. Sign-off's DRC of the same layout passes.
- Release 1.3 is a power ECO on the routed release 1.2 layouts. On its tile
  the deck marks 18,077 places in 11 rules, against 17,542 in 10 for release
  1.2 (``runs/kit-deck-3.rst``). Every marker that both releases share lies
  in the same place, and every added one touches a cell or net of the ECO.
  The router's ``M4.S.5`` and ``M5.S.5`` rose to 1,670 and 384, mostly on the
  conversion inputs now routed through the hold gates, and
  ``V5.M6.AUX.2`` rose to 6,708 with the 380 signal V5 of the ECO's routes.
  The ten copies of the convert bit are the kit's DFFHQNx1, which brings one
  ``LIG.S.4-5`` (which does not apply, as in the SDFHx cells) and one
  ``V1.S.4`` per copy. The ``V1.S.4`` is real: the cell places two of its
  own V1 26.9 nm apart at their corners, where section 3.13 of the manual
  asks for 27 nm, and every DFFH register of the kit shows it. The three
  ICGx5 branch gates each add a ``V0.S.1`` where the ICGx1 has one. In the
  unit's top the ECO adds 18 ``V5.M6.AUX.2`` and 4 ``M5.S.5``, removes 4
  ``M4.S.5`` and leaves every other rule as it was, over the 80 of 99
  windows that hold the whole of the unit's ECO.
  The whole release 1.3 unit shows 360,005 markers in 15 rules, 289,232 in
  its tiles and 70,773 in the top (release 1.2: 351,427 in 14 rules,
  280,672 and 70,755), where ``make kit-deck`` counts the tiles' bands with
  the tile's own run.
- Release 1.4 places and routes the tile anew. On its tile the deck marks
  18,082 places in 10 rules, the rules of release 1.2, against 18,077 in 11
  for release 1.3 (``runs/kit-deck-4.rst``, on the hand-off GDS of the
  layouts of commit ``06ae358``). The ``V1.S.4`` of release 1.3 is gone,
  because the three copies of the convert bit in each tile are scan flops
  (SDFHx1) like the other registers, and ``LIG.S.4-5`` rose by three with
  them. The router's ``M4.S.5`` and ``M5.S.5`` fell to 1,558 and 374, and
  ``V5.M6.AUX.2`` rose to 6,844. The release 1.4 unit shows 360,073 markers in 14 rules, 289,312 in its tiles and 70,761 in the top (``runs/kit-deck-4.rst``).
- Release 1.5 keeps release 1.4's tile, whose count came out the same rule
  for rule, and places the unit in a smaller outline. The unit shows 346,844
  markers in 12 rules, 289,312 in its tiles and 57,532 in the top
  (``runs/kit-deck-5.rst``, on the GDS of the layouts of commit ``60fb0ec``,
  byte for byte the hand-off GDS of the release run of ``016cf43``). The 77
  ``GATE.S.1`` markers and the one ``GATE.ACTIVE.S.4`` on the tie cells in
  the north channel's lowest real row are gone, since the tie fence now
  starts 0.54 um above tile 0 and that row holds fill and taps alone. The
  grid's ``V5.M6.AUX.2``, ``V6.M7.AUX.2`` and ``V7.M8.AUX.2`` fell to 5,443,
  18,048 and 29,232 in the top with the shorter outline, and the router's M4
  and M5 rules in the top rose by 102 to 646.
- A cut on a wide strap must be a bar as wide as the strap: the tile's V4 on
  its 120 nm M5 straps, and the unit's V6 on its 160 nm M7 straps and V7 on its
  1.6 um M8 straps (sections 3.15 and 3.17). The kit's technology LEF has cut
  classes for such V4 and V6 bars but no via rule that makes them at these
  widths. Its wide via rules want 216 nm M5 and 288 nm M7 straps instead, which
  would move the pins of both levels. The kit has no V7 bar. These remain, and
  so do the unit's V5 under the 54 nm M6 pads of its V6 arrays.
- The router's M4 and M5 wires on neighbouring tracks run side by side for
  less than 44 nm or end closer than 40 nm (section 3.14). The kit's
  technology LEF does not give the router these rules, so removing the markers
  needs the rules in a run-time copy of the LEF and routing again, which was
  not tried.

.. list-table:: Markers of the kit's deck on the tile, releases 1.1 to 1.4
   :header-rows: 1

   * - rule
     - 1.1
     - 1.2
     - 1.3
     - 1.4
   * - ``V2.M3.AUX.2``
     - 2,089
     - 0
     - 0
     - 0
   * - ``V4.M5.AUX.2``
     - 4,178
     - 4,178
     - 4,178
     - 4,178
   * - ``V5.M6.AUX.2``
     - 6,537
     - 6,328
     - 6,708
     - 6,844
   * - ``M4.S.3``, ``M4.S.4``, ``M4.S.5``
     - 19, 15, 1,538
     - 15, 13, 1,566
     - 11, 9, 1,670
     - 13, 11, 1,558
   * - ``M5.S.5``
     - 404
     - 348
     - 384
     - 374
   * - ``M1.S.2``, ``LIG.S.4-5``, ``LIG.LISD.S.7``, ``V0.S.1``
     - 2,417, 2,390, 156, 131
     - 2,417, 2,390, 156, 131
     - 2,417, 2,400, 156, 134
     - 2,421, 2,393, 156, 134
   * - ``V1.S.4``
     - 0
     - 0
     - 10
     - 0
   * - all
     - 19,874 in 11 rules
     - 17,542 in 10 rules
     - 18,077 in 11 rules
     - 18,082 in 10 rules

The other markers are not the unit's to fix. ``M1.S.2``, ``LIG.S.4-5``,
``LIG.LISD.S.7`` and ``V0.S.1`` lie in the kit's SDFHx1 to SDFHx3, TIELOx1 and
ICGx1 as drawn, and ``make kit-deck-cells`` finds the same markers in each of
these cells placed alone. The deck leaves the name of ``M1.S.2`` blank, and its
description names the rule. The deck checks ``V5.M6.AUX.2`` and
``V7.M8.AUX.2`` on the vertical edges of each cut, while M6 and M8 run
horizontally, so it marks every V5, the tile's signal vias and the kit's own
24 x 288 nm bars on the tile's M6 straps included. The tile's V5 are of these
two kinds alone, and counted against the manual on a 20 um slice of the tile,
none of its 1,482 V5 is narrower than its M6. The markers that a pitch wider
than 123.984 um gives at the seam (``FIN.S.1``, ``WELL.S.2`` and others, see
Copies side by side) come from the gap between the copies, not from either
copy.

One run of the deck over the whole tile took 100 minutes on one core, so
``make kit-deck`` runs it on flat windows of at most 31 um, each reaching 2 um
(tile) or 0.5 um (unit) past its own share, and counts each marker in the
window whose share holds its centre. In the unit the deck runs on everything
outside the tiles and on a band 0.5 um into each tile, and once more on the
layers from M6 up over the whole outline. The rest of each tile takes the
tile's own markers, since the unit draws nothing there below M6, and the
count checks that the unit's copy of the tile is the tile's GDS. The tile took
47 minutes and the unit 125. On the tile, the windows gave the same router
markers as the single run.

Power
-----

Supply pins
~~~~~~~~~~~

VDD and VSS are eight vertical M9 pins each, 1.6 um wide, at a pitch of
15 um. The first VSS pin spans x = 3.2 to 4.8 um and the first VDD pin
x = 5.8 to 7.4 um, 1.0 um apart, and the last VDD pin spans x = 110.8 to
112.4 um. Every pin runs from y = 0.261 to 432.009 um. The unit's own grid
below them is set in its flow settings.

.. list-table:: The unit's grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - use
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 15.0
     - the supply pins, VSS centred 4.0 um from the west edge
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 15.0
     - mesh under M9, its strap ends are pins on the east and west edges
   * - M7
     - vertical
     - 0.16
     - 0.072
     - 10.8
     - straps over the tiles' M6 pins
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54 for each supply
     - rails of the rows in the control region and the channels

Connect your grid to the M9 pins from the layer above (Pad, through V9) with
horizontal straps that cross all sixteen pins, as the unit feeds each tile's
M6 pins from its M7 straps. You cannot draw an M9 strap of your own over the
pins, because the abstract obstructs M9 over the whole outline.

Static IR drop
~~~~~~~~~~~~~~

Each rail has 3% of the supply for its static drop, from your supply to any
cell in a tile. Sign-off holds the tile to 2.0% and the unit to 1.0%, and the
rest is yours. Both levels are analysed with ideal supplies, the tile over its
M6 pins and the unit over the whole length of each M9 pin.

.. list-table:: Static IR drop at TT, 0.70 V, workload activity
   :header-rows: 1

   * - level and run
     - VDD
     - VSS
   * - tile, sign-off
     - 0.242%
     - 0.313%
   * - unit from its M9 pins to the tile pins, each tile at 3.071 mW, sign-off
     - 0.612%
     - 0.555%
   * - tile and unit together
     - 0.853%
     - 0.868%
   * - left to your chip
     - 2.147% (15.0 mV)
     - 2.132% (14.9 mV)

The figures come from the sign-off runs of the release run of ``016cf43``
(``runs/release-7.rst``), the unit's from its report
(``build/signoff/msu_compact/report.json``). Release 1.4's unit took 0.665%
on VDD and 0.570% on VSS (``runs/release-6.rst``). The unit's worst point on
both rails is at the clock trunk buffer ``clk_half_7``, at (49.788, 198.18) um
on VDD and (49.788, 197.91) um on VSS. The unit's analysis counts each tile's
current from the power in the tile's views. Because the
unit is analysed with each M9 pin held at the supply along its whole length,
any drop along the pins between your Pad straps falls in your share.

Power per unit
~~~~~~~~~~~~~~

Sign-off measures power at TT only, with the activity of the bench's workload
run (back-to-back squarings without checkpoints at 1.11 GHz, over 36,770 ns)
simulated on each level's final netlist. The tile's activity is that of
tile 15 in the same run, and each of the sixteen tiles counts with it.
``python3 scripts/unit_power.py`` repeats that analysis in OpenSTA at SS, TT
and FF, with the final netlists, the extracted parasitics and the activity
files of the sign-off runs. The unit's session reads the tile views with
their power taken out, so that the top is counted alone. On release 1.5's
levels it agreed with the sign-off figures of the tile and the top at TT to
0.01 mW (``build/targets_compact/unit_power/summary.tsv``), and the table
below is from that run. The tile's figures are release 1.4's.

.. list-table:: Power at the workload's activity, 1.11 GHz (mW)
   :header-rows: 1

   * - corner
     - one tile, dynamic / leakage
     - top, dynamic / leakage
     - unit, dynamic
     - unit, leakage
     - unit, total
     - unit, energy per cycle
   * - SS, 0.63 V, 100 C
     - 2.524 / 0.273
     - 1.209 / 0.129
     - 41.591
     - 4.496
     - 46.087
     - 37.43 pJ
   * - TT, 0.70 V, 25 C
     - 3.036 / 0.034
     - 1.427 / 0.015
     - 50.005
     - 0.565
     - 50.570
     - 45.00 pJ
   * - FF, 0.77 V, 0 C
     - 4.015 / 0.020
     - 1.901 / 0.009
     - 66.134
     - 0.331
     - 66.465
     - 59.52 pJ

The unit is sixteen tiles and the top. Dynamic power is internal and
switching power together, and the energy per cycle is the unit's dynamic
power times the 900 ps period. The activity comes from a simulation without
cell delays, so glitch power is left out.

Each view of the unit carries these figures for its corner. The unit's
leakage is its ``cell_leakage_power``, and its dynamic power is an
``internal_power`` group on ``clk``, whose rising edge carries the energy of a
whole cycle and whose falling edge carries none. A comment above the cell
names the workload, the sign-off runs, the corner and the 1.11 GHz clock. A
power analysis of your chip on the views that clocks ``clk`` at 900 ps then
reports each unit as a macro with the table's dynamic power as internal power
and the table's leakage. In OpenSTA, one unit on its TT view gives 50.005 mW
and 0.565 mW, and ``make view-power`` checks all three corners in this way
against a fresh run of the script. The tile's views carry the tile's figures
in the same way, so a power analysis of the unit's netlist on the tile views
gives sixteen tiles and the top. The power check of sign-off reads the tile
views of the unit in this way, and counts each tile at 3.071 mW at TT, the
figure of the tile's own sign-off run. The views of releases 1.3 to 1.5
take their power from the sign-off runs of their own levels, so the unit's
views give the table above at each corner. In release 1.2 they held the
figures of earlier tile layouts and lay 1.5% to 2.0% under the release's own
power.

The unit draws 50.57 mW at TT, 0.01% more than release 1.4 (50.56 mW), and
leaks 4.496 mW at SS, 0.07% more than release 1.4 (4.493 mW). The tiles are
release 1.4's, so only the top's share moves. Its clock tree and the
broadcast draw 0.02 mW less each at TT on the shorter column, and its other
logic 0.05 mW more. Release 1.4 drew 10.3% less than release 1.2 (56.39 mW)
and 4.6% less than release 1.3 (52.98 mW), because the branch clock gates and
the held conversion inputs of all three slices took the clock tree and the
conversion down, while the accumulate trees drew a little more. The table
gives these groups from ``make compact-power-breakdown`` for release 1.5
(``build/targets_compact/power_breakdown/summary.tsv``, every group in
``doc/release-1.5.rst``), from ``make respin-power-breakdown`` of the release
1.4 run (``runs/release-6.rst``) for release 1.4 and from
``make power-breakdown`` and ``make eco-power-breakdown`` of release 1.3's
run (``runs/release-5.rst``) for releases 1.2 and 1.3. The re-spin of the
tile is recorded in ``runs/respin-1.rst`` and release 1.3's power ECO in
``runs/power-eco-1.rst``.

.. list-table:: Unit power by group at TT, workload (mW)
   :header-rows: 1

   * - group
     - 1.2
     - 1.3
     - 1.4
     - 1.5
   * - clock tree, the gates included
     - 11.50
     - 8.81
     - 8.00
     - 7.98
   * - conversion and operand copy
     - 7.27
     - 5.91
     - 4.49
     - 4.49
   * - accumulate trees and tile chain
     - 14.62
     - 14.76
     - 15.20
     - 15.20
   * - flop clock pins
     - 5.64
     - 5.87
     - 5.69
     - 5.69
   * - unit
     - 56.39
     - 52.98
     - 50.56
     - 50.57

The dynamic power scales with the clock you give ``clk``, because the energy
is counted once per cycle. It assumes the workload in every cycle, so an idle
unit with a running clock draws less than the views say, and a unit whose
clock you stop is left with its leakage. Your own wires to the unit's pins
are not in the figures, and your analysis counts them from your drivers.

The figures are in ``flow/view_power_compact.tsv``, which the views of
release 1.5 are written from (``flow/view_power_respin.tsv`` holds release
1.4's, ``flow/view_power_eco.tsv`` release 1.3's and ``flow/view_power.tsv``
release 1.2's). After new sign-off runs of both levels,
``make compact-view-power-table`` writes it again, with the commits of the
layouts that the runs judged given as ``LAYOUT_COMMITS`` (``06ae358`` for
the tile and ``60fb0ec`` for the unit of release 1.5), and
``make view-power`` fails on views that are more than 5% away from those
runs.

Power in scan shift
~~~~~~~~~~~~~~~~~~~

In scan shift at 200 MHz, with random data in all eight chains and every
clock gate open, the unit draws less than in the workload at every corner.
``make shift-power`` simulates 11,000 shift cycles of the final netlists,
takes the activity of the last 5,500, longer than the longest chain (5,011
flops), and times the flat unit with the tiles' netlists and the parasitics
of both levels in the ``shift`` mode. The table is from
``make compact-targets`` on release 1.5's netlists
(``build/targets_compact/shift_power/summary.tsv``). The figures leave out
glitches, capture cycles and peak current, and the views do not carry them.

.. list-table:: Power in scan shift at 200 MHz (mW)
   :header-rows: 1

   * - corner
     - unit, dynamic
     - unit, leakage
     - unit, total
     - of the dynamic, sixteen tiles
   * - SS, 0.63 V, 100 C
     - 39.65
     - 3.50
     - 43.15
     - 38.37
   * - TT, 0.70 V, 25 C
     - 48.11
     - 0.44
     - 48.55
     - 46.56
   * - FF, 0.77 V, 0 C
     - 63.31
     - 0.26
     - 63.58
     - 61.27

The branch clock gates take ``scan_en`` as their test enable, so they are
open in shift like every other clock gate. The unit draws 48.55 mW at TT in
shift, against 48.51 mW for release 1.4 over the same window. Up to release
1.4 the window was the last 5,000 cycles, shorter than the longest chain,
and over that window release 1.2 drew 47.80 mW and release 1.3 49.20 mW.

Clocks and resets
-----------------

Core clock
~~~~~~~~~~

``core_clk`` enters on ``clk``, a clock pin of 6.36 fF at SS, and reaches
every register of the unit and its tiles through the unit's own tree. The
views give the insertion delay from ``clk`` to the registers as the
``min_clock_tree_path`` and ``max_clock_tree_path`` groups of ``clk``. All 24
copies have the same tree, so you balance your tree to their ``clk`` pins.

.. list-table:: Clock insertion from ``clk`` (ps, rising edge)
   :header-rows: 1

   * - corner
     - views, min / max at 20 ps transition
     - the same with 5% derates
     - flat, earliest early / latest late arrival
     - mean arrival at the unit's registers, core_clk / axi_clk
   * - SS
     - 318.1 / 370.7
     - 302.2 / 389.2
     - 309.6 / 399.3
     - 358.1 / 353.0
   * - TT
     - 238.5 / 289.5
     - 226.5 / 304.0
     - 230.6 / 309.5
     - 264.7 / 260.1
   * - FF
     - 191.5 / 250.8
     - 181.9 / 263.3
     - 184.6 / 266.7
     - 211.1 / 207.0

The view figures are from the hand-off views. The flat figures are from
``build/targets_compact/flat_*/clock.tsv`` of ``make compact-targets``,
which timed the unit with the tiles' netlists and parasitics over all 39,980
registers. They include the BUFx4f_ASAP7_75t_L that the unit's constraints
put on ``clk``, and with the 5% derates the views lie within 10.1 ps of them.
The mean arrivals are the figures ``clock_arrival_*_func_*_ns`` of the
unit's sign-off run. Flat at SS the latest arrival is 399 ps and the skew
43 ps (release 1.4: 405 ps and 49 ps, ``runs/release-6.rst``).

Release 1.5's unit builds its trunk with the script of the earlier releases
for the tile pitch of 25.92 um, and the last buffer of the delay chain ahead of
the top's own tree is sized to bring the top's registers nearest the tiles'
mean arrival. Hold between tiles rests on the skew between neighbours.
``make compact-neighbour-skew`` puts the clock pins of neighbouring tiles
within 1.79 ps of each other at SS, 1.58 ps at TT and 1.39 ps at FF, and all
sixteen within 2.15 ps at SS, against a bound of 8 ps
(``build/targets_compact/neighbour_skew/``).

The tile is release 1.4's. Its clock pin drives one root buffer, placed
where release 1.2 has it, and the three branch clock gates of the table sit
behind it in the tile's own tree. The tile's clock pin has 4.84, 5.03 and
5.33 fF at SS, TT and FF in its views, 0.14 fF less than in release 1.2. On
the routed tile the mean clock arrival of the table registers lies +1.3,
+0.4 and -0.3 ps from release 1.2's at SS, TT and FF, and that of all its
registers +1.6, +0.7 and +0.1 ps (``make respin-clock-arrival``,
``runs/release-6.rst``). Release 1.3 had its branch gates on each tile's
clock input, 6.6 fF more there, which put its latest arrival at SS 6.9 ps
later than release 1.2's, in the views and flat.

The unit's port budgets count from the mean arrival, 358 ps at SS, 265 ps at
TT and 211 ps at FF. Clock the fabric's registers that talk to a unit at the
views' earliest arrival instead, the ``min_clock_tree_path`` of ``clk``
(318.1 ps at SS and 191.5 ps at FF at a 20 ps transition). The unit's
AXI4-Lite outputs change only about 35 ps after its mean register arrival at
FF, and with 5% derates on both trees a fabric clocked at the mean misses
hold there. In the first integration trial (``runs/integration-1.rst``, on
the views of release 1.0), 82 registers that capture ``s_axi_rdata`` and
``s_axi_rresp`` missed hold by up to 18.5 ps at FF before repair when their
clock arrived at the mean. At the earliest arrival no unit port missed hold.

Hang each copy's ``clk`` and the registers that talk to it on one tap of your
tree, and delay the registers from that tap, so that the derates fall only on
the unit's tree and your delay. In the trial of release 1.5, a line of
buffers set at SS tracked the unit's tree at FF (310 ps at SS, 183 ps at FF).
The views state a minimum period of 897.7 ps at SS on ``clk`` (896.1 ps in
release 1.4, 894.8 ps in release 1.2 and 895.3 ps in release 1.3).

AXI clock enable
~~~~~~~~~~~~~~~~

axi_clk is ``core_clk`` through a clock gate in the control region, enabled
by ``axi_clk_en``. Drive ``axi_clk_en`` high in every second core cycle, in
the cycle that ends on an axi_clk edge, from the same divider that makes your
fabric's AXI clock. The unit's axi_clk then rises on the same core edges as
the fabric's, and its phase never depends on reset. ``axi_clk_en`` has an
input delay of at most 495 ps and at least 0 against ``core_clk``. The enable
goes straight to the gate, whose latch closes at the rising core edge near
the root of the unit's tree, so the 405 ps inside are shortened by the tree
depth up to the mean arrival. Sign-off times this path in every mode.

The integration trial drove ``axi_clk_en`` from a register beside the divider
that enables its own AXI clock gate, both clocked through the unit's tap. The
pin kept +565.5 ps of setup at SS and +86.1 ps of hold at FF in the trial of
release 1.5.

Reset
~~~~~

``rst_n`` is the only reset, synchronous and active low, and it clears both
clock domains. Hold it low for at least 20 consecutive core edges. A setup
write reaches its tile within 20 core cycles and is carried on through reset,
so a shorter reset lets the first run after it start before a write
acknowledged earlier has landed. While ``rst_n`` is low:

- keep ``axi_clk_en`` toggling,
- keep every AXI VALID low, as the AXI protocol requires.

Every ready and valid output of the slave is low from the first axi_clk edge
that samples ``rst_n`` low until the first axi_clk edge that samples it high.
A handshake that completes at the first of these edges is accepted, but its
effect and its response are lost. ``irq`` is low from the core edge after the
first one that samples ``rst_n`` low. The axi_clk edge after the one that
samples ``rst_n`` high can complete a handshake. A reset in a run stops the
run and drops any checkpoint. It does not clear the value, the fold table or
the checkpoint register. The interface page (Reset) gives the full
behaviour.

Timing at the chip level
------------------------

A model has no generated clock, so the views time the AXI4-Lite ports
against ``clk``. Time them as two-cycle paths of ``core_clk``, launched and
captured on the edges that ``axi_clk_en`` selects.
``tests/cases/views/one_unit.sdc`` does this for one unit on a chip, and you
can start from it:

.. code-block:: tcl

   # Core clock at the unit's clk pin
   create_clock -name core_clk -period 900 [get_ports clk]
   set_clock_uncertainty -setup 27 [get_clocks core_clk]
   set_clock_uncertainty -hold 8 [get_clocks core_clk]

   # On-chip variation
   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay
   set_timing_derate -early 0.95 -net_delay
   set_timing_derate -late 1.05 -net_delay

   # Test controls, static in functional mode
   set_case_analysis 0 [get_ports scan_en]
   set_case_analysis 0 [get_ports test_mode]

   # Fabric drivers and loads
   set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
   set_load 5 [all_outputs]

   # AXI4-Lite slave on the divided clock: two core cycles, launched and captured on the edges that
   # axi_clk_en selects
   set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
     s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
   set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
     s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
   set_input_delay -clock core_clk -max 1080 $axi_inputs
   set_input_delay -clock core_clk -min 0 $axi_inputs
   set_output_delay -clock core_clk -max 1080 $axi_outputs
   set_output_delay -clock core_clk -min 0 $axi_outputs
   set_multicycle_path 2 -setup -from $axi_inputs
   set_multicycle_path 1 -hold -from $axi_inputs
   set_multicycle_path 2 -setup -to $axi_outputs
   set_multicycle_path 1 -hold -to $axi_outputs

   # Reset, the divider's enable and the interrupt
   set_input_delay -clock core_clk -max 495 [get_ports {rst_n axi_clk_en}]
   set_input_delay -clock core_clk -min 0 [get_ports {rst_n axi_clk_en}]
   set_output_delay -clock core_clk -max 450 [get_ports irq]
   set_output_delay -clock core_clk -min 0 [get_ports irq]

   # Scan chains, 40% of the cycle outside
   set_input_delay -clock core_clk -max 360 [get_ports {scan_in[*]}]
   set_input_delay -clock core_clk -min 0 [get_ports {scan_in[*]}]
   set_output_delay -clock core_clk -max 360 [get_ports {scan_out[*]}]
   set_output_delay -clock core_clk -min 0 [get_ports {scan_out[*]}]

The file sets the clock ideal at the unit's ``clk`` pin and counts every
port delay from there. On your chip the port delays come from your own
registers, clocked by your tree at about the unit's earliest register arrival
(Core clock). Read alone, the file shows what an unbalanced tree would do. In
``make compact-targets`` it left the unit on its views at SS with setup slack
of -216 ps at ``irq``, -38 ps at ``scan_out`` and -23 ps at the AXI outputs,
and hold slack of -284 ps at the AXI inputs (release 1.4: -104, -18, -31 and
-284 ps, ``runs/release-6.rst``). Each of these moves by the fabric's clock
arrival once your tree is built.

Set the clock propagated on your chip even where it is ideal at ``clk``.
With an ideal clock, OpenSTA takes the views' clock tree path off each check
at the unit's pins (the "macro clock tree delay" of its reports). On a chip the unit's pins are not ports, so give the
two-cycle exceptions of the AXI4-Lite ports with ``-through`` on the unit's
pins, as ``tests/integration/msu_trial.sdc`` does.

Test
----

The unit has three modes, set by two static inputs. Both are held by case
analysis in every mode and are timed in none, so change them with the clock
stopped or at the shift period.

.. list-table:: Test modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
     - effect
   * - func
     - 0
     - 0
     - 900 ps
     - normal operation
   * - shift
     - 1
     - 1
     - 5,000 ps
     - every clock gate open, the AXI registers on core_clk, ``irq`` low
   * - capture
     - 0
     - 1
     - 900 ps
     - at-speed capture, ``irq`` low

There are eight chains. Each enters tile 0 from ``scan_in`` on the north
edge, passes south through all sixteen tiles, 299 or 300 flops in each, and
ends in flops of the control region before ``scan_out`` on the south edge.
Every scan flop is an SDFH, whose only output is QN, and chains of odd length
give out the complement of what was shifted in. The lengths and polarities
are from the scan flush bench (``tests/scan/scan_flush_tb.sv``, PASS) that
``make compact-targets`` runs on the final netlists of release 1.5 for the
shift power. The tile's share and the end flops were traced in the same
netlists.

The tile is release 1.4's, which was stitched anew, so most first flops in
tile 0 differ from those of releases 1.2 and 1.3. Its three copies of the
convert bit are scan flops, and the new stitching puts one more flop of each
tile into chains 2, 3 and 6. These chains are 16 flops longer than in
releases 1.2 and 1.3 and keep their polarity. Release 1.5 stitches the
control region's part of each chain again on its own placement. Each part
keeps release 1.4's length, so every chain keeps its length and polarity,
but the last flops of chains 1 to 7 differ from release 1.4's.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - flops (per tile)
     - ``scan_out``
     - first flop, in ``tile[0].u_tile``
     - last flop, in the control region
   * - 0
     - 4,996 (299)
     - as shifted in
     - ``slice[0].u_slice.table_entry[4].entry_value[1]$_DFF_P_``
     - ``u_axi_slave.write_address[6]$_DFF_P_``
   * - 1
     - 4,995 (299)
     - inverted
     - ``slice[0].u_slice.table_entry[3].entry_value[3]$_DFF_P_``
     - ``u_axi_slave.write_data[13]$_DFF_P_``
   * - 2
     - 4,996 (299)
     - as shifted in
     - ``slice[0].u_slice.table_entry[4].entry_value[14]$_DFF_P_``
     - ``u_axi_slave.write_data[25]$_DFF_P_``
   * - 3
     - 5,011 (300)
     - inverted
     - ``slice[1].u_slice.table_entry[10].entry_value[16]$_DFF_P_``
     - ``u_checkpoint.slot[41].value[8]$_DFF_P_``
   * - 4
     - 4,996 (299)
     - as shifted in
     - ``slice[0].u_slice.table_entry[1].entry_value[21]$_DFF_P_``
     - ``u_axi_slave.reset_n$_DFF_P_``
   * - 5
     - 4,995 (299)
     - inverted
     - ``slice[0].u_slice.table_entry[5].entry_value[20]$_DFF_P_``
     - ``u_axi_slave.r_pending$_DFFE_PP_``
   * - 6
     - 4,996 (299)
     - as shifted in
     - ``slice[1].u_slice.table_entry[10].entry_value[4]$_DFF_P_``
     - ``u_checkpoint.slot[40].value[22]$_DFF_P_``
   * - 7
     - 4,995 (299)
     - inverted
     - ``setup_q[28]$_DFF_P_``
     - ``u_checkpoint.slot[41].value[11]$_DFF_P_``

The chains hold every one of the unit's 39,980 flops, 2,393 in each tile and
1,692 in the control region. In release 1.3 the ten copies of the convert
bit in each tile were plain flops (DFFHQNx1) outside the chains. A full load
of the longest chain takes 5,011 shift cycles, 25.06 us at 5,000 ps. In
shift the scan ports leave 2,000 ps outside the unit, and the unit's setup
slack in shift was +2,671 ps at SS in its sign-off run.

The models
----------

Conditions
~~~~~~~~~~

The router wrote each view from the routed unit, one corner a session, with
the ASAP7 cell libraries of the LVT and SLVT flavours at that corner and the
tile's own views for the sixteen tiles. Each session:

- read the functional constraints of the unit, with the 5% cell and net
  derates, on the built clock tree,
- read the parasitics of the final layout from OpenROAD's extractor with the
  kit's rules and via resistances, the same file that sign-off extracts,
- left out the port drivers (``no_port_drivers`` set to 1), so the drive at
  each input is yours.

The setup and hold tables of each input were then set from a timing session
of the unit itself at 20 ps of clock and data transition, without clock
uncertainty and without pessimism removal (``scripts/port_checks.tcl``), and
written into the views by ``scripts/correct_view.py``. Your constraints add
the uncertainty. The same session drives each input from a BUFx4f_ASAP7_75t_L
through the input's extracted wire, and the pin's capacitance is set to the
lumped load that gives that buffer the same delay, never more than the
wire's and pins' total. The tile's views were written the same way, with the
feed-through buffer BUFx6f_ASAP7_75t_SL of the neighbouring tile as driver.
The tile's 57 feed-through arcs (``overflow``, ``digit``, ``control``) were
then set to the hop that flat timing gives between abutted tiles: a chain of
four tiles is timed once flat and once on the views, and each arc keeps one
timing group whose delay tables move by the difference
(``scripts/feedthrough_arcs.py``; ``runs/views-3.rst``). Sixteen tiles pass
the broadcasts on, so that an error of a fraction of a picosecond a hop adds
up across the unit.

Accuracy
~~~~~~~~

``make unit-views-slack`` times one unit on a chip with
``tests/cases/views/one_unit.sdc`` twice, once on the hand-off views and once flat with
the tiles' netlists and the parasitics of both levels, and compares the slack
at each of the 127 timed ports. The table gives flat slack less view slack in
``make compact-targets``, over the ports of each class. A positive figure
means that the views are pessimistic. Every port is within 1.7 ps for setup
and 2.8 ps for hold, against a limit of 10 ps.

.. list-table:: Unit views against flat timing (ps)
   :header-rows: 1

   * - ports
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - AXI4-Lite inputs
     - 0.0 to 1.7
     - 0.0 to 1.3
     - 0.0 to 1.3
     - -1.5 to 0.0
     - -1.6 to 0.0
     - -1.4 to 0.0
   * - AXI4-Lite outputs
     - 0.1 to 0.6
     - 0.2 to 0.6
     - 0.1 to 0.6
     - 0.0 to 0.3
     - 0.0 to 0.3
     - 0.0 to 0.2
   * - ``rst_n``
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``axi_clk_en``
     - 0.1
     - 0.1
     - 0.1
     - -0.1
     - -0.1
     - -0.1
   * - ``irq``
     - 0.5
     - 0.5
     - 0.6
     - -2.8
     - -2.0
     - -1.0
   * - ``scan_in``, ``scan_out``
     - -0.1 to 0.4
     - -0.1 to 0.5
     - 0.0 to 0.3
     - 0.0 to 0.2
     - 0.0 to 0.2
     - 0.0 to 0.2

The views are optimistic for hold at ``irq`` by 2.8 ps at SS and at the
AXI4-Lite inputs by 1.6 ps at most, at ``s_axi_araddr[3]`` (release 1.4:
1.0 ps and 0.1 ps, ``runs/release-6.rst``). The same input shows the largest
setup difference, +1.7 ps at SS, on the pessimistic side. Each input pin's
buffer stands at its port, so the wire that the pin's lumped capacitance
stands for is short. The tile's views, on which the
unit's views were timed, were compared with flat timing at all 8,099 timed
tile ports (``make boundary-slack`` in ``make compact-targets``). The
broadcasts (``overflow``, ``digit``, ``control``), which cross all sixteen
tiles, lie within 0.5 ps pessimistic and 4.9 ps optimistic for setup and
within 3.8 ps pessimistic and 3.0 ps optimistic for hold, and the other
buses are within 2.3 ps
(release 1.4: 4.3 ps optimistic for setup on the broadcasts, release 1.3:
8.6 ps). The views' feed-through arcs are set to the hop between abutted
tiles in flat timing (Accuracy, above).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The generated clock axi_clk, so the AXI4-Lite ports are timed against
  ``clk`` as above.
- Signal integrity. Neither the views nor sign-off account for crosstalk.
- The wire from each pin into the unit. Each pin has one lumped capacitance,
  set for a BUFx4f_ASAP7_75t_L driver, and the rest is inside the arcs. A much
  stronger or weaker driver sees a slightly different load.
- Corners of the wires. The kit has one set of extraction rules, so the
  wires are the same at SS, TT and FF and only the cells change.
- The shift and capture modes. The views were written in the functional mode,
  and their arcs serve the other modes with your periods.
- Power outside the workload. The views carry the unit's leakage and its
  dynamic power in the functional mode at 1.11 GHz, as given under Power per
  unit, without glitches, and nothing for shift or capture.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

An integration trial (``runs/integration-1.rst``, repeated by the release
run's ``make trial`` on the views of each release) placed 24 copies in one
row, abutted in R0 at 123.984 um, from ``msu.lef`` and the three Liberty
views alone, with registers of its own under each copy, and routed it to
fill. Every port was timed at SS and FF in the functional mode, at 2,664
unit pins in both the router and OpenSTA. The test chip of release 1.5
routed with no violation, and its size is under Changes against release 1.4.

.. list-table:: Integration trial, worst unit port (ps)
   :header-rows: 1

   * - release and run
     - setup at SS
     - hold at FF
     - router against OpenSTA
   * - 1.2 (``runs/release-4.rst``)
     - +583.5
     - +12.1
     - within 0.06
   * - 1.3 (``runs/release-5.rst``)
     - +569.3
     - +2.7
     - within 0.06
   * - 1.4 (``runs/release-6.rst``)
     - +569.1
     - +7.3
     - within 0.07
   * - 1.5 (``runs/release-7.rst``)
     - +522.0
     - +7.3
     - within 0.06

In the trials of releases 1.3 to 1.5 the kit's DRC deck found nothing at the
seam of two copies that one copy alone lacks. These were not measured:

- No supply grid reached the M9 pins, so the IR drop assumes ideal supplies
  on the pins, not your feed points.
- DRC covered the unit alone and one seam of two R0 copies, not a whole chip,
  the 126.576 um pitch or any other orientation. LVS was not run at the chip
  level.
- The kit's deck marks the unit's own layout. Which of its markers are real
  is under DRC with the kit's deck, whose count was not yet run on release
  1.5's unit.
- Timing covered SS and FF in the functional mode, not TT, the shift and
  capture modes or crosstalk.
- Power in shift was measured with random scan data and no capture cycles,
  and peak current was not analysed.
- No scan chain was stitched across copies.
