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

Every output comes from a flop. The handshake outputs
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

``tri_ready`` is a flop, so it follows its conditions one ``clk`` cycle late.
It is high only while all of these held in the cycle before:

- ``CTRL.ENABLE`` is 1,
- the core is ready (``rst_n`` high, initialization ended, and no end of pass
  in progress),
- no marker has been accepted whose pass has not yet ended,
- the skid buffer is empty while ``tri_ready`` is high, or holds at most one
  beat while it is low.

A marker accepted at an edge drops ``tri_ready`` for the next cycle, because
the marker bit and ``tri_valid`` reach the ready flop directly. The tiler
takes a beat at every edge where ``tri_ready`` is high, and the skid buffer
holds the beats that arrive while setup is closed. A beat accepted at edge n
is binned from edge n + 7, as the Mures-TLR specification, section Front-end
pipeline, gives in detail.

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
``m_axi_wlast`` marks the last beat of each write and is 0 after reset, like
``m_axi_wvalid``. Addresses leave in issue order and the data follows in the
same order. The W channel may run ahead of or behind the AW channel as AXI4
allows, because each channel walks the write queue on its own. At most 32
writes have had their address issued without a response handshake. The
counter behind this limit, and the order in which writes are issued, are
given in the Mures-TLR specification, section Write ordering.
``m_axi_bready`` is 1 from its rise after a core reset (section Resets at the
ports), so a response is taken at the first edge where ``m_axi_bvalid`` is
high. An error response is never retried, and it counts as answered for the
end of a pass.

There is no read channel, and the tiler never reads the L2.


Register slave
==============

The slave decodes the full 12-bit address and ignores bits 1:0. The addresses
0x01C and 0x038 to 0xFFC are unmapped, so a write there is ignored and a read
returns 0. Every response is OKAY.

The address and data of a write may arrive in either order, in the same
cycle or in different cycles. The slave handles one write and one read at a
time. All edges below are ``axil_clk`` edges.

===============================  ===============================================
Event                            Edge
===============================  ===============================================
write takes effect               first edge after the later of the AW and W
                                 handshakes, where ``s_axil_bvalid`` rises
``s_axil_awready``,              low from their own handshake, high again from
``s_axil_wready``                the edge of the B handshake
read samples its register        first edge after the AR handshake, where
                                 ``s_axil_rvalid`` rises
``s_axil_arready``               low from the AR handshake, high again from the
                                 edge of the R handshake
===============================  ===============================================

A write therefore completes at most once every three ``axil_clk`` cycles, and
so does a read. For example, with AW and W taken at edge 1, the register
changes and ``s_axil_bvalid`` rises at edge 2, the B handshake can come at
edge 3, and the next write can be taken at edge 4.

A byte lane whose strobe is low leaves that byte unchanged in every writable
register. That holds for the W1C bits of ``STATUS`` and for ``COMMAND`` too,
whose bits all lie in byte 0. A W1C write or ``CLEAR_COUNTERS`` acts on the
``clk`` domain at the ``clk`` edge one core period after the ``axil_clk`` edge
where the write takes effect.

A read of ``STATUS`` or of a counter returns the value left by the ``clk`` edge
one core period before the ``axil_clk`` edge where ``s_axil_rvalid`` rises.
Every other register is read at that ``axil_clk`` edge.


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
                                                               or front face, off target)
0x028    ``ERROR_COUNT``  RO      0            ``rst_n``       triangles outside the guard band
0x02C    ``ENTRY_COUNT``  RO      0            ``rst_n``       appends done
0x030    ``DROP_COUNT``   RO      0            ``rst_n``       appends dropped by pool overflow
0x034    ``PASS_COUNT``   RO      0            ``rst_n``       passes completed
=======  ===============  ======  ===========  ==============  ================================

