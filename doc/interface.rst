===================
Mures-TLR interface
===================

The tiler takes triangles from the geometry front end on a 128-bit valid/ready
bus, writes bin lists to the L2 through an AXI4 write master, and is set up
and watched through an AXI4-Lite register slave with one interrupt. The core,
the triangle bus and the write master run on ``clk`` (937.5 ps). The register
slave and ``irq`` run on ``axil_clk`` (1875 ps), a synchronous divide-by-two
of ``clk``. The formats of triangles, entries and blocks, and the rules that
decide what is written, are given in the Mures-TLR specification.


Ports
=====

======================  =====  =====  ============  ===========================================
Port                    Dir    Width  Clock         Description
======================  =====  =====  ============  ===========================================
``clk``                 in     1                    core clock, 937.5 ps
``axil_clk``            in     1                    register clock, 1875 ps, rising edges on
                                                    every second rising edge of ``clk``
``rst_n``               in     1      async         core reset, active low
``axil_rst_n``          in     1      async         register-slave reset, active low
``tri_valid``           in     1      ``clk``       a beat is offered
``tri_ready``           out    1      ``clk``       the tiler takes the beat
``tri_data``            in     128    ``clk``       triangle word or end-of-pass marker
``m_axi_awvalid``       out    1      ``clk``
``m_axi_awready``       in     1      ``clk``
``m_axi_awaddr``        out    32     ``clk``       byte address
``m_axi_awlen``         out    8      ``clk``       1 for a block, 0 for a patch
``m_axi_awsize``        out    3      ``clk``       always 3'b100 (16 bytes)
``m_axi_awburst``       out    2      ``clk``       always 2'b01 (INCR)
``m_axi_wvalid``        out    1      ``clk``
``m_axi_wready``        in     1      ``clk``
``m_axi_wdata``         out    128    ``clk``
``m_axi_wstrb``         out    16     ``clk``       16'hFFFF for a block, 16'hF000 for a patch
``m_axi_wlast``         out    1      ``clk``
``m_axi_bvalid``        in     1      ``clk``
``m_axi_bready``        out    1      ``clk``
``m_axi_bresp``         in     2      ``clk``       OKAY (0), any other value is an error
``s_axil_awvalid``      in     1      ``axil_clk``
``s_axil_awready``      out    1      ``axil_clk``
``s_axil_awaddr``       in     12     ``axil_clk``  byte address, bits 1:0 ignored
``s_axil_wvalid``       in     1      ``axil_clk``
``s_axil_wready``       out    1      ``axil_clk``
``s_axil_wdata``        in     32     ``axil_clk``
``s_axil_wstrb``        in     4      ``axil_clk``  byte enables
``s_axil_bvalid``       out    1      ``axil_clk``
``s_axil_bready``       in     1      ``axil_clk``
``s_axil_bresp``        out    2      ``axil_clk``  always OKAY
``s_axil_arvalid``      in     1      ``axil_clk``
``s_axil_arready``      out    1      ``axil_clk``
``s_axil_araddr``       in     12     ``axil_clk``  byte address, bits 1:0 ignored
``s_axil_rvalid``       out    1      ``axil_clk``
``s_axil_rready``       in     1      ``axil_clk``
``s_axil_rdata``        out    32     ``axil_clk``
``s_axil_rresp``        out    2      ``axil_clk``  always OKAY
``irq``                 out    1      ``axil_clk``  interrupt, level, active high
``scan_en``             in     1                    scan shift enable, test enable of every
                                                    clock gate
``scan_mode``           in     1                    test mode, bypasses the reset synchronizers
``scan_in``             in     16                   chain inputs
``scan_out``            out    16                   chain outputs, low in the RTL
======================  =====  =====  ============  ===========================================

Every output comes from a flop next to its pin. The handshake outputs
(``tri_ready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``
and ``s_axil_rvalid``) pass through one AND gate with their domain's reset on
the way. The optional AXI signals are not present. The GPU top ties the L2
side to their defaults (ID 0, ``AWLOCK`` 0, ``AWCACHE`` 0, ``AWPROT`` 0,
``AWQOS`` 0).


Triangle bus
============

A beat is transferred at a rising edge of ``clk`` where ``tri_valid`` and
``tri_ready`` are both high. ``tri_data`` matters only at that edge, and the
front end may drop ``tri_valid`` without a transfer. The front end drives the
bus from its last adder and samples ``tri_ready`` without a register, which is
why ``tri_ready`` comes from a flop and the tiler keeps a two-entry skid
buffer behind its input registers.

``tri_ready`` is high only while all of these hold:

- ``CTRL.ENABLE`` is 1,
- ``rst_n`` is high and initialization has ended,
- no end of pass is in progress (from the acceptance of a marker until
  initialization after the pass ends),
