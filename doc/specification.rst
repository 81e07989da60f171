MIMO decoder specification
==========================

``mimo_decoder`` is the phase-coded MIMO OFDM radar decoder of the imaging radar SoC. Four
transmitters each apply a per-subcarrier phase code across groups of four OFDM symbols. The
decoder takes one range bin at a time from the OFDM demodulator, removes the base-symbol phase,
applies the bin's 4x4 inverse code matrix to separate the transmitters, and corner-turns tiles of
128 bins into virtual-channel-major order for the range-transform engine. Four decoders serve the
SoC's 16 receive channels and together recover 64 virtual channels.

The block is hardened flat on ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). Ports and
registers are listed in :doc:`interface`, and chip-level rules in :doc:`integration`.

Normal operation
----------------

Firmware loads the inverse codebook, writes the seeds, the shift and the frame length, and sets
``ENABLE``. Each pulse on ``frame_start`` then starts a frame. The decoder copies the settings,
reseeds its sequence generator, fetches the first bin's matrix and raises ``s_axis_tready``. It
accepts ``128 * TILES`` bins, 16 samples each, decodes them and delivers each tile on
``m_axis``. After the frame's last bin the input stays not ready until the next strobe.

Throughput is one input sample and one decoded sample per cycle, so a bin takes 16 core cycles.
The pipeline never stalls inside a tile. Backpressure from ``m_axis_tready`` reaches
``s_axis_tready`` only at tile boundaries.

Sizing
------

``LANES`` (``L``, in ``mimo_decoder_pkg``) sets the number of receive channels that one decoder
serves. It may be 2, 3 or 4, and is 2 in this implementation, the count nearest the planned
50,000 placed cells (``runs/lanes.rst``). With ``L`` lanes a decoder handles ``4L`` virtual
channels and the SoC carries ``16/L`` decoders, so eight decoders at ``L = 2``. Every index below
is written in terms of ``L``.

Sample order
------------

Within a bin the demodulator sends the samples in symbol-major order. Sample ``k = L*s + r``
carries symbol ``s`` (0 to 3) of receive channel ``r`` (0 to ``L-1``). Each sample is 16-bit
signed I in ``s_axis_tdata[15:0]`` and 16-bit signed Q in ``s_axis_tdata[31:16]``.
``s_axis_tlast`` is high on sample ``4L-1``, the bin's last.

A bin always occupies 16 bin slots. Slot ``n = 4s + r`` carries sample ``k = L*s + r`` when
``r < L``. Slots with ``r >= L`` take no sample, and ``s_axis_tready`` is low in them. The slot
counter advances on every accepted sample and on every empty slot, so with ``L = 4`` one sample is
accepted each cycle and with fewer lanes each lane still receives one sample in four cycles.
``s_axis_tvalid`` may drop at any point of a bin, and the bin then simply takes longer.

The decoder compares ``s_axis_tlast`` with its own sample count on every accepted sample. A
mismatch sets the sticky status bit ``TLAST_ERROR``. The decoder keeps its own count, so the data
stays aligned to the count.

Virtual channel ``v = L*t + r`` belongs to transmitter ``t`` (0 to 3) and receive channel ``r``.

Sequence generator
------------------

Two 32-bit xorshift generators give the base-symbol phases and the matrix index. One step of
either generator is::

    x = x ^ (x << 13)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)

with every shift a logical shift of a 32-bit word. At a frame start the phase state is loaded
from ``PHASE_SEED`` and the index state from ``INDEX_SEED``. For bin ``b`` of the frame (0 for
the first):

* the phase state is stepped four times, and ``phase[s]`` is bits 31 to 22 of the state after
  step ``4b + s + 1``;
* the index state is stepped once, and ``index`` is bits 31 to 26 of the state after step
  ``b + 1``.

A seed of 0 stays 0, which gives phase 0 and matrix 0 for every bin. The hardware runs one bin
ahead, so the next bin's phases and index are ready before the current bin ends.

Sine table
----------

The phase ``p`` (10 bits) stands for the angle ``2*pi*p/1024``. A quarter-wave table holds::

    T[k] = round(2047 * cos(pi * k / 512)),   k = 0 to 256

rounded to the nearest integer (no value lies on a half). With ``q = p[9:8]`` and ``m = p[7:0]``,
the 12-bit signed cosine ``c`` and sine ``s`` are:

=====  ==============  ==============
q      c               s
=====  ==============  ==============
0      ``T[m]``        ``T[256-m]``
1      ``-T[256-m]``   ``T[m]``
2      ``-T[m]``       ``-T[256-m]``
3      ``T[256-m]``    ``-T[m]``
=====  ==============  ==============

The table is held in logic as a case statement that ``scripts/sine_table.py`` generates.

Rounding
--------

Both rounding steps use the same two functions.

``rhe(x, n)`` divides the integer ``x`` by ``2^n`` and rounds half to even. With
``f = floor(x / 2^n)`` and ``rem = x - f * 2^n``, the result is ``f + 1`` when
``rem > 2^(n-1)``, or when ``rem = 2^(n-1)`` and ``f`` is odd, and ``f`` otherwise.

``sat16(x)`` limits ``x`` to the range -32768 to 32767.

Base-symbol removal
-------------------

Each sample ``y = yi + j*yq`` of symbol ``s`` is multiplied by the conjugate phasor of
``phase[s]``, with ``c`` and ``s`` from the sine table::

    ri = yi * c + yq * s
    rq = yq * c - yi * s
    y'i = sat16(rhe(ri, 11))
    y'q = sat16(rhe(rq, 11))

The products and sums are exact (29-bit signed).

Decode
------

