=======================
Mures-TLR specification
=======================

Mures-TLR is the binning tiler of the GPU. It takes one screen-space triangle
per cycle from the geometry front end, finds every 64 x 64-pixel bin that the
triangle may touch, and appends a 32-bit entry for each such bin to that bin's
list in L2. Binning is conservative, so a bin is left out only when the
triangle covers none of its pixel centers. Each entry also tells the back end
whether the triangle covers the whole bin, so that it can clear that bin's
depth up front.

The tiler is one flat hard macro on ASAP7 (top module ``tiler``), clocked at
937.5 ps and timed at SS, 0.63 V, 100 C. A second grade of the same RTL and
footprint is closed at 833 ps for the GPU's faster part (section Speed grade
at 1.2 GHz). Its ports and registers are specified
in the Mures-TLR interface. Every list it writes follows from the order of the
triangles alone, so the reference model works at transaction level and
predicts the final L2 image bit for bit.


Design
======

Triangles flow west to east through the units below. The cell counts come
from the synthesis of commit ba49b32 with four lanes (48,699 cells in all).
Each count includes the unit's submodules, so the lanes are also counted in the
walker and the wrappers in the units that use them.

==================  ======  ============================================================
Unit                Cells   Job
==================  ======  ============================================================
``tri_skid``        548     port registers for ``tri_valid`` and ``tri_data``,
                            ``tri_ready`` from a flop, two-entry skid buffer
``tri_setup``       9,580   guard-band check, winding, culling, edge functions, bin
                            range (four stages)
``tri_queue``       4,611   eight set-up triangles between setup and the walker
``bin_walker``      5,307   steps the footprint over the bin range, holds the edge
                            values, and contains the lanes
``bin_lane``        1,074   drop and inner tests of one bin, one copy a lane (four)
``bin_bank``        10,522  bin-state read-modify-write, slot table, block allocator
                            (four banks)
``block_buffer``    8,539   four block RAMs with their request queues and read FIFOs
``list_writer``     6,067   write queue and the AXI4 write master
``pass_sequencer``  74      initialization, end-of-pass drains and head blocks
``axil_regs``       1,623   AXI4-Lite slave, configuration, status, counters, ``irq``
wrappers            1,016   ``state_ram``, ``block_ram``, ``clock_gate``,
                            ``reset_sync``
==================  ======  ============================================================

The plan estimated 4,000 cells for the lanes and counted no queues. The lanes
came out at about 270 cells each, because setup moves the first bin into the
vertex distances, while the triangle queue and the request queues of the block
buffer and the write queue take about 16,000.

The parameter ``LANES`` is the number of bins tested per cycle (2, 4, 6 or 8).
It is 4, the value whose cell count at synthesis is nearest 49,000 (the run
record Choice of LANES lists all four). The throughput target of 0.9
triangles per cycle holds for four lanes or more and scales down in proportion
below four (0.45 with two lanes).

The front end (``tri_skid`` to ``bin_lane``) works per triangle and per step.
The back end (``bin_bank`` to ``list_writer``, under ``list_builder``) works
per bank and never looks at geometry.


Triangle word
=============

Each beat of the triangle bus carries one 128-bit word.

==========  =========  ==================================================
Bits        Field      Meaning
==========  =========  ==================================================
16:0        x0         vertex 0, signed 13.4 fixed point (1/16 pixel)
33:17       y0
50:34       x1         vertex 1
67:51       y1
84:68       x2         vertex 2
101:85      y2
125:102     index      primitive index, copied into every entry
126         reserved   ignored
127         end        end of pass
==========  =========  ==================================================

A beat with bit 127 set is an end-of-pass marker only. It carries no triangle
and its other bits are ignored. A pass begins with its first beat, triangle or
marker, so an empty pass is a single marker beat. The pass configuration
(``CTRL.CULL_BACK``, ``CTRL.FRONT_CCW``, ``TARGET``, ``LIST_BASE`` and
``POOL_BLOCKS``) is sampled at that first beat and holds to the end of the
pass. The exact edges are given under Front-end pipeline.

Screen coordinates have x to the right and y down. Pixel (px, py) covers
[px, px + 1) x [py, py + 1) and has its center at (16 px + 8, 16 py + 8) in
1/16-pixel units.


Setup
=====

Guard band
----------

Every vertex must lie in the guard band, -1024 <= v < 3072 pixels on each
axis (raw values -16384 to 49151). The upper bound is excluded because
3072 - (-1024) would need an 18th bit, so every difference of two coordinates
fits in 17 bits. A triangle with any coordinate outside the band
is an input error. It is dropped, counted in ``ERROR_COUNT`` (not in
``CULL_COUNT``) and sets ``STATUS.INPUT_ERROR``.

Area, winding and culling
-------------------------

Setup computes twice the signed area in 1/256 pixel-squared units::

    A = (x1 - x0)(y2 - y0) - (x2 - x0)(y1 - y0)

After the guard-band check, a triangle is culled when:

1. A = 0 (zero area),
2. ``CULL_BACK`` is set and the triangle is back-facing,
3. its bin range is empty after clipping (off target, see below).

A triangle is front-facing when (A > 0) equals ``FRONT_CCW``. Note that
A > 0 is counter-clockwise in the usual y-up sense, which appears clockwise on
the y-down screen. Every culled triangle adds one to ``CULL_COUNT``.

A triangle that survives with A < 0 is normalized as if vertices 1 and 2 were
swapped, so A > 0 from here on. Swapping reverses every edge, and a reversed
edge has exactly the negated E, so setup negates the three edge functions in
place and keeps their order. At the ports the two are the same, because the
lane tests treat the three edges alike. The top-left flags follow the negated
edges.

Edge functions
--------------

After normalization, edge k runs from vertex a to vertex b, with (a, b) equal
to (0, 1), (1, 2) and (2, 0)::

    E_k(x, y) = (ya - yb)(x - xa) + (xb - xa)(y - ya)

E is exact, in 1/256 pixel-squared units, with x and y in 1/16 pixel. A point
is inside edge k when E_k > 0. A point with E_k = 0 is inside only when edge k
is a top or left edge::

    tl_k = (ya > yb) or (ya = yb and xb > xa)

In words, E grows with x (a left edge) or the edge is horizontal and E grows
with y (a top edge).

Inside the guard band every coordinate difference fits in 17 bits, at most
65,535 sixteenths either way. The lanes see pixel centers of bins 0 to 34,
because a footprint anchored near bin 31 can overhang the grid by up to three
bins, so x - xa and y - ya stay within 52,216 sixteenths either way. E then
stays below 2 x 65,535 x 52,216 < 2^33 in magnitude, and every edge value and
lane sum is carried in 34 bits. The walker moves E in whole bins, which changes
it by multiples of 1024, so the drop test only needs floor(E_max / 1024) and
the lanes carry E_max in 24 bits (bits 33:10). The inner test keeps all 34
bits of E_min, because it must tell zero from positive.

Bin range and clipping
----------------------

Bins are 64 x 64 pixels. Bin (bx, by) has 0 <= bx, by <= 31 and bin number
i = 32 by + bx. The render target is ``TARGET.WIDTH`` x ``TARGET.HEIGHT``
pixels. A size above 2048 acts as 2048, and a size of 0 gives no bins::

    bx_last = ceil(WIDTH / 64) - 1
    bx_lo   = max(xmin >>> 10, 0)
    bx_hi   = min(xmax >>> 10, bx_last)

xmin and xmax are the smallest and largest raw x of the three vertices, and
``>>>`` is an arithmetic shift (floor). y works the same way with HEIGHT. If
bx_lo > bx_hi or by_lo > by_hi the triangle is culled as off target.


Binning
=======

Walker order
------------

The footprint is W = ``LANES``/2 bins wide and two bins tall. It is anchored
at (bx_lo, by_lo) and not aligned to a grid, so a triangle whose range fits the
footprint takes one step. The walker steps it in this order::

    for by0 = by_lo; by0 <= by_hi; by0 += 2
        for bx0 = bx_lo; bx0 <= bx_hi; bx0 += W

Lane l = r W + c (r = 0 or 1, 0 <= c < W) tests bin (bx0 + c, by0 + r) when
that bin lies inside the range, and is idle otherwise.

The walker sends each step to the back end with one append bit, bin-in-bank
index and inner bit for each bank. A step in which no lane keeps a bin is not
sent at all. The only step without appends is the pass-end step, which
follows every step of the pass. With four lanes every bin of a step lies in a
different bank. With six or eight lanes a step whose third column lies in the
range goes out as two beats, columns 0 and 1 first and then columns 2 and 3,
so that no bank gets two bins in one beat.

Lane tests
----------

A lane tests the bin's 64 x 64 pixel centers, the whole bin, even where the
render target ends inside it. For each edge, E_max is E at the center that
maximizes it and E_min is E at the opposite corner center::

    E_max:  x = 16 (64 bx + 63) + 8  if (ya - yb) > 0,  else 16 (64 bx) + 8
            y = 16 (64 by + 63) + 8  if (xb - xa) > 0,  else 16 (64 by) + 8

The bin is dropped if E_max < 0 for some edge, because that edge then excludes
every center. A kept bin is inner if, for every edge, E_min > 0, or E_min = 0
and tl_k. Every center of an inner bin is then inside under the top-left rule.

Entry format
------------

Each kept bin appends one 32-bit entry to its list.

======  =========================================
Bits    Field
======  =========================================
31      valid, always 1
30:25   zero
24      inner
23:0    primitive index
======  =========================================

An empty entry is zero.

Appends reach a bank in triangle order, then step order, then lane order.
Within one triangle a bank therefore gets its bins row by row, and from left
to right within a row, whatever the footprint's width. The lists, and so the
L2 image, do not depend on ``LANES``.


Worked example
==============

Take ``LANES`` = 4, a 2048 x 2048 target, ``CULL_BACK`` = 0, ``FRONT_CCW`` = 1,
and the triangle (-8, -8), (-8, 124), (188, -8) in pixels with index 0x123.
Its word is ``0000_48ff_f000_bc00_3e07_fe03_ff01_ff80``.

The raw vertices are (-128, -128), (-128, 1984) and (3008, -128), and
A = 0 - 3136 x 2112 = -6,623,232. The triangle is back-facing but not culled,
so vertices 1 and 2 swap. After the swap the edges are:

====  ===================================  =======  =======  ======
Edge  From, to (raw)                       ya - yb  xb - xa  tl
====  ===================================  =======  =======  ======
0     (-128, -128) to (3008, -128)         0        3136     yes
1     (3008, -128) to (-128, 1984)         -2112    -3136    no
2     (-128, 1984) to (-128, -128)         2112     0        yes
====  ===================================  =======  =======  ======

The range is bx 0 to 2 and by 0 to 1 (-128 >>> 10 = -1 clips to 0, and
3008 >>> 10 = 2). The walker takes two steps:

=====  ====  ========  ====  ====  ====================================
Step   Lane  Bin       i     Bank  Result
=====  ====  ========  ====  ====  ====================================
1      0     (0, 0)    0     0     inner, entry 0x8100_0123
1      1     (1, 0)    1     1     kept, entry 0x8000_0123
1      2     (0, 1)    32    2     kept
1      3     (1, 1)    33    3     kept
2      0     (2, 0)    2     0     kept
2      2     (2, 1)    34    2     dropped, E_max of edge 1 = -1,627,136
=====  ====  ========  ====  ====  ====================================

For bin (0, 0) the E_min values are 426,496, 619,520 and 287,232, all
positive, so the bin is inner. Lanes 1 and 3 are idle in step 2. Bins 0 and 2
share state word 0 of bank 0 and are appended in consecutive steps, which is
the case that the forwarding below exists for.


Front-end pipeline
==================

The front end takes one beat per cycle. A beat accepted at edge n (``tri_data``
sampled into the port flops) gives its first step at edge n + 7 when nothing
waits:

=====  ==============  ========================================================
Edge   Stage           Work
=====  ==============  ========================================================
n      port capture    ``tri_data`` into the port flops
n + 1  setup 1         guard band, bin range, edge coefficients
n + 2  setup 2         partial products of the 17-bit multiplies
n + 3  setup 3         area, E at the first bin, corner offsets
n + 4  setup 4         culling and winding, then the cull and input-error
                       events
n + 5  queue           written into the triangle queue
n + 6  walker          taken by the walker, first footprint tested by the lanes
n + 7  step register   ``step_valid`` rises
=====  ==============  ========================================================

The pass configuration in the front end (``CULL_BACK``, ``FRONT_CCW``,
``WIDTH`` and ``HEIGHT``) is taken at edge n + 1 after a pass's first beat is
accepted at edge n. ``pass_start`` and ``STATUS.BUSY`` rise at the same edge,
and the back end takes ``LIST_BASE`` and ``POOL_BLOCKS`` at the next edge
(n + 2), while ``pass_start`` is high.

Setup never stalls. A beat enters setup only while the triangle queue has a
credit for it, and the credit counts every triangle in setup or in the queue.
Culled triangles and input errors return their credit when they leave setup.
The round trip of a credit is six cycles, so eight entries keep one triangle a
cycle flowing. Beats that arrive while setup is closed wait in the two-entry
skid buffer behind the port flops. When ``tri_ready`` rises and falls is
given in the Mures-TLR interface, section Triangle bus.


Lists in L2
===========

Every bin's list starts at its head block, block index i = 32 by + bx. Further
blocks come from the pool of the bin's bank, so each bank allocates on its
own. Bank b hands out block indices in order::

    1024 + b * POOL_BLOCKS + k,   k = 0, 1, ...   while k < POOL_BLOCKS

The byte address of block t is (``LIST_BASE`` + 32 t) mod 2^32. ``LIST_BASE``
has its low five bits zero, and software keeps 1024 + 4 ``POOL_BLOCKS``
within 2^22 so that the tail field below can hold every index. If it does not,
block indices are cut to their low 22 bits and the addresses still wrap
modulo 2^32, which the reference model does the same way.

A block is 32 bytes. Word w lies at byte 4 w, little-endian. Words 0 to 6 are
entries and word 7 is the link, the byte address of the next block, or zero
at the end of a list. A block is written as one burst of two 128-bit beats,
words 0 to 3 then 4 to 7, with word 0 in the lowest bytes. A patch writes only
the link word.

A link of zero ends a list, so a pool block whose byte address is 0 is never
allocated. Its bank passes over it and has ``POOL_BLOCKS`` - 1 blocks in that
pass, so that bank's pool runs out one block earlier. While 1024 + 4
``POOL_BLOCKS`` stays within 2^22, only a ``LIST_BASE`` from 2^32 - 32 (1023 + 4
``POOL_BLOCKS``) to 0xFFFF_8000 puts a pool block at address 0. The test is
made on the cut index, so a pool past 2^22 blocks also has one with
``LIST_BASE`` = 0, at cut index 0.
Head blocks are not pool blocks and may lie at address 0 (bin 0's does with
``LIST_BASE`` = 0), because a list's head is found from ``LIST_BASE`` and never
through a link.

Continuing the example with ``LIST_BASE`` = 0x8000_0000 and ``POOL_BLOCKS`` =
256, the head block of bin 2 is at 0x8000_0040 and the first pool block of
bank 1 is block 1280 at 0x8000_a000. If bin 0 received exactly seven entries,
its head block would hold all seven and link to block 1024 at 0x8000_8000,
which leaves at the end of the pass as an empty block with link zero. A bin
with fourteen entries gets a second full block and then an empty one.

With ``TARGET`` = 0x0800_0800, ``LIST_BASE`` = 0xFFFF_8000 and ``POOL_BLOCKS`` =
16, block 1024 lies at address 0 and bank 0 passes over it. Ten triangles
with indices 0x100 to 0x109 that each keep only bin 0, none of them inner,
leave entries 0x8000_0100 to 0x8000_0106 in the head block at 0xFFFF_8000,
which links to block 1025 at 0x0000_0020. That block holds 0x8000_0107 to
0x8000_0109 and link zero.


Banks and bin state
===================

