Matsumoto-MSU plan
==================

Matsumoto-MSU is the modular squaring unit of a verifiable-delay-function
evaluator. It squares a value repeatedly modulo a fixed odd modulus M below
2^1024, one squaring in at most 100 cycles of a 1.11 GHz core clock on ASAP7.
It is built as sixteen copies of one hard tile, ``msu_tile``, in a single
column under a control top, ``msu``. The evaluator chip places 24 units, so
area is the main cost after the clock. This page is the specification: the
arithmetic with its bounds, the pass pipeline, the blocks, the floorplan and
the clocking. The ports and registers are in the interface page.

Arithmetic
----------

Value form
~~~~~~~~~~

A value X is held as 48 coefficients x0 to x47 at a spacing of 22 bits, each
stored in 23 bits:

    X = sum of xj * 2^(22j),  0 <= xj < 2^23.

No carry crosses a coefficient. The whole value takes 1,104 bits. The
operand bits per pass, ``BITS_PER_PASS`` = b, is 22, so each pass takes one
coefficient of the operand. This is the only value that the RTL builds.

Passes
~~~~~~

A squaring runs 48 passes, most significant coefficient first. Pass p uses
the digit d = x(47-p) and computes

    Z(p) = 2^22 * Y(p-1) + d * X + 2^22 * F(O(p-1)),

where Y is the accumulator, O is the overflow and F(O) is the sum of the
table entries Tk = 2^(1056+k) mod M for the set bits k of O. Y(-1) and
O(-1) are zero. Z(p) is split into Y(p), which the slices keep, and O(p),
which the top keeps, so that Z(p) = Y(p) + 2^1056 * O(p). Since
2^1056 * O is congruent to F(O), Z(p) is congruent to 2^22 * Z(p-1) + d * X,
and after pass 47, Z(47) is congruent to X^2 mod M.

Slices and rows
~~~~~~~~~~~~~~~

Slice j (weight 2^(22j)) keeps the accumulator as two rows Rj of 22 bits and
its overlap Vj, two rows of 6 bits at weight 2^(22j+22). The product of slice
j, Pj = d * xj, is kept as two rows of 46 bits. Bits 0 to 21 of each product
row stay in slice j, and bits 22 to 45 (the spill) go to slice j+1.

In a pass, the tree of slice j adds these rows:

.. list-table::
   :header-rows: 1

   * - input
     - rows
     - columns
     - from
   * - shifted accumulator R(j-1)
     - 2
     - 0 to 21
     - slice j-1
   * - overlap V(j-2)
     - 2
     - 0 to 5
     - slice j-2
   * - own product, bits 0 to 21
     - 2
     - 0 to 21
     - slice j
   * - product spill, bits 22 to 45 of P(j-1)
     - 2
     - 0 to 23
     - slice j-1
   * - fold, bit k of O AND table slice j of entry k
     - 26
     - 0 to 21
     - slice j

The tree is closed: it reduces its rows to two rows 28 columns wide.
Columns 0 to 21 become Rj and columns 22 to 27 become Vj, which joins the
tree of slice j+2 in the next pass, where its weight lands after the shift.
No carry leaves a slice within a cycle. In pass 0 the shifted accumulator and
the overlap inputs are forced to zero.

The rows that reach 2^1056 after the shift are R47, V46, V47 and the spill
of slice 47. The top sums them into the next overflow:

    O(p) = R47(p-1) + V46(p-1) + 2^22 * V47(p-1) + spill47(p),

with the first three terms zero in pass 0.

Bounds
~~~~~~

Every bound below holds for any split of a sum into two rows, because a
carry-save row is never negative. Units are 2^22 at the slice's own weight.

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
     - width
   * - product Pj = d * xj
     - below (2^23 - 1)^2 < 2^46
     - 2 rows of 46 bits
   * - spill of Pj
     - below 4 units
     - 2 rows of 24 bits
   * - tree sum of slice j
     - 2 + 0.00001 + 2 + 4 + 26 = 34 units, below 2^28
     - 28 columns
   * - overlap Vj (sum of both rows)
     - at most 34
     - 2 rows of 6 bits
   * - tree sum of slice 47
     - 8 units, since table slice 47 is below 2^12
     - 28 columns
   * - overlap V47
     - at most 8
     - 2 rows of 6 bits
   * - overflow O
     - 2 + 0.00001 + 8 + 4 = 14 units of 2^22, below 2^26
     - 26 bits

