Timing views against flat timing
================================

The unit is signed off on the tile's timing views, and the chip places the
unit from its own. Both views must give the slack of flat timing at every
port within 10 ps, setup and hold, at SS, TT and FF. The first measurement
(``runs/targets-1.rst``) missed by up to 39 ps at about half of the 8,099
timed tile ports. This record follows the misses to their causes. Three of
them lay in the comparison itself, three in the views.

All figures come from the sign-off runs of both levels started on
2026-12-26 at 00:41 UTC (the tile's layout of commit ``54ea56b``, the unit's
layout of commit ``5c4ee2c``), compared by ``make boundary-slack`` and
``make unit-views-slack`` on those runs' netlists and parasitics, with the
comparison as finally fixed. The views of each attempt were written from the
same tile layout.

Faults in the comparison
------------------------

Each was found by putting a view path and the flat path through the same
port side by side, arc by arc.

- A pin's slack takes the worst required time of every endpoint behind it,
  with the reconvergence credit of that endpoint's worst path. Flat, that
  path lies inside a tile and shares most of the tile's tree, so paths that
  enter the tile from outside borrowed up to 33 ps of credit. At
  ``tile[15].u_tile/convert_in[2]`` the worst path through the pin had
  418.63 ps of slack and the pin 451.67 ps. Port slack is now read without
  the credit on both sides, which share the same unit tree up to each tile's
  clock pin.
- The flat sessions took the unit's port budgets from the mean clock
  arrival of all 39,932 registers, the views' sessions from the top's
  alone, which moved the scan inputs of tile 0 by 26 ps. The flat sessions
  now take the reference pins of the session on the views.
- Reading the tile's SPEF a second time, after the constraints, doubled the
  wire capacitance of tile nets that no timing had touched in between
  (``clknet_0_clk``: 42.09 fF against 21.04 fF in its file), which slowed
  tile 0's clock by 20 ps in the one-unit comparison. Each file is now read
  once after the constraints, and a guard checks that net's wire in every
  tile and fails on a doubled file.

Suspects ruled out
------------------

.. list-table::
   :header-rows: 1

   * - suspect
     - figure
   * - derates applied when the view is written and again by the unit
     - clock-to-output arcs are written without derates: ``acc_out[6]`` 286.3 ps in the view, 300.3 ps in the tile's session with 5%, and the unit applies the 5% again
   * - the tile's clock insertion and its derates inside setup and hold arcs
     - the setup tables of ``operand_in``, ``setup_in``, ``convert_in`` and ``scan_in`` equal the tile's own session within 0.1 ps
   * - reconvergence credit across the unit's tree and the tile's
     - 15.33 ps of credit at ``tile[14].u_tile/acc_in[6]`` in both sessions
   * - input slew and output load when the view is written
     - after a shift measured at 0 ps slews, the tables agree with the session within 0.2 ps at 20 ps and 40 ps
   * - the unit's wire from the tile pin
     - arrival at ``tile[14].u_tile/acc_in[6]``: 530.73 ps on the view, 530.39 ps flat

Attempts on the views
---------------------

1. **Views written from sign-off extraction.** The router's own extraction
   read up to 12 ps slower at the tile ports and 9 ps slower on the tile's
   registers than sign-off's. The final layout is now extracted with
   OpenROAD's extractor, the platform's rules and via resistances, which
   gives sign-off's file byte for byte, and the views are written from it.
   This cleared the hold misses of the ``setup``, ``digit`` and ``overflow``
   buses. It also explains the view's call for a 907 ps period: that figure
   counted the tile's registers on the router's extraction. On the same
   layout the view now asks 870.9 ps at SS, against 879.4 ps from the
   router's extraction.
2. **Port checks set from the tile's own timing session.** The router's view
   writer leaves out paths through the CON to SN arcs of ASAP7's full
   adders, which its own ``report_checks`` follows, so the setup tables of
   the ``acc``, ``overlap`` and ``spill`` inputs were up to 40 ps short
   (``acc_in[30]``: 464.0 ps in the view, 503.4 ps in the session). An
   OpenSTA session of the tile now measures every input's setup and hold
   constraint at 20 ps slews, and each table is shifted by the gap.
3. **Input capacitance seen through the input's wire.** Each broadcast input
   carries about 3 fF of wire to its feed-through buffer. As one lumped pin
   capacitance, that made every tile hop of the broadcasts 0.5 ps slower on
   the views than flat, 10.2 ps over sixteen tiles at TT. The session now
   drives each input from the neighbour's buffer (BUFx6f for the tile,
   the fabric's BUFx4f for the unit) through the extracted wire, and the pin
   takes the lumped capacitance that gives the same delay, never more than
   its total (``control_in[5]``: 4.69 fF became 4.27 fF). On the
   ``overflow`` inputs the drive read slower than the whole net, so they
   keep their total.

.. list-table:: Worst flat less view at the tile ports, ps (ports over 10 ps)
   :header-rows: 1

   * - views
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - router's views, router's extraction
     - -29.3 (3,108)
     - -17.4 (1,992)
     - -13.8 (1,043)
     - -17.7 (278)
     - -12.4 (98)
     - -10.3 (4)
   * - 1: sign-off extraction
     - -37.8 (2,550)
     - -22.7 (1,471)
     - -17.7 (1,080)
     - -4.4
     - -4.7
     - -4.7
   * - 1 and 2: port checks from the session
     - +7.8
     - +10.2 (31)
     - +9.3
     - -4.5
     - -4.7
     - -4.7
   * - 1, 2 and 3: input capacitance
     - +7.7
     - +8.7
     - +8.6
     - +5.7
     - -4.7
     - -4.7

A positive figure means that the view reads less slack than flat timing.
The remaining setup gap lies on the broadcasts, which cross all sixteen
tiles, and the view is pessimistic there. The remaining hold gap of 4.7 ps
is on the ``overflow`` inputs, optimistic, within the limit.

The unit's layout flow reads the tile views of attempt 2. With the views of
attempt 3, the unit's placement and clock tree came out 145 ps short of
setup and 135 ps short of hold in the flow's own timing. That sensitivity of
the unit's flow is not explained. The unit's sign-off, flat timing and the
hand-off read the views of attempt 3, and the unit's slack on them is the
same as on those of attempt 2 (setup +26.85 ps, hold +9.34 ps, run of
2026-12-26 with ``--only slack,electrical``).

``runs/views-2.rst`` traces that sensitivity to tie cells of tile 0 that
placement had put 25 um from their pins, and to a repair step that then
moved the unit's clock trunk. With those fixed, the unit's flow reads the
final views.

The unit's views
----------------

The unit's LEF abstract and its Liberty at SS, TT and FF are written the
same way, and ``make unit-views-slack`` compares them with the flat unit
on a chip that holds one unit (``tests/cases/views/one_unit.v`` and
``one_unit.sdc``). All 127 timed ports agree within 3.9 ps for setup and
3.1 ps for hold at every corner, worst at ``s_axi_bready`` and
``s_axi_wstrb[2]``. Each of the four checks (tile and unit comparisons, the
wire guard) failed once on its bad input: a port moved by 11 ps, a unit
port moved by 11 ps, and a tile SPEF with one net's capacitance doubled.

The tile still repairs setup with 20 ps of margin after the tree and 10 ps
after global route. The 907 ps period that called for it came from the
router's extraction, but removing the margin means a new tile layout, whose
sign-off setup slack of +0.7 ps at the port budgets would have to be shown
again. That run was not made.