Bin (bx, by) belongs to bank b = (bx mod 2) + 2 (by mod 2), so the four bins of
a 2 x 2 footprint never share a bank. Within its bank the bin has index
j = 16 (by >> 1) + (bx >> 1), from 0 to 255. Each bank's state RAM
(``fakeregfile_128x64``, one read port, one write port, write mask) holds two
bins per word. Bin j lies in word j >> 1, in bits 31:0 when j is even and
63:32 when j is odd. For example bin (5, 3) is bin 101, bank 3, j = 18, word
9, bits 31:0.

=======  =======  ====================================================
Bits     Field    Meaning
=======  =======  ====================================================
21:0     tail     block index of the bin's last block
24:22    fill     entries in the tail block
29:25    slot     the bank's slot last given to the bin
30       touched  the bin has had an append in this pass
31       spare    zero
=======  =======  ====================================================

Initialization writes every word to zero. In the example, word 0 of bank 0
holds 0x4240_0002_4040_0000 when the marker arrives (bin 0 with tail 0,
fill 1, slot 0, and bin 2 with tail 2, fill 1, slot 1).


Slots and block RAMs
====================

Open blocks are kept in slots. Each bank owns 32 slots, and the global slot
number is g = 32 b + s. The four block RAMs (``fakeram7_256x32``, single port)
hold 128 slots of eight 32-bit words. Word w of slot g lies in block RAM
(w + g) mod 4 at address 2 g + (w >> 2). A drain therefore reads a whole
128-bit beat from the four RAMs at once, and word 0 and word 7 of different
slots spread over all four RAMs. Slot 1, for example, keeps word 0 in RAM 1 at
address 2 and word 7 in RAM 0 at address 3.

Word 7 of an open slot holds the block's own index until the block is drained.
The slot table of each bank keeps, for each slot, a valid bit, the owner j
(8 bits) and the fill count (3 bits). Each bank also has a round-robin
pointer rr (5 bits), zero after initialization.

Each block RAM serves its writes and drain reads in order from a queue of
eight requests, one access a cycle. The loop stage of each bank makes at most
one request a cycle for each RAM (up to two drain reads of one slot, then one
write), so a queue takes up to four requests a cycle. A drain therefore sees
every earlier write to its slot and none later, and a slot can take a new
block as soon as its drain is queued. Drain reads return in order into an
eight-word FIFO for each RAM, and a word 7 read returns into a four-entry
block-index FIFO, from which the write master takes the block's address.


Appends
=======

A bank handles its appends one per cycle, in the order given under Entry
format. An append of entry e to bin j takes the row that matches the bin's
state.

=======================  ========================================================
State                    Action
=======================  ========================================================
owned, fill < 6          write e at word fill, fill + 1
owned, fill = 6          needs a block. Allocate N, drain the block with e as
                         word 6 and link address(N), set tail to N and fill to
                         0, write word 7 = N, keep the slot
not owned, not touched   take slot rr (rr + 1), evicting the block held there if
                         the slot is valid. Set tail to the head block i,
                         write word 7 = i,
                         write e at word 0, fill 1, set touched
not owned, touched       needs a block. Take slot rr (rr + 1), evicting its
                         block, allocate N, queue a patch of the old tail
                         block's link to address(N), set tail to N, write word
                         7 = N, write e at word 0, fill 1
=======================  ========================================================

A bin is owned when a valid slot-table entry of its bank has owner j. An
eviction drains the victim block with link zero and the fill count from the
slot table. The victim bin's state word is not rewritten, so its slot and fill
fields go stale. That is harmless, because ownership always comes from the
slot table, and the bin's next append takes the last row and patches the
evicted block through the tail field, which is still right.

Pool overflow
-------------

When an append needs a block and the bank has allocated every block of its
pool (``POOL_BLOCKS``, or one fewer as section Lists in L2 gives), the append
is dropped before any other action. It takes no slot, evicts nothing and
changes no state. It sets ``STATUS.OVERFLOW`` and adds one to ``DROP_COUNT``.
It writes nothing to the state RAM and makes no forwarding entry (see The
append loop). Every other append adds one to ``ENTRY_COUNT``. A block left
open at fill 6 leaves later, at its eviction or at the end of the pass, with
word 6 empty and link zero, so every list stays terminated. With
``POOL_BLOCKS`` = 0, for example, each bin keeps at most six entries in its
head block.

Drains and patches
------------------

A drain of slot g with link L is one two-beat burst to the address of block
(word 7 of the slot). Words 0 to fill - 1 come from the RAMs, words fill to 6
leave as empty entries and word 7 carries L. An eviction or an end-of-pass
drain reads only the words below fill and word 7, because a reused slot still
holds its previous owner's entries.

The completing append (owned, fill 6) takes a shorter way. Its entry is not
written to the block RAM and goes straight into word 6 of the drain. The
drain's address is the bin's tail from the state word, so word 7 is not read
either, and only words 0 to 5 come from the RAMs. The L2 image is the same as
if the entry had gone through the RAM.

A patch is one beat to the old tail block at byte 16, writing only word 7
with address(N). Its exact signalling is given in the Mures-TLR interface,
section Write master.

The append loop
---------------

An append must see the state written by an append to any bin of the same
state word in the cycles before. Each bank handles an append in three stages:

==============  ==============================================================
Stage           Work
==============  ==============================================================
read            reads the state word, looks bin j up in the slot table
loop            picks the youngest copy of the word, decides the row of the
                append table, forms the next state and the slot-table update
write register  holds the next-state word and writes it to the state RAM,
                masked to the bin's own half
==============  ==============================================================

The loop stage is the single-cycle loop of the design, because its choice of
word, its decision and its next state must settle in one period. Because the next-state word is registered before the RAM's
write port, a word reaches the RAM one edge after it leaves the loop stage,
and the RAM gives no guarantee for a read of a word written at the same edge.
The loop stage therefore takes the youngest of three copies: the word in the
write register, the word written at the edge before, and the RAM output.
The bypass holds whole 64-bit words matched by word address, youngest first,
not bins, because the partner bin's half must be current too. Ownership comes
from the slot table (flops, compared on owner j), never from the read data.

The project's behavioural model of the state RAM returns unknown data (X, or
random bits in a two-state simulator) for a read of a word written at the same
edge, so a missing forward shows up as a mismatch.


Write ordering
==============

All writes use one AXI ID and leave the write queue in the order in which the
banks decided them. In one step that is bank 0 to bank 3, and in one append the
eviction's drain comes before the patch. A drain takes its place in the write
queue when it is decided, before its RAM reads return. The patch of an evicted
block is decided at least one step after its drain, so it can never overtake
the block it patches.

The address and data channels each walk the write queue on their own, and an
entry leaves the queue once both have sent it. An eviction's address waits for
its word 7 from the block-index FIFO, and a drain's data beats wait for their
words from the RAMs. At most 32 writes are outstanding. The count rises when
the address register is loaded and falls at the edge after a response
handshake (the handshake is registered). Since responses return in order
under one ID and no write is retried, a counter is enough to track them.

An error response sets ``STATUS.BUS_ERROR`` and raises ``irq`` if enabled.
The write is not retried and the pass goes on.


Back-end queues and stalls
==========================

A step from the front end waits in a two-entry skid buffer, and
``step_ready`` means that this buffer is not full. From there the step enters
the read stage of all four banks at once, and the banks move in lockstep.

The loop stage's requests go into queues that never refuse them, because the
whole back-end pipeline holds for a cycle whenever the worst case of the loop
stage's requests does not fit the space left in the block-RAM queues or the
write queue. The worst case is taken from flops, before the read data decides
the append, so an append to a bin without a slot always counts as needing a
write-queue place, even when it evicts nothing and patches nothing.

=========================  =======================  ======  ================
Queue                      Place                    Depth   Pushes a cycle
=========================  =======================  ======  ================
step skid buffer           ahead of the banks       2       1
block-RAM request queue    one for each block RAM   8       up to 4
data-word FIFO             one for each block RAM   8       1
block-index FIFO           one for each block RAM   4       1
write queue                ahead of the AXI master  16      up to 4
outstanding writes         AXI master               32
=========================  =======================  ======  ================

A drain read is issued only when its FIFO has room for the word, counting the
word still on its way from the RAM. The triangle queue of the front end is
described under Front-end pipeline.


End of pass and initialization
==============================

When the marker beat arrives, after every append of the pass, the core:

1. drains every open slot with link zero,
2. writes an empty head block (32 zero bytes) for every untouched bin of the
   1024, regardless of the render target,
3. waits for every write response,
4. sets ``STATUS.PASS_DONE``, adds one to ``PASS_COUNT`` and raises ``irq`` if
   enabled,
5. initializes the state RAMs, clears the slot tables, and sets every rr and
   pool counter to zero.

The pass-end step passes through the back end like any other step, so steps
1 and 2 start after every append of the pass has been decided. Slots 0 to 31
drain first, one slot number a cycle for all four banks in bank order. Then
the head blocks follow for bins 0 to 255 of each bank, again four banks a
cycle. The writes of steps 1 and 2 go to distinct addresses, so the L2 image
does not depend on this order. An empty pass writes 1024 empty head blocks,
32 KiB of zeros from ``LIST_BASE``. In the example the pass ends with five
drains and 1019 empty head blocks, 2048 beats in all.

Initialization writes all 128 words of each state RAM in 128 cycles, the four
banks side by side. It also runs after every release of ``rst_n``. The
back end's own signals mark these phases:

===============  ==============================================================
Signal           Behaviour
===============  ==============================================================
``core_ready``   falls when the pass-end step leaves the loop stage, rises when
                 initialization ends
``pass_done``    one-cycle pulse in the first cycle of initialization.
                 Initialization and ``STATUS.INIT`` start at the later of the
                 second ``clk`` edge after the last write response handshake
                 and the third edge after the head-block walk takes index 255,
                 and ``STATUS.PASS_DONE`` is set one edge after ``INIT`` rises
``init_busy``    high from the third ``clk`` edge of a core reset to 128 cycles
                 after its synchronized release, and for exactly 128 cycles
                 from every rise of ``pass_done`` (``STATUS.INIT``)
===============  ==============================================================

``tri_ready`` stays low from the acceptance of the marker until
initialization ends.


Resets
======

Each clock domain has its own active-low reset (``rst_n`` for ``clk``,
``axil_rst_n`` for ``axil_clk``), asserted asynchronously. Its ``reset_sync``
has a two-flop synchronizer, a third flop behind it and a gate flop. The
synchronizer's first stage clears asynchronously and its second does not, so
the second stage takes the assertion only at the first clock edge after the
pin falls. A reset pin can fall anywhere in a cycle, and thousands of flops
cannot all sample it safely at one edge, so one flop samples it and the rest
see that flop. The registers behind the reset take the OR of the second stage
and the third flop, which falls one cycle later and rises with the second
stage, so they all see the assertion at the third edge after the pin, and the
release at the second edge after the pin rises.

The gate flop clears with the pin and closes the handshake gates at once. Its
release reaches the gates only through an AND with the second stage, so the
gates open at the edge where the logic lets go, whichever edge the gate flop
took the release at. The gates' path from the pin runs through the gate flop's
clear, which no constraint bounds. The third edge comes more than a period
after the pin falls, and the path must stay under one period so that every
port is closed for its peer at that edge. The release 1.7 review measured at
most 652.9 ps at 1.067 GHz and 562.8 ps at 1.2 GHz on the layouts of commit
ffefeeb. Of the registers, only ``irq`` takes the gate copy of the
register-slave reset, and its mask of the core reset takes the second stage
alone, so that it still falls at the first ``axil_clk`` edge after a core
reset's first ``clk`` edge.

The logic behind a reset uses synchronous reset, because ASAP7 scan flops
have no reset pin. In ``scan_mode`` the synchronizer and the gate flop are
bypassed and the pin drives the reset directly. The bypass selects and each handshake output's
reset gate are kit cells under fixed names (AND-OR gates with an inverter,
and an AND gate), because a synthesized multiplexer can keep a consensus term
that lets the raw pin reach the logic with ``scan_mode`` at 0, and because the
constraints end the reset's bound at the gate's reset pin. Registers that take
a reset value are either ungated or have their clock gate enabled while the
reset is asserted, since a synchronous reset needs clock edges.

Every handshake output is forced low as soon as its domain's reset asserts,
not at the next edge, so no transfer completes in the cycle where reset
arrives. No port accepts a transfer while the logic behind it is in reset.

A core reset alone ends the pass, discards the open lists, empties every
queue, returns the write master to idle, and clears the counters and sticky
status bits. Initialization then runs as after a pass. The configuration
registers keep their values. A core reset during an end of pass drops that
pass too. It sets no ``PASS_DONE`` and adds nothing to ``PASS_COUNT``, and
the writes that already reached the L2 stay there without forming valid
lists. The front end and the L2 port must be reset with
``rst_n``, because writes in flight and a beat on the bus are abandoned.

A register-slave reset alone returns the configuration registers to their
defaults and clears ``irq``. The core finishes its pass with the configuration
it sampled at the first beat, and the counters and sticky status bits keep
their values. Note that ``CTRL.ENABLE`` returns to 0, so the core accepts no
further beats until software sets it again. A register-slave reset never
causes a clear or a command in the core, even though a command crosses as a
toggle that the reset returns to zero. The toggles and the flop that masks
the clear pulses take the logic copy of the reset and change at the same
edge, so no pulse leaves. What the reset does at the ports is given in the
Mures-TLR interface, section Resets at the ports.


Modes and clock gating
======================

=========  ===========  =============  ===========================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  ===========================================
``func``   0            0              ``clk`` 937.5 ps, ``axil_clk`` 1875 ps
``shift``  1            1              both pins at 10 ns (100 MHz), in phase
=========  ===========  =============  ===========================================

``axil_clk`` is a synchronous divide-by-two of ``clk`` made by the GPU, and
its rising edges coincide with every second rising edge of ``clk`` at our
pins. The two clocks are timed together and paths between them get one core
period. Counters and sticky status bits live in the ``clk`` domain, because a
one-cycle core event would be missed by ``axil_clk``, and the register slave
reads them as levels over that one-period path. A write that clears or
commands something in the core crosses as a toggle and becomes a one-cycle
pulse on ``clk``.

