Gate markers of the kit's deck on release 1.2
=============================================

On the release 1.2 unit (commit ``2c3190c``), the kit's DRC deck marks 77
``GATE.S.1`` and one ``GATE.ACTIVE.S.4`` in the top, outside the tiles, where
release 1.1 showed none. The tile shows neither rule. This record places
each marker in the unit's layout, holds it against the kit's cells alone and
against the ASAP7 design rule manual (section 3.4), and gives the cause and
the fix.

The markers were read from the window reports of ``make kit-deck`` in the
release run (``build/kit_deck/msu``, ``places.tsv``), on the hand-off GDS
that equals ``build/msu/msu.gds``. Each was mapped to the instances of
``build/msu/12_finish.def`` and to the stage databases before it. The deck
(the run-time copy ``build/kit_deck/drc.lydrc``) then ran on flat cuts of
the unit's GDS, of the release 1.1 unit's GDS, and on small rows built from
the kit's own cells.

.. list-table:: Markers by cause
   :header-rows: 1

   * - rule
     - markers
     - cause
     - verdict
   * - ``GATE.S.1``
     - 77
     - two TIELOx1_ASAP7_75t_L one site apart in the lowest row of the north channel, seven places
     - the rule is met, since the pitch is 54 nm there, and the flow change below removes the markers
   * - ``GATE.ACTIVE.S.4``
     - 1
     - the kit's AO211x2_ASAP7_75t_SL as drawn
     - does not apply

``GATE.S.1``
------------

All 77 markers lie in ``ROW_1788`` (y 483.030 um), the lowest row of the
north channel, eleven at each of seven x positions::

    GATE.S.1	top	4.0330	483.0145	4.1210	483.0500
    GATE.S.1	top	4.0330	483.2800	4.1210	483.3200
    GATE.S.1	top	81.6850	483.0145	81.7730	483.0500

At each of the seven places, a FILLERxp5_ASAP7_75t_L stands between two of
the tie cells that the floorplan gives each tied input of tile 0. These are
the only places in the unit where two TIELOx1 stand exactly one site apart.

.. list-table:: The seven places in ``ROW_1788``
   :header-rows: 1

   * - filler, x (um)
     - west tie
     - east tie
   * - 4.050
     - ``tie_overlap_in_0_``
     - ``tie_overlap_in_12_``
   * - 12.042
     - ``tie_acc_in_24_``
     - ``tie_acc_in_2_``
   * - 13.878
     - ``tie_overlap_in_8_``
     - ``tie_spill_in_26_``
   * - 64.368
     - ``tie_acc_in_36_``
     - ``tie_operand_in_14_``
   * - 65.178
     - ``tie_spill_in_14_``
     - ``tie_operand_in_15_``
   * - 69.228
     - ``tie_operand_in_15_``
     - ``tie_spill_in_15_``
   * - 81.702
     - ``tie_acc_in_40_``
     - ``tie_operand_in_18_``

The gates there sit on the 54 nm pitch (centres 4.023, 4.077 and 4.131 um at
the first place). The kit's TIELOx1 draws its gates from 5.5 nm below the
row edge, while its fillers and taps draw theirs from 5.0 nm. The deck's
check takes every gate space under 100 nm, drops the parts over fins and
keeps those not 34 nm wide. The two tie gates face each other across 88 nm
with the filler's gate between them, and that gate is 0.5 nm shorter, so the
deck does not count the pair as hidden and marks the whole 88 nm space. The
fins cut it into eleven markers. The manual asks that gates not cut by GCUT
have equal length for this check (section 3.4, note 1 to table 3.4.1).

Inside the control region the mismatch never shows, because the gates of
each row overlap those of the row beneath and merge with them. The channel's
lowest row has nothing beneath it, since the tap step leaves out the row
above tile 0 (y 482.760 to 483.030 um), and the cut of that band holds no
gate. The deck on rows built from the kit's cells shows the same:

.. list-table:: ``GATE.S.1`` on rows of the kit's cells
   :header-rows: 1

   * - row
     - markers
   * - two TIELOx1 a site apart, nothing beneath
     - 11
   * - the same over a filled row
     - 0
   * - two TIELOx1 two sites apart, nothing beneath
     - 0
   * - two TIELOx1 a site apart in the second row, filled rows beneath and above
     - 0
   * - cut of the release 1.2 unit at 3.4 to 4.8 um, 482.5 to 483.9 um
     - 11
   * - the same cut of the release 1.1 unit
     - 0

