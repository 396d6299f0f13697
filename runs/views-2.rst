One set of tile views for the unit's flow
=========================================

The unit's layout flow read tile views without the input capacitance step of
``runs/views-1.rst`` (attempt 2), while sign-off, flat timing and the
hand-off read the final views (attempt 3). The two sets differ only in the
capacitance of 35 tile inputs, by up to 0.42 fF at SS (``control_in[5]``:
4.6918 fF against 4.2687 fF). On the final views the unit came out 145 ps
short of setup. This record traces that to its cause.

All runs started from the same unit netlist and the tile layout of the
release 1.0 build, in two copies of the checkout that differ only in the
tile views that the unit's flow reads: A with the attempt-2 views, B with
the final ones. The flow is the unit's flow of commit ``0ffa423``; figures
are the flow's own timing at SS on global routes, unless a stage says
otherwise.

Where the runs part
-------------------

.. list-table:: Worst slack by stage (ps)
   :header-rows: 1

   * - stage
     - A, setup SS
     - A, hold FF
     - B, setup SS
     - B, hold FF
   * - clock tree, before repair
     - +19.7
     - -35.5
     - +19.3
     - -41.0
   * - after repair
     - +16.7
     - -21.3
     - -179.8
     - -191.0
   * - routed and filled
     - +28.1
     - +9.7
     - -144.9
     - -134.9

Both runs leave the clock tree in equal shape. The trunk to the tiles is the
same in both, and the tile clock pins are within 1.7 ps of each other (209.2
to 215.0 ps early at SS in A, 207.5 to 213.3 ps in B). The tile's ``clk``
pin has the same capacitance in both sets (4.923 fF at SS). The top's
registers differ by 23.6 ps (379.0 ps against 355.4 ps) because the delay
chain that brings them to the tiles' registers stops at 7 buffers in A and
6 in B: the tiles' registers are 5.2 ps earlier in B, and the chain adds
buffers in steps of about 23 ps while it is more than 10 ps early.

Swapping the stages located the damage. Repair on the views of B from the
clock tree of A ended at +18.9 ps, and repair on the views of A from the
clock tree of B at -179.8 ps. The views do not matter to repair, the
placement does.

After repair the trunk of B was no longer where it had been built. Its
nodes had moved north by 60 to 300 um, most of them into the channel under
tile 0 (``clk_pair_5`` from y = 165.78 um to 457.11 um), although they
were under dont_touch. The clocks of tiles 8 to 11 arrived up to 250 ps
late:

.. list-table:: Worst setup path of B, tile 11 to ``tile[12].u_tile/acc_in[26]`` (ps, SS)
   :header-rows: 1

   * - launch clock arc
     - A, increment
     - B, increment
   * - ``clk_repeat/Y``
     - 49.1
     - 89.3
   * - ``clk_split/Y``
     - 43.4
     - 80.6
   * - ``clk_quad_3/Y``
     - 40.9
     - 96.1
   * - ``clk_pair_5/Y``
     - 29.2
     - 106.9
   * - wire to ``tile[11].u_tile/clk``
     - 6.7
     - 108.0 (slew 327.5)
   * - arrival at ``tile[11].u_tile/clk``
     - 237.8
     - 554.6
   * - slack
     - +29.2
     - -179.9

The worst hold path of B, ``u_overflow.overflow[6]`` into tile 15, failed
by 139.2 ps for the same reason: tile 15's clock reached its pin at 420.4 ps
against 244.2 ps in A.

Cause
-----

The unit ties 139 inputs of tile 0 low, and the floorplan gave them one tie
cell for each bus in the north channel above tile 0. Placement's repair
split those nets into a tie cell a pin and legalized the new cells, which
joined no fence, in the channel under tile 0, 25 um from their pins on the
tile's north edge. Repair then found these nets too long (RSZ-9918) and, in
one of its steps, moved tie cells, buffers behind them and kept buffers
towards them (RSZ-9984, 108 moves in B). That step moves buffers under
dont_touch, and the trunk was only PLACED.

Whether the step fired turned on the placement. Timing-driven placement
reads the input capacitance, and the two runs part from iteration 160 of
the incremental placement on (overflow 0.3639 against 0.3623). In A the
step did not fire. With only the trunk made FIRM, it fired in A instead and
moved the scan-enable strip and AXI4-Lite repair buffers by up to 418 um
(setup -152.1 ps routed), while B met (+25.6 ps).

Fix
---

- Each tied input of tile 0 has its own tie cell, under dont_touch, in the
  north channel beside its pin (1.8 um of wire at most), so placement has
  no tie net to split and repair none to move buffers for.
- The trunk and the delay chain are FIRM once the clock tree stage has
  built and legalized them.
- The ``.layout.lib`` views are gone. The unit's flow, sign-off, flat timing
  and the hand-off read the same tile views.

.. list-table:: Routed and filled unit, flow's own timing (ps)
   :header-rows: 1

   * - flow
     - A, setup SS
     - A, hold FF
     - B, setup SS
     - B, hold FF
   * - before (``0ffa423``)
     - +28.1
     - +9.7
     - -144.9
     - -134.9
   * - trunk FIRM only
     - -152.1
     - +2.7
     - +25.6
     - +7.5
   * - tie cell a pin and trunk FIRM (``30b0bc2``)
     - +28.3
     - +6.2
     - +28.0
     - +7.4

With the fix no run reported RSZ-9984, and the two runs still differ, as
timing-driven placement must, by 0.3 ps of setup. Repair still reports 70
tie outputs "left so" (RSZ-9918), which are the new tie cells under
dont_touch. The chain-length step (6 or 7 buffers) remains a threshold, and
it can move the top's registers by one buffer (about 23 ps) against the
tiles' when the tile views change; the unit's timing closed either way.

A second dependence: the control region's fence
-----------------------------------------------

Power groups in the tile views (leakage and the clock pin's energy, which
change no timing arc) moved the unit's placement again, from iteration 220
of the incremental placement on, and the routed unit came out at +2.2 ps
instead of +28.0 ps in the flow's own timing. Its worst path ran from
``axi_clk_en`` through seven wire buffers into the AXI clock gate, whose
port buffer stood at y = 77.76 um, in the channel above tile 14, although
its port and the gate are on the unit's south edge.

The legalizer keeps every cell of no group out of the fences. The port
buffers and the repair buffers of the control region join no group, so they
were legalized into the channels between tiles: after placement all 106 port
buffers stood in the channel above tile 15 (y = 45.63 um), and 1,434 top
cells ended in channels. Where each landed turned on the placement.

Before each legalization, every new cell that stands in or beside a fence
now joins its group (commit ``3bb7a61``). The port buffers then stand at
their ports, and 883 top cells remain in channels: the trunk, the scan
enable buffers and repair buffers of the tile nets.

.. list-table:: Routed unit with the fence fix, flow's own timing (ps)
   :header-rows: 1

   * - tile views
     - setup SS
     - hold FF
   * - without power groups
     - +27.8
     - +7.7
   * - with power groups (the final views)
     - +28.3
     - +8.9

The unit's sign-off run of 07:01 UTC on that layout passed in full (setup
+27.4 ps, hold +8.7 ps), with the top's cell area down from 1,456.7 to
1,365.2 um2 and its wire from 88,601 to 76,443 um against release 1.0.
