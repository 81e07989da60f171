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

``frame_start`` starts a frame when ``ENABLE`` is set, and is ignored otherwise. At a start the
core copies ``SHIFT``, ``TILES``, ``PHASE_SEED`` and ``INDEX_SEED``, reseeds the generator,
discards any look-ahead, computes bin 0's phases and index, and refills the codebook read
register. ``s_axis_tready`` is low meanwhile, for at most 16 cycles, and afterwards until the
first tile's half is free.

A frame accepts ``128 * TILES`` bins. ``TILES = 0`` gives a frame that accepts no bins and ends at
once. After the last bin the input stays not ready until the next strobe.

The decoder registers ``frame_start``, so a strobe sampled at one clock edge acts from the next.
A bin whose first sample is accepted at that next edge still belongs to the current frame.

A strobe that arrives before the current frame has accepted its last bin is an early strobe. The
decoder finishes the bin in progress (a bin is in progress once its first sample has been
accepted, counting the edge after the strobe) and then restarts with the new settings. With no
bin in progress the restart begins at once. The incomplete tile is discarded without output: its bins are
still decoded and written, but the writer starts the new frame's tile 0 in the same half when the
first-of-frame mark reaches it. The sticky bit ``RESTART`` is set and ``RESTART_COUNT`` counts the
event. Tiles that were already complete are delivered as usual, before the new frame's first tile.

Clearing ``ENABLE`` lets the current frame finish with its copied settings, and no new frame
starts. So does a reset of the control domain alone.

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
after such an SLVERR firmware writes all eight words of the row again. Codebook reads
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
Each tree is built from BUFx12 cells and routed on M5 and above. Every clock gate (ICGx1) drives
a subtree of its own, and the builder balances the gates with delay buffers on the level above
them. The figures below were measured by ``scripts/report_clock_tree.tcl`` on run
``route-2-eco`` with parasitics extracted from the routed layout. Arrivals are taken midway
between the early and the late analysis, so the derates do not count as skew.

=========  ============  ===============  ==================  ============  ===========  ==============
Clock      Tree buffers  Balance buffers  Root delay buffers  SRAM buffers  Clock gates  Levels to flop
=========  ============  ===============  ==================  ============  ===========  ==============
core_clk   939           26               0                   10            94           6 to 9
ctrl_clk   83            3                7                   0             16           13
=========  ============  ===============  ==================  ============  ===========  ==============

====================================  ===============  ===============
Figure                                SS               FF
====================================  ===============  ===============
``core_clk`` insertion, mean and max  317 ps, 374 ps   186 ps, 215 ps
``ctrl_clk`` insertion, mean and max  350 ps, 353 ps   204 ps, 207 ps
Skew among all flip-flops             104 ps           58 ps
``ctrl_clk`` mean after ``core_clk``  33 ps            19 ps
Bank SRAMs ahead of the flip-flops    60 ps            34 ps
Codebook SRAMs ahead of flip-flops    113 ps           65 ps
====================================  ===============  ===============

The skew lies between whole gated domains, not within them. Each of the ten domains at either
end spreads by under 3 ps at SS. The corner-turn reader's data gates, six cells below the port,
are the earliest at about 281 ps, and the writer's pairing gates and the result store's entry
gates, nine cells below the port, the latest at about 370 ps.

Skew costs hold buffers only where a path has no logic of its own. A scan shift path is a
flip-flop's output straight into its neighbour's scan input, so the chains are reordered by
clock leaf once the tree is built (``flow/scan_reorder.tcl``). That cut the leaf changes along
the chains from 4,785 to 973, and the hold buffers that the tree step adds from 6,124 to 2,432.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are taken off the tree while it is built. Each is then driven by a BUFx12 of
its own beside the pin, from the net one level above the nearest leaf of the level that feeds
the clock gates, so that the SRAMs are clocked ahead of the registers around them. The SRAM
inputs need 50 ps of hold, and the earlier clock supplies most of it. The read paths keep their
hold from the SRAM's 218 ps from clock to output. All SRAM slacks are estimates, because the
SRAM models are typical-only and are timed through a 10% derate.

=====================  ========  =======  ========  =======
Paths                  Setup SS  Hold SS  Setup FF  Hold FF
=====================  ========  =======  ========  =======
Into the bank SRAMs    470 ps    63 ps    617 ps    10 ps
Out of the bank SRAMs  637 ps    73 ps    639 ps    120 ps
Into the codebook      402 ps    86 ps    596 ps    20 ps
Out of the codebook    397 ps    41 ps    496 ps    95 ps
=====================  ========  =======  ========  =======

Balance of the two clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

``ctrl_clk`` drives fewer registers, so its tree is shallower. A chain of BUFx4 cells beside the
port delays its root until the mean arrivals of the two clocks differ by less than half a
buffer at SS on estimated wires. The estimate overstates the routed clock delay of
``core_clk`` more than that of ``ctrl_clk``, so after routing ``ctrl_clk`` arrives 33 ps after
``core_clk`` at SS and 19 ps after it at FF. The paths from ``core_clk`` to ``ctrl_clk`` then
lose that much hold margin, and the ECO repairs them (5.3 ps short at FF before it in
``route-2``).

Clock slew
~~~~~~~~~~

Both modes' SDCs limit the transition on the clock path to 60 ps
(``set_max_transition -clock_path 60 [all_clocks]``), at every corner. The tree meets it at SS as
built, and sign-off's 60 ps at typical on the clock pins of the registers then follows with
margin. The limit comes from the tree's cells in the SS Liberty, with a 20 ps input slew:

