Markers of the kit's deck on release 1.5
========================================

Release 1.5 places release 1.4's unit netlist in a smaller outline around
release 1.4's tile. This record counts the kit's DRC deck on release 1.5's
unit, rule by rule, against release 1.4's (``runs/kit-deck-4.rst``), and in
particular the tie cells that the deck marked in the north channel of
releases 1.2 to 1.4.

What was run
------------

``make kit-deck KIT_DECK=build/kit_deck_compact`` ran in the development
build with ``KIT_DECK_GDS_msu_tile`` set to ``build/msu_tile_respin/msu_tile.gds``
and ``KIT_DECK_GDS_msu`` to ``build/msu_compact/msu.gds``, the layouts of
commit ``60fb0ec``, on four threads: five windows and the upper layers of the
tile (2,622 s of deck time) and 99 windows of the unit (4,298 s). The first
attempt reused release 1.4's tile count and stopped, as it must, because that
count was made on another file of the same tile, so the tile was counted
again. The tile GDS is release 1.4's, and the tile's count came out equal to
release 1.4's, rule for rule (18,082 markers in 10 rules). The marker places
were not mapped to cells and nets, and no rule was cut out and run alone.

The unit
--------

.. list-table:: Markers in the unit by rule, releases 1.4 and 1.5 (in the tiles / in the top)
   :header-rows: 1

   * - rule
     - 1.4
     - 1.5
   * - ``GATE.ACTIVE.S.4``
     - 0 / 1
     - 0 / 0
   * - ``GATE.S.1``
     - 0 / 77
     - 0 / 0
   * - ``LIG.LISD.S.7``
     - 2,496 / 564
     - 2,496 / 564
   * - ``LIG.S.4-5``
     - 38,288 / 1,692
     - 38,288 / 1,692
   * - ``M1.S.2``
     - 38,736 / 1,697
     - 38,736 / 1,694
   * - ``M4.S.3``
     - 208 / 2
     - 208 / 4
   * - ``M4.S.4``
     - 176 / 0
     - 176 / 2
   * - ``M4.S.5``
     - 24,928 / 466
     - 24,928 / 530
   * - ``M5.S.5``
     - 5,984 / 76
     - 5,984 / 110
   * - ``V0.S.1``
     - 2,144 / 213
     - 2,144 / 213
   * - ``V4.M5.AUX.2``
     - 66,848 / 0
     - 66,848 / 0
   * - ``V5.M6.AUX.2``
     - 109,504 / 9,765
     - 109,504 / 5,443
   * - ``V6.M7.AUX.2``
     - 0 / 22,944
     - 0 / 18,048
   * - ``V7.M8.AUX.2``
     - 0 / 33,264
     - 0 / 29,232
   * - total
     - 360,073 in 14 rules, 70,761 in the top
     - 346,844 in 12 rules, 57,532 in the top

The 77 ``GATE.S.1`` markers and the one ``GATE.ACTIVE.S.4`` of releases 1.2 to
1.4 are gone. They lay on the tie cells in the north channel's lowest real
row, and release 1.5 starts the tie fence 0.54 um above tile 0, so that row
holds fill and taps alone. The grid's via rules (``V5.M6.AUX.2``,
``V6.M7.AUX.2``, ``V7.M8.AUX.2``) fell with the shorter outline, since the
straps are the same and the channels hold fewer rail rows. The router's
line-end and spacing rules on M4 and M5 in the top rose by 102 markers, on a
denser control region and the wires that cross the shorter channels. These
rules are among those that stock blocks break too, and the sign-off
command's DRC, which passes on release 1.5, does not judge them.

Not done
--------

The rules that rose were not traced to cells and wires, and the vias on the
grids' wide straps and the router's M4 and M5 line ends, which break the
ASAP7 design rule manual, are as in release 1.4. The count ran on the
development build's GDS; the release run's hand-off GDS of the same layouts
was compared with it byte for byte in ``runs/release-7.rst``.