Table slice 47 holds bits 1012 to 1033 of Tk, and Tk < M < 2^1024, so it is
below 2^12 and 26 such rows add less than 2^17. This is why the overflow
fits in 26 bits and the table has b + 4 = 26 entries. The model asserts
each bound.

Final step
~~~~~~~~~~

After pass 47, Z(47) = Y(47) + 2^1056 * O(47) still has to be brought into
48 coefficients of 23 bits. The table sits beside the slice that needs it for
the shifted fold, one slice above the one that an unshifted fold would use.
The final step therefore runs one more pass with digit 0. That pass computes
2^22 * Z(47) in the same hardware, with slice 0 left empty, and the result is
read back one slice lower during conversion.

The pass with digit 0 gives Y(48) and

    O(48) = R47(47) + V46(47) + 2^22 * V47(47) <= 10 * 2^22 + 32.

The top computes O(48) one cycle early, from the registered rows, and splits
it into e = O(48) >> 22 (at most 10, 4 bits) and its low 22 bits L. Then

    Z(47) = Y(48) / 2^22 + 2^1034 * L + 2^1056 * e,

and e is folded during conversion with table entries 0 to 3, which are
already in the right slices.

Conversion
~~~~~~~~~~

Slice j (1 to 47) forms the low sum of coefficient j-1 from its own
registers:

    c(j-1) = Rj(48) + sum over k < 4 of ek * table slice j of entry k,

which is below 6 * 2^22, so its carry c(j-1) >> 22 is at most 5 (3 bits).
For coefficient 47 the low sum is c47 = L, below 2^22, which the top holds.
Each slice then forms its own coefficient from the low sum of the slice
below, its own overlap and its own carry:

    xj = (cj mod 2^22) + Vj(48) + (c(j-1) >> 22).

Vj(48) is at most 28, and V47(48) at most 2, so every coefficient is at most
2^22 + 32 and x47 at most 2^22 + 6, below 2^23. Nothing is left at or above
2^1056 but bit 22 of x47. Slice 0 is empty after the pass with digit 0,
because all its inputs are zero: there is nothing above tile 0 and table
slice 0 is 0, so c(-1) = 0. Only the 22 bits of cj cross from a slice to the
one above, and every carry stays in the slice that forms it.

The top needs x47 in its digit register at the end of the conversion cycle,
for the first digit of the next squaring. It forms x47 itself, with the same
conversion logic, from the registered rows R47 and V47 of tile 15, its own
L and e, and a copy of table entries 0 to 3 of slice 47 that it writes along
with the tile's. No path leaves tile 15 and returns into it within the cycle.

The result X is congruent to the square, and X < 2^1057. The model checks
it against a direct modular square, on random moduli and values and on
M = 2^1023 + 1, M = 2^1024 - 1 and all-ones coefficients, with the rows
split at random and at both extremes. Its peaks over that run are listed
under Sizes.

Pass pipeline
-------------

A pass takes two core cycles, F and A. In F the tiles multiply, and the top
broadcasts the overflow. In A the tiles accumulate, and the top sums the next
overflow and broadcasts the next digit. Each tile registers the pass control
that it receives, so the top drives every control bit one cycle ahead of the
cycle in which the tiles act on it.

.. list-table:: One squaring, as the tiles see it
   :header-rows: 1

   * - cycle
     - tiles
     - top
   * - B
     - digit copy loads x47, operand chain shifts
     - checkpoint takes the digit register
   * - 2p (F), p = 0 to 47
     - P = d * X registered, overflow copy loads O
     - digit register loads the operand chain head
   * - 2p+1 (A)
     - trees registered into R and V, digit copy loads, operand chain shifts
     - O registered, checkpoint takes the digit register (p < 47)
   * - 96
     - P = 0 registered, overflow copy loads O(47)
     - O(48) summed with the spill masked; O takes e, L takes the low bits
   * - 97
     - trees registered (fold of O(47)), overflow copy loads e
     - O broadcast
   * - 98
     - conversion into the value and the operand copy
     - L sent to tile 15; x47 formed again in the top and loaded into the digit register; O cleared