The codebook holds 64 inverse code matrices, which firmware computes and loads. Entry
``C[t][s]`` of a matrix is complex, 16-bit signed I and Q in Q2.13. Lane ``r`` computes, for each
transmitter ``t``::

    pi[t][s] = Ci[t][s] * y'i[r][s] - Cq[t][s] * y'q[r][s]
    pq[t][s] = Ci[t][s] * y'q[r][s] + Cq[t][s] * y'i[r][s]
    acc[t]   = sum over s = 0 to 3 of p[t][s]          (36-bit, I and Q apart)
    x[t][r]  = sat16(rhe(acc[t], 13 + SHIFT))           (I and Q apart)

The sums never overflow 36 bits. ``SHIFT`` is 0 to 7. The result ``x[t][r]`` is virtual channel
``v = L*t + r`` and is packed as a 32-bit word with I in bits 15 to 0 and Q in bits 31 to 16.
Every result is bit-exact to the reference model in ``model/``.

Lane ``r`` holds sample ``y'[r][s]`` for four cycles and issues one complex multiply-accumulate a
cycle, for ``t = 0`` to 3, into accumulator ``t``. The operation for ``s = 0`` loads the
accumulator instead of adding. Lanes are staggered by one cycle, so at full rate each lane is busy
every cycle.

The bin's matrix is read from the codebook SRAMs into a 512-bit read register one bin ahead. Each
lane loads its 512-bit coefficient register from the read register at its own bin boundary (the
arrival of its ``s = 0`` sample), in one cycle, through buffers only. The read register is
refilled for the next bin only after the last lane has loaded.

Settings and bins in flight
---------------------------

Each bin carries the settings of the frame that accepted it. ``SHIFT`` and a first-of-frame mark
travel with the samples through the phasor stages and into the lanes, so a strobe never changes
the rounding of a bin that is still in the pipeline. The corner-turn writer acts on the
first-of-frame mark when the first result of the new frame reaches it, not when the strobe
arrives.

Result store
------------

The result store holds two buffers of ``4L`` entries of 32 bits, one for the bin being decoded
and one for the bin being read. Each entry has a valid bit that the lane sets when it writes the
entry. The corner-turn writer takes entries in virtual-channel order, one a cycle, each as soon as
its valid bit is set. At full rate this is never ahead of the lanes.

Saturation flag
---------------

A result saturates when ``rhe(acc[t], 13 + SHIFT)`` lies outside -32768 to 32767, in I or in Q.
A result that rounds to exactly 32767 or -32768 does not saturate. Each lane registers a flag
beside its result, on the result register's clock, so the flag always belongs to the result
beside it. The sticky bit ``SATURATED`` (STATUS bit 10) in frame control is set on the next core
edge when a lane's ``result_valid`` is high with its flag set. The bit is therefore set one core cycle after the
result register takes the saturated result. Counted from the core edge that accepts the lane's
symbol 3 sample of the bin (sample ``3L + r`` of lane ``r``), the sticky bit is loaded at edge
``11 + t`` for transmitter ``t``, and a STATUS read from that cycle on returns bit 10 set. The
accumulators' partial sums never reach the compare, so a partial sum out of range sets nothing.

The clear follows bits 8 and 9. A write of 1 to bit 10 with ``s_axil_wstrb[1]`` set registers
``saturated_clear`` in the control domain for one control cycle, and frame control acts on the
first of its two core cycles only (``saturated_clear`` high and its registered copy low). In that
cycle an event sets the bit again, so the event wins. A core reset clears the bit.

Corner turn
-----------

Eight 256x64 single-port SRAMs form two halves of four banks. Each half holds one tile of 128
bins. The writer fills one half while the reader empties the other.

Entry ``v`` of even bin ``2k`` (counted within the tile, ``k`` = 0 to 63) waits in the pairing
registers. When odd bin ``2k+1`` delivers entry ``v``, the writer writes the 64-bit word
``{x(2k+1, v), x(2k, v)}`` to bank ``v mod 4`` of the write half at address
``64 * (v div 4) + k``. Each bank sees at most one write in four cycles. A half is full when the
tile's last word has been written.

The reader empties a full half channel by channel. For ``v = 0`` to ``4L-1`` it reads addresses
``64 * (v div 4)`` to ``64 * (v div 4) + 63`` of bank ``v mod 4``, one word a cycle while its
output buffer has room. Each word goes out on ``m_axis_tdata`` with bin ``2k`` in bits 31 to 0 and
bin ``2k+1`` in bits 63 to 32. ``m_axis_tlast`` marks the 64th word of each channel, and
``m_axis_tuser`` marks the first word of the first tile of each frame. A tile is ``64 * 4L``
words.

The reader's output buffer holds 16 words. A half is freed once its last word has been read from
the SRAM, so the buffer lets the next tile start while the sink drains the previous one. A tile is
admitted at the input only when its half is free.

Sink rate
~~~~~~~~~

A tile takes 2,048 input cycles and gives ``256 L`` words. A sink that takes one word every second
cycle (one decoded sample per cycle) drains it in ``512 L`` cycles: 1,024 at ``L = 2`` and all
2,048 at ``L = 4``. The reader starts a few tens of cycles after a tile's last input sample, and
the 16-word buffer absorbs that start delay, so even at ``L = 4`` the input keeps 16 cycles per
bin. A sink slower than one word in two cycles, averaged over a tile, slows the input at tile
boundaries and loses no data.

Frames
------

``frame_start`` starts a frame when ``ENABLE`` is set, and is ignored otherwise. A strobe that
finds ``ENABLE`` set copies ``SHIFT``, ``TILES``, ``PHASE_SEED`` and ``INDEX_SEED`` in the cycle in
which it acts. The start or restart that it causes uses that copy, even if ``ENABLE`` clears or the
control domain is reset before it begins, and a later strobe while a restart waits replaces the
copy. At a start the core reseeds the generator, discards any look-ahead, computes bin 0's phases
and index, and refills the codebook read register. ``s_axis_tready`` is low meanwhile, for at most
16 cycles, and afterwards until the first tile's half is free.