``GATE.ACTIVE.S.4``
-------------------

The one marker lies inside ``remap413``, an AO211x2_ASAP7_75t_SL at
(35.694, 18.090) um, N, in ``ROW_66`` of the control region::

    GATE.ACTIVE.S.4	top	35.7850	18.1170	35.7900	18.1980

It is the 5 nm between the cell's gate at 71 to 91 nm and its active at 96
to 224 nm (27 to 108 nm high). The AO211x2_ASAP7_75t_SL and
AO211x2_ASAP7_75t_L alone each give exactly this marker. The rule is for a
gate not cut by GCUT that touches no active. This gate runs uncut from 22 to
248 nm and crosses the cell's upper active (46 to 386 nm, 162 to 243 nm
high), so it is a transistor's gate and the rule does not apply. The deck
tests whether the marker, not the gate, touches a gate over active.

The repair stage added ``remap413`` (it is in ``9_repair.odb``, not in
``8_cts.odb``). It is the only AO211x2 of either level, and the lone-cell run
on the release 1.1 layouts held no AO211x2 among its 192 masters.

What changed since release 1.1
------------------------------

No change between ``2e65ca5`` and ``2c3190c`` touches the tie cells, the
north fence, the fill cells or the tile's pins (the tile LEF is the same
file). Both releases place 139 ties in the channel from the same seeds.
Global placement is timing-driven, and several changes reach it: the
router's settings (``438b24d``, ``725606f``, ``408fa2f``), the split rail
stacks (``5a81c39``) and the tile views. Only 11 of the unit's 141 TIELOx1
stand at the same site in both releases.

.. list-table:: Ties in the channel's lowest row
   :header-rows: 1

   * - release
     - ties in the row
     - abutted
     - one site apart
     - two sites apart
   * - 1.1
     - 103
     - 35
     - 0
     - 10
   * - 1.2
     - 102
     - 37
     - 7
     - 5

Which of these changes moved the ties was not separated. The ties do not
move after ``7_place`` in release 1.2.

Fix
---

Start the north fence in ``flow/unit_floorplan.tcl`` at the channel's second
row instead of at the top edge of tile 0. The lowest row then holds fill and
taps alone, whose gate ends agree, and the ties stand in rows with gates
beneath them. The fence's last line would become::

    # Keep the tie cells out of the channel's lowest row, which has no row beneath it. The kit's
    # TIELOx1 draws its gate ends 0.5 nm below its fillers', and the deck reads two ties a site
    # apart there as a gate pitch error (GATE.S.1).
    fence north [list 0 [expr {$die_height - $margin - $north_channel + 2 * $row_height}] \
      $die_width [expr {$die_height - $margin}]] $tie_cells

The change was tried on the release's ``11_eco.odb`` alone: the north
region moved up to y 483.300 um, the cells legalized (``detailed_placement``,
largest move 0.5 um) and filled as the finish stage does, and the GDS merged
by ``flow/gds.py``. The deck ran on a window over the whole width from 482.5
to 484.4 um.

.. list-table:: The channel's window, release 1.2 and the trial
   :header-rows: 1

   * - figure
     - release 1.2
     - raised fence
   * - ties in ``ROW_1788``
     - 102
     - 0
   * - TIELOx1, FILLERxp5, TIELOx1 in a row
     - 7, in ``ROW_1788``
     - 9, in ``ROW_1789``
   * - ``GATE.S.1``
     - 77
     - 0
   * - ``M1.A.1``
     - 0
     - 102
   * - other rules
     - 2,228
     - 2,228

The ``M1.A.1`` markers are the old routes' via pads in ``ROW_1788``, which
the trial did not route again. A full run would route the ties where they
stand.

Not checked
-----------

- The flow was not run with the change, so the routing, timing and sign-off
  of a unit with the raised fence were not checked.
- The control region's top row (``ROW_73``) and the unit's lowest row
  (``ROW_0``) have no row beyond them either, and two cells whose edge gates
  reach 5.5 nm (TIELOx1, OAI22x1, AO22x1 and a few others of the kit) one
  site apart there would give the same markers. Neither release has such a
  pair.
- ``GATE.ACTIVE.S.4`` stays while repair may choose AO211x2. Adding
  ``AO211x2*`` to the levels' ``dont_use`` would keep it out, which was not
  done because the cell meets the manual.