A bank never allocates a pool block at byte address 0, so for the values of
``LIST_BASE`` near the top of the address space that the Mures-TLR
specification, section Lists in L2, gives, one bank's pool has
``POOL_BLOCKS`` - 1 blocks.

The counters are 32 bits wide and wrap. Writing 1 to ``CLEAR_COUNTERS`` clears
all six. Every event of a pass is counted no later than the cycle in which
``PASS_DONE`` is set. Writes to RO registers and RO bits are ignored, and
bits not listed below read 0.

``CTRL``

=====  ================  ==========================================================
Bit    Name              Meaning
=====  ================  ==========================================================
0      ``ENABLE``        the tiler may take beats (``tri_ready`` is low while 0)
1      ``CULL_BACK``     cull back-facing triangles
2      ``FRONT_CCW``     a triangle with positive area is front-facing
3      ``IRQ_EN``        enable ``irq``
4      ``IRQ_OVERFLOW``  let ``OVERFLOW`` raise ``irq`` (release 1.2 and later)
5      ``CULL_FRONT``    cull front-facing triangles (release 1.6 and later)
=====  ================  ==========================================================

A triangle of nonzero area is culled when it is back-facing and the pass's
``CULL_BACK`` is 1, or front-facing and the pass's ``CULL_FRONT`` is 1, where
it is front-facing when (A > 0) equals ``FRONT_CCW`` (the Mures-TLR
specification, section Area, winding and culling). With both bits at 1 every
triangle of nonzero area is culled. Zero-area and off-target triangles are
culled as before, whatever the two bits hold, and every culled triangle adds
one to ``CULL_COUNT``. ``CULL_FRONT`` is written with the other ``CTRL`` bits
when byte lane 0 is strobed, reads back in bit 5, and is cleared by
``axil_rst_n`` alone, synchronously, as the other ``CTRL`` bits are. ``rst_n``
leaves it as it is. With ``CULL_FRONT`` at 0 the block behaves at every port,
cycle for cycle, as release 1.5. In releases 1.0 to 1.5 bit 5 is not
implemented, reads 0 and ignores writes.

``STATUS``

=====  ===============  ======  =======================================================
Bit    Name             Access  Meaning
=====  ===============  ======  =======================================================
0      ``PASS_DONE``    W1C     a pass has ended and all its writes are answered
1      ``OVERFLOW``     W1C     an append was dropped because its bank's pool was used up
2      ``BUS_ERROR``    W1C     a write got an error response
3      ``INPUT_ERROR``  W1C     a triangle lay outside the guard band
8      ``BUSY``         RO      a pass is open. It rises at the edge after the pass's
                                first beat is taken and falls at the ``clk`` edge at
                                which ``PASS_DONE`` is set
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
the Mures-TLR specification, section Triangle word, states. ``ENABLE``,
``IRQ_EN`` and ``IRQ_OVERFLOW`` act at once.

``irq`` is an ``axil_clk`` flop loaded at every edge with ``IRQ_EN`` and
(``PASS_DONE`` or ``BUS_ERROR`` or (``IRQ_OVERFLOW`` and ``OVERFLOW``)). At
``axil_clk`` edge n it takes the ``CTRL`` bits as they stand after edge n - 1,
and the sticky bits as the ``clk`` edge one core period before edge n left
them, as a read of ``STATUS`` would see them. It therefore rises at the first
``axil_clk`` edge after one of its causes is set while ``IRQ_EN`` is 1, and it
falls at the first ``axil_clk`` edge after the last cause is cleared, or
``IRQ_EN`` is written 0. ``INPUT_ERROR`` raises no interrupt. Software clears
``irq`` by writing 1 to the sticky bits that caused it, or by writing 0 to the
enable bits.