Clock gates (the kit's integrated clock gate behind ``clock_gate``) enable each
setup stage, the walker, the slot tables, the registers and the counters, the
twelve SRAM clock pins and the idle register groups of the back end (section
Clock gating).
``scan_en`` drives the test enable of every gate. Full scan uses 16 chains of
825 or 826 flops, ``scan_in[k]`` to ``scan_out[k]``. In the RTL ``scan_out`` is
tied low.

Scan chains
-----------

The scan flops are swapped in after the floorplan and first stitched by
location after the first global placement, so that placement and its checks
see 16 whole chains. That order knows nothing of the clock tree. Once the tree
and the early port branches exist, ``flow/scan_restitch.tcl`` stitches the
chains again from the timer's propagated clock arrivals, just before repair.

A shift hop from flop a to flop b needs no hold delay when, at FF::

    E(a) + P(a, b) >= L(b) - t

where E(a) is the early arrival at a's clock pin and L(b) the late arrival at
b's, both with the 5% derate, and P(a, b) is the pessimism that the timer
gives back on the clock path the two share (late less early arrival at their
last common clock pin). The tolerance t is the early clock-to-QN of the
launching SDFHx1 (1.44 fF, 10 ps clock slew) less the SI hold time, the hold
uncertainty (8 ps) and repair's hold margin (10 ps), rounded down:

==============  ================  ===========  ========  ========
Launching flop  Clock-to-QN, FF   SI hold, FF  t at FF   t at SS
==============  ================  ===========  ========  ========
RVT             38.4              6.0          12        50
LVT             30.8              4.8          6         30
SLVT            26.1              6.4          0         17
==============  ================  ===========  ========  ========

All figures are in ps, and t at SS is the same sum with the SS tables. We
order the chains by the FF rule, where hold binds, and only count the hops
that miss it at SS. Note that the rule compares the two clocks below their
common pin. Two flops on one leaf net pass whichever of them is clocked first,
while two flops with the same arrival on different branches of the tree fail
by the derate on their separate paths, about 10 ps at FF for the last two
levels. A chain therefore keeps neighbours on one branch where it can, and
where it cannot, it steps from the later flop to the earlier one.

The flops are cut by x into 16 strips of equal count, and chain k takes the
strip under its pins, since the scan pins run from west to east with k along
the north edge. The chains of the first stitch are not kept, because the
placement after it spreads most of them over half the block's width or more.
Within its strip a chain takes its flops in this order:

1. The flops of the early branches (``ready``, ``west`` with the capture gate,
   and ``east``), latest first. The scan_in pins are timed from the register
   tree's mean arrival, which at FF is only about 7 ps later than the latest
   east flop's clock before the derate and no later after it, so a chain that
   starts on an east flop can miss hold at its first hop. Repair pads those
   hops (5 hold buffers behind scan_in pins in release 1.1), and the
   sign-off's shift-mode hold at FF covers them.
2. A lockup latch (``scan_lockup_k_0``, a DLLx1) beside the last early flop and
   on that flop's own clock net. It is open while that clock is low, so the
   first flop of the register tree takes the bit at the next edge however late
   its own clock is, and the wire on to the tree loads the latch rather than a
   port register.
3. The register tree's flops, split by x into a west and an east column. The
   west column comes first, then the southern and the northern half of the
   east column, so that the chain ends near its scan_out pin.
4. The ``axil_clk`` flops. A latch on ``axil_clk`` would open as ``clk`` rises
   in functional timing, because ``axil_clk`` falls at every second rising
   edge of ``clk``, so these flops take their bit straight from the later
   register tree. They lie at the north edge beside the scan_out pins.

Each part is walked depth first along its clock tree, so that neighbours share
most of their clock path. At a tree node the subtrees left are taken latest
first where their mean arrivals at FF differ by more than t, and nearest first
otherwise, and among the nearest, one whose first flop passes the rule comes
first. The flops of one leaf net are taken nearest first, again preferring one
that passes. A hop that still misses the rule by more than 50 ps at FF, the
delay of the four HB1 buffers that take a latch's area, would also get a
latch. None does in the present layout, so every latch is one of step 2.

Each new SI hangs where the launching flop's former successor hung, on its QN
net or behind the buffers that placement repair put there to keep the SI wire
off the functional loads. The first SI net of a chain stays on its scan_in
pin, and the scan_out buffer takes the new last flop. No chain ends on a
synchronizer's first stage or gate flop, since those flops clear
asynchronously and have no scan twin. The second stages and the flops behind
them are scan flops in the chains like any other.

The chains of release 1.1 (the combined build of commit 229eeb1, with the
register tree of section Clock and power structure) are these. Hops are
counted within the rule, short of it at FF (left to repair) and short of it at
SS, and the wire is the sum of the flop-to-flop distances on the placement
after the tree:

=====  =====  =====  ============  ======  =====  ========  =====  ==========
Chain  Flops  Early  ``axil_clk``  Within  Short  Short SS  Latch  Wire (um)
=====  =====  =====  ============  ======  =====  ========  =====  ==========
0      826    122    0             814     10     1         1      2,334
1      826    3      0             799     25     1         1      2,696
2      826    0      0             811     14     0         0      2,921
3      826    0      0             813     12     0         0      3,819
4      826    1      0             814     10     2         1      3,854
5      826    3      0             815     9      2         1      3,851
6      826    1      0             819     5      1         1      3,073
7      826    0      0             813     12     0         0      2,406
8      826    0      0             816     9      0         0      1,812
9      826    1      21            812     12     2         1      2,107
10     826    1      154           816     8      1         1      2,203
11     825    0      0             816     8      0         0      2,688
12     825    0      0             816     8      1         0      3,336
13     825    4      0             812     11     1         1      3,454
14     825    53     0             809     14     2         1      3,917
15     825    129    0             816     7      1         1      3,141
All    13211  318    175           13011   174    15        10     47,612
=====  =====  =====  ============  ======  =====  ========  =====  ==========

A hold buffer counts as on a scan path when its output reaches an SI pin
through buffers alone (``make layout-counts``). Release 1.0 (commit 04ae691),
the re-stitch alone on release 1.0's tree (run record Scan chains along the
clock tree) and release 1.1 compare as follows:

========================================  ===========  ===========  ===========
Figure                                    Release 1.0  Re-stitch    Release 1.1
========================================  ===========  ===========  ===========
hold buffers after layout, scan paths     5,065        451          146
hold buffers after layout, all            6,487        2,302        1,646
cells after layout                        62,261       58,053       56,813
chain wire (um)                           46,445       49,616       47,612
========================================  ===========  ===========  ===========


Throughput
==========

The sustained workload is a frame of 16,384 triangles with back-face culling
enabled, a 2048 x 2048 render target and a pool large enough that no append is
dropped. 98% of the triangles are mesh triangles, drawn patch by patch. A
patch is 8 x 8 quads with 16-pixel sides, two triangles a quad, at a random
position and rotation inside the target. The other 2% are random triangles
with edges up to 128 pixels, a few percent of them back-facing.

The L2 holds ``m_axi_awready`` and ``m_axi_wready`` low each in a random 10% of
cycles, drawn independently every cycle. It returns each write response, in
order, 60 clk cycles after it accepts the write's last data beat, which is
the longest response latency the design must sustain.

Throughput counts the triangle beats accepted (markers excluded) over the
``clk`` cycles from the first such acceptance to the last, both included. The
testbench prints it as the figure ``tri_per_kcycle``, in triangles per 1000
cycles, and it must be at least 900 with four lanes.

Two rates decide the figure. The block RAMs see about 2.6 accesses for each
entry (its write and its share of word-7 writes and drain reads). At about
1.55 entries a triangle, the busiest RAM runs near 90% at 0.9 triangles per
cycle, which is why the words are striped and the request queues are eight
deep. The write master must also cover the response latency. At about 0.22
writes a triangle, 0.9 triangles per cycle needs about 0.2 writes per cycle,
or about 12 writes in flight over 60 cycles. A limit of 8 would cap the rate
at 8/60 writes per cycle, about 0.6 triangles per cycle, while 32 leaves room
for bursts of evictions.

The write queue and the data-word FIFOs were sized on the workload:

===========  ================  ================
Write queue  Data-word FIFOs   ``tri_per_kcycle``
===========  ================  ================
8            4                 934
8            8                 942
16           8                 965
===========  ================  ================

We kept 16 and 8. The measured figure of the final RTL is recorded in the
Mures-TLR verification plan.


Floorplan and clocking
======================

The outline is derived from the synthesis of the RTL at ``LANES = 4``
(48,699 cells, 7,905 um2 of cells) and the macros' LEF sizes, at 53% starting
utilization in a 1.4:1 rectangle.

Size
----

==========================================  ==============
Item                                        Area (um2)
==========================================  ==============
48,699 cells at synthesis                   7,905
4 x ``fakeregfile_128x64``, 8.36 x 33.6 um  1,124
4 x ``fakeram7_256x32``, 8.36 x 42.0 um     1,404
Total                                       10,433
Core at 53% utilization                     19,685
==========================================  ==============

At 1.4:1 the core is 166.0 x 118.6 um. In whole sites (0.054 um) and rows
(0.27 um) that is 3,074 sites by 439 rows, 166.00 x 118.53 um (19,676 um2,
53.0%, 1.400:1), and the die adds 2.16 um on every side, 170.32 x 122.85 um.
Every RAM input needs about 50 ps of hold, which repair gives only the inputs
whose paths are short: release 1.1 has 360 hold buffers on RAM inputs of its
1,646 (``make layout-counts``). Release 1.0 had 6,487, most of them on scan
paths. The routed utilization with taps and SRAMs is 61.7% in release 1.1
(63.6% in release 1.0).

Macro placement
---------------

The RAM pins all sit on one edge of each macro, on M4. The four state RAMs
form a 2 x 2 group near the middle. The left pair faces its pins west and the
right pair is mirrored, so each bank's loop sits against its RAM's pin edge.
The four block RAMs form a 2 x 2 group near the east edge, with their pins
facing a shared channel that holds the request queues and the drain. The
write queue and the master lie between that group and the east edge. Channels
in front of macro pins are at least 10 um wide to hold the hold buffers. A
column of two block RAMs is 84 um tall, which leaves 34.5 um of the core height.
Signals may cross the macros on M5 to M7.

::

              north: s_axil_*, irq, clocks, resets, scan_*
     +------------------------------------------------------------+
     | regs                                                       |
     |                         [S0][S1]           [B0][B1]        |
   W | skid, setup, walker,      banks     queues, drain   writer | E
     | lanes                   [S2][S3]           [B2][B3]        |
     +------------------------------------------------------------+

Pins
----

==========  ========================================  ====  ==================
Edge        Ports                                     Pins  Tracks (one layer)
==========  ========================================  ====  ==================
west        ``tri_*``                                 130   2,354 on M4
east        ``m_axi_*``                               198   2,354 on M4
north       ``s_axil_*``, ``irq``, clocks, resets,    145   3,291 on M5
            ``scan_*``
==========  ========================================  ====  ==================

Signals route on M2 to M7. M8 and M9 carry power only.

Port budgets
------------

Every output comes from a flop and every data input is captured in a flop,
and these port registers stand next to their pins (section Port register
placement). The only logic between a handshake flop and its pin is the reset
gating. An incoming ready may enable its own
channel's output register, because a valid must hold until its handshake.
What is left inside the block at SS follows from the period, the outside
budget and the setup uncertainty:

==========================  ======  =======  ===========  ==========
Interface                   Period  Outside  Uncertainty  Inside
==========================  ======  =======  ===========  ==========
triangle bus                937.5   610      28           299.5
write master                937.5   420      28           489.5
register slave, ``irq``     1875    840      28           1007
every port in ``shift``     10,000  4,000    28           5,972
==========================  ======  =======  ===========  ==========

All figures are in ps. The write master's ready path, from ``m_axi_wready``
through its fanout to the enables of about 150 output flops, takes about
250 ps of the 489.5. The reset inputs are bounded by one core period.

Every functional budget counts from the clock edge at the block's clock pin,
because the GPU delivers ``clk`` and ``axil_clk`` to the front end and to us
unbalanced. Our own insertion is therefore spent inside the figures above.
The scan ports keep their budgets against the mean arrival at the registers.

Port register placement
-----------------------

A port register is a flop that starts a path to a functional output within the
cycle, or ends one from a functional input. The ``tri_ready`` flop, for
example, is the register of ``tri_ready`` and also ends paths from
``tri_valid`` and ``tri_data[127]``, and it is held to the ``tri_ready`` pin
alone, since a register that drives an output is held to that output's pin.
The reset synchronizers do not count, because they reach the handshake pins
only through the reset gates and over two cycles. Neither do the flops behind
an input whose paths end in more than eight flops. Such an input enables a
whole channel and has no register of its own, like the write master's
``m_axi_awready`` and ``m_axi_wready`` (77 and 185 flops) and the register
slave's three valids. Release 1.2 has 414 port registers.

The wire from a port register to its pin is paid from the inside figure,
after the register's insertion I, the delay D0 from its clock pin to the port
with the register next to the pin, and the margin that the post-route stages
keep on these paths (the 40 ps that Vt recovery keeps on the triangle bus and
its 15 ps elsewhere). At SS a wire of the signal layers (M2 to M7, routed)
costs about 1.3 ps/um from a write-master flop and its inverter, the slope of
D against the Manhattan distance from flop to pin over the 185 write-master
outputs of release 1.2's record run (3.5 to 41.7 um, the flow's extraction).
The register slave's RVT flops give 2.3 ps/um over its 32 read-data outputs.
Each interface's distance follows, rounded down:

==================  ======  ======  ====  ======  ========  =====  ========
Interface           Inside  1.05 I  D0    Margin  For wire  ps/um  Distance
==================  ======  ======  ====  ======  ========  =====  ========
triangle bus        299.5   76      125   40      58        1.3    40 um
write master        489.5   262     161   15      51        1.3    40 um
register slave      1007    146     185   15      661       2.3    280 um
==================  ======  ======  ====  ======  ========  =====  ========

All delays are in ps at SS. I is the largest insertion of the interface's
output registers: 72 ps on the ``ready`` branch, about 250 ps on the east
branch once it is trimmed (section Clock plan for the port registers) and
139 ps on the ``axil_clk`` tree. D0 is the intercept of the fit for the
write master and the register slave, and for ``tri_ready`` the sum of its
flop, inverter, reset gate and port buffer at their loads next to the pin.
The inputs need no distance of their own, because the hold delay that every
triangle and write-master input carries (below) exceeds the wire, so a
longer wire takes the place of hold delay rather than adding to the path.
The register slave's distance is longer than any register can stand from its
pin, so its registers are held to it but never moved.

The placer leaves a few port registers beside the logic that feeds them. In
release 1.2 the ``tri_ready``, ``tri_valid`` and marker flops and one
``tri_data`` capture flop stood 44 to 55 um in from the west edge (78 to 97
um from their pins), and ``m_axi_bready`` 116 um from its pin. After global
placement and repair, ``flow/port_placement.tcl`` finds the port registers by
this rule and moves every one that stands beyond nine tenths of its
interface's distance to just inside the core beside its pins, with the gates
and buffers on its paths to or from them. The tenth left over covers
legalization, which still moves a cell by a few um. An output register that
also ends paths from inputs goes from its pin towards those inputs' pins, to
eight tenths of its distance, and takes the logic of those paths halfway on.
The ``tri_ready`` flop, for example, stands about 36 um below its pin towards
``tri_valid``, so the paths from ``tri_valid`` run along the west edge. The
script then repairs the long wires that the moves leave, and detailed
placement legalizes the cells. The placed-design check of CI
(``make placed-check``) finds the port registers again by the same rule on
the placed DEF and fails on any that stand beyond their distance, and its
self-test moves the ``tri_ready`` flop 60 um east and sees it fail.

Clock plan for the port registers
---------------------------------