B of the next squaring follows 98, so a squaring takes exactly 100 cycles, the
bound 2 * 1056 / 22 + 4. The digit for pass 48 is 0 because the operand chain
has shifted in zeros from above tile 0 by then. A run starts with one cycle
that loads the operand copy from the value and one that loads the digit
register from the chain head, in place of cycle 98.

The drain after the last squaring runs B and 48 shift passes with the
arithmetic stopped, so that the result streams through the digit register
into the checkpoint register.

Tile
----

Each tile holds slices 3t to 3t+2, with slice 0 at the north. Every transfer
between slices and tiles is flop to flop except the broadcasts, which pass
north through every tile.

.. list-table:: Registers of one slice
   :header-rows: 1

   * - register
     - bits
     - loads
   * - value x
     - 23
     - in conversion, or by a setup write to its coefficient
   * - operand copy
     - 23
     - shift from the slice above, or from the value (run start) or the conversion
   * - product P
     - 2 x 46
     - in F cycles
   * - accumulator R
     - 2 x 22
     - in A cycles
   * - overlap V
     - 2 x 6
     - in A cycles
   * - table slice
     - 26 x 22
     - by a setup write to its entry

Each tile also has the overflow copy (26 bits), the digit copy (23), the
registered pass control (8) and the registered setup bus (35). Each register
with an enable has its own clock gate, whose test enable is ``scan_en``.

.. list-table:: Pass control bits, registered in each tile
   :header-rows: 1

   * - bit
     - name
     - action at the end of the cycle
   * - 0
     - product
     - P takes the product of the digit copy and the value
   * - 1
     - accumulate
     - R and V take the tree outputs
   * - 2
     - first
     - shifted accumulator and overlap inputs forced to zero
   * - 3
     - overflow load
     - overflow copy takes the overflow bus
   * - 4
     - digit load
     - digit copy takes the digit bus
   * - 5
     - shift
     - operand copy takes the operand copy of the slice above
   * - 6
     - operand load
     - operand copy takes the value, or the conversion result with bit 7
   * - 7
     - convert
     - value takes the conversion result

Conversion in slice j forms c(j-1) from its own R and the fold rows of
entries 0 to 3 (the overflow copy then holds e), sends its low 22 bits north
to slice j-1 and keeps its carry. The slice adds the low 22 bits from the
slice below, its own V and that carry into its new coefficient, which the
value and the operand copy take. Slice 2 takes the low bits from the
conversion bus of the tile below, which the top drives with L in tile 15.

The setup bus carries a strobe, a target, a distance and 23 bits of data.
The distance is 47 - j for coefficient j. Each tile registers the bus; if the
registered distance is below 3, it writes slice 2 - distance, and otherwise
it passes the bus north with the distance less 3.

Tile edges
~~~~~~~~~~

Every southbound bus enters on the north edge and leaves on the south edge at
the same x, and every northbound bus does the reverse. Pins are on M5.

.. list-table::
   :header-rows: 1

   * - bus
     - direction
     - bits
     - contents
   * - ``operand``
     - south
     - 23
     - operand copy of slice 2
   * - ``acc``
     - south
     - 44
     - R of slice 2, row 1 in bits 43:22
   * - ``overlap``
     - south
     - 24
     - V of slice 2 in bits 23:12, V of slice 1 in bits 11:0, row 1 high in each
   * - ``spill``
     - south
     - 48
     - bits 45:22 of the P rows of slice 2, row 1 in bits 47:24
   * - ``scan``
     - south
     - 8
     - scan chains
   * - ``overflow``
     - north
     - 26
     - overflow broadcast
   * - ``digit``
     - north
     - 23
     - digit broadcast
   * - ``setup``
     - north
     - 35
     - strobe (34), target (33:29), distance (28:23), data (22:0)
   * - ``control``
     - north
     - 8
     - pass control
   * - ``convert``
     - north
     - 22
     - low conversion sum of slice 0, for slice 2 of the tile above
   * - ``scan_en``, ``test_mode``
     - north
     - 1, 1
     - test controls

