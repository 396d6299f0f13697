Markers of the kit's deck on the release 1.3 power ECO
======================================================

Release 1.3 is a power ECO on the routed release 1.2 layouts. In the tile it
adds 692 cells and 692 nets, resizes 286 cells, reroutes 1,030 nets and
refills the rows, and no cell of release 1.2 moves. In the unit's top it adds 53 hold buffers and their nets,
resizes 20 cells and reroutes 102 nets. This record compares the kit's DRC
deck on the release 1.3 hand-off GDS with release 1.2, rule by rule, and
judges every rule that rose or is new.

.. list-table:: The tile's new cells
   :header-rows: 1

   * - cells
     - masters
     - count
   * - ``hold*``, hold buffers of the repair
     - BUFx2, BUFx4
     - 507
   * - ``convert_hold_*``
     - AND2x2, OR2x2
     - 143
   * - ``convert_enable[1]$_DFF_P_*``, ``convert_enable[2]$_DFF_P_*``
     - DFFHQNx1_ASAP7_75t_L (9), DFFHQNx1_ASAP7_75t_SL (1)
     - 10
   * - ``convert_enable_inverter_*``, ``convert_enable_feed_buffer*``
     - INVx3, BUFx6f, BUFx2
     - 12
   * - ``clkbuf_table_*``, ``clkbuf_convert_*``
     - BUFx12f, BUFx8, BUFx2
     - 9
   * - ``select[N].table_write``, ``table_write_*``
     - AND2x2, AND3x1, AND4x1, INVx1
     - 8
   * - ``slice[N].u_slice.u_table_gate.u_icg``
     - ICGx5_ASAP7_75t_SL
     - 3

What was run
------------

The tile's markers come from ``make kit-deck KIT_DECK=build/kit_deck_eco``
on ``build/handoff/msu_tile/msu_tile.gds`` (the same file as
``build/msu_tile_eco/msu_tile.gds``, four windows and the upper layers, 46
minutes), and those of release 1.2 from ``/var/cache/release16-build/kit_deck``.
The marker places (``places.tsv``, read from the window reports) of the two
runs were compared box by box. Each marker was mapped to the cells of
``build/msu_tile_eco/12_finish.def`` under it and to the routing of that DEF
on the rule's layer, within 25 nm across the track for the spacing rules.
Nets absent from the release 1.2 DEF
(``/var/cache/release17-build/msu_tile/12_finish.def``) count as new, and
nets whose wires or vias differ from it as rerouted.

The deck (``build/kit_deck_eco/drc.lydrc``, four threads) then ran on cuts
of 2 x 2 um to 3 x 2 um of both releases' tile GDS around one marker of each
risen rule, and on the kit's new masters, each alone beside a tap. Every
cut took under 10 s.

The tile
--------

.. list-table:: Markers of the kit's deck on the tile
   :header-rows: 1

   * - rule
     - 1.2
     - 1.3
     - cause of the change
   * - ``V1.S.4``
     - 0
     - 10
     - the kit's DFFHQNx1 as drawn, one in each ``convert_enable`` register
   * - ``M4.S.5``
     - 1,566
     - 1,670
     - the ECO's routing, 240 markers added and 136 gone
   * - ``M5.S.5``
     - 348
     - 384
     - the ECO's routing, 82 added and 46 gone
   * - ``V5.M6.AUX.2``
     - 6,328
     - 6,708
     - 380 more signal V5 in the ECO's routes
   * - ``LIG.S.4-5``
     - 2,390
     - 2,400
     - the kit's DFFHQNx1 as drawn, one in each ``convert_enable`` register
   * - ``V0.S.1``
     - 131
     - 134
     - the kit's ICGx5 as drawn, one in each table gate
   * - ``M4.S.3``
     - 15
     - 11
     - ECO routes, see below
   * - ``M4.S.4``
     - 13
     - 9
     - ECO routes, see below
   * - ``V4.M5.AUX.2``
     - 4,178
     - 4,178
     -
   * - ``M1.S.2``
     - 2,417
     - 2,417
     -
   * - ``LIG.LISD.S.7``
     - 156
     - 156
     -
   * - all
     - 17,542 in 10 rules
     - 18,077 in 11 rules
     -