An output register with insertion I and a delay D from its clock pin through
the reset gate and the port buffer to the pin meets its budget when 1.05 I + D
fits the inside figure, where D is the late delay as the timer reports it,
with the 5% OCV derate already in. An input with the outside minimum of 0 ps
needs an early path delay (0.95 of the nominal) of at least 1.05 I + t_hold +
8 ps to its capture flop, where I is that flop's insertion and 8 ps is the hold
uncertainty. The delays D below were measured on the routed block of commit
8d8a22e and the insertions as built on release 1.1 (combined build of commit
229eeb1, flow's own extraction), so D includes the buffering that repair gave
each port on that block, and repair has resized some of it since. D and I are
rounded to the picosecond:

=========================  ======  ======  =========  =========  ========  ========
Outputs                    D SS    D FF    Largest I  Largest I  I built   I built
                                           SS         FF         SS        FF
=========================  ======  ======  =========  =========  ========  ========
``tri_ready``              150     84      142        205        66        42
write master               200     108     276        363        220       140
register slave, ``irq``    264     118     708        847        131       75
=========================  ======  ======  =========  =========  ========  ========

The register tree of ``clk`` has a mean insertion of 245 ps at SS and 147 ps
at FF (release 1.1, section Clock and power structure; release 1.0 had 337
and 178), which ``tri_ready`` cannot afford. The write master's outputs
keep +43.3 ps at SS on their branch at a mean of 204 ps. On the tree, 41 ps
later, they would lose 1.05 x 41 = 43 ps of it, so they keep a branch of
their own.
``axil_clk`` has a small tree of its own and needs nothing more.

==============================  ===================  ======================
Inputs                          capture I, SS / FF   early delay, SS / FF
==============================  ===================  ======================
``tri_data`` behind the gate    182 / 115            about 215 / 140
``tri_valid``                   74 / 47              about 100 / 65
``m_axi_*`` into the tree       249 / 151            about 285 / 180
``m_axi_*ready`` into the east  220 / 140            about 255 / 165
branch (output enables)
``s_axil_*``                    131 / 75             about 160 / 100
==============================  ===================  ======================

The hold delay must also fit the input's setup at SS, 299.5 ps plus 0.95 I for
the triangle bus. The kit's hold buffers are about 2.8 times slower at SS than
at FF and a BUFx2 about 2.5 times, while the tree, which is mostly large
buffers, is slower by about 1.7, so the triangle inputs cannot take the
register tree's insertion in hold delay. Before repair, ``flow/input_delay.tcl``
puts a chain of BUFx2 on each triangle and write-master input, sized to its
hold slack at FF with 12 ps to spare, so that repair adds no hold buffers
there.

That sizing rests on placement parasitics and on the clock tree before repair,
and the routed block leaves many chains longer than hold needs. On the first
clock-gated layout the triangle inputs kept 40 to 65 ps of hold slack at FF
while the worst of them had 2.7 ps of setup at SS at the sign-off. The timing
ECO on the routed database therefore trims the chains: an input with less
than 30 ps of setup at SS loses as many of its chain's buffers as its hold
slack at FF allows above the 10 ps hold margin, counting each buffer at its
largest delay at FF in the chain. Each buffer out gives about 28 ps at SS
and costs about 11 ps at FF, so one or two buffers go from each such input.
The 30 ps leaves room for the changes that routing the trimmed nets again
brings, which moved single inputs by up to 10 ps.

From release 1.5 the same ECO also repairs hold where the routed block has
less than the 10 ps hold margin at FF, with repair kept to the ends under the
margin. Repair leaves 10 ps at global routing, but the routed SRAM inputs came
back with 6.4 ps on the first build with the spares, which the sign-off read
as 4.3 ps, under the hold goal of 5 ps.

We therefore give the port registers clock branches of their own. Right after
the tree is built, ``flow/port_clock.tcl`` puts a root buffer at the ``clk``
pin and three branches below it, each built by recursive bisection with a
buffer at the centre of every group of 16 registers and of every four
buffers above:

* ``ready``: the ``tri_ready`` flop alone, two levels, 66 ps at SS.
* ``west``: the capture flops of ``tri_valid`` and ``marker_hold``, 74 ps at
  SS, and the skid's capture gate, which becomes an ICGx4 with a subtree of
  its own for the 127 ``tri_data`` capture flops, 169 to 182 ps at SS.
* ``east``: the write master's 188 output flops, seven levels and one delay
  buffer, 202 to 220 ps at SS.

The ``clk`` pin stands at x = 64.8 um on the north edge and ``tri_ready`` at
the top of the west edge, so the ``ready`` branch is about 60 um long. The
east branch is delayed after it is built until the slack of its outputs and
that of the paths into its flops from the register tree are about equal.
These registers are listed under ``[[timing.offset]]`` in the sign-off
configuration, each with its reason, since they stand well apart from the
mean arrival on purpose.

That first setting rests on placement parasitics and on paths that repair has
not yet seen, and Vt recovery later takes the paths into the east flops down
to its 15 ps margin while the port paths keep their threshold. On release
1.1 the routed block ended with +43.3 ps on the outputs and +17.1 ps on the
paths in (+33.4 ps before recovery). The east branch is therefore set again
on the routed block, as the last post-route stage (``flow/branch_trim.tcl``,
``make branch-trim``). The stage finds the buffers that every east flop's
clock passes (the trunk, the top of the branch and its delay buffer) and
swaps one at a time between SLVT, LVT and RVT, taking at each step the swap
that brings the two worst slacks at SS closest. It stops once they lie
within 5 ps, or when no swap does better, and fails when they end more than
10 ps apart with the lower side under the 15 ps setup margin. From release
1.5 a gap over 10 ps stands when the hold guard stops the trim with both sides
above that margin, since the trim's aim, setup on the paths in, is then met.
On the first build with the spares, one swap took the shift path from
``scan_in[15]`` into the ``m_axi_wvalid`` flop to the 10 ps hold guard, and
the sides stayed 37.8 ps apart at +58.3 and +20.5 ps. A swap may not take setup from the east flops below 15 ps, hold
into them (``scan_en`` free, SS and FF) below 10 ps, or add a slew or
capacitance violation. A swap keeps the cell's footprint and pins, so no wire
moves and the stage writes its database without routing, as Vt recovery
does. Moving the branch by t at SS moves the outputs by about 1.05 t and the
paths in by about 0.95 t the other way, so release 1.1's gap of 26 ps wanted
about 13 ps.

The same stage then moves the ``ready`` branch the same way, as far as its
three buffers reach, without a tolerance of its own. With the ``tri_ready``
flop next to its pin, ``tri_ready`` keeps far more slack than the paths into
the flop from ``tri_valid`` and ``tri_data[127]``, which run along the west
edge and carry the hold delay that those inputs' capture flops need.

Paths from the register tree into an early flop lose the difference in
insertion, and paths out of it gain it on setup and lose it on hold. The
tree's mean of 245 ps at SS is 179 ps later than ``ready``, 63 to 171 ps later
than ``west`` and 25 to 44 ps later than ``east``. ``make offset-paths``
reports every class of path into and out of each group. On the combined build
of release 1.1 (commit 229eeb1, flow's own extraction) the worst slacks are
these, in ps:

======  ==========================  ========  =======  ========  =======
Group   Paths                       Setup SS  Hold SS  Setup FF  Hold FF
======  ==========================  ========  =======  ========  =======
ready   from the ``clk`` tree       +149.3    +133.5    +538.4   +59.2
ready   from ``axil_clk`` flops     +611.5    +187.3    +763.1   +86.1
ready   from input ports            +28.4     +123.4    +153.1   +45.1
ready   to the ``clk`` tree         +364.9    +58.5     +399.8   +25.2
ready   to output ports             +62.3     +193.4    +162.7   +109.0
west    from the ``clk`` tree       +351.5    +145.5    +617.9   +66.9
west    from input ports            +10.6     +71.3     +161.7   +25.3
west    among themselves            +646.0    +60.5     +773.8   +20.7
west    to the ``clk`` tree         +28.5     +65.8     +246.0   +24.7
east    from the ``clk`` tree       +17.1     +112.2    +416.0   +42.4
east    from input ports            +22.5     +84.0     +261.5   +25.0
east    among themselves            +276.3    +57.8     +591.0   +19.1
east    to the ``clk`` tree         +124.2    +67.1     +364.4   +26.4
east    to output ports             +43.3     +305.5    +232.1   +176.3
======  ==========================  ========  =======  ========  =======

The skid's ready logic, the synchronized reset and ``CTRL.ENABLE`` reach the
``ready`` flop from the two trees, and the write master's address, data and
enables reach the ``east`` flops from the tree. No early group sends to the
``axil_clk`` registers. The ``tri_data`` capture flops sit behind the skid's
clock gate, which moves to the west branch with the gated subtree that the
tree builder made below it, so the gate still enables them.

The release of the core reset passes the handshake gates (``u_*_gate``)
between the handshake flops and their pins. The synchronizer's second stage
rises at an edge at which every core handshake flop still loads its reset
value, so the gate stays low for that cycle and the release is timed over two
cycles. The testbench checks each release at the pins.

Append-loop budget
------------------

The loop runs from the state RAM's read data through the append decision to
the forwarding register that feeds the RAM's write port, in one core period.
The RAM's view is typical-only, so its figures carry a 10% derate. The table
is the plan's estimate from before the RTL. Its last rows (wire, hold buffers
and write setup at the RAM pins) belong to the next cycle's path from that
register into the RAM, and stay here as a bound.

================================================  ============
Step                                              SS (ps)
================================================  ============
RAM clock to read data (218 + 10%)                240
youngest-word select (two words and the RAM)      40
half select and field decode                      40
next state (fill compare, pool and slot selects)  200
wire to the RAM pins                              50
hold buffers at the RAM inputs (about five)       100
RAM write setup (50 + 10%)                        55
setup uncertainty                                 28
5% OCV on cell and wire delays                    30
clock skew and derate, RAM clock against capture  20
Total                                             803
================================================  ============

That leaves about 130 ps, which Vt recovery will take from this path first.
Since release 1.1 the RAM clock pins are clocked with the registers on
separate branches of the tree, so the derate on those branches counts against
the loop. The tree's trial build measured 132 ps at SS on the worst path out
of the state RAMs (run record Register clock tree), an estimate because the
RAM's view is typical-only. The ownership check runs beside the read, from
flops. Since release 1.3 the read clock passes a clock gate, which costs the
loop about the gate's delay (section Clock gating).

Clock and power structure
-------------------------

``clk`` has one tree for every register, with the RAM clock gates hung on the
same tree rather than on a macro tree of their own. ``axil_clk`` has a small
tree. The insertion delay of both is published with the hand-off views.

Both trees are built of LVT BUFx12f and BUFx16f with a BUFx12 root, and every
clock gate becomes an LVT ICGx5 before the tree is built, so that it drives its
leaf buffers itself. The port clock script later makes the skid's capture
gate an ICGx4 on the west branch. Release 1.0 built the tree of RVT BUFx4 to BUFx12 below
ICGx1 gates, and each of its seven levels cost 44 to 59 ps at SS, almost all of
it in the cells, while each ICGx1 needed a repeater. The new tree has 479
buffers where that one had 971, and a mean insertion of 245 ps at SS and 147 ps
at FF where that one had 337 and 178. The state RAMs' clock pins now arrive
with the registers, so their read is no longer early. On the tree's trial
build the worst path out of the state RAMs kept 132 ps at SS (167 ps on
release 1.0), and the worst path into them 52 ps (18 ps), as the run record
Register clock tree gives.

The grid uses M1 and M2 rails, M5 and M6 straps with macro straps on M5 over
each RAM, sparse M7 straps that only carry vias, and M8 and M9 straps. The
block's supply pins are its M9 straps, where the GPU grid lands. Static drop
must stay within 2% of each rail at the workload's power, taking 2.0 mW for
each state RAM and 1.5 mW for each block RAM.


Clock gating
------------

Every clock gate is the kit's integrated clock gate behind ``clock_gate``, with
``scan_en`` on its test enable, and the flow makes each one an LVT ICGx5
before the tree is built. A register behind a gate loads at an edge only when
the gate's enable was high in the cycle before, and holds its value otherwise,
as an ``if`` around the assignment would. Besides the gates of the front end,
the slot tables and the counters, release 1.3 gates the twelve SRAM clock pins
and the register groups of the back end and the register slave that hold
their value in many cycles.

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM clock pin has a gate of its own, enabled by the same signal that
drives the macro's enable pin, so a macro sees an edge exactly when it is
accessed. The load rates come from the workload run (run record Idle
registers).

==============  ========  ============================  ==========================================  ==========
Macro (count)   Pin       Gate                          Enable                                      Workload
==============  ========  ============================  ==========================================  ==========
state RAM (4)   ``rclk``  ``u_state_ram.u_read_gate``   ``read_enable``: the read stage holds an    38.9-39.7%
                                                        append or a HEAD command
state RAM (4)   ``wclk``  ``u_state_ram.u_write_gate``  ``write_enable``, which is                  37.1-37.5%
                                                        ``forward_valid``
block RAM (4)   ``clk``   ``u_block_ram.u_gate``        ``enable``: the head request reads or       72.3-73.3%
                                                        writes (``access``)
==============  ========  ============================  ==========================================  ==========

Each macro's clock pin is set against the registers that feed it. The nearest
net into the gates, which release 1.3 took, arrives anywhere in a spread of
about 50 ps, and the state RAMs of bank 1 saw their edge 55 ps at FF after their
feeding registers, so that each of their inputs needed that skew in hold buffers
on top of the macro's 50 ps hold time. After the tree is built, the flow
(``flow/post_cts.tcl``) therefore ranks the tree's nets within 100 um of each
SRAM gate by the arrival they would give its clock pin, against the mean clock of
the feeding registers less a lead (20 ps at SS for the state RAMs, none for the
block RAMs). It tries the first eight and keeps the one that leaves the least
hold to mend at the macro's inputs at FF, while the paths into and out of the
macro keep 50 ps of setup at SS. The read port of a state RAM thus comes early,
which the append loop needs, and its write port comes as early as the write
paths allow. On the layout of that change the state RAMs' clock pins arrive at
240 to 269 ps at SS against the tree's mean of 266 ps, the append loop's read
keeps +174.7 ps at SS (release 1.3: +80.2), and the SRAM inputs carry 275 hold
buffers (release 1.3: 582).

Enable timing
~~~~~~~~~~~~~

A gate's latch closes when its clock rises, so the enable must be stable a
setup time before the edge at the gate's own clock pin and must hold past it.
With the gate's clock at L_g, the launching flop's clock at L_f, the period T
and the uncertainties U_s and U_h, the enable logic must take::

   t_logic     <= T - U_s - t_cq - t_su + (L_g - L_f)     setup, at SS
   t_logic,min >= t_h + U_h - t_cq + (L_g - L_f)          hold, at FF

The kit figures are these, for an SDFHx1 RVT flop with 3 fF of load and an
ICGx5 LVT gate, at clock and data slews of 20 to 80 ps:

===============================  =======  ==========
Term                             SS (ps)  FF (ps)
===============================  =======  ==========
clock-to-QN, t_cq                103      51
ENA setup, t_su                  33-56    19-38
ENA hold, t_h                    -11      -9
uncertainty, U_s and U_h         28       8
===============================  =======  ==========

The two kinds of gate differ in L_g - L_f. A gate in the register tree drives
the leaf buffers of its registers, so its clock pin sees the edge before the
flops that launch its enable, by its own delay and a leaf buffer's. On release
1.1's final views, whose clock tree release 1.2 kept, the held-word gate of
bank 2 had its clock at 178.5 ps at SS, and the flop that launched its enable
at 268.4 ps, so such an enable has about
90 ps less than a flop-to-flop path: 937.5 - 28 - 103 - 56 - 90 = 660 ps of
logic at SS, before OCV. An SRAM clock gate is taken off its net before the
tree is built and hung through a BUFx12f of its own on the tree net chosen for
its macro (below), so its clock comes 25 to 80 ps before the leaves at SS, and
its enable has about 750 ps less that lead. In the hold check a later L_g counts
against the enable. The buffer's delay at FF is well under the 52 ps that
t_cq - t_h - U_h leaves, so a flop's own clock-to-QN covers the hold of an
SRAM gate's enable, and a register-tree gate, whose clock is early, has more
margin still.

``read_enable`` is a decode of two flops and ``write_enable`` is a flop. The
block RAMs' ``access`` comes through the request queue's head select and the
room compares of the return FIFOs, and is the longest SRAM enable. The new
register-tree gates of the banks take ``move``, which the held-word gate
already takes, through one more AND gate. On the same views that gate's
enable had +96.3 to +178.4 ps at SS in the flow's extraction, without OCV.
These figures are estimates, and the sign-off's timing of the new layout will
measure them.

Macro output without an edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without an edge a macro's output keeps the last word it read. Every reader
either takes the output only in the cycle after an edge that read its own word,
or does not use the value.

==============================  ===============================================
Reader                          Why it never takes a stale word
==============================  ===============================================
bank loop stage, append or      The command moved from the read stage at the
HEAD                            edge that read its word, since
                                ``read_enable`` was high in the cycle before.
                                That word is taken in the next cycle only.
bank loop stage while it        From the first stalled cycle on, the stage
stalls                          takes ``held_word``, which its gate loaded at
                                the stalling edge, because the read stage reads
                                its own word at each stalled edge.
forwarding copy                 It loads only for an append (the other half of
                                the word comes from the select above) or for
                                initialization, which writes zeros.
FLUSH in the loop stage         The RAM output is not read for a FLUSH. The
                                stale tail and block that reach
                                ``action_tail`` and ``action_block`` are never
                                used, because a FLUSH drain is not known (its
                                address comes from word 7) and sets no patch,
                                open or link.
idle loop stage,                Nothing is taken: the forwarding copies and the
initialization                  action record do not load, and every action
                                flag is low.
block buffer return path        A word is pushed into the word or index FIFO
                                only while ``return_valid`` is high, which is
                                set at the edge of a read (``issue_low`` or
                                ``issue_high``). A write leaves it low.
==============================  ===============================================

Cost to the append loop
~~~~~~~~~~~~~~~~~~~~~~~

The append loop starts at the state RAM's read clock, which now passes the
read gate. The read data is therefore launched the gate's clock-to-output
later, about 45 to 50 ps at SS into the macro's clock pin, while the BUFx12f
ahead of the gate drives a gate pin of 2.3 fF instead of the macro's pin and
gets faster. The loop's capture registers (the loop stage, the forwarding
copy, the slot table and the action record) stay on the register tree, and
the gates that this release puts in front of them are balanced with the other
registers by the tree. Their enables come from flops and ``move`` and never
from the RAM data: an append that the pool drops still opens the gates, and
the drop stays in the registers' data logic. The loop thus loses the gate's
delay less the buffer's gain, plus the 5% OCV derate on the clock path that
launch and capture no longer share. The trial of the SRAM clock gates lost
60 ps on the worst read path at SS, which kept 82.1 ps (run record SRAM clock
gating trial). That figure rests on the state RAM's typical-only view, so it
is an estimate, and the new layout will measure it.