A frame accepts ``128 * TILES`` bins. ``TILES = 0`` gives a frame that accepts no bins and ends at
once. After the last bin the input stays not ready until the next strobe.

The decoder registers ``frame_start``, so a strobe sampled at one clock edge acts from the next. A
bin whose first sample is accepted at that next edge still belongs to the current frame.

A strobe that acts before the current frame has accepted its last bin is an early strobe. A strobe
that acts at the edge that accepts the frame's last sample is early too. The decoder finishes the
bin in progress (a bin is in progress once its first sample has been accepted, counting the edge
after the strobe) and then restarts with the strobe's copy. The restart begins ``5 - L`` edges
after the edge that accepts the bin's last sample, when the bin's empty slots have passed. With no
bin in progress the restart begins 1 to 5 edges after the strobe acts, once a codebook read into
the read register has landed, so whether a strobe in those edges finds it begun is free. A strobe
that acts at the edge at which a restart would begin delays it by one edge, and the restart takes
that strobe's copy. The incomplete tile is discarded without output: its bins are still decoded and
written, but the writer starts the new frame's tile 0 in the same half when the first-of-frame mark
reaches it. The sticky bit ``RESTART`` is set and ``RESTART_COUNT`` counts the event. Tiles that
were already complete are delivered as usual, before the new frame's first tile. A tile that the
bin in progress completes is delivered too.

Clearing ``ENABLE`` lets the current frame finish with its copied settings, and no new frame
starts. So does a reset of the control domain alone. A restart that a strobe has already asked for
still takes place with its copy.

Codebook
--------

The codebook occupies byte addresses 0x1000 to 0x1FFF. Entry ``C[t][s]`` of matrix ``m`` is the
word at ``0x1000 + 4 * (16m + 4t + s)``, with I in bits 15 to 0 and Q in bits 31 to 16. Matrix
rows ``t = 0, 1`` lie in SRAM 0 and rows ``t = 2, 3`` in SRAM 1, at SRAM address ``m``, with entry
``(t, s)`` at bits ``32p + 31`` to ``32p``, where ``p = 4 * (t mod 2) + s``.

Writes go through one 256-bit staging register. A write updates word ``p`` of the staging
register under its byte strobes. The write of a word with ``p = 7`` then commits the whole staging
register to its SRAM row. Firmware therefore writes the eight words of a row with the ``p = 7``
word last. The staging register keeps its content between rows.

Codebook writes are accepted only while no frame is in progress and ``ENABLE`` is clear. Any other
codebook write completes with SLVERR and has no effect, on the staging register too. A commit
that a core reset ends, or that the core refuses because a frame has just started, also
completes with SLVERR and writes no row. The staging register's content is then undefined, so
after such an SLVERR firmware writes all eight words of the row again. Either reset leaves it
undefined as well. Codebook reads
are accepted at any time. A read waits for a cycle in which the decoder does not read the codebook,
and returns the word from the SRAM.

Pipeline and decode latency
---------------------------

The latency bound is 28 core cycles from a bin's last accepted sample to its last result leaving
the result store. The corner turn is scheduled on it.

=====================================  ======  ================================================
Stage                                  Cycles  Registers
=====================================  ======  ================================================
Input                                  1       input register, slot count, bin tags
Phasor                                 4       sine table, products, sums, rounding
Lane                                   5       sample, operand select, products, complex sum,
                                               accumulate
Rounding and store                     2       rounding register, store entry
=====================================  ======  ================================================

Each product stage holds a carry-save product (a sum word and a carry word) with no carry
propagation, and the stage after it compresses the terms and adds once. This keeps every stage
of the multiply inside the 909 ps cycle at the slow corner.

The writer reads a bin's entries in channel order, one a cycle, starting with channel 0, whose
last operation (lane 0, symbol 3) ran ``L - 1`` cycles before that of the bin's last sample. At
``L = 2`` the last entry leaves the store 19 cycles after the bin's last sample, nine cycles
inside the bound. An assertion in ``mimo_decoder`` checks the bound on every bin, and
``scripts/check_latency.sh`` measures the figure over two tiles at full rate.

Clocks
------

``core_clk`` runs at 1.1 GHz (909.09 ps). ``ctrl_clk`` runs at 550 MHz (1,818.18 ps). The SoC's
clock controller divides ``ctrl_clk`` from ``core_clk``, and every rising edge of ``ctrl_clk`` is
aligned with a rising edge of ``core_clk``. Both are timed as one synchronous family, and a path
between them is timed in one core period. There is no asynchronous input.

A signal from the core domain to the control domain is held for at least two core cycles, or
carried by a level handshake, so the control domain never misses it. A pulse from the control
domain lasts two core cycles, and the core domain acts on its first cycle only.

Scan shift runs both clocks at 250 MHz. ``scan_en`` switches every flip-flop to shift and every
clock gate to pass the clock. The SRAMs' chip enables are held low while ``scan_en`` is high.

Clock tree
~~~~~~~~~~

Both clocks enter on the north edge, ``core_clk`` at x = 79.0 um and ``ctrl_clk`` at x = 80.9 um.
Every flip-flop is clocked through exactly one leaf driver: a clock gate for a gated register, or
a buffer for one of the few ungated registers. The leaf drivers are grouped by place behind
group buffers, and the tree builder builds an H-tree from the trunk to the group buffers alone,
so no gated subtree has to be balanced against another. ``flow/cts_prepare.tcl`` makes the
leaves, the groups and the trunk before the builder runs, and ``flow/cts_finish.tcl`` completes
the tree after it.