Outside the changed rules every marker lies in the same place in both
releases, and the 286 resized cells (FAx1, INVx1, SDFHx1 and others swapped
to SL, BUFx4f to BUFx4) change none, because the kit draws each VT of a cell
alike.

``V1.S.4``
~~~~~~~~~~

The ten markers lie one in each of the ten ``convert_enable`` registers, at
the same place inside the cell in every orientation::

    <value>edge-pair: (65.608,9.072;65.608,9.07175)/(65.628,9.09;65.628,9.09025)</value>
    V1.S.4	top	65.6080	9.0717	65.6280	9.0902      convert_enable[1]$_DFF_P__2
    V1.S.4	top	78.4060	14.4718	78.4260	14.4902     convert_enable[1]$_DFF_P__4

The manual asks for 27 nm from corner to corner between two V1, one with a
5 nm M2 end cap and one without (section 3.13, table 3.13.1). The kit's
DFFHQNx1 draws two V1 of its own on adjacent M2 tracks, at 142 to 160 nm by
144 to 162 nm inside a long M2, and at 180 to 198 nm by 180 to 198 nm with
its M2 starting at 175 nm. Their corners lie 20 nm and 18 nm apart, which is
26.9 nm. The cell breaks the rule by 0.1 nm as drawn, and the ECO's
placement and routing have no part in it. Alone beside a tap, the
DFFHQNx1_ASAP7_75t_L and _SL each give exactly this marker, and so do
DFFHQNx2, DFFHQNx3 and DFFHQx4. SDFHx1, the tile's other register, and
DFFLQNx1 do not. Release 1.2 used no DFFH register, so the kind is new.
Sign-off's DRC of the ECO'd tile passes and lists the same ten markers
among the rules that stock blocks break.

``M4.S.5`` and ``M5.S.5``
~~~~~~~~~~~~~~~~~~~~~~~~~

These are short parallel runs of wires on adjacent tracks (44 nm,
section 3.14), which the kit's technology LEF does not give the router.
The deck marks both edges of each run. The markers that the two releases
share (1,272 and 244) touch no net that the ECO changed. Every marker that
1.3 adds touches a new or rerouted net, and every marker that 1.3 drops
touched a net that the ECO rerouted.

.. list-table:: Markers added and dropped by the ECO
   :header-rows: 1

   * - net beside the marker
     - ``M4.S.5`` added
     - ``M5.S.5`` added
   * - rerouted to reach a ``convert_hold`` gate
     - 134
     - 56
   * - rerouted to reach a hold buffer
     - 36
     - 0
   * - rerouted, with no ECO cell on it
     - 18
     - 10
   * - new net of a ``convert_hold`` gate or hold buffer
     - 30
     - 0
   * - net of the enable registers, table gates, table write or clock buffers
     - 22
     - 16
   * - all added
     - 240
     - 82
   * - dropped, all on rerouted nets
     - 136
     - 46

Most of the rise comes from the 143 conversion inputs, whose nets now run
through the ``convert_hold`` gates. A cut at 41.9 to 43.9 um by 3.6 to
5.6 um shows one added pair between ``convert_held_48`` and ``net1118``
(1 nm of parallel run), which the same cut of release 1.2 does not::

    <value>edge: (42.937,4.584;42.938,4.584)</value>
    <value>edge: (42.938,4.608;42.937,4.608)</value>
    M5.S.5	top	66.8400	3.3490	66.8400	3.3720      net56 beside net192

These are the router's markers that release 1.2 already shows, in the same
proportion (398 of 1,670 ``M4.S.5`` lie on ECO nets against 294 of 1,566 on
the same nets in release 1.2).

``V5.M6.AUX.2``
~~~~~~~~~~~~~~~

