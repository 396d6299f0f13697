Matsumoto-MSU interface
=======================

Matsumoto-MSU squares a value repeatedly modulo an odd modulus M below
2^1024. You load the value and a fold table derived from M over AXI4-Lite,
start a run of T squarings, and read checkpoints and the result back over the
same port. This page gives everything that is visible at the ports and in the
registers, with enough detail to verify the unit from it.

Ports
-----

Every port is on the south edge of the unit except ``scan_in``, which is on
the north edge.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.11 GHz
   * - ``rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset, active low
   * - ``axi_clk_en``
     - in
     - 1
     - core_clk
     - high in each core cycle that ends on an axi_clk edge
   * - ``irq``
     - out
     - 1
     - core_clk
     - interrupt, active-high level
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 13
     - axi_clk
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 13
     - axi_clk
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - core_clk
     - eight scan chains, used in shift mode only

The slave has no AWPROT or ARPROT, because nothing in it depends on the
protection type.

Clocks
------

``core_clk`` is the clock on ``clk``. ``axi_clk`` is the core clock passed
through a clock gate whose enable is ``axi_clk_en``. You must drive
``axi_clk_en`` high in every second core cycle, from the same divider that
makes the AXI clock of the fabric, so that the unit's axi_clk rises on the
same core edges as the fabric's. The phase of axi_clk is therefore set at the
port, and does not depend on reset. ``axi_clk_en`` must keep toggling during
reset. Every AXI4-Lite port is timed on axi_clk, 1,800 ps, and the unit uses
720 ps of it on each input and output.

In scan shift (``scan_en`` high) every clock gate is open, so axi_clk is the
core clock. ``test_mode`` high holds ``irq`` low.

Reset
-----

``rst_n`` is the only reset and clears both clock domains. It is sampled on
core clock edges and must be held low for at least 20 consecutive core edges.
A setup write reaches its tile within 20 core cycles, and the setup bus keeps
carrying it through reset, so with this length every write acknowledged
before reset has landed before a run can begin. The core logic is in reset
from the core edge after the first one that samples ``rst_n`` low, and
``irq`` is low from that edge.

Every ready and valid output of the slave is low from the first axi_clk edge
that samples ``rst_n`` low until the first axi_clk edge that samples it high,
and changes just after each of these edges. A handshake that completes at the
first of them is accepted, but its effect and its response are lost, as are
those of a write that would take effect at that edge. A setup write that took
effect earlier still reaches its tile. The fabric must keep every VALID low
while ``rst_n`` is low, as the AXI protocol requires. The first axi_clk edge
after the one that samples ``rst_n`` high can complete a handshake.

Reset clears the control registers listed below, stops a run and drops any
checkpoint. It does not clear the value, the fold table or the checkpoint
register, whose contents are undefined after power-up.

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide, and
``ITERATIONS``, ``INTERVAL``, ``COMPLETED`` and ``CHECKPOINT_INDEX`` use all
32 bits. A write takes effect at the axi_clk edge after the last of its
address and data handshakes, the edge at which BVALID rises. A read samples
the register at the edge of its address handshake. An access to an
address that is not listed, including one whose two low bits are not zero,
gets SLVERR, and a read of it returns 0. A write whose WSTRB is not all ones
gets SLVERR and has no effect. A write to a read-only register has no effect
and gets OKAY, except a write to the CHECKPOINT words, which gets SLVERR.
None of these responses sets IRQ_STATUS.ERROR. Bits not listed read as 0 and
are ignored on writes, and a read of a write-only register returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D535501
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00301016
     - BITS_PER_PASS (7:0), tiles (15:8), coefficients (23:16)
   * - 0x008
     - ``CONTROL``
     - WO
     -
     - START (0), RELEASE (1)
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - BUSY (0), CHECKPOINT_VALID (1), STALLED (2)
   * - 0x010
     - ``ITERATIONS``
     - RW
     - 0
     - T, the number of squarings in a run
   * - 0x014
     - ``INTERVAL``
     - RW
     - 0
     - C, the checkpoint interval, 0 for none
   * - 0x018
     - ``COMPLETED``
     - RO
     - 0
     - squarings completed in the current or last run
   * - 0x01C
     - ``CHECKPOINT_INDEX``
     - RO
     - 0
     - the squaring whose result is in the checkpoint register
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - DONE (0), CHECKPOINT (1), ERROR (2)
   * - 0x024
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - DONE (0), CHECKPOINT (1), ERROR (2)
   * - 0x028
     - ``SETUP_INDEX``
     - RW
     - 0
     - coefficient j (5:0), target (12:8)
   * - 0x02C
     - ``SETUP_DATA``
     - WO
     -
     - data (22:0)
   * - 0x100 to 0x184
     - ``CHECKPOINT0`` to ``CHECKPOINT33``
     - RO
     -
     - the checkpoint in binary, bits 32w to 32w+31 in word w

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, unless ``test_mode`` is high.

Loading the value and the table
-------------------------------

The value is held as 48 coefficients x0 to x47 of 23 bits. Coefficient j has
weight 2^(22j), so the value is the sum of xj * 2^(22j). To load a number
below 2^1024, write its 22-bit digits as coefficients. The fold table has 26
entries. Slice j of entry k (j from 0 to 47) must hold bits 22(j-1) to
22j-1 of Tk = 2^(1056+k) mod M, so slice 0 of every entry is 0 and slice j
is the slice below coefficient j of Tk.