Idle registers
~~~~~~~~~~~~~~

A register group goes behind a gate of its own when it holds its value in at
least a quarter of the workload's cycles (a load rate of at most 75%) and its
gate saves more than it draws. From the kit's TT Liberty (VDD tables, 20 ps
clock slew, 0.7 V) a flop's clock pin takes E_ff = 0.60 fJ of internal energy
a cycle with its output unchanged, plus 0.23 fJ for its 0.48 fF, so 0.83 fJ.
An ICGx5 LVT takes E_off = 1.31 fJ a cycle while disabled (0.20 fJ and its
2.27 fF pin) and E_on = 2.87 fJ while enabled. A gate in front of N flops with
load rate r saves N E_ff (1 - r) and draws E_off (1 - r) + E_on r, so it pays
off when::

   N > (E_off (1 - r) + E_on r) / (E_ff (1 - r))

This gives 1.6 flops at a load rate of 0, 3.6 at 37%, 5.0 at 50% and 12 at
75%. The wire of a gated clock net adds to the saving, so the bound is
conservative.

A load condition is of one of two kinds. Most are exact: the gate opens in
every cycle in which the register's next value may differ from its present
one, either on the register's own condition or on a wider one with the old
condition kept inside, so its values are those of release 1.2 in every cycle.
The pass sequencer's state is the exception that relies on its gate: the gate
opens in the running state only at the pass end, so the running state moves
to the flush at every edge that it sees.
The other kind covers the banks' stage fields, which loaded at every move, and
their forwarding copies and action record, which loaded in every cycle. They
now load only with a command or a write, and in the other cycles they keep an
older value that nothing reads, because every reader is qualified by the
command, valid bit or action flag that came with them (table above). Registers with a synchronous reset keep
their gate enabled while ``rst_n`` is low. The gated groups are these, with
their load rates on the workload run:

=================================================  ======  ===================================================  ===========
Group (registers)                                  Flops   Load condition                                       Load rate
=================================================  ======  ===================================================  ===========
bank read stage fields (``read_index``,            4 x 9   ``move`` with a command at the bank's input          37.3-37.7%
``read_inner``)
bank loop stage fields (``loop_index``,            4 x 19  ``move`` with a command in the read stage            37.3-37.7%
``loop_inner``, ``_owned``, ``_slot``, ``_fill``,
``_victim``)
bank forwarding copy (``forward_address``,         4 x 73  ``clear``, or ``move`` with an append in the loop    37.2-37.5%
``_word``, ``_full``, ``_upper``)                          stage
bank older forwarding copy (``older_address``,     4 x 71  ``forward_valid``                                    37.1-37.5%
``older_word``)
bank action record fields (``action_known`` to     4 x 59  ``move`` with a command in the loop stage            37.3-37.7%
``action_tail``)
bank allocator (``round_robin``, ``pool_left``,    4 x 49  reset, ``clear``, ``pass_start`` and the cycle       9.0-9.5%
``pool_empty``, ``next_block``, ``start_check``)           after it, or an append at fill 6 or to a bin
                                                           without a slot
step skid entries of the list builder              2 x 65  a push into that entry                               45.3%
list base of the pass                              27      ``pass_start``                                       0.0%
pass sequencer state and counter                   11      reset, any state but running, or the pass end        5.3%
pass configuration of setup                        16      ``sample_config``                                    0.0%
register slave write address                       10      address handshake                                    0.1%
register slave write data and strobes              36      data handshake                                       0.1%
register slave read address                        10      read address handshake                               7.2%
register slave read data (``s_axil_rdata``)        32      ``read_perform``                                     7.2%
clear toggles seen on ``clk``                      5       a toggle that differs from its copy, or ``rst_n``    0.0%
                                                           low
all                                                1,393
=================================================  ======  ===================================================  ===========

The register slave's rates are those of ``axil_clk``. The groups left on a
free clock are these:

==========================================  =====  ===========  =====================================================
Group                                       Flops  Load rate    Reason
==========================================  =====  ===========  =====================================================
bank stage commands                         16     95.4%        load at every move
bank valid bits (held, forward, older)      12     100%         one-bit flags loaded every cycle
bank action flags and events                40     100%         one-bit flags loaded every cycle
primitive index stages (``read_prim``,      48     95.4%        load at every move
``loop_prim``)
action primitive index                      24     100%         follows ``loop_prim`` every cycle
pass end stages, skid pointers, pass done   8      95.4-100%    load nearly every cycle
write master address registers              40     34.3%        port registers on the east branch, see below
write master data registers                 144    62.8%        port registers on the east branch, see below
channel progress and outstanding count      24     79.9%        above 75%
channel and response flags                  8      100%         one-bit flags loaded every cycle
write queue pointers                        13     44.8%        request queue pointers, see below
block buffer request queue pointers         40     74.9-75.7%   at the 75% bound, and 10 flops need 12
word FIFO pointers                          40     52.3-53.1%   request queue pointers, see below
index FIFO pointers                         28     5.2-5.3%     request queue pointers, see below
block buffer read progress and return       16     100%         one-bit flags loaded every cycle
flags
setup stage valids and events, skid         18     100%         one-bit flags loaded every cycle
control, walker valids
triangle queue pointers and credits         14     92.1-92.7%   load nearly every cycle
register slave handshake flags, ``irq``,    11     100%         one-bit flags loaded every cycle
reset seen, sticky status
reset synchronizers and gate flops          8      100%         the reset's own flops
==========================================  =====  ===========  =====================================================

The write master's address and data registers load on a handshake that
includes ``m_axi_awready`` or ``m_axi_wready`` straight from the pins, where
release 1.2 kept +22.0 ps at SS, and they sit on the early east branch, whose
insertion the output budget bounds. A gate there would move the ready onto a
gate enable with an earlier clock and add its delay to the branch, so they stay
free until a layout trial shows the budget. The same ready inputs reach the
pops of the word and index FIFOs (``data_pop``, ``index_pop``), which share
the ``request_queue`` module with the write queue, whose own gate would save
about 4 uW. Together the groups left free for these reasons would save about
0.1 mW by the figures above.

By the same figures the gated groups save about 0.76 mW at the workload, an
estimate that leaves out the clock wire and the tree's buffers. The sign-off's
power check of the new layout will give the figure.


Speed grade at 1.2 GHz
======================

The second grade, ``tiler_1200``, is the same block closed at the LPDDR5X-9600
fabric clock, with ``clk`` at 833 ps and ``axil_clk`` at 1666 ps in ``func``.
It has the RTL, footprint, pin map, layers, grid, scan chains and Vt limits of
``tiler``, so the GPU top can take either grade's views into the same slot.
The uncertainties stay at 28 and 8 ps, because jitter and skew do not shrink
with the period, and ``shift`` is unchanged. A path within one core period
loses 104.5 ps against the 1.067 GHz grade, and the port shares lose less
(below).

The figures below come from the grade's trial run (run record Speed grade
trial), in which the current RTL was synthesized and laid out at 833 ps by the
same flow, through the timing ECO, Vt recovery and the branch trim. It
synthesized 49,837 cells (48,244 in release 1.3) and ended with 58,122 in the
same core. Its slacks come from the flow's own extraction unless they are
called the sign-off's. On the trial's layout, which release 1.4's first
record run built again bit for bit, the sign-off read +10.7 ps of setup in
``func`` at SS (on ``tri_data[37]`` into its capture flop) and +8.4 ps of hold
at FF (on ``tri_data[102]``), against the flow's +8.5 and +10.4 ps. Release
1.4 also carries the fix of the hold buffers (section Clock gating), on which
the grade's sign-off reads +9.6 ps of setup and +8.0 ps of hold with 796 hold
buffers (run record Release 1.4). The SRAMs have typical-only views, so every figure on a path through
them is an estimate.

Port budgets at 833 ps
----------------------

The GPU scales every outside budget with the period and rounds it up to the
next picosecond, so each side keeps its share of the cycle (610 x 833 / 937.5
is 542.005, which gives 543). The scan chain ends keep 40% of the period in
``func`` and still count from the mean arrival at the registers. What is left
inside the block at SS:

=================================  ======  =======  ===========  ======  =========
Interface                          Period  Outside  Uncertainty  Inside  1.067 GHz
=================================  ======  =======  ===========  ======  =========
triangle bus                       833     543      28           262     299.5
write master                       833     374      28           431     489.5
register slave, ``irq``            1666    747      28           891     1007
scan ends in ``func``, from the    833     333      28           472     534.5
mean arrival
every port in ``shift``            10,000  4,000    28           5,972   5,972
=================================  ======  =======  ===========  ======  =========

All figures are in ps. The triangle bus loses 37.5 ps of its inside share,
the write master 58.5 ps and the register slave 116 ps. Release 1.3 kept
+578.8 ps or more on every register slave port at SS, so the register slave
needs nothing new at 833 ps.

Clock plan for the port registers at 833 ps
-------------------------------------------

The rules of section Clock plan for the port registers hold as they stand. An
output register with insertion I and late delay D to its pin fits when
1.05 I + D fits the inside share. An input with the outside minimum of 0 ps
needs an early delay of at least 1.05 I + t_hold + 8 ps at FF to its capture
flop, and the same path must fit the inside share plus 0.95 I, less the flop's
setup, at SS. The largest insertion of each output interface follows, with
the 1.067 GHz figures in parentheses:

==================================  ====  ====  ==============  ==============
Outputs                             D SS  D FF  Largest I SS    Largest I FF
==================================  ====  ====  ==============  ==============
``tri_ready``, release 1.1's D      150   84    106 (142)       169 (205)
``tri_ready``, the trial's D        125   70    130             182
write master                        200   108   220 (276)       307 (363)
register slave, ``irq``             264   118   597 (708)       736 (847)
==================================  ====  ====  ==============  ==============

All delays are in ps. In the trial D at SS is the flop's clock-to-QN (60.3
ps), the inverter (13.4), the reset gate (25.4), the port buffer (24.2) and the
last wire (1.4), 124.7 ps in all.
The other rows keep the delays of section Clock plan for the port registers.

The port clock script builds the same three branches as at 1.067 GHz. Each
figure below is the arrival midway between its early and late value with the
5% derate, from ``make clock-skew`` on the final views of release 1.3 (commit
aba6e89) and of the trial:

================================  ==============  ==================  ==================
Registers                         Branch          1.067 GHz, SS / FF  1.2 GHz, SS / FF
================================  ==============  ==================  ==================
``tri_ready``                     ready           109.5 / 65.1        99.7 / 61.3
``tri_valid`` capture and marker  west            95.5 / 62.3         108.4 / 67.4
hold
``tri_data`` capture, behind the  west            193 to 202 /        201 to 213 /
skid's clock gate                                 122 to 128          125 to 133
write master outputs              east            193 to 200 /        193 to 199 /
                                                  121 to 126          120 to 124
every ``clk`` flop, mean          register tree   252.9 / 151.4       239.0 / 139.3
every ``axil_clk`` flop, mean     ``axil_clk``    122.1 / 70.3        96.3 / 55.9
================================  ==============  ==================  ==================

The ``clk`` branches and the register tree stand within 14 ps of release
1.3's, so the port clock script needs no setting of its own for the grade. The
``axil_clk`` tree came out 25.8 ps earlier at SS and 14.4 ps earlier at FF,
which widens its gap to the register tree and adds hold delay on the paths
from ``axil_clk`` into ``clk`` (section Paths between the two clocks at 833
ps). The ``ready`` flop
also ends the paths from ``tri_valid`` and ``tri_data[127]``, which lose 0.95
ps of setup for each ps that the branch comes earlier, while ``tri_ready``
gains 1.05 ps. In the trial ``tri_ready`` keeps +30.0 ps at SS and the paths
in keep +36.2 ps, so the branch may stand anywhere from 100 - 36.2 / 0.95 = 62
ps to 100 + 30.0 / 1.05 = 128 ps, and its 100 ps lies near the middle. The
branch trim found no swap that brought the two closer. Moving the branch
shifts the two slacks in opposite directions, so they share about 66 ps
wherever it stands, and the two cannot both keep the 40 ps that Vt recovery
keeps elsewhere on the triangle bus.

The east branch is set as at 1.067 GHz, between the outputs and the paths into
its flops from the register tree. In the trial it stands 40 to 46 ps ahead of
the tree's mean. The branch trim made one trunk buffer RVT and took the
outputs from +46.1 to +33.0 ps and the paths in from +17.0 to +28.2 ps at SS,
where release 1.3 ended at +38.5 and +38.4 ps.

The inputs need this hold delay at FF, with the capture flop's hold time on
top (1.8 ps on the trial's worst triangle input):

====================================  ===================  ===================  ===============
Inputs                                capture I, release   capture I, 1.2 GHz   1.05 I + 8 at
                                      1.3, SS / FF         trial, SS / FF       FF, 1.2 GHz
====================================  ===================  ===================  ===============
``tri_data`` behind the gate          202 / 128            213 / 133            148
``tri_valid``                         96 / 62              108 / 67             79
``m_axi_*`` into the register tree    260 / 156            244 / 144            159
``m_axi_*ready`` into the east        200 / 126            199 / 124            138
branch (output enables)
``s_axil_*``                          124 / 72             100 / 59             70
====================================  ===================  ===================  ===============

The triangle inputs bind, because their hold delay must also fit their setup
at SS. A chain of hold delay is about 2.45 times slower late at SS than early
at FF in the trial (``tri_data[30]`` and ``tri_data[37]`` take 390.4 and
411.7 ps at SS against 158.4 and 169.4 ps at FF). A chain that just meets
hold at FF therefore takes this much of the setup room at SS:

==========================================  ==========  =============
Term                                        1.067 GHz   1.2 GHz trial
==========================================  ==========  =============
hold need at FF, 1.05 I + t_hold + 8        about 144   147.7
the same chain at SS, 2.45 times            about 353   362
setup room at SS, inside + 0.95 I - t_su    about 455   420.1
window left at SS                           about 100   58
==========================================  ==========  =============

All figures are in ps. The 1.067 GHz column takes release 1.3's capture
insertions with the trial's ratio, a setup time of 28 ps and a hold time of 2
ps, so it is approximate. The
trial's column is the worst input on each side: ``tri_data[30]`` needs 137.9
ps of late clock, 8 ps and its 1.8 ps hold time at FF, and ``tri_data[37]``'s
capture flop is clocked at 186.3 ps early with a setup time of 28.2 ps at SS.
The window falls to about 58 ps, two buffers of the ECO's trim (about 28 ps
each at SS), and every input's chain must land inside it. Each ps of capture
insertion at FF adds 1.05 ps of hold delay, about 2.6 ps at SS, while setup
gains only about 1.5 ps at SS (the capture insertion is about 1.6 times larger
at SS than at FF), so the window narrows by about 1.1 ps for each ps that the
capture flops stand later. The skid's gated subtree should therefore be no
deeper than the trial's. The trial's input delay stage put
1,797 buffers on 133 inputs, and the timing ECO took 164 of them out of 103
inputs, which left +8.5 ps of setup at SS (``tri_data[37]``) and +10.7 ps of
hold at FF (``tri_data[30]``).

