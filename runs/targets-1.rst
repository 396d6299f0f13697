Targets outside sign-off, first measurement
===========================================

The sign-off command times the unit on the tile's views and judges each
level's IR drop against its own share, so five targets are measured by the
project's own checks (``make targets``). They ran on the sign-off runs of
both levels at commit ``a4eac86``, built from a clean checkout: the final
netlists, the SS, TT and FF parasitics and the reports of the tile (run at
20:09, SIGNOFF FAIL on its missing record row alone) and of the unit (run at
20:24, SIGNOFF FAIL on ir, drc, lvs, slack and levels). The tile's views are
those of the same build.

The flat sessions read both final netlists, annotate each of the sixteen
tiles with the tile's parasitics under its instance path and read the
unit's functional constraints, one corner a session. A flat session took
about 2.5 minutes on 4 threads and a session on the views 7 s, and the
whole ``make targets`` took 9 minutes 11 seconds. The session on the views
read +6.2 ps of setup at SS, which is the unit's ``setup_slack_ns`` in its
sign-off report, so it times the unit as sign-off does.

The first flat sessions read the unit's SPEF once more after the
constraints, as the port loads need, but not the tiles' files. That left
5,978 nets that enter a tile without parasitics, with no warning, and put
the broadcasts' port slack 137 ps off. Every session now reads all files
again in order and stops on a loaded net without parasitics::

    flat_timing: every loaded net annotated, 226 dangling drivers aside

Every target but the tile views' accuracy is met. Flat, the worst setup
path at SS and the worst hold path at FF lie inside tile 3 and tile 10 and
equal the tile's own sign-off figures (+2.9 ps and +2.6 ps)::

    check_flat_timing: pass setup at SS, flat: 2.9 ps (at least 0.0), tile[3].u_tile/slice[2].u_slice.acc[21]$_DFF_P_/D
    check_flat_timing: pass hold at FF, flat: 2.6 ps (at least 0.0), tile[10].u_tile/slice[1].u_slice.table_entry[2].entry_value[10]$_DFF_P_/SI

The views miss the flat slack by more than 10 ps at about half of the 8,099
timed tile ports, in both directions. At SS they are pessimistic by up to
39 ps on ``convert_in`` of tile 15, and optimistic for setup by up to 28 ps
on the ``acc`` and ``overlap`` buses between tiles and for hold by up to
17 ps on ``setup``, ``digit`` and ``overflow``::

    check_boundary: setup at SS, acc_in: worst flat less view -27.9 ps at tile[14].u_tile/acc_in[6]
    check_boundary: hold at SS, setup_in: worst flat less view -16.6 ps at tile[13].u_tile/setup_in[10]
    check_boundary: FAIL setup at SS: flat less view +38.7 ps at tile[15].u_tile/convert_in[3] (view 374.8, flat 413.5), at most 10; 4390 ports over

A port's slack is the worst over all paths through it. Flat, it is read on
the leaf pins just inside the tile, which ``report_checks -through`` on the
tile's pin confirmed for three ports. No path misses flat, so the error of
the views leaves this build safe, but sign-off's slack on the views can't
be trusted to within 10 ps at the tile edges.

.. list-table:: Targets at commit a4eac86
   :header-rows: 1

   * - target
     - limit
     - measured
     - result
   * - setup at SS, flat
     - at least 0 ps
     - +2.9 ps
     - pass
   * - hold at FF, flat
     - at least 0 ps
     - +2.6 ps
     - pass
   * - tile views against flat, setup, SS / TT / FF
     - within 10 ps
     - +38.7 / +30.5 / -36.9 ps, 4,390 / 3,507 / 2,564 of 8,099 ports over
     - fail
   * - tile views against flat, hold, SS / TT / FF
     - within 10 ps
     - +33.1 / +27.6 / +29.0 ps, 4,067 / 2,809 / 1,744 of 8,099 ports over
     - fail
   * - SLVT share, tile / unit / unit with its tiles
     - at most 32%
     - 25.3% / 14.4% / 24.8%
     - pass
   * - clock insertion from the tile's clock pin, SS
     - at most 380 ps
     - 165.5 ps
     - pass
   * - clock skew within a tile, SS
     - at most 60 ps
     - 29.0 ps
     - pass
   * - clock insertion from the unit's clock pin, SS
     - at most 650 ps
     - 393.9 ps
     - pass
   * - clock skew across the unit, SS
     - at most 120 ps
     - 34.7 ps
     - pass
   * - IR drop of tile and unit, VDD
     - at most 3%
     - 0.271% + 1.450% = 1.720%
     - pass
   * - IR drop of tile and unit, VSS
     - at most 3%
     - 0.325% + 1.273% = 1.598%
     - pass

Clock times are late arrivals with the 5% derates. A tile's insertion is
counted from the input of its first clock buffer, which leaves out the few
picoseconds of wire from the tile's pin to that buffer. Each check also
failed on its bad input, as its ``-fails`` target requires: a unit SPEF
cut to 3,000 nets, a flat session without its hold figure, a tile port moved by 11 ps, a tile netlist of SLVT
cells alone, a tile flop clocked 400 ps late, and a unit report without its
VSS drop.

The unit's own sign-off run fails its IR drop share (1.45% against 1%) and
the tiles' minimum clock period at SS (-7.0 ps at every tile's clock pin).
Neither is among these targets. ``make signoff`` had not yet run whole from
a clean checkout when this record was written. Two of the earlier checks
that it runs fail at commit ``962d7b8``: the scan flush bench no longer
compiles, since it still connects ``carry_in``, which the tile lost with the
conversion change, and the floorplan check traces none of the tile's eight
chains in the placed layout, since each ``scan_in`` now reaches its first
flop through a port buffer.