With ``IRQ_OVERFLOW`` at 0, ``OVERFLOW`` raises no interrupt and the block
behaves in ``func`` mode at every port, cycle for cycle, as release 1.1, which
has no bit 4 (there it reads 0 and a write to it is ignored). In scan shift the
new flop lengthens one chain, as the integration notes, section Scan, give. For example, with ``IRQ_EN``
and ``IRQ_OVERFLOW`` both 1 and an append dropped at ``clk`` edge k, ``OVERFLOW``
is 1 after edge k and ``irq`` rises at the first ``axil_clk`` edge at least
one core period after edge k, that is one or two core periods after it.


Resets at the ports
===================

Each reset is asserted asynchronously and must be held low for at least four
cycles of its own clock, with that clock running. Each handshake output is
ANDed at the top with the gate copy of its domain's reset, whose flop clears
asynchronously. The outputs therefore drop in the same cycle as the reset pin,
and no transfer completes in the cycle where the reset arrives. The table
counts the edges of a reset from the pin's fall, so its first edge is the
first edge of its own clock after the pin falls. The registers behind the
reset take it at the third (the Mures-TLR specification, section Resets).

===========================  ==================================  ==================================
Effect                       ``rst_n`` alone                     ``axil_rst_n`` alone
===========================  ==================================  ==================================
handshake outputs            ``tri_ready``, ``m_axi_awvalid``,   the ``s_axil_`` readies and valids
                             ``m_axi_wvalid``, ``m_axi_bready``  low at once, and an access in
                             low at once                         flight gets no response
configuration registers      kept                                0 from the third ``axil_clk``
                                                                 edge (``ENABLE`` and
                                                                 ``CULL_FRONT`` too), as if a
                                                                 write of 0 to every register took
                                                                 effect there
sticky bits and counters     0 from the third ``clk`` edge       kept. No clear comes from the
                                                                 reset itself, and a W1C or
                                                                 ``CLEAR_COUNTERS`` that takes
                                                                 effect at or before the second
                                                                 ``axil_clk`` edge still acts one
                                                                 core period later
``STATUS.INIT``              1 from the third ``clk`` edge       follows the core
``irq``                      0 from the first ``axil_clk`` edge  0 from the first ``axil_clk`` edge
                             after the first ``clk`` edge
register writes              W1C and ``COMMAND`` writes have no  a write whose address and data
                             effect on what the reset leaves     were both taken before the
                             (one acting at the first or second  readies closed still takes effect
                             ``clk`` edge is overwritten at the  at its edge, the first or second
                             third). Other writes act as usual.  ``axil_clk`` edge, and gets no
                                                                 response. No other write is
                                                                 accepted.
open pass                    dropped, as the Mures-TLR           goes on with its sampled
                             specification, section Resets,      configuration
                             gives
===========================  ==================================  ==================================

