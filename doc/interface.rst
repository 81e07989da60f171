MIMO decoder interface
======================

This page gives what you can see at the ports and in the registers of ``mimo_decoder``. The
arithmetic and the frame rules are in :doc:`specification`.

Ports
-----

Every output is driven from a flip-flop, and no input reaches an output without one.

==================  =====  =====  ====  =====================================================
Port                Dir    Width  Edge  Function
==================  =====  =====  ====  =====================================================
core_clk            in     1      N     core clock, 909.09 ps
ctrl_clk            in     1      N     control clock, 1,818.18 ps, edges aligned with core_clk
core_rst_n          in     1      N     core reset, active low, synchronous to core_clk
ctrl_rst_n          in     1      N     control reset, active low, synchronous to ctrl_clk
frame_start         in     1      N     frame strobe, one or more core cycles high
s_axis_tdata        in     32     W     sample, I in [15:0], Q in [31:16]
s_axis_tvalid       in     1      W     sample valid
s_axis_tready       out    1      W     sample ready
s_axis_tlast        in     1      W     last sample of a bin
m_axis_tdata        out    64     E     bin 2k in [31:0], bin 2k+1 in [63:32]
m_axis_tvalid       out    1      E     output valid
m_axis_tready       in     1      E     output ready
m_axis_tlast        out    1      E     last word of a virtual channel's row
m_axis_tuser        out    1      E     first word of a frame's first tile
s_axil_awaddr       in     13     N     write address, ctrl_clk
s_axil_awvalid      in     1      N
s_axil_awready      out    1      N
s_axil_wdata        in     32     N
s_axil_wstrb        in     4      N     byte strobes
s_axil_wvalid       in     1      N
s_axil_wready       out    1      N
s_axil_bresp        out    2      N     OKAY (0) or SLVERR (2)
s_axil_bvalid       out    1      N
s_axil_bready       in     1      N
s_axil_araddr       in     13     N     read address, ctrl_clk
s_axil_arvalid      in     1      N
s_axil_arready      out    1      N
s_axil_rdata        out    32     N
s_axil_rresp        out    2      N     OKAY (0) or SLVERR (2)
s_axil_rvalid       out    1      N
s_axil_rready       in     1      N
scan_en             in     1      S     scan shift enable
scan_in             in     8      S     scan chain inputs
scan_out            out    8      S     scan chain outputs
==================  =====  =====  ====  =====================================================

``frame_start`` is sampled on ``core_clk``. A strobe is its rising edge as sampled, so a pulse of
several cycles counts once.

Sample input
~~~~~~~~~~~~

``s_axis_tready`` is high only inside a frame, once the bin's matrix is ready and the tile's half
is free, and only in the slots that carry a sample. It is low while the core domain is in reset.
A sample is accepted in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.

Decoded output
~~~~~~~~~~~~~~