* A BUFx12 output rises in 15 ps into 5.8 fF and 56 ps into 46 fF, about 1 ps a fF. A leaf of 30
  registers is 14 fF of clock pins (0.46 fF each), and its wire, up to 150 um at 0.17 fF/um on M5,
  adds 25 fF: 39 fF, under 50 ps at the buffer.
* An ICGx1 output rises in 37 ps into 2.9 fF and 70 ps into 5.8 fF, 11.5 ps a fF. Each clock gate
  drives the BUFx12 at the root of its own subtree (1.16 fF) a few um away, about 2 fF in all: under
  40 ps.
* The wire adds where it is long. M5 has 19 ohm/um, so a net of 130 um with 20 fF on it puts
  about as much again on its far loads as the buffer does. The tree builder's upper nets each drive
  up to 15 buffers across a 64 x 29 um region of the H-tree, and reached 129 ps at SS at their far
  loads on estimated wires; the core_clk port's net, 103 um from the pin on the north edge to the
  root buffer, reached 141 ps. ``flow/cts_finish.tcl`` therefore splits each upper net's loads
  into groups of 30 um at most and drives each group from a clone of the net's driver, placed
  beside it and fed from its input, so no load changes level. A group whose middle lies over
  45 um from the driver gets one BUFx12 midway. Each clock port's net gets a BUFx12 at the pin
  and one for each of its loads, midway to a load over 45 um away and beside a nearer one, so
  that every branch gains the same two levels. On the placement of commit 774d6ef (trial
  ``cts-clone-repeat``) every pin of the tree was under 44.2 ps at SS on the placement estimate
  and under 47.4 ps on global routing's.
* At typical the same cells are 0.68 times as slow (BUFx12 into 46 fF: 38 ps against 56), so a
  leaf that meets 60 ps at SS stays near 40 ps at typical, however its wire is routed within a
  group of 30 um.
* Routing can lengthen a net well past the estimate. In ``route-4`` the root net of the gated
  subtree ``u_corner_turn_reader.g_buffer[12].entry_clk``, a BUFx12 driving eight BUFx12 over
  31 x 12 um, was routed to 116 um against 83 um for the spanning tree of its pins, and its far
  loads read 64.0 ps at SS, over the limit at four pins (60.6 to 64.0 ps), though 58.9 ps at
  typical. No register clock pin came near: 31.9 ps at SS, 25.3 ps at typical. Global routing's
  estimate had read those four pins at 78 to 81 ps, so it, and not the placement estimate, is
  where the tree's slew is to be judged before routing. On the routed layout of ``route-6``, with
  the tree below, every pin of the tree reads 42.6 ps at most at SS, 33.2 ps at typical and
  31.6 ps at FF, and the register clock pins 24.0 ps at typical.
* Splits in series cost balance. In release 1.1's first tree, ``repair_clock_nets
  -max_wire_length 40`` put BUFx12 cells in series on 20 nets of the upper tree, so the branches
  below them gained up to four levels, and in ``route-4`` the skew among flip-flops rose from 104
  to 177 ps at SS and the port registers spread beyond sign-off's 5% of the period (65.7 ps
  against 45.5 ps). The clones keep every load at its level, and the repeaters sit where a wire
  needs one whatever the balance: in ``cts-clone-repeat`` the skew among flip-flops was 103.9 ps
  at SS on the placement estimate, where the tree of ``route-4`` read 173.7 ps, and the tree
  step added 2,550 hold buffers against 3,041.

The tree builder also left two registers on one of its upper nets, which drives leaf buffers
across a branch of the tree. One of them, ``u_codebook.memory_enable[1]``, saw that net's far-end
slew: 84 ps at SS and 75 ps at typical on estimated wires, and 61.5 ps at typical on the routed
layout of ``route-2-eco``, the one pin over sign-off's limit there. ``flow/cts_finish.tcl`` now
gives every register on an upper net a BUFx12 of its own beside its clock pin.

``scripts/check_clock_slew.tcl`` measures the slew at every pin of the clock network on the final
layout (the ports' nets, each buffer and clock gate with its input and output, the SRAM clock
buffers, the dummy loads, and the clock pins of the registers and SRAMs), at SS, typical and FF
in both modes, and fails on any pin over the SDC's limit. ``make signoff`` runs it.

You can print these tables for a routed database with:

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
handshake is dropped. The current frame finishes with its copied settings, and no new frame
starts. A codebook row whose commit the core has already taken is written whole. One whose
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

The ECO (``flow/eco.tcl``) times the routed database on its extracted parasitics at SS, typical
and FF, repairs slew, then hold in both modes to 11 ps. ``repair_timing`` can read an endpoint
above the margin where the timer reads it under (``ctrl_reset`` at 11.0 against 7.7 ps in trial
``eco-trial-2``), so the ECO then buffers each register input that the timer still reads under
the margin with a BUFx2, up to three. It places the new cells a site clear of their neighbours
with every other cell locked, and routes only the nets of those cells. It holds the whole clock
network (nets, buffers, clock gates and dummy loads) and resizes no register, so no clock net is
rerouted. The router runs with the flow's own settings (routing layers, iteration limit, thread
count), and the ECO fails on any marker left at its end. It counts the nets whose wire shapes
changed and the cells that moved besides its own, extracts the result, and times hold again in
a session of its own for each mode, as sign-off does: in the ECO's own session the two modes'
constraints have been read over each other, and the trial read ``ctrl_reset`` at 7.7 ps there
against 11.6 ps in a session of its own. While any corner in either mode is under 10 ps, it
buffers the inputs that those sessions list and routes again, three rounds at most.