A southbound bus is named ``NAME_in`` on the north edge and ``NAME_out`` on
the south edge; a northbound bus is ``NAME_in`` on the south edge and
``NAME_out`` on the north edge. The tile's ``clk`` pin is at the centre of
its south edge. Above tile 0 the southbound inputs are tied to zero, and
``scan_in`` of the unit enters there.

Top
---

.. list-table::
   :header-rows: 1

   * - block
     - clock
     - contents
   * - sequencer
     - core_clk
     - run, squaring and pass counters, checkpoint schedule, stall, pass control
   * - overflow
     - core_clk
     - overflow adder and register, the final split into e and L
   * - digit
     - core_clk
     - digit register, from the operand chain head or from x47
   * - last coefficient
     - core_clk
     - copy of table entries 0 to 3 of slice 47, and x47 formed from the registered rows of tile 15
   * - setup
     - core_clk
     - setup bus driver, pending-write counter
   * - checkpoint
     - core_clk
     - 1,104-bit register, fill from the digit register, conversion to binary
   * - AXI slave
     - axi_clk
     - AXI4-Lite protocol, register file, interrupt status
   * - clock divider
     - core_clk
     - clock gate for axi_clk behind a wrapper

The checkpoint register fills one coefficient at a time, most significant
first, so that after 48 fills field j holds xj. Conversion then walks from
field 0 up, adding the carry, keeping 22 bits in each field except the last,
which keeps 23. Binary bit i below 1034 is then bit i mod 22 of field i / 22,
and bits 1034 to 1056 are bits 0 to 22 of field 47.

Events pass between the AXI slave and the core logic as toggles, and levels
are sampled directly. Both clocks share one tree and their edges coincide, so
every such path is a timed path of one core cycle.

Floorplan
---------

The tile is a rectangle 121.392 um wide and 24.840 um tall (92 rows of
0.27 um, 4.89 times as wide as tall). It was derived from the first
synthesis: the cells, 174.2 um2 more for the scan flops, the taps and the
scan-enable tree, at 72% of the core. Clock tree, repair and port buffers
bring the routed tile to 80% after power recovery (2,355 um2 of cells). Slices 0, 1 and 2 lie
in three bands from north to south, bit 0 of every band at the west, so the
operand chain, the accumulator shift, the overlaps and the spill run straight
south from band to band and from tile to tile. Every signal pin is on M5, on
the north or south edge, and each north pin has the x of its south partner.
The clock pin is at the centre of the south edge. The tile routes on M1 to
M6. Its supply has M1 and M2 rails and straps on M5 and M6, and the M6 straps
are its power pins.

The unit is one column of the sixteen tiles in R0, tile 0 at the north, with
channels of 4.32 um and a control region 20.25 um tall under tile 15. Its
outline is 123.984 um by 487.350 um (3.93 times as tall as wide). The control
region holds every cell of the top. The channels hold buffers only, and the
channel above tile 0 holds the tie cells of its southbound inputs. The ports
are on the south edge, and ``scan_in`` is on the north edge above the scan
inputs of tile 0. Signals route up to M7, and M8 and M9 carry power, with M9
as the unit's power pins.