- the skid buffer has room.

Triangle beats are counted in ``TRI_COUNT`` whether they are binned, culled or
rejected as input errors. Marker beats are not counted.


Write master
============

Each write is a block or a patch.

=======  =====================  ==========  =====  ==========  ==============================
Write    ``m_axi_awaddr``       ``awlen``   Beats  ``wstrb``   Data
=======  =====================  ==========  =====  ==========  ==============================
block    block address          1           2      16'hFFFF    beat 0 words 0 to 3, beat 1
                                                               words 4 to 7, word n of a beat
                                                               in ``wdata[32n+31:32n]``
patch    old tail address + 16  0           1      16'hF000    ``wdata[127:96]`` is the new
                                                               link, other bytes unwritten
=======  =====================  ==========  =====  ==========  ==============================

Block addresses are 32-byte aligned, so no burst crosses a 4 KB boundary.
``m_axi_wlast`` marks the last beat of each write. Addresses leave in issue
order and the data follows in the same order. The W channel may run ahead of
or behind the AW channel as AXI4 allows. A write is outstanding from its
address handshake to its response handshake, and the limit on outstanding
writes is given in the Mures-TLR specification, section Write ordering.
``m_axi_bready`` may be low at times, and the L2 holds ``m_axi_bvalid`` and
``m_axi_bresp`` until the handshake. An error response is never retried, and
it counts as answered for the end of a pass.

There is no read channel, and the tiler never reads the L2.


Register slave
==============

The slave decodes the full 12-bit address and ignores bits 1:0. A write to an
unmapped address is ignored and a read returns 0. Both respond OKAY, as does
every other access.

The slave may take the address and data of a write in either order or
together, and it may hold any of its readies low for any number of cycles.
A write is accepted at the later of its two handshakes and then answered on
the B channel. A read is accepted at its address handshake. A write updates
only the bytes of RW registers whose strobe is set. Whether strobes also gate
the W1C bits of ``STATUS`` and the command bit of ``COMMAND`` is not settled,
so software writes those two registers with every strobe set.


Registers
=========

=======  ===============  ======  ===========  ==============  ================================
Address  Name             Access  Reset        Reset by        Contents
=======  ===============  ======  ===========  ==============  ================================
0x000    ``ID``           RO      0x544C_5204  none            0x544C_5200 plus ``LANES`` in
                                                               bits 3:0 (shown for four lanes)
0x004    ``CTRL``         RW      0            ``axil_rst_n``  control bits
0x008    ``STATUS``       RO/W1C  0            ``rst_n``       sticky events and state
0x00C    ``TARGET``       RW      0            ``axil_rst_n``  render target size
0x010    ``LIST_BASE``    RW      0            ``axil_rst_n``  bits 31:5 byte address of
                                                               block 0, bits 4:0 read 0
0x014    ``POOL_BLOCKS``  RW      0            ``axil_rst_n``  bits 19:0 blocks in each bank's
                                                               pool, bits 31:20 read 0
0x018    ``COMMAND``      WO      0            none            bit 0 ``CLEAR_COUNTERS``, reads 0
0x020    ``TRI_COUNT``    RO      0            ``rst_n``       triangle beats accepted
0x024    ``CULL_COUNT``   RO      0            ``rst_n``       triangles culled (zero area, back
                                                               face, off target)
0x028    ``ERROR_COUNT``  RO      0            ``rst_n``       triangles outside the guard band
0x02C    ``ENTRY_COUNT``  RO      0            ``rst_n``       appends done
0x030    ``DROP_COUNT``   RO      0            ``rst_n``       appends dropped by pool overflow
0x034    ``PASS_COUNT``   RO      0            ``rst_n``       passes completed
=======  ===============  ======  ===========  ==============  ================================

The counters are 32 bits wide and wrap. Writing 1 to ``CLEAR_COUNTERS`` clears
all six. Every event of a pass is counted no later than the cycle in which
``PASS_DONE`` is set. Writes to RO registers and RO bits are ignored, and
bits not listed below read 0.

``CTRL``

=====  =============  =============================================================
Bit    Name           Meaning
=====  =============  =============================================================
0      ``ENABLE``     the tiler may take beats (``tri_ready`` is low while 0)
1      ``CULL_BACK``  cull back-facing triangles
2      ``FRONT_CCW``  a triangle with positive area is front-facing
3      ``IRQ_EN``     enable ``irq``
=====  =============  =============================================================

``STATUS``

