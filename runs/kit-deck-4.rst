Markers of the kit's deck on release 1.4
========================================

Release 1.4 places and routes the tile again from the patched netlist
behind release 1.2's outline and pins, and its unit is release 1.2's routed
unit with 8 cells added and 11 resized. This record counts the kit's DRC
deck on the release 1.4 hand-off GDS, rule by rule, against release 1.3's
(``runs/kit-deck-3.rst``) and release 1.2's.

What was run
------------

``make kit-deck KIT_DECK=build/kit_deck_respin`` ran in the development
build on ``build/handoff/msu_tile/msu_tile.gds`` and
``build/handoff/msu/msu.gds`` of commit ``06ae358``'s layouts, five windows
and the upper layers of the tile (about 60 minutes) and 100 windows of the
unit (about 107 minutes), on four threads. Both files are byte for byte the
hand-off GDS of the release run of ``73df553`` (``runs/release-6.rst``). The
marker places were not mapped to cells and nets this time, and no rule was
cut out and run alone.

The tile
--------

.. list-table:: Markers in the tile by rule, releases 1.2, 1.3 and 1.4
   :header-rows: 1

   * - rule
     - 1.2
     - 1.3
     - 1.4
   * - ``LIG.LISD.S.7``
     - 156
     - 156
     - 156
   * - ``LIG.S.4-5``
     - 2,390
     - 2,400
     - 2,393
   * - ``M1.S.2``
     - 2,417
     - 2,417
     - 2,421
   * - ``M4.S.3``
     - 15
     - 11
     - 13
   * - ``M4.S.4``
     - 13
     - 9
     - 11
   * - ``M4.S.5``
     - 1,566
     - 1,670
     - 1,558
   * - ``M5.S.5``
     - 348
     - 384
     - 374
   * - ``V0.S.1``
     - 131
     - 134
     - 134
   * - ``V1.S.4``
     - 0
     - 10
     - 0
   * - ``V4.M5.AUX.2``
     - 4,178
     - 4,178
     - 4,178
   * - ``V5.M6.AUX.2``
     - 6,328
     - 6,708
     - 6,844
   * - total
     - 17,542 in 10 rules
     - 18,077 in 11 rules
     - 18,082 in 10 rules

``V1.S.4`` is gone with release 1.3's copies of the convert bit, which were
the kit's DFFHQNx1; release 1.4's copies are scan flops of the kind the rest
of the tile uses. ``LIG.S.4-5`` and ``M1.S.2`` follow the cells in the rows
and stay within 0.3% of release 1.2's. ``V5.M6.AUX.2`` rose by 516 against
release 1.2 (8%), the most of any rule: it marks vias between M5 and the M6
straps, which the new routes use more. These rules are among those that
stock blocks break too, and the sign-off command's DRC, which passes, does
not judge them.

The unit
--------

.. list-table:: Markers in the unit by rule, releases 1.3 and 1.4 (in the tiles / in the top)
   :header-rows: 1

   * - rule
     - 1.3
     - 1.4
   * - ``GATE.ACTIVE.S.4``
     - 0 / 1
     - 0 / 1
   * - ``GATE.S.1``
     - 0 / 77
     - 0 / 77
   * - ``LIG.LISD.S.7``
     - 2,496 / 564
     - 2,496 / 564
   * - ``LIG.S.4-5``
     - 38,400 / 1,692
     - 38,288 / 1,692
   * - ``M1.S.2``
     - 38,672 / 1,697
     - 38,736 / 1,697
   * - ``M4.S.3``
     - 176 / 2
     - 208 / 2
   * - ``M4.S.4``
     - 144 / 0
     - 176 / 0
   * - ``M4.S.5``
     - 26,720 / 460
     - 24,928 / 466
   * - ``M5.S.5``
     - 6,144 / 80
     - 5,984 / 76
   * - ``V0.S.1``
     - 2,144 / 213
     - 2,144 / 213
   * - ``V1.S.4``
     - 160 / 0
     - 0 / 0
   * - ``V4.M5.AUX.2``
     - 66,848 / 0
     - 66,848 / 0
   * - ``V5.M6.AUX.2``
     - 107,328 / 9,779
     - 109,504 / 9,765
   * - ``V6.M7.AUX.2``
     - 0 / 22,944
     - 0 / 22,944
   * - ``V7.M8.AUX.2``
     - 0 / 33,264
     - 0 / 33,264
   * - total
     - 360,005 in 15 rules, 70,773 in the top
     - 360,073 in 14 rules, 70,761 in the top

The tiles' part is sixteen times the tile's own count inside the unit's
margin band, as in release 1.3. The top's markers moved by at most six in a
rule, at the cells and nets of its ECO stage. The 77 ``GATE.S.1`` and one
``GATE.ACTIVE.S.4`` of the top are release 1.2's, judged not to apply in
``runs/kit-deck-2.rst``.

Not done
--------

The rules that rose were not traced to cells and wires, and the vias on the
grids' wide straps and the router's M4 and M5 line ends, which break the
ASAP7 design rule manual, are as in releases 1.2 and 1.3.