Compact unit (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a derivative of the unit with release 1.4's tile and unit
netlist in a smaller outline. The width, the south pins and the pin order of
both edges are release 1.4's, and ``scan_in`` keeps its x on the new north
edge. Three heights are derived from what they hold, in whole rows of
0.27 um, from the census of release 1.4's routed unit (``runs/census-1.rst``).
One row across the unit holds 33.5 um2.

.. list-table:: Heights of the compact unit
   :header-rows: 1

   * - region
     - release 1.4
     - release 1.5
     - what it holds
   * - channel between tiles
     - 4.32 um (16 rows)
     - 1.08 um (4 rows)
     - a trunk node, a strip of scan-enable buffers, scan hold buffers
   * - north channel
     - 4.32 um (16 rows)
     - 1.08 um (4 rows)
     - 139 tie cells, the ``scan_in`` port and hold buffers
   * - control region
     - 20.25 um (75 rows)
     - 17.01 um (63 rows)
     - every other cell of the top
   * - outline
     - 487.350 um
     - 432.270 um
     - 60,423.7 um2 against 53,594.6 um2 (11.3% less)

A channel's own cells take at most 5.4 um2 (a trunk node, 44 scan-enable
buffers and 8 repair buffers over tile 15), 16% of one row. The other 95
cells there in release 1.4 are hold buffers of nets from the control region
into tile 15, which the resizer had placed beyond the control region's
fence; in release 1.5 a repair buffer whose chain serves the cells of one
fence joins that fence. One free row would hold the rest, but the tap step
drops every band of fewer than four rows, so the channel is four rows: the
row beside each tile edge, which is left out because the rails' stacked vias
would cross the tile's obstructions, and two free rows (at most 8% full).