=====  ===============  ======  =======================================================
Bit    Name             Access  Meaning
=====  ===============  ======  =======================================================
0      ``PASS_DONE``    W1C     a pass has ended and all its writes are answered
1      ``OVERFLOW``     W1C     an append was dropped because its bank's pool was used up
2      ``BUS_ERROR``    W1C     a write got an error response
3      ``INPUT_ERROR``  W1C     a triangle lay outside the guard band
8      ``BUSY``         RO      a pass is open (first beat taken, not yet ended)
9      ``INIT``         RO      state initialization is running
=====  ===============  ======  =======================================================

``TARGET``

=======  ==========  ============================================
Bits     Name        Meaning
=======  ==========  ============================================
11:0     ``WIDTH``   render target width in pixels
27:16    ``HEIGHT``  render target height in pixels
=======  ==========  ============================================

The other configuration registers are sampled at the first beat of a pass, as
the Mures-TLR specification, section Triangle word, states. ``ENABLE`` and
``IRQ_EN`` act at once.

``irq`` is the output of an ``axil_clk`` flop that follows
``IRQ_EN`` and (``PASS_DONE`` or ``BUS_ERROR``) one ``axil_clk`` cycle later.
``OVERFLOW`` and ``INPUT_ERROR`` raise no interrupt. Software clears ``irq`` by
writing 1 to the sticky bits that caused it.


Resets at the ports
===================

Each reset is asserted asynchronously and must be held low for at least four
cycles of its own clock, with that clock running. Its handshake outputs drop in
the same cycle through their AND gates, so no transfer completes in the cycle
where the reset arrives.

After ``rst_n`` is released, its synchronizer takes two ``clk`` edges, and then
initialization runs for 128 cycles with ``STATUS.INIT`` set. ``tri_ready``
rises after that if ``CTRL.ENABLE`` is 1. After ``axil_rst_n`` is released, the
slave's readies stay low for the two edges of its synchronizer. A request
offered in the first cycle after either release simply waits for its ready and
then completes normally.

While ``rst_n`` is low, ``STATUS`` and the counters read 0 and the register
slave keeps working. While ``axil_rst_n`` is low, ``irq`` is low from the first
``axil_clk`` edge, and the core goes on with the configuration it sampled.


Where requests meet
===================

The table gives, for every place where two requests can meet on one address or
resource, the outcome or that the order is free. "Same cycle" means accepted at
the same clock edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two appends to one bin in consecutive cycles
     - the second sees the state that the first wrote, so the lists equal the
       in-order result
   * - appends to the two bins of one state word in consecutive cycles
     - each sees the other's latest half, because whole words are forwarded
   * - a drain and a refill of one slot
     - the drained block holds every entry written before the drain was queued
       and none written after
   * - a patch and the block it patches
     - the block leaves first, so the L2 keeps the patched link
   * - end-of-pass drains and empty head blocks
     - distinct addresses, order free
   * - a W1C write and the core setting the same sticky bit in one ``clk``
       cycle
     - the set wins and the bit stays 1
   * - a write to ``STATUS`` and a core update of ``BUSY`` or ``INIT``
     - only W1C bits written with 1 change, and ``BUSY`` and ``INIT`` follow
       the core
   * - ``CLEAR_COUNTERS`` and an increment in one ``clk`` cycle
     - the counter holds that cycle's increment, counted from zero
   * - a read and a write of one register in the same cycle
     - the read returns the value before the write
   * - a read after a write of one register
     - a read accepted after the write response returns the new value, also for
       W1C bits and ``CLEAR_COUNTERS``. Between the write's acceptance and its
       response the order is free.
   * - a read of ``STATUS`` or a counter while the core updates it
     - the read returns the value before or after the update, order free, and
       never a mix of the two
   * - a transfer in the cycle a reset arrives
     - no transfer completes on that domain's ports. The front end and the L2
       are reset with ``rst_n``, and a register access in flight is lost.
   * - a core reset during an end of pass or during initialization
     - the pass is discarded and initialization starts again after the release
   * - a register-slave reset during a pass
     - the core finishes the pass with its sampled configuration, the counters
       and sticky bits keep their values, and ``ENABLE`` returns to 0
   * - a write of ``CULL_BACK``, ``FRONT_CCW``, ``TARGET``, ``LIST_BASE`` or
       ``POOL_BLOCKS`` during a pass
     - takes effect at the first beat of the next pass
   * - such a write accepted in the cycle of the first beat of a pass
     - order free, the pass takes the old or the new value
   * - a write of ``ENABLE`` during a pass
     - ``tri_ready`` follows it no later than 8 ``clk`` cycles after the write
       response. A beat offered before then may or may not be taken, order
       free, and a beat taken is binned normally.
   * - a write of ``IRQ_EN``
     - ``irq`` follows one ``axil_clk`` cycle later