===========  ===================================  ============================================
Level        Cell                                 Place
===========  ===================================  ============================================
Trunk        two BUFx12                           beside the clock pin, and midway to the middle
                                                  of the clock's leaves, held there
H-tree       BUFx12, the lowest level BUFx12 to   built by the builder from the trunk's net
             BUFx16f
Group        BUFx8 to BUFx16f                     middle of up to four leaf drivers within 30 um
Leaf driver  ICGx8DC, or ICGx5 for a leaf of up   middle of its leaf of up to 24 flip-flops
             to six flip-flops; BUFx16f or BUFx8  within 30 um
             if ungated
===========  ===================================  ============================================

Leaves
^^^^^^

Each clock gate's registers are split by place, halving along the longer side, until every
leaf has at most 24 flip-flops within 30 um of half-perimeter. A leaf of fewer than eight is
merged into the nearest leaf of the same gate where the two hold at most 32. The original gate
takes the leaf nearest to it, and a copy with the same enable and test enable takes each other
leaf. The ungated registers of each clock are split in the same way, each leaf behind a buffer.
Placement repair then buffers the enables, which now reach every copy of their gate. The 110
gates of the netlist become 445 leaf gates, and the 395 ungated flip-flops 22 leaves.

The leaf size follows from the sink density and the gate's drive. The 7,269 flip-flops sit in
about 28,800 um² of rows, mostly in bit-sliced columns, so 24 of them lie within a column of
about 25 um or a patch of about 10 x 10 um. Their clock pins load a gate with 11 fF (0.46 fF
each) and the wire with about 6 fF more. At SS, with a 30 ps input slew:

===========  ==========  ===============  ==============  ===========
Cell         Input (fF)  Delay at 17 fF   Slew at 17 fF   ps per fF
===========  ==========  ===============  ==============  ===========
ICGx1        2.1         100 ps           200 ps          5.1
ICGx5        2.1         45 ps            48 ps           1.0
ICGx8DC      5.7         30 ps            30 ps           0.6
BUFx16f      2.3         33 ps            19 ps           0.3
===========  ==========  ===============  ==============  ===========

A leaf of at most six flip-flops gets ICGx5 (BUFx8 if ungated), which at its load of 3 to 6 fF
is about as slow as ICGx8DC at a full leaf.

Groups, trunk and H-tree
^^^^^^^^^^^^^^^^^^^^^^^^

Four ICGx8DC inputs and their wire are about 30 fF, which a BUFx12 drives with a slew under
45 ps at SS, so a group holds at most four leaf drivers within 30 um. ``core_clk`` has 140
groups and ``ctrl_clk`` 10. Without the groups the builder left ``ctrl_clk``'s 29 leaf drivers
unclustered, and its lowest nets drove up to 15 gates each, 46 ps apart.

The first trunk buffer takes the tree off the SoC's driver. The core_clk pin lies about 100 um
from the middle of its leaves, and one BUFx12 driving that distance gives 58 ps of slew at SS,
so a second buffer stands midway. Both are held in place, because the builder otherwise moves
the driver of the net that it builds to the root of its H-tree. The builder is given only the
second buffer's net (``-clk_nets``), and leaves the nets below the group buffers as they are.

The builder stops its H-tree where a region holds 15 sinks or fewer, so each of its lowest
nets drives up to 15 group buffers across about 40 x 40 um. Their far pins read up to 86 ps of
slew at SS on global routing's estimate, most of it from M5's resistance (19 ohm/um). Each such
net of more than six groups (more than eight in release 1.2) gives the half of its loads farther
from the driver to a copy of the driver beside it, fed from the driver's own input, so no load
changes level. The builder's
nets, the copies' nets and the SRAM feeds below are routed at double width and double spacing
from M4 up (rule ``clock_wide``), which halves their resistance per um.

Each SRAM is clocked through two BUFx12, one beside the tree buffer that feeds it and one beside
its clock pin, from the net four levels above the nearest leaf driver. The SRAM is then clocked
about two buffer delays ahead of the flip-flops around it. The SRAM inputs need 50 ps of hold,
and the read paths keep their hold from the SRAM's 218 ps from clock to output. A feed that
spans over 115 um gets a third BUFx12 midway, and its SRAM is clocked one buffer delay later: in
``route-9`` the far pin of the 125 um feed of ``g_bank[3]`` read 76.6 ps of slew at SS, and that
of the 111 um feed of ``g_bank[2]`` under 50.3 ps.

Balance
^^^^^^^

Every flip-flop of a clock is the same number of cells from its port: 8 for ``core_clk`` and 11
for ``ctrl_clk``, whose root carries the delay chain below. What remains is the wire. The two
levels above the leaf drivers are balanced by size. Each buffer whose leaf drivers' mean arrival
at SS lies over 3 ps from its clock's median moves one step along BUFx8, BUFx12, BUFx24 and
BUFx16f (about 5 ps a step at its load), for up to three passes on each level. A buffer with
more than four loads stays at BUFx12 or above, since a BUFx8 driving a lowest net of the
builder's gave its far pins up to 81 ps of slew at SS.

``ctrl_clk`` has far fewer sinks than ``core_clk`` and a shallower tree. A chain of BUFx4 cells
beside its pin delays it, about 24 ps a cell, until its mean arrival at SS lies past
``core_clk``'s, and the chain's cell sizes then trim the gap to under 2 ps on the estimate. At
the chain's light load BUFx4 is the slowest of BUFx2 to BUFx6f, and each of the others takes 4
to 9 ps off. Each round swaps the one cell whose new size brings the two means closest. Paths
between the clocks are timed in one core period, with the SoC's own 20 ps of port skew already
in their uncertainty.