The deck marks every V5 cut (integration guide, DRC with the kit's deck).
The tile's DEF holds 5,868 signal V5 and 230 two-cut VIA56 bars on its M6
straps in release 1.2, which is 6,328 cuts, and 6,248 signal V5 with the
same bars in release 1.3, which is 6,708. The rise of 380 is the ECO's
routing: 966 markers added (137 on new nets, 829 on rerouted ones) and 586
dropped on rerouted nets::

    V5.M6.AUX.2	top	84.4320	3.0080	84.4560	3.0400      port_buffer_acc_out_39__net
    V5.M6.AUX.2	top	84.5280	3.0080	84.5520	3.0400      _00019_

The added vias are the kit's VIA56, whose cut is exactly as wide as the
32 nm M6 across it, so they keep the rule (section 3.15). The kind is the
one that release 1.2 shows.

``LIG.S.4-5``
~~~~~~~~~~~~~

The ten added markers lie one in each ``convert_enable`` register::

    <value>polygon: (66.243,9.02625;66.243,9.027;66.24525,9.0275;66.273,9.03475;66.273,9.034;66.27075,9.0335)</value>

The kit's DFFHQNx1 draws two LIG pads (771 to 795 nm by 94 to 117 nm and
825 to 849 nm by 124 to 146 nm) that face each other across 30 nm but do
lie 7 nm apart vertically, 30.8 nm apart at their corners. The deck
measures them in every direction, while the manual's ``LIG.S.4`` and
``LIG.S.5`` are tip-to-tip spacings (section 3.10), and no tip of one pad
faces the other, so the rule does not apply. Each DFFHQNx1 alone gives this marker. It is the same kind as the
2,390 in the SDFHx1 to SDFHx3 of release 1.2.

``V0.S.1``
~~~~~~~~~~

The three added markers lie one in each table gate, at 467 to 478 nm across
the cell::

    V0.S.1	top	73.5288	8.5685	73.5403	8.5945      slice[1].u_slice.u_table_gate.u_icg

The kit's ICGx5_ASAP7_75t_SL alone gives this marker at the same place as
the ICGx1 does (section 3.11). Release 1.2 already shows the ICGx1's, which
the integration guide judges as not applying.

``M4.S.3`` and ``M4.S.4``
~~~~~~~~~~~~~~~~~~~~~~~~~

Both fell by four. Three of the dropped tip-to-tip markers lay on nets that
the ECO rerouted (``_03040_``, ``_00696_``, ``_00702_`` beside VSS), and at
the fourth (43.585, 2.370 um) the new net ``convert_enable_n_1_0`` now runs
on the track between the two line ends. No marker of either rule was added.

The unit
--------