Counting the first ``clk`` edge after ``rst_n`` rises as edge 1, the
synchronizer lets go at edge 2, ``m_axi_bready`` rises at edge 3, and
initialization runs for the 128 cycles to edge 130, from which ``STATUS.INIT``
reads 0. ``tri_ready`` rises at edge 131 if ``CTRL.ENABLE`` is 1, and a beat
offered then is taken at the first edge where ``tri_ready`` is high. After
``axil_rst_n`` is released, the slave's readies stay low for the two edges of
its synchronizer and rise with the synchronized reset. An access offered in
the first ``axil_clk`` cycle after that is accepted at the next edge.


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
   * - a read and a write of one register
     - a read accepted at the edge of the later of the write's AW and W
       handshakes returns the value before the write, and a read accepted one
       edge later returns the new value, also for W1C bits and
       ``CLEAR_COUNTERS``. A read accepted between the AW and W handshakes
       returns the value before the write.
   * - a read of ``STATUS`` or a counter while the core updates it
     - the read returns the value left by the ``clk`` edge one core period
       before the edge where ``s_axil_rvalid`` rises, never a mix of two
       values
   * - a transfer in the cycle a reset arrives
     - no transfer completes on that domain's ports. The front end and the L2
       are reset with ``rst_n``, and a register access in flight is lost.
   * - a core reset during an end of pass or during initialization
     - the pass is dropped as the Mures-TLR specification, section Resets,
       gives, and initialization starts again after the release
   * - a register-slave reset during a pass
     - the core finishes the pass with its sampled configuration (its copy
       of ``CULL_FRONT`` too), the counters and sticky bits keep their
       values, and ``ENABLE`` and ``CULL_FRONT`` return to 0 from the third
       ``axil_clk`` edge of the reset
   * - ``rst_n`` alone with ``CULL_FRONT`` set
     - ``CTRL`` keeps ``CULL_FRONT``, ``CULL_COUNT`` clears, and the pass in
       progress is dropped as for any core reset; the next pass samples
       ``CULL_FRONT`` at its first beat as usual
   * - a write of ``CULL_BACK``, ``CULL_FRONT``, ``FRONT_CCW``, ``TARGET``,
       ``LIST_BASE`` or ``POOL_BLOCKS`` during a pass
     - reads back at once, and takes effect at the first beat of the next
       pass. The pass in progress keeps the copy that it sampled at its first
       beat.
   * - such a write and the first beat of a pass, accepted at ``clk`` edge n
     - the pass takes the new ``CULL_BACK``, ``CULL_FRONT``, ``FRONT_CCW`` or
       ``TARGET`` if
       the write took effect at edge n or before, and the new ``LIST_BASE`` or
       ``POOL_BLOCKS`` if it took effect at edge n + 1 or before. A
       register-slave reset counts here as a write of 0 to every configuration
       register (section Resets at the ports), and every bit of one register
       changes at that one edge.
   * - a write of ``ENABLE``
     - ``tri_ready`` follows at the ``clk`` edge one core period after the
       edge where the write takes effect. A beat can still be taken at that
       edge, and a beat taken is binned normally.
   * - a write of ``IRQ_EN`` or ``IRQ_OVERFLOW``
     - ``irq`` follows at the next ``axil_clk`` edge. Writing
       ``IRQ_OVERFLOW`` with 0 while ``OVERFLOW`` is its only cause drops
       ``irq`` there, and ``OVERFLOW`` stays set.
   * - a W1C of ``OVERFLOW`` while it is the only cause of ``irq``
     - ``OVERFLOW`` clears at the ``clk`` edge one core period after the edge
       where the write takes effect, and ``irq`` falls at the next
       ``axil_clk`` edge, two core periods after that edge
   * - a W1C of ``OVERFLOW`` and the core setting ``OVERFLOW`` in one ``clk``
       cycle
     - the set wins, ``OVERFLOW`` stays 1, and ``irq`` stays high while
       ``IRQ_EN`` and ``IRQ_OVERFLOW`` are 1
   * - a write of ``CTRL`` and the core setting ``OVERFLOW``, both at the
       ``axil_clk`` edge n
     - ``irq`` at edge n + 1 takes the written ``CTRL`` bits and the new
       ``OVERFLOW``, so it rises there if the write leaves ``IRQ_EN`` and
       ``IRQ_OVERFLOW`` at 1
   * - ``rst_n`` alone with an overflow interrupt pending
     - ``STATUS`` clears from the third ``clk`` edge of the reset, ``irq``
       falls at the first ``axil_clk`` edge after its first ``clk`` edge, and
       ``CTRL`` keeps ``IRQ_OVERFLOW``. A write of ``CTRL`` during that reset
       takes effect as usual.
   * - ``axil_rst_n`` alone with an overflow interrupt pending
     - ``CTRL`` clears, ``IRQ_OVERFLOW`` too, and ``irq`` is 0 from the first
       ``axil_clk`` edge of the reset, while ``STATUS`` keeps ``OVERFLOW``
       and an append dropped meanwhile still sets it. ``irq`` stays 0 after
       the release until ``IRQ_EN`` and ``IRQ_OVERFLOW`` are written 1 again.