The budget is for the spread of the flip-flops' clock arrivals at SS, against the aim of
45.5 ps (5% of the period):

=================================================  ========
Part                                               SS
=================================================  ========
H-tree and groups, after balance                   20 ps
Leaf driver delay, 8 to 32 flip-flops              8 ps
Wire within a leaf of 30 um                        3 ps
Balance of the two clocks, and routing's shift     5 ps
Total                                              36 ps
=================================================  ========

Hold
^^^^

Hold buffers remain where a path has no logic of its own. A flip-flop to flip-flop path through
one inverter (SDFHx1 has only QN) has about 17 ps of slack at FF at zero skew, against the 10 ps
margin and 8 ps of hold uncertainty, so it takes a buffer whenever its capture clock is a few ps
late. The scan chains are reordered by leaf once the tree is built. Hold repair at the tree step
and at global routing may use the delay cells HB1xp67 to HB4xp67, which the platform's list of
barred cells (``*xp*``) otherwise excludes, because one of them gives the delay of two or three
BUFx2. The shift mode's repair at the tree step keeps them barred. The shift constraints time no
functional setup, and an HB4xp67 that this repair put on ``core_rst_n`` took 21 ps from that
input's setup at SS.

Measured tree
^^^^^^^^^^^^^

The figures below were measured by ``scripts/report_clock_tree.tcl`` on run ``route-10`` (commit
c25ba87) with parasitics extracted from the routed layout, on the final database before the ECO,
which holds the clock network. On release 1.2 (run ``route-11``, commit c698e86), whose flow
differs only in the ECO, ``make signoff`` read the same figures on the final layout. Arrivals are taken midway between the early and the late
analysis, so the derates do not count as skew.

=========  =============  ==================  ==========  ==========  ==============
Clock      Clock buffers  Root delay buffers  SRAM pins   Leaf gates  Levels to flop
=========  =============  ==================  ==========  ==========  ==============
core_clk   204            0                   10          417         8
ctrl_clk   16             5                   0           28          11
=========  =============  ==================  ==========  ==========  ==============

Clock buffers count every buffer of the tree but the ten beside the SRAM clock pins: the trunk,
the H-tree and its copies, the groups, the ungated leaves, the SRAM feeds and the one midway
buffer on the feed of ``g_bank[3]``.

====================================  ===============  ===============
Figure                                SS               FF
====================================  ===============  ===============
``core_clk`` insertion, mean and max  282 ps, 305 ps   175 ps, 195 ps
``ctrl_clk`` insertion, mean and max  288 ps, 296 ps   172 ps, 180 ps
Skew among all flip-flops             36.9 ps          37.7 ps
``ctrl_clk`` mean after ``core_clk``  5.5 ps           -3.1 ps
Bank SRAMs ahead of the flip-flops    83.3 ps          48.6 ps
Codebook SRAMs ahead of flip-flops    89.2 ps          56.0 ps
====================================  ===============  ===============

The gated flip-flops of ``core_clk`` spread over 31.0 ps at SS and the ungated ones over 26.7 ps.
The balance of the two clocks was 0.3 ps on the estimate at the tree step, and routing moved
``ctrl_clk`` 5.2 ps later, as it did by 5 to 6 ps in ``route-7`` and ``route-8``. The SRAM
clock pins arrive between 186.9 ps and 223.9 ps at SS; the latest is ``g_bank[3]``, behind its
midway buffer.

SRAM clocks
~~~~~~~~~~~

All SRAM slacks are estimates, because the SRAM models are typical-only and are timed through a
10% derate. On the final database of ``route-8`` (commit 604e91b), whose SRAMs were clocked as
above but without the midway buffer:

=====================  ========  =======  ========  =======
Paths                  Setup SS  Hold SS  Setup FF  Hold FF
=====================  ========  =======  ========  =======
Into the bank SRAMs    456 ps    70 ps    613 ps    12 ps
Out of the bank SRAMs  659 ps    49 ps    651 ps    93 ps
Into the codebook      406 ps    88 ps    597 ps    14 ps
Out of the codebook    419 ps    67 ps    527 ps    113 ps
=====================  ========  =======  ========  =======

On the final database of ``route-10``, no pin of the tree reads over the 60 ps clock-path limit
at any corner: the worst is 57.2 ps at SS, 53.6 ps at typical and 54.2 ps at FF, all at the input
of ``clkgroup_core_clk_140`` on one of the builder's lowest nets. The worst SRAM clock buffer
input reads 43.8 ps at SS (``g_bank[2]``, 111 um from its feed). The earlier runs are in
``runs/route_7.rst``: in ``route-8`` a lowest net of 11 groups that the split had not reached
(71.1 ps), and in ``route-9`` the 125 um feed of ``g_bank[3]`` before it had a midway buffer
(76.6 ps).

Power
~~~~~

The tree gated at the leaves costs clock power. On the sustained workload sign-off read 5.07 mW
in the clock network of release 1.2 (``route-11``) against 3.93 mW in ``route-6``, whose tree had
110 ICGx1 gates, and 76.03 mW in all against 75.01 mW, although the block lost 3,507 cells, most
of them hold buffers. The 445 leaf gates are ICGx8DC (5.7 fF of clock input each at SS, about
2.5 pF in all, against 0.23 pF for 110 ICGx1), and the 150 group buffers and the builder's nets at
double width add to the clock's load.