The north channel holds the row left out above tile 0, a row of fill and taps
(the kit's deck marked ties there), and the tie fence, which starts 0.54 um
above tile 0's top edge. The fence holds one tie cell for each of the 139
tied inputs of tile 0, the eight ``scan_in`` port buffers and the scan
inputs' hold buffers, about 11 um2, in two rows (16% full). The four-row band
again sets the height.

The control region holds 1,066 um2 of cells at route (42.5% of release
1.4's region). Its height was chosen at global route of the whole unit,
with release 1.4's tile views. At 56 rows hold repair ran out of buffers
both after the tree and at global route (1,351 and 1,563 inserted), and hold
was -30.4 ps at FF after global route, with 1,116 gcell edges over the
adjusted capacity. At 63 rows the unit met setup by +4.5 ps at SS and hold by
+7.5 ps at FF after global route, with 1,367 and 567 hold buffers (release
1.2's unit: 1,216 and 629), and 317 gcell edges were over the adjusted
capacity, all with free tracks. The routed region is 51% full.
With the same flow before the fence rule above, 49 rows and 70 rows met at
global route with 740 and 202 edges over the adjusted capacity.

The unit's trunk is built by the same script for the tile pitch of 25.92 um,
and the last buffer of the chain that delays the top's own tree is sized to
bring the top's registers nearest the tiles' mean arrival. Neighbouring
tiles' clock pins must stay within 8 ps of each other at every corner, since
hold between tiles rests on them, and only scan nets may take hold buffers
in the channels.

Clocking
--------

``core_clk`` enters on ``clk`` at the south edge. The tile's tree is built
from its own clock pin. The unit's tree has its root in the control region
and reaches every tile's clock pin, with its buffers in the control region
and the channels. ``axi_clk`` is the core clock through a clock gate in the
control region, enabled by ``axi_clk_en``, so its edges are every second core
edge and it shares the core tree. Every path between the two clocks is a
timed path of one core cycle, and nothing is asynchronous.

Each wide register has its own clock gate, whose test enable is
``scan_en``, so in shift every gate is open. There are eight scan chains.
Each enters tile 0 on its north edge, passes south through every tile, about
299 flops a tile, and ends in flops of the control region before
``scan_out``. The chains are stitched by location after placement, and each
tile's chain ends on a flop that drives no other output.

The timing budgets of both levels, the port delays and the margins are
derived in the timing budgets page.

Sizes
-----

Bits per pass
~~~~~~~~~~~~~

The sizing parameter is ``BITS_PER_PASS`` = b, the operand bits that one
pass takes. The requirements plan for b = 22 and accept 11 to 44. With
coefficients at a spacing of 22 bits, a digit must be half a coefficient,
a whole one or two whole ones, so the structure admits b = 11, 22 and 44.
At b = 11 each coefficient gives two digits, bits 0 to 10 and bits 11 to 22.
At b = 44 a digit is a pair of coefficients, xj + 2^22 * x(j+1). Any other b
in the range puts digit boundaries inside coefficients at offsets that
change from pass to pass, and a digit would then have to add bits of two
overlapping coefficients.

A squaring runs 1056 / b passes, because the digits cover 48 coefficients of
22 bits. Each pass takes two cycles, and the pass with digit 0, the
conversion cycle and cycle B add four more, which gives the bound
2 * 1056 / b + 4.

.. list-table::
   :header-rows: 1

   * - b
     - passes
     - cycles per squaring
     - widest digit (bits)
     - table entries and overflow bits
   * - 11
     - 96
     - 196
     - 12
     - 15
   * - 22
     - 48
     - 100
     - 23
     - 26
   * - 44
     - 24
     - 52
     - 46
     - 48

At every b the tile keeps three slices of one coefficient each. The
accumulator moves down by half a slice in a pass at b = 11 and by two slices
at b = 44, so the trees and the tile edge buses change with b. The RTL builds
b = 22 only. Its ``BITS_PER_PASS`` sets the table depth and the overflow
width, but the digit width and the shift of 22 bits are fixed.

Cell counts
~~~~~~~~~~~

At b = 22 the counts come from ``make synth`` and from the routed build
signed off at commit ``54ea56b`` (``runs/route-4.rst``).

.. list-table:: Cells at b = 22
   :header-rows: 1

   * - level
     - synthesized
     - placed after routing
     - first estimate
   * - ``msu_tile``
     - 13,456 (2,390 flops)
     - 16,216
     - 19,800
   * - ``msu``, tiles aside
     - 5,441
     - 10,581
     - 8,000
   * - unit
     - 220,737
     - 270,037
     - 325,000

The first estimate assumed compressors built from XOR and majority cells,
but synthesis maps them to full-adder cells, which take far fewer.

At b = 11 and 44 the counts are estimates. You can repeat them with
``python3 scripts/size_estimate.py``, which synthesizes the tile through
``make synth-tile`` from copies of the RTL under ``build/sizes/`` and prints
the table below. The copies are:

- the RTL with ``BITS_PER_PASS`` set to 11 or 44, which sizes the table, its
  fold rows in the accumulate trees and the overflow copy for that b but keeps
  23-bit digits (10,715 and 18,362 cells),
- the RTL with the product tree removed (9,466 cells), which shows that the
  three product trees and the digit copy take 3,990 cells at b = 22.

The estimate starts from each b's trial and scales the 3,990 cells by the
widest digit. Each further digit bit also adds two product flops and two
full adders on the spill rows in each slice, and one feed-through buffer in
the tile. The top is held at its b = 22 counts. Placed counts scale the
tile by its routed to synthesized ratio at b = 22, 16,216 / 13,456 = 1.205.

.. list-table:: Cells at each b, from ``python3 scripts/size_estimate.py``
   :header-rows: 1

   * - b
     - tile trial with 23-bit digits
     - tile
     - unit, synthesized
     - unit, placed
     - against 325,000
   * - 11
     - 10,715
     - 8,664 (estimate)
     - 144,061 (estimate)
     - 177,634 (estimate)
     - 45% below
   * - 22
     - 13,456
     - 13,456
     - 220,737
     - 270,037 (routed)
     - 17% below
   * - 44
     - 18,362
     - 22,651 (estimate)
     - 367,857 (estimate)
     - 447,333 (estimate)
     - 38% above

Of the three values, b = 22 comes nearest the estimate of 325,000 placed
cells. The trial at b = 44, still with 23-bit digits, missed the 900 ps clock
by 319 ps in the synthesis timing, against 24 ps at b = 22. The planned size
of the unit is corrected to 270,037 placed cells at b = 22, which are 16
tiles of 16,216 and 10,581 in the top.

Model peaks
~~~~~~~~~~~

.. list-table:: Model peaks over the self-test
   :header-rows: 1

   * - quantity
     - peak seen
     - bound
   * - tree sum
     - 121,634,791
     - below 2^28 = 268,435,456
   * - overlap
     - 28
     - 34
   * - overlap of slice 47
     - 6
     - 8
   * - overflow
     - 45,438,988
     - below 2^26 = 67,108,864
   * - final fold index e
     - 6
     - 10
   * - conversion carry
     - 3
     - 5
   * - coefficient 47 after conversion
     - 4,149,943
     - 2^22 + 6 = 4,194,310

These come from ``python3 model/msu_model.py --self-test 6``.