To write, set ``SETUP_INDEX`` to the first coefficient and the target (0 to
25 for a table entry, 31 for the value), then write ``SETUP_DATA`` once for
each coefficient. Each write of ``SETUP_DATA`` sends its data to the
coefficient and target that ``SETUP_INDEX`` names, and then adds 1 to the
coefficient field. The field wraps from 47 to 0, and from 63 to 0 when it
was set above 47. Table slices take bits 21:0 of the data.
A coefficient above 47 or a target from 26 to 30 writes nothing, but the
write succeeds. A write reaches its tile within 20 core cycles.

The unit never changes the table. It replaces the value with the result of
each squaring, so a new run starts from the value that the last run left
unless you write it again.

Running
-------

Write ``ITERATIONS`` and ``INTERVAL``, then set START in ``CONTROL``. BUSY
rises and ``COMPLETED`` is cleared at once, and the run begins once every
earlier setup write has reached its tile.
The unit performs T squarings of the value. In steady state one squaring
takes 100 core cycles. After squaring n, for n from 1 to T-1 and divisible by
C, the result is captured as a checkpoint while squaring n+1 runs. After the
last squaring the result is captured in the same way and converted. A run
with T = 0 captures the loaded value unchanged. ``COMPLETED`` counts the
squarings of the current run.

Each captured value is converted to binary in place, which takes 48 core
cycles. CHECKPOINT_VALID then rises and ``CHECKPOINT_INDEX`` takes n (T for
the result). ``CHECKPOINT_INDEX`` changes only when CHECKPOINT_VALID rises,
and at reset. BUSY falls as the result's CHECKPOINT_VALID rises, and
IRQ_STATUS.CHECKPOINT and IRQ_STATUS.DONE are set one axi_clk cycle after
CHECKPOINT_VALID rises.

The value in ``CHECKPOINT0`` to ``CHECKPOINT33`` is the squaring result X
with bits 1057 and above removed. X is congruent to x^(2^n) mod M for the
loaded value x. After at least one squaring X is below 2^1057, so X mod M is
the exact result. Reduce it mod M in software. A run with T = 0 gives the
loaded value with the same bits removed. Setting RELEASE in ``CONTROL``
clears CHECKPOINT_VALID and frees the register.

Without stalls, the capture of squaring n is valid 100 n + 148 core cycles
after START takes effect (n = T for the result, and n = 0 for the loaded
value of a run with T = 0). In a run with T = 0, for example, a read of
``STATUS`` that samples it 148 core cycles after START took effect returns
BUSY, and one that samples it 150 cycles after returns CHECKPOINT_VALID. With
DONE enabled, ``irq`` rises 100 T + 151 core cycles after START took effect.
If a setup write that writes a coefficient or a table slice took effect
fewer than 20 core cycles before START took effect, the run begins later:
these times, and those of every later event of the run, count from 20 core
cycles after that write took effect instead of from START. A setup write
that writes nothing does not delay the run.

When a checkpoint is due and the register still holds a valid checkpoint or
is converting, the unit stalls before the next squaring and STALLED is high.
STALLED rises as ``COMPLETED`` counts the squaring that the stall follows.
The unit goes on within two core cycles after the register is free, so a
RELEASE that takes effect at the edge where STALLED rises still costs a stall
of two core cycles. The result of the last squaring waits in the same way. No
value is lost or overwritten by a stall.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to ``SETUP_INDEX``, ``SETUP_DATA``, ``ITERATIONS`` or ``INTERVAL`` while BUSY
     - SLVERR, no effect, IRQ_STATUS.ERROR set (a write with a partial WSTRB gets SLVERR only)
   * - START while BUSY
     - ignored, OKAY
   * - START, RELEASE, or a write to ``SETUP_INDEX``, ``SETUP_DATA``, ``ITERATIONS`` or ``INTERVAL``, taking effect at the axi_clk edge where BUSY falls or CHECKPOINT_VALID rises
     - START starts a run, RELEASE clears CHECKPOINT_VALID, and the write is refused as while BUSY. Both levels change on axi_clk edges, so these requests can meet them there. Two core cycles earlier, START is ignored, RELEASE has no effect and the write is refused.
   * - START and RELEASE in one write
     - both take effect
   * - RELEASE with no valid checkpoint
     - no effect, OKAY
   * - a read of ``CHECKPOINT`` words while the register fills or converts
     - returns the register bits as they stand, which are not a value; CHECKPOINT_VALID is 0 then
   * - a read of ``CHECKPOINT`` words after RELEASE
     - returns the old value until the next capture begins
   * - a checkpoint due while the last one is unread
     - the unit stalls, as above
   * - a write and a read handshake at the same axi_clk edge
     - both complete; a read of the register being written returns the value from before the write
   * - a write to ``IRQ_STATUS`` at the edge where the unit sets a bit
     - the bit stays set
   * - a second write address or data before the response is taken
     - not accepted until BVALID and BREADY have met; AWREADY and WREADY stay low
   * - a second read address before the read data is taken
     - not accepted until RVALID and RREADY have met
   * - reset during a transfer or a run
     - as under Reset; the run stops and the checkpoint is dropped

Write channel
-------------

The slave accepts a write address and write data in either order or together.
AWREADY is high while no write address is held, and WREADY while no write
data is held. Once both are held, the write takes effect and BVALID rises at
the next axi_clk edge. BRESP is OKAY (0) or SLVERR (2) as above. The next
address and data are accepted after the edge where BVALID and BREADY meet.

Read channel
------------

ARREADY is high while no read is pending. RVALID rises at the edge of the
address handshake, with RDATA and RRESP, and stays until RREADY.

Interrupt
---------

``irq`` is registered on the core clock and changes at most one core cycle
after the status or enable bits that drive it.
