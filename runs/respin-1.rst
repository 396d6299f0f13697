Release 1.4 tile, first implementation
======================================

The tile was placed and routed again from the patched netlist
(``eco/respin.patch``, 13,641 cells after synthesis, 185 more than release
1.2's) with release 1.2's flow, outline and pins, in the development build
from commit ``68326ea`` onwards. Every stage to GDS takes about five minutes
on 8 threads, so each idea below ran to the routed tile and was judged on
its clock arrival, timed on the final netlist and the open extractor's
parasitics at SS, TT and FF against release 1.2's routed tile (``make
respin-clock-arrival``), and on the clock pin's wire. Timing closed in every
run (setup +2.0 ps at SS and hold +1.7 to +2.0 ps at FF after the last
fixes), and the LEF abstract was equal to release 1.2's in each.

The clock tree
--------------

With the branch gates sized to ICGx4 SLVT and nothing else, the tree put
its root buffer beside the clock pin, 11 um west of release 1.2's, and the
clock pin's wire fell from 2.63 to 1.5 fF, 2 fF under release 1.2's clock
pin capacitance (4.97 fF at SS in the view). Moved to release 1.2's place
after the tree was built, the root buffer made every register 4 ps later.
The path to a table register showed why the whole tree was late: the branch
gate takes 27.6 ps at SS where release 1.2 had a BUFx12f of 20.6 ps, and the
tree then delays the other registers' branches to match, with BUFx12f cells
of fanout 2 as delay elements.

.. list-table:: Mean clock arrival on the routed tile against release 1.2 (ps), table registers / all registers
   :header-rows: 1

   * - tree
     - SS
     - TT
     - FF
     - clock pin wire (fF)
   * - root buffer at the pin (CTS stage estimate)
     - +1.7 / +2.7
     - -
     - -0.3 / +0.5
     - 1.5
   * - root buffer moved to release 1.2's place after the tree
     - +7.1 / +8.3
     - +4.1 / +5.1
     - +2.1 / +3.1
     - 2.66
   * - the same with ICGx5 branch gates, a 40 ps skew bound, or BUFx16f and BUFx24 in the tree
     - +5 to +6 at the tree stage
     - -
     - -
     - 2.66
   * - branch nets left unbuffered, ICGx4 or ICGx5
     - +58 to +80 at the tree stage
     - -
     - -
     - -
   * - tree built around the pin, root buffer moved 14 um north after it
     - +7.0 / +7.6
     - +4.1 / +4.6
     - +2.2 / +2.7
     - 2.48
   * - the same, 7 um north
     - +4.5 / +4.9
     - +2.3 / +2.7
     - +0.7 / +1.2
     - 1.52
   * - table entry gates to SLVT, root buffer moved 14 um north
     - +2.9 / +3.0
     - +1.3 / +1.6
     - +0.2 / +0.6
     - 2.47
   * - table entry gates to SLVT, tree built with the pin at release 1.2's root place
     - +1.4 / +1.8
     - +0.7 / +1.1
     - -0.0 / +0.5
     - 2.48

A longer wire at the clock pin delays every register, since the
constraints' driver at the port drives it, so the pin's capacitance and the
arrival pulled against each other as long as the branch gate's own delay
stayed on the table's clock. The table's 78 entry gates, ICGx1 LVT in the
wrapper, sit on that clock alone; at SLVT they take the branch gate's delay
back, and the tree no longer delays the other branches to match. They leak
82 nW more each at SS, 6.4 uW a tile. The last row became the flow: the
clock pin is moved for the while to the x of release 1.2's root buffer,
the tree is built, the pin is put back and the root buffer set exactly where
release 1.2 has it. Placing the branch gates' subtrees without buffers
failed because each slice's 26 entry gates spread over the tile's width.

Slew at the branch gates' enables
---------------------------------

The first whole sign-off run of this tile failed its slew limit at two pins
of one net: slice 1's branch gate enable, driven by a NOR3xp33 from the
slice's write decoder, 338 ps at SS against 320. The gates stand by the
tree's root, far from the decoders, and the placement's estimate had met the
limit. The clock tree step now repairs slew with 20% of the limit in hand
(``slew_margin`` in ``flow/msu_tile_respin.tcl``), which resized 32 cells and
added two buffers, and the second run passed.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst slice[1].u_slice.u_table_gate.u_icg/ENA 0.338 ns (at most 0.32)
   SIGNOFF PASS msu_tile_respin: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2361 wire_length_um=87571 power_mw=3.0705 period_ns=0.9 setup_slack_ns=0.001612 hold_slack_ns=0.002035 ...

Result
------

.. list-table:: Routed tile, releases 1.2 and 1.4 (development build)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.4
   * - power at TT, workload (sign-off)
     - 3.435 mW
     - 3.071 mW
   * - leakage after recovery, flow's estimate at SS
     - 0.2490 mW
     - 0.2428 mW
   * - cells, SLVT share, hold buffers (``make respin-tile-census``)
     - 15,637, 6.9%, 466
     - 15,877, 6.2%, 460
   * - worst setup at SS, hold at FF (sign-off)
     - +2.0, +2.0 ps
     - +1.6, +2.0 ps
   * - ``convert_out`` setup at SS, worst of 22
     - +2.2 ps
     - +1.6 ps

Slice 0's hold fits the conversion budget of release 1.2 (500 ps for the
low sum), so the split between ``convert_out`` and ``convert_in`` stays.