The unit's run (``make kit-deck KIT_DECK=build/kit_deck_eco`` on
``build/handoff/msu/msu.gds``, equal to ``build/msu_eco/msu.gds``) started at
02:11 UTC and had finished the upper layers and 80 of its 99 windows at
03:50 UTC, so it has no ``counts.tsv`` yet. Its windows
are the same as release 1.2's, and each finished window was counted as the
count script does (markers whose centre lies in the window's core) and held
against the same window of ``/var/cache/release16-build/kit_deck/msu``. The
unit's ECO (53 hold buffers, 20 resized cells, 102 rerouted nets) lies
between y = 11.9 and 47.4 um, and every window that reaches below 48 um has
finished.

.. list-table:: Markers in the unit's top, finished windows only
   :header-rows: 1

   * - rule
     - 1.2
     - 1.3
     - whole top, 1.2
   * - ``V5.M6.AUX.2``
     - 8,258
     - 8,276
     - 9,761
   * - ``M4.S.5``
     - 436
     - 432
     - 464
   * - ``M5.S.5``
     - 74
     - 78
     - 76
   * - ``V6.M7.AUX.2``
     - 22,944
     - 22,944
     - 22,944
   * - ``V7.M8.AUX.2``
     - 33,264
     - 33,264
     - 33,264
   * - ``M1.S.2``, ``LIG.S.4-5``
     - 1,697, 1,692
     - 1,697, 1,692
     - 1,697, 1,692
   * - ``V0.S.1``, ``LIG.LISD.S.7``, ``M4.S.3``
     - 74, 8, 2
     - 74, 8, 2
     - 213, 564, 2
   * - ``GATE.ACTIVE.S.4``
     - 1
     - 1
     - 1

All the top's changes lie in the windows over the control region and the
first channel (``full_000`` to ``full_002`` and ``full_020`` to
``full_022``), and no rule is new. The 18 more ``V5.M6.AUX.2`` are the 18
signal V5 that the unit's DEF gains (2,177 to 2,195), on the hold buffers'
nets and the rerouted ones::

    V5.M6.AUX.2	top	16.7520	20.3520	16.7760	20.3840     net7475, hold7528 to tile[15] digit_in[3]
    M5.S.5	top	44.7600	17.3320	44.7600	17.3630          _06028_ beside _07099_

``M5.S.5`` rose by four (two runs, on the rerouted ``_06028_`` and
``_06036_``) and ``M4.S.5`` fell by four, with 6 markers added and 10 gone,
all on rerouted nets. These are the router's and the wide straps' kinds of
release 1.2. The top holds no DFFHQNx1 or ICGx5, so none of the tile's new
cell markers appears there. The top's one new master, the
AO21x2_ASAP7_75t_SL to which repair swapped ``_10496_``, gives no marker
alone.

In release 1.2 the unit's tiles column was exactly sixteen times the tile's
count, and in the finished windows the markers in the band at the tiles'
edges changed exactly as the tile's own markers in that band did
(``M4.S.5`` +8, ``M5.S.5`` +6 and ``V5.M6.AUX.2`` +31 per tile). When the
run ends, its counts should therefore read as follows.

.. list-table:: Expected counts of the whole unit, release 1.3
   :header-rows: 1

   * - rule
     - tiles, 1.2
     - tiles, 1.3
     - top, 1.2
     - top, 1.3
   * - ``V1.S.4``
     - 0
     - 160
     - 0
     - 0
   * - ``V5.M6.AUX.2``
     - 101,248
     - 107,328
     - 9,761
     - 9,779
   * - ``M4.S.5``
     - 25,056
     - 26,720
     - 464
     - 460
   * - ``M5.S.5``
     - 5,568
     - 6,144
     - 76
     - 80
   * - ``LIG.S.4-5``
     - 38,240
     - 38,400
     - 1,692
     - 1,692
   * - ``V0.S.1``
     - 2,096
     - 2,144
     - 213
     - 213
   * - ``M4.S.3``, ``M4.S.4``
     - 240, 208
     - 176, 144
     - 2, 0
     - 2, 0

The other rules (``V4.M5.AUX.2``, ``V6.M7.AUX.2``, ``V7.M8.AUX.2``,
``M1.S.2``, ``LIG.LISD.S.7``, ``GATE.S.1``, ``GATE.ACTIVE.S.4``) should not
change.

Not checked
-----------

- The unit's run ended after this comparison, at 04:11 UTC. Its
  ``counts.tsv`` gives 360,005 markers in 15 rules, 289,232 in the tiles
  and 70,773 in the top, and matches the expected counts above rule for
  rule (``V1.S.4`` 160, top ``V5.M6.AUX.2`` 9,779, ``M4.S.5`` 460,
  ``M5.S.5`` 80, ``GATE.S.1`` 77 and ``GATE.ACTIVE.S.4`` 1 as in release
  1.2). The 19 windows after ``full_079`` were counted but their markers
  were not mapped to cells.
- The mapping to nets reads the DEF's routing as drawn by the router. The
  kit cells' own shapes were checked only for the masters that the ECO
  added, alone and in the cuts named above.
- No fix was tried. The DFFHQNx1's ``V1.S.4`` stays while the ECO's enable
  registers use a DFFH register of the kit.