Since commit 0474a9d the flow makes each ICGx8DC leaf gate an ICGx5 (2.1 fF at SS) where the
leaf's clock pins then read at most 45 ps of slew at SS on the placement estimate, after the tree
is built and before the balance, so that the balance evens out the slower gates. The widest
leaves keep ICGx8DC (58 of 442 in trial cts-t29). The balance then sizes more group buffers up,
and the builder's lowest nets of over six groups are shared with a copy of their driver. On the
tree step's estimate this took the clock network from 5.13 to 3.82 mW and the skew from 38.3 to
29.4 ps (``runs/route_7.rst``). On release 1.3 (run ``route-12``, commit 0474a9d) sign-off read
3.99 mW in the clock network and 74.96 mW in all on the sustained workload, and ``make signoff``
read the skew among all flip-flops at 28.4 ps at SS and 28.3 ps at FF, with the worst clock-path
pin at 51.4 ps at SS. The measured tables above are those of release 1.2.

Clock slew
~~~~~~~~~~

Both modes' SDCs limit the transition on the clock path to 60 ps
(``set_max_transition -clock_path 60 [all_clocks]``), at every corner. The limit comes from the
tree's cells in the SS Liberty:

* A BUFx12 output rises in 15 ps into 5.8 fF and 56 ps into 46 fF, about 1 ps a fF. A group of
  four ICGx8DC inputs and their wire is about 30 fF, under 45 ps at the buffer.
* An ICGx8DC drives a full leaf (17 fF) with a 30 ps slew, and an ICGx5 a leaf of six (6 fF) in
  under 25 ps.
* The wire adds where it is long. M5 has 19 ohm/um, so a net of 130 um with 20 fF on it puts
  about as much again on its far loads as the buffer does. The builder's lowest nets span about
  40 x 40 um with up to 15 loads, and the SRAM feeds run up to 110 um, so both are routed at
  double width.
* At typical the same cells are 0.68 times as slow (BUFx12 into 46 fF: 38 ps against 56).

Global routing's estimate overstates the routed slew of a long net (78 to 81 ps against 60.6
to 64.0 ps at the same pins in ``route-4``), and it does not model a net's width. It is where
the tree's slew is first judged, and the routed layout decides.

``scripts/check_clock_slew.tcl`` measures the slew at every pin of the clock network on the final
layout (the ports' nets, each buffer and clock gate with its input and output, the SRAM clock
buffers, the dummy loads, and the clock pins of the registers and SRAMs), at SS, typical and FF
in both modes, and fails on any pin over the SDC's limit. ``make signoff`` runs it.

You can print the tree's tables for a routed database with:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
       run RUN_SCRIPT=$PWD/scripts/report_clock_tree.tcl CLOCK_CORNER=slow \
       ODB=$PWD/build/flow/results/asap7/mimo_decoder/base/6_eco.odb

``make signoff`` runs it at both corners.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low and synchronous to their own clocks. The SoC's
reset controller delivers them already synchronized. No flip-flop has an asynchronous reset. Each
domain registers its reset once before distributing it. The port-facing ready and valid outputs
also use the raw reset, so they fall at the first edge that samples the reset asserted.

Each domain sees the other's reset state through a registered copy. Every handshake between the
domains is cleared when either side is reset. Every clock gate's enable includes its domain's
reset, so gated registers take their reset values.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 8 core cycles. The control domain's copy of the core
reset state takes up to 2 core cycles to follow the registered reset, which takes one, and the
control side then needs one control cycle (2 core cycles) to drop a pending codebook request. The
remaining cycles cover the clock gate's latch and margin.

``ctrl_rst_n`` must stay low for at least 4 control cycles (8 core cycles). The registered
control reset clears the codebook request, and the core's acknowledge follows the request, so
the handshake is clear 3 core cycles after the reset is registered.

Core reset alone
~~~~~~~~~~~~~~~~

The frame ends, every pipeline and both corner-turn halves are emptied, the output buffer is
discarded and ``m_axis_tvalid`` falls. Status bits and counters in the core domain clear. The
codebook SRAMs keep their content. The control registers keep theirs. Register accesses
continue.

The control side samples ``core_rst_n`` at each of its edges and also keeps a registered copy of
the core reset state. From the first control edge that samples ``core_rst_n`` low until that copy
clears, it holds ``s_axil_awready`` and ``s_axil_arready`` low for codebook addresses. A codebook
transfer accepted before then whose row commit or read the core has not yet carried out completes
with SLVERR, writes no row and returns read data 0. One that the core has already carried out
completes normally.

After a core reset the demodulator must restart at sample 0 of a bin (see :doc:`integration`).
No frame starts before the next ``frame_start``.

Control reset alone
~~~~~~~~~~~~~~~~~~~

The control registers take their reset values, so ``ENABLE`` clears, and every AXI4-Lite
handshake is dropped. The registers take their reset values at the second control edge that
samples ``ctrl_rst_n`` low, so a strobe that acts at or before that edge still finds ``ENABLE``
set and copies the earlier settings. The current frame finishes with its copied settings, and no
later strobe starts a frame. A codebook row whose commit the core has already taken is written whole. One whose
request the core has not taken is dropped. Either way the row is never partly written.

Test
----

Full scan uses eight chains, one of them for ``ctrl_clk`` registers, and no chain mixes clocks.
Flip-flops are stitched after placement, by location. ``scan_in`` and ``scan_out`` stand in the
RTL with the outputs tied low until stitching. Clock gates are explicit ``clock_gate`` instances
whose test enable is ``scan_en``.

Power grid
----------

The grid is a mesh from the cell rows up to the block's supply pins on M9. Every layer carries
VDD and VSS straps in pairs, and the SoC's bumps feed the M9 straps (see :doc:`integration`).
M7 and below are shared with signal routing, so their straps are kept narrow. M8 and M9 carry
nothing but power and are drawn at the deck's maximum width of 2 um.