``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` hold while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low. ``m_axis_tvalid`` is low while the core domain is in reset, and a word
that was offered but not taken when a core reset starts is withdrawn.

AXI4-Lite
~~~~~~~~~

The slave registers a write request when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are
high, and raises ``s_axil_awready`` and ``s_axil_wready`` together for one cycle a cycle later.
It then answers on the B channel. A read request is registered likewise and taken by
``s_axil_arready`` a cycle later, then answered on the R channel. The master must hold its valid
and address until they are taken, as AXI requires. Address bits 1 and 0 are ignored, because
every access is a whole 32-bit word. One write and one read can be in progress
at once, and each channel takes no new request until its response has been taken. Every ready
output is low while the control domain is in reset. ``awprot`` and ``arprot`` are not used and
have no ports.

A register write changes only the bytes whose ``s_axil_wstrb`` bit is set, and so does a write
to the codebook's staging register. An address outside the register map and the codebook is
answered with SLVERR, and a read of it returns 0. A write to a read-only field is ignored.

The codebook has one path between the clocks, so codebook transfers are served one at a time.
While a codebook write or read is in progress, the other channel holds its ready low for a
codebook address until the first transfer has been answered. When both arrive together, the write
goes first. Register accesses are never held by codebook traffic.

Registers
---------

Byte addresses, 32-bit registers. Fields not listed read 0.

=======  ==============  ======  =======  =================================================
Offset   Name            Access  Reset    Fields
=======  ==============  ======  =======  =================================================
0x000    ID              RO      see      [31:16] 0x4D44, [15:8] version, [7:0] LANES
0x004    CONTROL         RW      0        [0] ENABLE, [10:8] SHIFT
0x008    TILES           RW      1        [7:0] tiles of 128 bins in a frame
0x00C    PHASE_SEED      RW      0        [31:0] phase generator seed
0x010    INDEX_SEED      RW      0        [31:0] index generator seed
0x014    STATUS          RO/W1C  0        see below
0x018    RESTART_COUNT   RO      0        [15:0] early strobes, wraps
0x01C    FRAME_COUNT     RO      0        [15:0] frames started, wraps
0x1000   CODEBOOK        RW      none     1,024 words, see :doc:`specification`
=======  ==============  ======  =======  =================================================

STATUS:

=====  =============  ======  ==================================================================
Bit    Name           Access  Meaning
=====  =============  ======  ==================================================================
0      FRAME_ACTIVE   RO      a frame is in progress (from the strobe to its last bin accepted)
1      CORE_RESET     RO      the core domain is in reset
8      RESTART        W1C     an early strobe restarted a frame
9      TLAST_ERROR    W1C     ``s_axis_tlast`` disagreed with the sample count
10     SATURATED      W1C     a decoded result saturated in the final rounding (release 1.5)
=====  =============  ======  ==================================================================

A read returns the fields as they stand at the edge that takes it (``s_axil_arready`` high). STATUS
bits 0, 1, 8 and 9, RESTART_COUNT and FRAME_COUNT show an event in every read taken 6 or more core
cycles after it. The event is the edge at which a strobe acts or a sample is accepted, and for
CORE_RESET the first edge that samples ``core_rst_n`` low or high. An early strobe sets RESTART and
counts in RESTART_COUNT at the edge at which it acts, also when its restart waits for the bin in
progress. For FRAME_ACTIVE and FRAME_COUNT the event of such a restart is the edge that accepts the
bin's last sample.

The sticky bits, RESTART_COUNT and FRAME_COUNT live in the core domain and clear on a core reset.
A write of 1 clears a sticky bit at the first core edge after the edge that takes the write
(``s_axil_awready`` high). An event at that edge wins, and the bit stays set.

ID's version field reads 1 in release 1.4 and 2 from release 1.5 on, which adds SATURATED.
Release 1.6 changes no register or port, so it reads 2 as well. In release 1.4 bit 10 of STATUS
reads 0. SATURATED is set when the rounding of a lane's result, in I or in
Q, lies outside -32768 to 32767 and the result is clamped to a bound. A result that rounds to
exactly 32767 or -32768 does not set it. The specification gives the core cycle in which the bit is
set.

Requests that meet
------------------

==============================================  =================================================
Case                                            Outcome
==============================================  =================================================
Codebook read while the decoder reads           The decoder reads first, the AXI read waits
Codebook write and codebook read together       One at a time, the write first
Codebook write while a frame is in progress     SLVERR, no effect
Codebook write while ENABLE is set              SLVERR, no effect
Codebook write after a frame's last sample,     SLVERR, no effect, because the pending restart
with a restart pending                          has begun when the commit reaches the core. A
                                                restart whose copy has ``TILES = 0`` ends at
                                                once, so with ENABLE clear the write stands
Codebook write and ``frame_start`` together     The frame cannot start while ENABLE is clear,
                                                so the write stands
Codebook access during a core reset             Not accepted until the core leaves reset
Codebook access accepted before a core reset    SLVERR, nothing written, read data 0, unless
                                                the core had already carried it out (OKAY)
Codebook write when ``ctrl_rst_n`` falls        Row written whole or not at all (order free)
Register access during a core reset             Completes normally
Any access during a control reset               Not accepted, readies low
First access after a core reset ends            Accepted and completed normally
First access after a control reset ends         Accepted and completed normally
Sample offered during a core reset              Not accepted, ``s_axis_tready`` low
Write of 1 to a sticky bit during its event     The bit stays set
``frame_start`` with ENABLE clear               Ignored
``frame_start`` during a core reset             Ignored up to the first edge that samples
                                                ``core_rst_n`` high, and a pulse first sampled
                                                before that edge starts nothing
Write of CONTROL, TILES or a seed and           Order free: the strobe sees ENABLE and copies the
``frame_start`` together                        settings in one cycle, before or after the write
``frame_start`` during a frame                  Early strobe, restart at the next bin boundary
==============================================  =================================================