The port register distances of section Port register placement follow for the
grade from the trial's largest output insertions (99.7 ps ``ready``, 198.9 ps
east, 100.3 ps ``axil_clk``):

==================  ======  ======  ====  ======  ========  =====  ========
Interface           Inside  1.05 I  D0    Margin  For wire  ps/um  Distance
==================  ======  ======  ====  ======  ========  =====  ========
triangle bus        262     105     125   40      -8        1.3    none
write master        431     209     161   15      46        1.3    35 um
register slave      891     105     185   15      586       2.3    254 um
==================  ======  ======  ====  ======  ========  =====  ========

The triangle bus leaves nothing for wire once the 40 ps margin is kept, and
the write master 35 um, while the flow holds both grades' port registers
within 40 um of their pins (``PORT_REGISTER_DISTANCES`` in
``flow/config.mk``). In the trial the placement script moved the
``tri_ready`` flop in from 70.8 um, and its D of 124.7 ps, wire included,
came out no longer than release 1.2's D0, with an SLVT inverter, reset gate
and port buffer. ``tri_ready`` kept +30.0 ps and the write master's outputs
+33.0 ps with the shared setting, so it stands. A distance of the grade's own
in ``flow/grades.mk`` is the change to make if the sign-off reads either
below the grade's setup target of 5 ps.

Paths between the two clocks at 833 ps
--------------------------------------

A path from ``clk`` into ``axil_clk`` is launched at the core edge halfway
through the ``axil_clk`` period and captured at the next ``axil_clk`` edge. A
path from ``axil_clk`` into ``clk`` is captured at the next core edge. Both
therefore get one core period, 833 ps. The port figures above say nothing
about these paths, because no ``s_axil_`` input reaches a ``clk`` flop and no
``clk`` flop drives an ``s_axil_`` output. In the trial the ``clk`` flops are
clocked about 143 ps after the ``axil_clk`` flops at SS (239.0 against 96.3
ps) and 83 ps after them at FF, so the short paths from ``axil_clk`` into
``clk`` need hold delay for most of that gap at FF, and they carry it at SS
inside their one period.

===================================  ========  =======  ====================================================
Paths                                Setup SS  Hold FF  Worst setup path
===================================  ========  =======  ====================================================
``clk`` into ``axil_clk``            +207.4    +101.5   pass sequencer state into ``s_axil_rdata[9]``'s flop
``axil_clk`` into ``clk``            +18.4     +26.9    ``u_regs.config_pool_blocks[0]`` into bank 3's
                                                        ``next_block[12]``
===================================  ========  =======  ====================================================

All figures are in ps, from ``make path-classes`` on the trial's final views.
The worst path from ``axil_clk`` carries five hold buffers, 162 ps of its
872 ps at SS. A move of the ``axil_clk`` tree against the register tree
changes that hold delay, so these two classes are read with the others after
every layout of the grade. The sign-off's setup at SS and hold at FF time them
with every other path.

Append-loop budget at 833 ps
----------------------------

The loop keeps its one-cycle latency, so the grade closes it by cell choice,
placement and the arrival of the state RAMs' clock pins. The budget of section
Append-loop budget adds the read and the next cycle's write into one column,
although no timed path carries both. The read path starts at the RAM's read
clock and ends at the loop registers (``loop_victim`` and the others). The
write path starts one cycle later at the forwarding register
(``forward_word`` and ``forward_upper``) and ends at the RAM's write pins. At
833 ps each path gets a budget of its own, and each keeps the 40 ps that Vt
recovery protects on the loop.

Release 1.3 kept +80.2 ps on the read path at 937.5 ps. The same delays at 833
ps would leave 80.2 - 104.5 = -24.3 ps, so the grade had to recover 64.3 ps
on this path to keep its 40 ps. The read path's budget is the period less its
fixed rows, with the logic taking what is left:

=========================================================  ======  =====
Read path, into the loop registers                         Budget  Trial
=========================================================  ======  =====
RAM read clock after the capture flop's clock, less the    50      43
common-path credit (the clock row)
RAM clock to read data (218 + 10%)                         240     240
youngest-word select, half select, field decode and next   455     426
state, with wire and the 5% derate
setup of the loop register                                 20      18
setup uncertainty                                          28      28
margin kept for Vt recovery, and the trial's slack         40      78
Total                                                      833     833
=========================================================  ======  =====

The write path has the same structure, with the RAM's write setup and the
hold delay at its inputs in place of the read:

=========================================================  ======  =====
Write path, into the state RAM                             Budget  Trial
=========================================================  ======  =====
launch flop's clock after the RAM write clock, less the    50      21
common-path credit (the clock row)
clock to output of the forwarding register                 100     97
write mask and data logic, fan-out buffers and wire        470     372
hold delay at the RAM inputs                               90      72
RAM write setup (50 + 10%)                                 55      50
setup uncertainty                                          28      28
margin kept for Vt recovery, and the trial's slack         40      193
Total                                                      833     833
=========================================================  ======  =====