=====  ==========  ========  ==========  ========  =========================================
Layer  Direction   Width um  Spacing um  Pitch um  Placement
=====  ==========  ========  ==========  ========  =========================================
M1     horizontal  0.018                 0.54      follow-pins on the cell rows
M2     horizontal  0.018                 0.54      follow-pins over M1
M5     vertical    0.12      0.072       5.4       first VSS centre 0.3 um into the core
M5     vertical    0.12      0.072       2.7       over each SRAM, joined to its M4 rails
M6     horizontal  0.288     0.096       5.4       first VSS centre 0.513 um into the core
M7     vertical    0.032     0.032       5.376     on unreserved tracks 3k+1 and 3k+2
M8     horizontal  2.0       1.24        6.48      VSS centres at y = 3.96 + 6.48n um
M9     vertical    2.0       1.2         21.6      pair c centred at x = 7.76 + 21.6c um
=====  ==========  ========  ==========  ========  =========================================

The via arrays above M6 use a cut pitch of 0.078 um on V6 and V7 and 0.114 um on V8, because
pdngen's default arrays break the deck's via spacing. Each M7 strap meets each M8 strap of its
net through one column of 26 V7 cuts, and each M8 and M9 crossing holds 17 by 18 V8 cuts. The M8
offset keeps the top VSS strap's upper edge at 134.56 um, where it was with the earlier 16.2 um
pitch, so the M7 strap ends that the grid patch extends stay where they were.

Load and budget
~~~~~~~~~~~~~~~

The static drop limit is 3% of the analysis supply of 0.7 V, or 21.0 mV, on each rail. The grid
is sized for 2.7% (18.9 mV), so that 0.3% remains for differences between this layout and the
next one. The sign-off analysis loads the grid with 74.9 mW from the sustained workload, or
107 mA a rail. Of that, 58.9 mW is SRAM power, because the analysis adds the 2.5 mW per 256x64
SRAM and 4 mW per 64x256 SRAM that are given for IR analysis on top of each SRAM's own Liberty
power. Those figures alone give 28 mW, so the drops below carry about 31 mW more SRAM load than
intended, and they are estimates because the SRAM models are typical-only. VDD has 20 pads and VSS 15, so an average pad carries
5.4 mA on VDD and 7.1 mA on VSS.

Resistance by layer
~~~~~~~~~~~~~~~~~~~

The analysis takes the kit's sheet resistance for every layer, which is 0.401 ohm a square on
M7, M8 and M9. Note that this is about 50 times the extraction rules' value for M8 and M9, so
those layers dominate where the current has to travel sideways.

=====  =========================  ============  ============
Layer  Sheet or cut resistance    Strap width   ohm per um
=====  =========================  ============  ============
M2     0.832 ohm/sq               0.018 um      46.2
M5     0.463 ohm/sq               0.12 um       3.86
M6     0.380 ohm/sq               0.288 um      1.32
M7     0.401 ohm/sq               0.032 um      12.5
M8     0.401 ohm/sq               2.0 um        0.20
M9     0.401 ohm/sq               2.0 um        0.20
V6     8.2 ohm a cut              4 cuts        2.05 a via
V7     8.2 ohm a cut              26 cuts       0.32 a via
V8     6.3 ohm a cut              306 cuts      0.021 a via
=====  =========================  ============  ============

Sizing
~~~~~~

You can split the drop at any terminal by layer with ``scripts/ir_layers.py``, which follows the
branch that carries the most current from the terminal up to its feed. With the earlier grid
(M8 and M9 at 1.6 um, M8 at a 16.2 um pitch) the worst VDD terminal was the 256x64 SRAM of bank
3 on the east edge, at 21.7 mV (3.10%). Its nearest VDD pad column is at x = 182.16 um, 20 um
west of the SRAM, and the current crosses that gap on M8, the only horizontal power layer above
M6. The hottest M8 segment on that path carried 4.65 mA at 0.25 ohm/um, and M8 lost
10.6 mV, half of the drop.

To reach 18.9 mV the SRAM's drop had to shed 2.8 mV, all of it above M7. The M8 drop falls with
the metal share of the layer (width over pitch), which had to rise by at least 1.4 times from
0.099. The chosen 2 um at 6.48 um gives 0.31, so M8 should lose about 3.4 mV instead of 10.6.
The spacing of 1.24 um keeps the pairs above the deck's 1 um minimum between wide M8 edges. The
denser M8 also gives each M7 strap 2.4 times as many V7 arrays, which shortens the current's path
on M7 and M6. On VSS the worst terminal was the clock buffer of bank 3 at the north edge, 19 um
above the top VSS pad row, where M9 lost 6.9 mV of 14.9 mV. M9 therefore also goes to 2 um,
about its strap centres, so that every pad still lies on its own strap.

=====  =========================  ===============  ===============
Rail   Terminal                   Earlier grid     This grid
=====  =========================  ===============  ===============
VDD    bank 3 SRAM                21.7 mV (3.10%)  10.5 mV (1.50%)
VDD    worst on the die           21.7 mV (3.10%)  10.5 mV (1.50%)
VSS    worst on the die           14.9 mV (2.13%)  8.8 mV (1.26%)
=====  =========================  ===============  ===============

On the bank 3 SRAM, M8 now loses 4.0 mV with 1.93 mA in its hottest segment, M7 2.2 mV and M6 2.1
mV. The worst terminals of both rails are now the bank clock buffers in the top row, where about a
third of the drop is on the M2 follow-pins. With the rails swapped between strap pairs the drop is
1.32% on VDD and 1.60% on VSS, so either assignment of the pads leaves more than 1% of margin.
These figures were taken on the routed layout of ``route-1-eco`` with M8, M9 and their vias rebuilt
(``runs/ir_grid.rst``).

Spare cells
-----------

Spare cells let the block take a late fix as a change of the metal and via layers alone. The
fixes that this block is most likely to need are a register bit or a status flag on AXI4-Lite, a
term in a clock gate's enable or in another control path, and a gate in the frame or tile
control. A register bit needs a flip-flop, its write enable and a term in the read multiplexer.
Each spare group therefore contains two scan flip-flops and nine gates, all tied low by one
``TIELOx1``.

========================  ======  ================================================
Cell                      Count   For
========================  ======  ================================================
``SDFHx1``                2       a register bit or status flag, with scan
``NAND2x1``, ``NOR2x1``   1 each  enables, decodes, and a flag's set or clear term
``AND2x2``                1       a term in a clock gate's enable
``AOI22x1``, ``OAI22x1``  1 each  a read multiplexer term, set and clear
``AO22x1``                1       a write enable with a hold path
``XOR2x1``                1       a compare or parity bit
``INVx2``, ``BUFx2``      1 each  polarity, and drive for a longer net
``TIELOx1``               1       ties every input of the group low
========================  ======  ================================================

The groups are placed after global placement, before detailed placement, by
``flow/spares.tcl``. A staggered lattice 32 um along the rows and 28 um between rows puts each
point of the core within 18.6 um of a lattice point, and a group goes on every point that has
logic within 19 um. Two more groups go between the lattice points where the control and frame
control logic is densest, and a group is added at the densest place still out of reach until
every standard cell lies within 19 um of a group centre. The margin of 1 um up to the 20 um rule
covers the group's width and later moves of the cells. On this floorplan the lattice starts
12 um above the core's corner, which of the offsets on a 4 um grid needs the fewest groups.

Every input of a spare is tied to its group's ``TIELOx1``, scan enable and scan input included,
and every output is left open. The flip-flops' clock pins are the exception. Each joins the
clock net of the nearest working flip-flop before the tree is built, because sign-off requires
every register to be clocked in some mode. The tree builder then puts the spares on a leaf like
any other flip-flop, and a change that uses one needs no new clock wiring. The spare flip-flops
are on no scan chain, and the chain reorder and the scan test leave every ``spare_*`` instance
out.

Detailed placement legalizes the groups with the other cells, and the flow then sets each spare
FIRM and lists it in ``spares.tsv`` beside the database. The gates, the tie cells and the tie
nets are ``dont_touch``, so timing repair leaves them alone. The flip-flops are not, because the
tree builder stops on a ``dont_touch`` sink (ODB-0370). ``scripts/check_spares.tcl`` compares the
final database with the list (cell, place and orientation, FIRM, ``dont_touch`` on the gates),
checks the ties, the flip-flops' clock nets, the open outputs and the chain list, measures every
standard cell's distance to the nearest group, and reports the spares' share of the cells and
their leakage.

Timing closure after routing
----------------------------

Hold and slew are repaired three times: after the clock tree on estimated wires, after global
routing on the global routes, and once more after detailed routing on extracted parasitics. Each
repair works at SS and FF. The tree step repairs hold in the shift mode's constraints as well.
The global route step uses the flow's constraints, which leave ``scan_en`` free, so the scan paths
are timed there at the functional clocks.

Detailed routing takes back part of the hold slack that global routing's estimate gives. On the
flow of commit 6727200 (run ``final-6727200``), ``scripts/hold_takeback.tcl`` compared the two
for the 9,348 endpoints under 30 ps at FF in the functional mode:

=======================  =========
Hold slack lost          Endpoints
=======================  =========
more than 0 ps           7,154
more than 2 ps           761
more than 4 ps           82
more than 8 ps           46
more than 15 ps          6
=======================  =========

The 46 endpoints that lose more than 8 ps are almost all paths from ``core_clk`` into ``ctrl_clk``
registers, ``u_control.s_axil_rdata`` from the codebook's read data among them. The estimate
overstates the delay of the ``core_clk`` tree more than that of ``ctrl_clk``, so after routing the
``ctrl_clk`` registers are clocked later than the estimate says (see *Balance of the two
clocks*), and their hold from ``core_clk`` shrinks. The global route step therefore repairs hold
to 14 ps, 4 ps above the flow's 10 ps (``flow/grt_prepare.tcl``), and slew with 10% of margin
under Liberty's limit. Covering the 46 there as well would have needed a margin of 27 ps, which
9,661 endpoints are under at that stage, so they are left to the post-route ECO.

The ECO (``flow/eco.tcl``) times the routed database on its extracted parasitics at SS, typical and
FF, repairs slew, then hold in both modes to 11 ps. ``repair_design`` judges slew on its own wire
estimate, so the ECO also splits each net of eight loads or more whose loads the extraction reads
over 304 ps (5% under Liberty's 320 ps): those loads move to a new BUFx4 at their centre. On
``route-16`` it split the scan enable net ``net4742``, whose far loads read up to 334 ps.
``repair_timing`` can read an endpoint above the margin where the timer reads it under
(``ctrl_reset`` at 11.0 against 7.7 ps in trial ``eco-trial-2``), so the ECO then buffers each
register input that the timer still reads under the margin with a BUFx2, up to three. It places the
new cells a site clear of their neighbours with every other cell locked, and routes only the nets
of those cells. It holds the whole clock network (nets, buffers, clock gates and dummy loads) and
resizes no register, so no clock net is rerouted. The router runs with the flow's own settings
(routing layers, iteration limit, thread count), and the ECO fails on any marker left at its end.
It counts the nets whose wire shapes changed and the cells that moved besides its own, extracts the
result, and times hold again in a session of its own for each mode, as sign-off does: in the ECO's
own session the two modes' constraints have been read over each other, and the trial read
``ctrl_reset`` at 7.7 ps there against 11.6 ps in a session of its own. While any corner in either
mode is under 10 ps, it buffers the inputs that those sessions list and routes again, three rounds
at most.