All figures are in ps and are estimates, because the RAM's view is
typical-only. The trial's columns are the worst path of each class at SS on
the flow's extraction, bank 3's read into ``loop_victim`` (class "append
loop, from the state RAMs" of ``make path-classes``, +77.8 ps) and bank 3's
write from ``forward_upper`` into the write mask (class "into the state
RAMs", +193.2 ps). Synthesis and repair at 833 ps recovered 102.1 ps on the
read path with the current RTL, where 64.3 ps were needed. With the state
RAMs' delays derated by 1.30 in place of 1.10 the read path keeps +34.2 ps
(+36.6 ps in release 1.3). Most of the write path's logic row is the
wrapper's write mask gate and the two buffers that fan it out to the mask
pins. The 153 ps that the write path keeps above its margin is what an
earlier macro clock may take from it (section SRAM clock pins at 833 ps).

Clock gate enables at 833 ps
----------------------------

A gate in the register tree is clocked ahead of the flops that launch its
enable, by its own delay and a leaf buffer's (section Enable timing). With the
same kit figures and the 90 ps of release 1.1's held-word gate, a
register-tree gate's enable has 833 - 28 - 103 - 56 - 90 = 556 ps of logic at
SS before OCV, against 660 ps at 937.5 ps. An SRAM clock gate's enable has
about 646 ps and its buffer's delay, against 750 ps. Release 1.3's enables
would lose the whole 104.5 ps before the grade's own synthesis and sizing:

=========================================  ==============  ===========  ============
Enables                                    Release 1.3,    Scaled to    Trial,
                                           937.5 ps        833 ps       833 ps
=========================================  ==============  ===========  ============
register-tree gates, five worst, SS        +17.2 to +42.7  -87.3 to     +17.0 to
                                                           -61.8        +19.8
SRAM clock gates, worst, SS                +180.8          +76.3        +82.6
register-tree gates, worst hold, FF        +28.7           +28.7        +14.8
=========================================  ==============  ===========  ============

All figures are in ps, from ``make gate-timing`` on the flow's extraction. The
trial's synthesis and repair at 833 ps recovered every enable with the current
RTL. The worst are again the walker's output gate (+17.0 ps) and four entry
gates of the block buffer's request queues (+17.8 to +19.8 ps). The worst
SRAM enable is block RAM 3's ``access`` (+82.6 ps), and the worst hold is the
register slave's write data gate, fed from ``s_axil_wvalid``, as in release
1.3. No enable therefore needs the RTL change of the plan, an enable computed
a cycle early from registered state or a gate cloned next to its flops. That
change would be taken by both grades, and it is made only if the sign-off's
timing of the grade shows an enable below its target.

SRAM clock pins at 833 ps
-------------------------

Each SRAM clock gate hangs on the nearest register leaf through a BUFx12f of
its own (section Enable timing), so a macro clock pin arrives after the
registers by that buffer's and the gate's delay, plus the spread of the
leaves. A late read clock delays the loop's read by as much, and a late write
clock adds as much hold delay at the macro's inputs. An earlier pin costs the
write path instead.

The bound on the pins is the read path's clock row, the quantity that enters
the loop. It is the read pin's late arrival, less the early arrival of the
flop that takes the read data, less the common-path credit between the two,
and the read budget above gives it at most 50 ps at SS. It applies to the read path of
least slack out of each state RAM, because flops off those paths that the read
data reaches (the held word, the action and event registers) may take a larger
row where they have slack to spare. The bound is held through the read path's
own slack, which the sign-off's setup at SS and the class "append loop, from
the state RAMs" of ``make path-classes`` report, so the flow has no separate
check of the pins.

=================================================  ==================  ===================
Figure                                             Release 1.3,        Trial, 833 ps
                                                   937.5 ps
=================================================  ==================  ===================
macro clock pins at SS, late arrival               251.9 to 338.8      258.3 to 285.7
register tree mean at SS                           252.9               239.0
read path's clock row at SS, worst read path of    not recorded        34.0 to 43.2
each state RAM
worst read path from the state RAMs at SS          +80.2               +77.8
(estimate)
worst write path into the state RAMs at SS         not recorded        +193.2
(estimate)
hold buffers on the SRAM inputs                    582                 475
worst hold at the SRAM inputs at FF                not recorded        +21.3
=================================================  ==================  ===================

All figures are in ps, except the buffer counts. The pins' arrivals come from
``make gate-timing``, and the tree's mean is the figure of the clock plan
above (``make clock-skew``, midway between the early and late arrival with
the 5% derate). The clock rows were read from the worst read path of each
bank on the trial's final views with the flow's extraction. Banks 0 to 3 have
rows of 39.4, 40.3, 34.0 and 43.2 ps on paths with +93.0, +91.5, +80.0 and
+77.8 ps. Of the 964 flops that the four RAMs' read data reaches, 123 have a
row above 50 ps, up to 58.9 ps into bank 2's action registers, and every one
of them keeps +131.1 ps or more. The trial's pins therefore meet the bound
without a change to the flow. The figures rest on the flow's extraction and
the SRAMs' typical-only views, so the sign-off's timing of the grade must
confirm them.

Vt mix at 833 ps
----------------

The grade keeps the product's limits, SLVT at most 28% and RVT at least 35%
of cells. Vt recovery runs as in the 1.067 GHz grade (run record Vt recovery)
and protects the paths that the architecture names as the tightest. The
14,892 cells on the triangle bus and the append loop (the paths from the
``tri_`` inputs and to ``tri_ready``, those from and into the state RAMs, and
those into the bank registers) keep 40 ps of setup at SS. The 971 cells of
the port paths (port registers, reset gates and port buffers) and the clock
cells keep their threshold. Elsewhere a swap must leave 15 ps of setup at SS
and 10 ps of hold at FF.

=======================  ===============  ===============  ==================
Logic cells              Before recovery  After recovery   Release 1.3, after
=======================  ===============  ===============  ==================
all                      58,122           58,122           57,469
RVT                      39,520 (68.0%)   46,185 (79.5%)   85.4%
LVT                      11,578 (19.9%)   7,829 (13.5%)    10.8%
SLVT                     7,024 (12.1%)    4,108 (7.1%)     3.8%
TT cell leakage          109.7 uW         71.9 uW          51.4 uW
=======================  ===============  ===============  ==================

The counts and leakage come from the project's Vt-mix check on the trial's
database before recovery (the timing ECO's) and its final one. The grade ends
with 20.5% of its cells in LVT and SLVT, where release 1.3 ended with 14.6%.
Recovery kept 7,530 swaps and took 585 back, cut the TT cell leakage by 35% and
left setup at +8.6 ps in the flow's timing. After recovery SLVT stands 20.9
points under its limit and RVT 44.5 points over its own, so the grade can give
the loop more SLVT if the sign-off needs it. The SRAM leakage (1,031.2 uW, from
the typical-only view) is an estimate and the same in both grades.

What the grades share
---------------------

Both grades are built by the same scripts from the same RTL into the same
floorplan, pin map, grid and chains, and they share the testbench,
``constraints/shift.sdc`` and the sign-off settings of
``signoff/tiler_block.toml`` (SRAM models, scan, tied and unread ports, reset
crossings and the early-clocked port registers). These differ:

========================  ================================  ======================================
Item                      ``tiler``, 1.067 GHz              ``tiler_1200``, 1.2 GHz
========================  ================================  ======================================
functional constraints    ``constraints/func.sdc``          ``constraints/func_1200.sdc``
design description        ``design.json``                   ``design_1200.json``
build folder              ``build/``                        ``build/tiler_1200/``
sign-off configuration    ``signoff/tiler.toml`` and        ``signoff/tiler_1200.toml`` and
                          ``signoff/tiler.limits.toml``     ``signoff/tiler_1200.limits.toml``
own sign-off targets      setup +10 ps, hold +5 ps,         setup +5 ps, hold +5 ps,
                          power 55 mW                       power 60 mW
macro power for the drop  2.0 and 1.5 mW                    2.25 and 1.69 mW
hand-off views            ``build/handoff/tiler.*``         ``build/tiler_1200/handoff/tiler.*``
========================  ================================  ======================================

The requirements ask that setup and hold be met, and the grade's locked
limits (``signoff/tiler_1200.limits.toml``) carry no setup or hold margin.
Their only goals are the sustained workload's throughput
(``bench_tri_per_kcycle``, at least 900) and the outline of the 1.067 GHz
grade (``die_area_um2``, at most 20,930). The setup, hold and power goals of
each grade stand in its own sign-off configuration and are the project's
targets for its release. The 1.067 GHz grade keeps release 1.3's +10.0 ps of
setup, and the new grade has +5.0 ps, the same as the hold goal of both
grades.

The settings by grade stand in ``flow/grades.mk``, and ``make
GRADE=tiler_1200`` picks the grade. Besides the constraints, the design
description and the build folder, the one layout setting of its own is the
branch trim's hold margin, 8 ps in place of 10. With the hold repair kept to
the ends that miss its margin, the trim stopped with the east branch's sides
11.5 ps apart where one more swap left 9.3 ps of hold into the east flops at
FF, and the sign-off reads the grade's hold about 2 ps under the flow, so 8 ps
keeps the goal of 5 ps (run record Hold buffers by class). ``make signoff`` signs both grades off
side by side and then checks that their abstracts share one footprint
(``make footprint-check``). CI checks the grade's lock and design and runs the
early sign-off on its synthesized netlist, and places only the 1.067 GHz
grade.


Functional ECO of release 1.2
=============================

This section describes release 1.2 as built from its own commit (ea260ee).
From release 1.3 on, the interrupt is part of the RTL and the block is built
from it in full, so the patches and the ECO stage named here are no longer
part of the flow.

Release 1.2 adds ``CTRL.IRQ_OVERFLOW`` (the Mures-TLR interface, section
Registers) without rebuilding the layout. Release 1.1's RTL, testbench,
constraints, flow and sign-off configuration stay as they are, so ``make``
still rebuilds release 1.1's routed database exactly. The change is a patch in
``eco/``, and ``make eco-sources`` applies it to a copy under ``build/``. The
patch step takes no fuzz, so a patch written for other sources fails there
and does not half apply. The copy is synthesized with release 1.1's
synthesis script and constraints.

The ECO then works on release 1.1's final database, after Vt recovery, in
three steps.

1. ``flow/eco_plan.py`` finds what changed. It simulates the patched netlist
   and the routed netlist over 8,192 random patterns, with register, macro
   and port outputs as free inputs, and compares every register input, clock
   gate enable, macro input and output port by name. A register input
   differs when its function does, or when its cone reads a register that
   only the patched netlist has. The second rule catches a wide decode that
   random patterns can miss (a read of one address among 1,024, say).
2. The plan carries each changed cone over gate by gate from the register
   input backwards. A net whose function already exists in the database,
   as a net or as its complement, is taken from there, so only the missing
   gates are added, as RVT cells. Of several such nets the nearest is taken,
   where a hold or repair buffer's output counts 20 um farther than it lies,
   so a logic net a little farther away wins over a buffer's output. The random patterns
   only propose such a net. It is taken once a simulation of every value of
   the free inputs of both cones (at most 20 of them) proves it equal, and a
   net that cannot be proved this way is built again instead. The first trial
   of the stage took proposals on the patterns alone and reused a reset term
   that differs only when a write decodes one address, which the sign-off's
   equivalence check found. A new register keeps
   its name, becomes the scan flop of the same drive, and takes the clock net
   of the nearest register that shares its clock in the patched netlist.
   Cells of the old cones that are left without loads are removed.
3. ``flow/functional_eco.tcl`` makes the change on the database. Every start
   cell is locked, the new cells start at the middle of the pins they connect
   to, and the fill cells within 2 um of each of them, in its row and the rows
   above and below, are taken out. The new cells are legalized into those
   gaps, and the gaps left over are filled again, so every other fill cell
   keeps its place and master. Only the nets whose pins changed lose their
   wires. The router then routes those and may also move a few neighbouring
   nets to clear its own rule checks, which ``flow/eco_nets.py`` lists by
   comparing every net's wiring with the start. A new
   register joins one of the shortest scan chains, so the chains stay within
   one flop of each other. It goes between two flops of its own clock where
   such a pair exists (on its own clock net first, so the hops add no skew),
   and otherwise at the end of a chain, behind the chain's last flop and ahead
   of the scan output. Hold buffers on the scan path that moves go with it.

Random patterns can still miss a changed register input whose cone reads no
new register (an enable that depends on a wide compare, say). The stage's
netlist is therefore proved equal to the patched RTL right after the stage, by
the same equivalence check that CI runs on the placed netlist, and the
sign-off's equivalence check proves it again against the patched synthesis.
A missed cone thus stops the flow within minutes. The ECO has its own sign-off configuration
(``signoff/tiler_overflow_irq.toml``) with the same limits and a ``[frozen]``
table that holds the pins, pin order, outline, placement and clock tree of
release 1.1.

A timing repair round (``flow/eco_repair.tcl``) follows only when the stage's
own report misses the release's targets, 10 ps of setup at SS or 7 ps of hold
at FF. The flow's extraction reads setup lower than the sign-off and hold
higher (+10.6 and +10.1 ps against +13.4 and +8.9 ps on release 1.1), hence the
extra 2 ps on hold. The round marks every start cell as not to be touched, so
repair can resize only the ECO's cells and add buffers, which count as the
ECO's. A miss on a path between start cells is therefore beyond it and would
stand in ``signoff/pending``. Run once with raised targets (15 and 12 ps) on
the ECO's database, the round found nothing it was allowed to change and left
the database as it was.

The round stops the flow when, after repair, the design has more slew or
capacitance violations than before, counted at every pin, so a resized or
swapped driver's own output counts as well as its loads, and when any start
cell has moved after its detailed placement. ``make eco-repair-selftest``
plants each fault in a copy of the round's script on the ECO stage's database
and sees the round stop: the buffer that drives the net with the most loads
(64) swapped to HB1xp67 gave 65 slew and 1 capacitance violations, and
``u_regs.irq`` moved by one site gave one moved cell.

For the overflow interrupt the plan finds two changed register inputs (``irq``
and bit 4 of ``s_axil_rdata``) and one new register (``irq_overflow``). It adds
nine gates and the flop, and removes five gates of the old read multiplexer
and ``irq`` logic. No shortest chain (825 flops) has two neighbouring flops
on the register slave's clock gate, but chain 11 ends with one
(``config_list_base[9]``), so ``irq_overflow`` goes behind it, ahead of
``scan_out[11]``, and chain 11 grows to 826 flops. The first trials of the
stage placed it between two ``clk`` flops of a shortest chain, where its early
``axil_clk`` clock missed hold on the hop out by about 54 ps.


Spare cells
===========

From release 1.5 on, both grades carry spare cells in their base layers. A
functional fix found after the GPU's base masks are made can then be wired in
metal and vias alone. The spares stand in 60 clusters of 15 spares and two tie
cells, spread over the standard-cell area with the density of the logic. Every
spare input is tied low and every output is open, and the flow fixes the cells
in place and leaves them alone. Both grades take the same clusters at the same
places from one committed plan, and a later fix finds the same cells in either
grade. Release 1.5 itself makes no functional change and connects no spare.

Fixes to serve
--------------

We size the spares from the block's own history. Release 1.2's functional
change added 10 cells, 9 gates and one scan flop (OA211x2, AO21x1, INVx1,
AO33x2, AO32x1, OR3x1, three AO332x1 and ``irq_overflow``, section Functional
ECO of release 1.2). The timing ECOs and branch trims of later releases took
hold buffers out, added buffers and swapped thresholds. A buffer can be added
or bypassed in metal, but a Vt swap changes the threshold implants, which are
base layers. A metal fix that needs a faster cell therefore takes a spare LVT
buffer in its place.

Every unit's region must hold enough spares within reach to make a change of
release 1.2's size there twice. We count that change as 9 gates and one scan
flop. Every logic cell must therefore have at least 18 spare gates and 2 spare
flops within 30 um (section Placement of the clusters). The regions are these:

============================  ==================================================
Region                        Instances
============================  ==================================================
setup                         ``u_binning.u_setup``
walker                        ``u_binning.u_walker`` without its lanes, and
                              ``u_binning.u_queue``
test lanes                    ``u_binning.u_walker.g_lane[*]``
list builder and banks        ``u_list_builder`` without the writer (``g_bank``,
                              ``u_buffer``, ``g_skid``, ``u_sequencer`` and its
                              own cells)
write queue and write master  ``u_list_builder.u_writer``
register slave                ``u_regs``, ``u_axil_reset``
triangle skid                 ``u_binning.u_skid``
============================  ==================================================

Counting gates flatters the spares, because a cluster has none of the complex
gates that release 1.2 used. Built from the cluster's kinds, release 1.2's
function takes about 23 gates and the flop. An AO332 takes four spares, an
AO33 three, and an OA211, AO32 or OR3 two each, where an AND2 is an OA22 with
its inputs joined in pairs and an OR2 is an AO21 with A1 and A2 joined. That
count is an estimate. Two clusters hold 26 gates, so one such function fits
within 30 um of any logic cell, while two of them fit only within a wider
reach that takes in four clusters. On the trial's final layout of the 1.2 GHz
grade the fourth nearest cluster centre is at most 41.3 um from a logic cell
(design review, P3). We accept 41.3 um as the reach for twice release 1.2's
function, a deviation from the 30 um of the cell count, rather than widen the
cluster with the complex kinds.

In all, the spares must make between 1% and 3% of the block's standard cells
at synthesis.

Cluster
-------

A cluster holds these cells, all of them the kit's ``_ASAP7_75t_R`` or
``_ASAP7_75t_L`` masters:

===========  ==========  ====  =====  ======
Kind         Cell        Vt    Count  Row
===========  ==========  ====  =====  ======
``tielo``    TIELOx1     RVT   1      lower
``flop``     SDFHx1      RVT   2      lower
``inv``      INVx2       RVT   2      lower
``buf``      BUFx2       RVT   1      lower
``nand2``    NAND2x1     RVT   2      lower
``tiehi``    TIEHIx1     RVT   1      upper
``fastbuf``  BUFx4f      LVT   1      upper
``nor2``     NOR2x1      RVT   2      upper
``ao21``     AO21x1      RVT   1      upper
``ao22``     AO22x1      RVT   1      upper
``oa21``     OA21x2      RVT   1      upper
``oa22``     OA22x2      RVT   1      upper
``xor2``     XOR2x2      RVT   1      upper
===========  ==========  ====  =====  ======

The two rows abut, and each leaves one free site between neighbouring cells
for pin access (section Metal-only ECO procedure). The lower row takes 86
sites and the upper 75, and a cluster is 4.64 x 0.54 um with 2.10 um2 of
cells. The cell table, the keep-outs and the names below are defined once in
``flow/spares.tcl``, which the plan, the flow stage and the check all read.

Instances are named ``spare_cNN_KIND_I`` by cluster, kind and index.
``spare_c07_nand2_1``, for example, is the second NAND2 of cluster 7 and
``spare_c07_buf_0`` its BUFx2. The tie cells are ``spare_cNN_tielo`` and
``spare_cNN_tiehi``, and the tie net is ``spare_cNN_lo``. The clusters are
numbered 00 to 59 by their origin, from south to north, and from west to east
at the same height.

Every cell is RVT except one buffer, because a spare leaks for the life of the
part and may never be used, and RVT already serves most of the logic (79.5% of
the 1.2 GHz grade's cells and 84.7% of the 1.067 GHz grade's after Vt recovery
in release 1.4). The BUFx4f is LVT for setup fixes, since a metal fix cannot
swap a cell's threshold.

Each kind takes the smallest drive that the layout may use, or x2 where the
kit's x1 is missing or falls short. The flow bars the xp and x1p cells
everywhere (the Tools notes, section Synthesis), because they are slow at SS
and their pins are hard to reach on M1, and a spare must be reached by a router
that cannot move it. The buffer, OA21 and OA22 are x2, because the kit has no
x1 of them. The XOR is x2 too, since XOR2x1 loads each input with 1.4 fF
against 0.85 to 0.90 fF for XOR2x2 and has its input pins on M2. The inverters
are INVx2, one site wider than INVx1 and with half its delay per fF at SS (3.2
against 6.4 ps), so that an inverter spare can also re-drive a net.

A cluster has no clock gate. Release 1.2's fix needed none, and a new register
with an enable takes it through the AO22 spare as a hold multiplexer, with the
cluster's inverters for the enable's complement and the flop's QN.

Placement of the clusters
-------------------------

The clusters stay clear of the areas that the floorplan gives to other cells:

===============  ===============================================  ==============================================
Keep-out         Extent                                           Reason
===============  ===============================================  ==============================================
SRAM             each SRAM's outline grown by 2.16 um all round   the macro's halo, where the rows are cut 1.08
                                                                  um round the outline, and the next 1.08 um of
                                                                  rows
SRAM pin edge    4.32 um more in front of the pin edge            the hold buffers of the SRAM's inputs, since
                                                                  every input needs about 50 ps of hold, a few
                                                                  buffers an input
port zone        10.8 um deep from the core edge and 2.16 um      the port registers and the cells between them
                 along either side of each pin of ``tri_*``       and their pins, which stood at most 8.2 um
                 (west), ``m_axi_*`` (east), ``s_axil_*`` and     from their pins in release 1.4's 1.2 GHz
                 ``irq`` (north), merged by interface             layout of commit c6e8bb1 (median 2.6 to 4.8
                                                                  um by interface)
taps, end caps   their sites                                      fixed cells
===============  ===============================================  ==============================================

The M5 pin guards lie over the state RAMs' pin edges, inside the SRAM
keep-out.

The plan is generated by ``make spare-plan`` (``flow/spare_plan.tcl``) from the
1.2 GHz grade's global placement of release 1.4's netlist (commit c6e8bb1),
which is also the placement that release 1.5's flow has when the spares go in.
It is committed as ``flow/spare_sites.tcl``, whose header names its generator
and source. Both grades and every later release of this footprint place exactly
its clusters, and the plan is not made again once base masks exist. Distances
are Manhattan, from a cell's centre to a cluster's centre (the middle of its
wider row, on the line between its two rows). The plan works in two steps:

1. Forty clusters are shared over a grid of 8 x 6 tiles, about 20.8 x 19.8 um
   each, in proportion to each tile's logic cells, so that their density
   follows the logic. A tile with n clusters is cut by x into n slices of equal
   cell count, and each cluster goes to the centroid of its slice, snapped to
   the nearest origin on a free pair of rows clear of the keep-outs. A placed
   cluster keeps every later one 2.16 um away.
2. Clusters are then added one at a time at the worst point, until every logic
   cell and every keep-out sample has a cluster centre within 21 um and a
   second within 30 um. The samples lie on a 2 um grid over the keep-outs'
   rows, because the port registers and the SRAMs' hold buffers will stand
   there.

The plan's run on release 1.4's 1.2 GHz global placement gave these figures:

=================================================  ========
Figure                                             Plan
=================================================  ========
logic cells at global placement                    53,407
keep-out samples                                   723
clusters by tile                                   40
clusters added for reach                           20
worst distance to the nearest cluster centre       20.5 um
worst distance to the second nearest               29.6 um
=================================================  ========

The 60 clusters hold 900 spares (780 gates and 120 flops) and 120 tie cells.
The spares are 1.81% of the 1.2 GHz grade's 49,829 cells at synthesis in
release 1.4 and 1.87% of the 1.067 GHz grade's 48,244, or 2.05% and 2.11% with
the tie cells. They add 126 um2 of cells, 0.64% of the core.

Every logic cell must have a spare of each kind within 25 um, centre to
centre. A cluster centre within 21 um gives that, because the farthest cell of
a kind stands at most 2.3 um in x and 0.27 um in y from its cluster's centre,
and detailed placement moves the logic cells by about 1 um after the spares go
in. The second reach of 30 um gives every logic cell two clusters, 26 gates
and 4 flops, which covers twice release 1.2's change.

We keep the bound of 25 um, and the wire delay at 833 ps allows it. With the
platform's layer RC (46 ohm and 0.18 fF per um on M2, 36 ohm and 0.15 fF on
M3), 25 um of M2 has about 1.2 kohm and 4.6 fF. The wire's own delay is
under 3 ps, but its load costs an x1 gate about 6.4 ps per fF at SS, about
30 ps in all, which agrees with the 1.3 ps/um of the write master's outputs
(section Port register placement). An INVx2 takes about half that and the
BUFx4f about 6 ps. The spare gate's own delay and the load that the detour
adds to the tapped net's driver come on top. On the trial of the 1.2 GHz grade
one spare gate within 13 um cost 42 to 82 ps at SS, the most where a slow hold
buffer drove the tapped net (design review, P1). These figures are estimates.
At 833 ps, 1,853 of 13,187 register inputs and clock gate enables keep less
than 50 ps at SS, so these classes of path cannot take a spare gate in the
1.2 GHz grade:

* the triangle inputs, except where a fix retires a slow hold buffer for the
  LVT spare buffer and the input's hold at FF covers that buffer's delay
  (design review, P8),
* the write master's port registers,
* the triangle queue's entry gate enables and counts.

A fix on such a path moves its logic one register away from the port, or joins
its new term at the earliest input of the same function (below), or waits for
a base-layer change of that grade.

The plan's figures hold for the 1.2 GHz grade's global placement. The 1.067
GHz grade places the same clusters into its own placement of the same RTL,
and only the check holds its distances. The run record Spare cells gives both
grades' figures on their built layouts.

Ties and outputs
----------------

Every input pin of a spare, the flop's D, SI, SE and CLK included, is on its
cluster's tie net, which the cluster's TIELO drives. That is 36 pins and
24.7 fF at SS on one tie cell. The TIEHI's output is open, kept for a fix that
needs a constant one, and every spare output is open. A fix moves a pin from
the tie net to its own net in one change of the wiring, and no spare input is
left floating at any point.

How the flow keeps them
-----------------------

The stage ``flow/spare_cells.tcl`` runs right after global placement
(``POST_GLOBAL_PLACE_TCL``), so the placed design that CI checks holds the
spares. It places each cluster at its plan origin, and stops the flow if the
rows there are blocked, which means the plan is stale. Every spare and tie cell
is LOCKED (FIXED in the DEF), so no legalizer moves it. The gates, the tie
cells and the tie nets are marked dont_touch, which repair_design,
repair_timing for setup and hold, buffer removal and the resizer respect.

The flops are not marked, because the tree builder stops on a dont_touch flop.
They are held by their fixed place, by their pins on the marked tie net, and
by lying on no timed path, with the clock tied and the output open. The later
scripts reach no spare either. The scan re-stitch skips ``spare_*`` by name,
Vt recovery takes only unmarked LVT and SLVT cells (the spare flops are RVT),
the timing ECO's repair passes over them as the flow's repair does and its trim
takes out only input hold delay buffers, and the branch trim swaps only
clock-tree buffers.

``make spare-check`` holds these rules on the placed design in CI, and the own
checks hold them again on the final views of each grade:

* the plan's 60 clusters, each with the kinds, masters and counts of the
  cluster table, and the spares' share of the synthesis cells within 1% to 3%,
* every spare and tie cell fixed at its plan place, overlapping no other cell,
* a spare of each kind within 25 um of every logic cell,
* at least 18 spare gates and 2 spare flops within 30 um of every logic cell,
  reported by region,
* every spare input on its own cluster's tie net, driven by that cluster's
  TIELO alone,
* every spare output and every TIEHI output open.

Its self-test must see it fail on a copy of the placed design with one cluster
removed, and on one with a spare input taken off its tie net.

After a fix the check takes the fix's list of used spares. A listed spare must
be on the fix's nets (its output driving a load, no input floating, at least
one input off the tie net, a flop's clock off it), every other spare stays tied
and open, a wired spare that is not listed fails, and the spares left are
counted by kind. Distance and reach count the spares left only, and the
distance of each kind is then held to the 30 um of the second reach, since a
kind that a fix took from a cluster is next found in a neighbour.

Spare flops
-----------

The spare flops are SDFHx1 scan flops, so that a fix can stitch a new register
into its chain in metal. Their clock pins are tied low, and they are neither
on the clock tree nor in the 16 chains, which keep release 1.4's lengths of
825 and 826 flops.

On the tree, each of the 120 flops would draw 0.83 fJ a cycle with its output
unchanged (0.60 fJ inside and 0.23 fJ for its clock pin, from the TT Liberty as
in section Idle registers). That is about 0.12 mW at 1.2 GHz, 33 uW of it in
the pins, before the leaf wire and any buffers that reach 60 scattered
clusters, and the tree builder would have 120 more sinks to balance. Tied, the
flops draw only leakage, and the tree builder sees release 1.4's sinks. A fix
that uses a spare flop connects its clock pin to the clock net of the nearest
register that shares its clock and clock gate in the patched netlist, as
release 1.2's stage did (design review, P6). That adds one pin (0.45 fF at SS) and a few um of wire to a leaf
driven by a BUFx12f or BUFx16f, which slow by at most 0.45 ps per fF at SS, so
the registers on that leaf move by under 1 ps (estimate). The power of the
built layouts is measured in the run record Spare cells.

A flop with a tied clock cannot shift, which keeps the spares out of the
chains. A fix stitches its spare flop into the chain whose last flop of the
same clock is nearest, with SE on the nearest ``scan_en`` net, and its new hops
follow the rule of section Scan chains. The chains may then differ by two
flops, which costs one shift cycle at 10 ns (design review, P7).

Metal-only ECO procedure
------------------------

The next release makes its fixes as a metal-only ECO on the final database of
release 1.5, rebuilt from its commit. The base layers are every layer that the
cells draw on, together with the placement of every cell and filler:

==================  ========================================================  ==========
Layers              Contents                                                  In a fix
==================  ========================================================  ==========
front end, V0, M1   every cell and filler (well, fin, active, gate, gate      stay
                    cut, selects, SDT, LISD, LIG, V0 and M1, and the LVT
                    and SLVT implants), and the M1 rails
V1, M2              the shapes that cells draw there (pins and inner wiring   stay
                    of the flops, latches, clock gates and a few others)
M2 to M7            the grid (M2 rails, M5 to M7 straps and the via stacks    stay
                    between them)
V7, M8, V8, M9      the grid and the block's supply pins                      stay
V1 to V6, M2 to M7  signal wiring                                             may change
==================  ========================================================  ==========

The combinational spares draw pins and wiring on M1 alone. The SDFHx1 also has
its D, SE and SI pins and part of its inner wiring on M2 and V1. Those shapes
are part of the cell and stay, while the rest of the V1 and M2 masks may
change. Signals never route above M7, and V7 and the layers above it do not
change at all.

A fix reaches a spare's M1 pin by a new V1 via up to M2. The kit's V1 via has
an M1 enclosure of 0.018 x 0.022 um, as wide as an M1 pin, and one that lands
on a pin adds nothing to M1. The free site between cells keeps the M2 tracks
over each pin clear of the neighbours' pins, so the router can reach every
spare pin with the base layers fixed.

A fix goes in these steps:

1. The RTL change is a patch in ``eco/``, and the changed cones are found as in
   release 1.2 (section Functional ECO of release 1.2). Each new gate and flop
   is then mapped onto a spare in reach, instead of being added. The mapping
   times the changed cone on the start database and joins a new term at the
   earliest input of the same function, and the mapped fix is timed with
   placement parasitics before routing. Mapped as synthesis built it, an extra
   term in setup's cull decision cost 51.6 ps on a late net, and joined at the
   queue's early input it cost 6.1 ps (design review, P2).
2. On the database, each spare pin that is taken leaves its tie net and joins
   the fix's net. A gate that the fix retires stays in place with its output
   disconnected and its inputs still driven. No cell is added, moved, resized
   or removed, and the fillers stay.
3. Global routing runs incrementally, every net whose pins changed loses its
   wires, and the router routes them on M2 to M7. It may move a few
   neighbouring nets as well, as in release 1.2, which stays within the layers
   that may change.
4. The views are written and signed off under an ECO configuration of its own,
   with the locked limits and a ``[frozen]`` table against release 1.5's final
   layout of the grade.

For the 1.067 GHz grade that table reads as follows, and the 1.2 GHz grade's
starts from its own build folder:

.. code-block:: toml

   [frozen]
   start = "build/flow/final/tiler.def"
   keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]

``placement`` and ``base_layers`` hold every cell, filler included, to its
place and master. ``layers`` names the layers whose wires, vias and fill must
stay as they are, which are V7 to M9, where only the grid lies. M1 stays out of
the list, because the DEF writes every V1 via under M1 and every fix adds V1
vias on spare pins (design review, P4). The cells' own M1 is held by
``base_layers``. The M1 and M2 rails and the M5 to M7 straps share their layers
with signal wiring, so the table cannot hold them by layer, and the
sign-off's power grid and IR drop checks cover them. Before the base masks are
released, one trial fix (a control register bit, on a copy of the final
database) runs through this table to show that it reads as intended. ``clock_tree`` is kept while no spare flop joins
the tree. A fix whose spare flop joins a leaf lists that flop under ``except``
with its reason, as release 1.2 listed its new flop. The spares that a fix uses
are in the start layout already and are listed nowhere as added cells, and
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` must
all read 0.

After such a fix the GPU top owner takes the netlist, SPEF, timing models and
power anew, and a GDS whose layers from V1 to M7 have changed. The LEF, the
footprint, the pins and the base masks stay, and scan patterns are made again
where a spare flop joins a chain.

Metal-only ECO of release 1.6
=============================

Release 1.6 adds front-face culling (``CTRL.CULL_FRONT``, bit 5, the
Mures-TLR interface, section Registers) to both grades as a metal-only fix on
release 1.5's final database, by the procedure of section Metal-only ECO
procedure. No cell is added, moved, resized or removed. Every new gate and
both new flops are spares, and the fix's own wiring runs on V1 to M5.

Release 1.7 lays both grades out again from an RTL that holds ``CULL_FRONT``,
so its spares are all unused again. This section describes the fix as release
1.6 made it, which its commit (1e9b5b9) rebuilds with ``make eco-release``.

The frozen design stays as it is. ``rtl/``, ``tb/``, ``model/``, ``tests/``,
the constraints and release 1.5's flow rebuild release 1.5's databases of both
grades exactly. The RTL change is ``eco/cull_front_rtl.patch``, and the
testbench, model and case changes are ``eco/cull_front_tb.patch``. ``make
eco-sources`` applies both to a copy under ``build/``, with exact context, and
the copy is synthesized with release 1.5's script and each grade's
constraints. That netlist is what the sign-off's equivalence check compares
the fix against.

The function
------------

In RTL the change is two registers and one term. ``CTRL.CULL_FRONT``
(``u_regs.config_cull_front``) is written and reset with the other ``CTRL``
bits, behind the register gate, and reads back in bit 5. Setup keeps a pass
copy (``pass_cull_front``) that the configuration gate samples at the pass's
first beat, as it samples ``CULL_BACK``. The cull decision gains the term
``pass_cull_front && front_facing``, where front-facing is the sign of the
area against the pass's ``FRONT_CCW``.

The netlist has no net for that term. The plan builds it from the sign
(a copy of ``stage4_area[33]``) and the pass copy of ``FRONT_CCW`` with one
XOR, and joins it where the culled net is used. There are two users, and
both are met early:

* the triangle queue's keep gate, which drops a triangle that is culled or in
  error unless it is a marker. The new term joins the gate's error input, an
  early flop output, instead of the late culled net (design review, P2).
* the culled counter's input inverter in setup, which feeds
  ``event_culled``. The new term joins ahead of it.

Mapping
-------

``flow/cull_front_plan.py`` makes the plan from the grade's final netlist and
DEF. It finds each net that a new gate reads by its function, from 2,048
random states of the flops (with the ``CTRL`` read in half of them and a
zero area in a quarter), and by structure where the function alone is
ambiguous, and it stops when a net is missing or not unique. Each new gate
takes the nearest free spare of its kind to the cells it connects. The
front-facing XOR stands by the base layout's cull gate, and the copy of the
sign that it reads is chosen in the stage, from the copies of the sign flop's
own buffer tree within 40 um: the earliest at SS, once its wire is counted at
1.5 ps/um, among those that keep 30 ps of setup slack on their own paths. The
plan ends in a list of pin moves and the list of used spares.

=====================================  ====================  ======================  ======================
New logic                              Spare kind            ``tiler_1200``          ``tiler``
=====================================  ====================  ======================  ======================
``CTRL.CULL_FRONT``                    flop                  ``spare_c50_flop_0``    ``spare_c50_flop_0``
hold multiplexer on the complements    ``ao22``              ``c50``                 ``c50``
register-slave reset, high             ``inv``               ``c50``                 ``c50``
next state with reset                  ``nor2``              ``c50``                 ``c50``
``CULL_FRONT`` for the pass copy       ``inv``               ``c50``                 ``c50``
read-back into ``s_axil_rdata[5]``     ``oa21``              ``c50``                 ``c50``
pass copy ``pass_cull_front``          flop                  ``spare_c42_flop_0``    ``spare_c47_flop_1``
hold delay of the pass copy's input    buf, 2 nand2,         ``c42``                 ``c47``
                                       2 nor2, 2 inv
front-facing                           ``xor2``              ``c44``                 ``c47``
pass copy, high                        ``inv``               ``c52``                 none
queue join                             ``ao21`` / ``oa21``   ``c52``                 ``c47``
front cull term for the counter        ``nor2``              none                    ``c49``
counter join                           ``ao21``              ``c44``                 ``c47``
=====================================  ====================  ======================  ======================

Each grade takes 18 spares, 2 flops and 16 gates. ``make eco-plan`` writes the list by name
(``used_spares.txt``), which the spare check takes.

The grades' synthesis gave the culled net opposite polarities, so the joins
differ. In the 1.2 GHz grade the queue reads culled and error high, and the
new term joins as ``AO21(pass, facing, error)``. The counter's inverter reads
the culled net there too, and the term joins ahead of it as ``AO21(pass,
facing, culled)``, placed by the culled net's driver, so that the late net
gains one pin and little wire. In the 1.067 GHz grade both are read low, and
the queue's join is ``OA21(pass_n, facing_n, error_n)``, where the pass
copy's QN serves directly. The culled net there also drives the queue's
late gate, so the counter's term joins behind the counter's inverter, whose
output has only the ``event_culled`` gate as load, as ``AO21(term, term,
culled)`` with ``term = NOR2(pass_n, facing_n)``.

A first mapping took the XOR's sign from the nearest copy and put the
counter's join by the counter's inverter with an ``AO22`` whose two inputs
sat on the culled net. The routed 1.2 GHz grade then missed setup by 13.2 ps
on ``u_binning.u_queue.count[3]``, through the slow copy of the sign and the
culled net's new load, and the 1.067 GHz grade by 9.3 ps through the sign
tree's own paths. The choice of the copy by arrival and slack, and the joins
above, left both grades' worst setup at the flow's release 1.5 figures (run
record Metal-only ECO). The read-back joins ahead of the inverter that drives
``s_axil_rdata[5]``'s flop, as ``OA21(read_ctrl_n, cull_front_n, d_n)``, with
the synthesized ``CTRL`` read select. The register takes the ``CTRL`` write
select and its complement from release 1.5's ``CULL_BACK`` logic, and the
write data bit's QN, so that ``AO22`` gives the next state's complement and a
``NOR2`` with the reset gives the next state.

The register slave's clock reaches the new ``CTRL`` flop about 100 ps before
the configuration gate's clock reaches the pass copy at FF, and the wire
between them adds little, so the pass copy's input runs through a chain of
seven spares in its own cluster (a buffer and three inverting pairs, the NAND
and NOR pairs with their inputs joined), as the base layout has hold buffers
on the same path of ``CULL_BACK``. That chain takes 202 ps at SS and 53 ps at FF in the 1.067 GHz grade,
and 224 and 65 ps in the 1.2 GHz grade, on a path with over 470 ps of setup
slack left.

Clocks and scan
---------------

Each new flop's clock pin joins the leaf net of the register that it sits
beside and that shares its clock and gate: ``CULL_BACK``'s leaf of the
register gate for the ``CTRL`` flop, and ``pass_cull_back``'s leaf of the
configuration gate for the pass copy (design review, P6). That adds one
pin and a few um of wire to each leaf, and the leaf is routed again as a
whole, so its sinks move by up to 1.7 ps at SS in the 1.067 GHz grade and by
-0.9 to +3.6 ps on the 1.2 GHz grade's register gate leaf, more than the
estimate of section Spare flops. No path fails from it in the ECO's sign-off. Each SE joins the same neighbour's
``scan_en`` net, and each flop ends the chain whose last flop of the same
clock is nearest, taking that flop's QN on SI and driving the chain's output
buffer (design review, P7). The register gate's flop ends chain 9 in both
grades. The pass copy ends chain 6 in the 1.2 GHz grade and chain 7 in the
1.067 GHz grade. Two chains then hold one flop more, and the chains differ by
two flops at most.

Layers
------

The fix's new wires run on M2 to M5. Every spare pin is on M1 and is reached
by a V1 via, the short nets of a cluster stay on M2 to M4, and the long nets
(the new bit from the register slave to setup, about 80 um) use M4 and M5.
The router would otherwise take M6 and M7 for the long nets and move
neighbouring wires there, so the stage routes in a session of its own. There,
every net whose pins did not change becomes a special net with its own
shapes, which the router treats as fixed, and only the touched nets are
routed, on M2 to M5 (``flow/metal_route.tcl``). Their wiring is then spliced
into the database with the moved pins (``flow/metal_splice.py``), so no other
net's wiring changes at all.

A net that gains or loses a pin is routed again as a whole, and its release
1.5 wiring goes, including any part above M5. In each grade exactly one such
net had wiring on M6: the ``CTRL`` read select ``u_regs._0542_`` in the
1.2 GHz grade, which gains the read-back's input, and the pass copy of
``FRONT_CCW`` (``u_binning._3458_``) in the 1.067 GHz grade, which gains the
XOR's input. Their M6 wires and V5 vias are removed, and nothing is added on
M6. M6 is therefore the highest changed layer (by removal), and V6 and every
layer above it stay exactly as in release 1.5. The ECO's ``[frozen]`` table
holds them all by layer, besides the placement, the base layers, the pins,
their order, the outline and the clock tree:

.. code-block:: toml

   [frozen]
   start = "build/flow/final/tiler.def"
   keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
   except = ["spare_c50_flop_0", "spare_c47_flop_1"]

The two flops under ``except`` are the new registers, whose clock pins join
the tree's leaves, so the tree gains two sinks. The 1.2 GHz grade's table
starts from its own build folder and lists ``spare_c42_flop_0``. The
comparison of each grade's GDS with release 1.5's, layer by layer (``make
eco-gds-compare``), lists the masks that change, which the integration
notes, section Release 1.6, give for the GPU top.
