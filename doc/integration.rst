Integration notes
=================

``mimo_decoder`` is one of four decoders in the imaging radar SoC. Each abuts the OFDM demodulator
on its west edge and a range-transform engine on its east edge, and takes configuration from the
fabric on its north edge. This page lists what the SoC must provide and what it can rely on.

Clocks
------

The SoC's clock controller divides ``ctrl_clk`` by two from ``core_clk`` and delivers both on
their own ports. Every rising edge of ``ctrl_clk`` must be aligned with a rising edge of
``core_clk``, because the block times paths between the two clocks in one core period.

The two clock ports may differ in arrival by at most 20 ps, at every corner, counting the
divider and both SoC branches. The block's constraints add these 20 ps to the setup and hold
uncertainty of every path between the two clocks (47 ps setup, 28 ps hold), so the block's own
sign-off covers the skew up to that figure. A larger skew is not covered, and the block's Liberty
view does not show these internal paths to the SoC.

In scan shift both clocks run at 250 MHz.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` must come from the SoC's reset controller already synchronized
to their own clocks. They are timed as data, with 450 ps (core) and 1,000 ps (control) of input
delay. The minimum lengths are 8 core cycles for ``core_rst_n`` and 4 control cycles for
``ctrl_rst_n``.

After a core reset the demodulator must restart at sample 0 of a bin. The decoder takes the first
sample that it accepts after a new ``frame_start`` as sample 0, so a demodulator that resumes in
mid-bin would shift every later bin. ``STATUS.TLAST_ERROR`` flags a ``s_axis_tlast`` that
disagrees with the decoder's count.

Sample input
------------

The demodulator drives ``s_axis_*`` from registers at the west edge, with 360 ps of input and
output delay in the core period. It holds a sample while ``s_axis_tready`` is low, as AXI4-Stream
requires. ``s_axis_tready`` is low for the empty slots of a bin when ``LANES`` is below 4, so a
demodulator must not assume one sample per cycle.

Decoded output
--------------

The range-transform engine takes ``m_axis_*`` at the east edge with the same 360 ps budget. It
must accept at least one word every second cycle on average over each tile (512 words with two
lanes), which is one decoded sample per cycle. The decoder's 16-word output buffer covers the
reader's start delay at that rate, so the input keeps 16 cycles per bin. A slower sink slows the
input at tile boundaries and never loses data.

The engine must restart its tile count on a word with ``m_axis_tuser`` high, which marks the first
word of a frame's first tile. After an early strobe the incomplete tile is never delivered, and
``tuser`` is the only mark in the stream of where the new frame begins.

Configuration
-------------

The fabric reaches the AXI4-Lite slave at the north edge, on ``ctrl_clk``, with 1,000 ps of input
and output delay. ``frame_start`` also enters at the north edge, on ``core_clk``, with 450 ps.

Routing and the M7 reservation
------------------------------

The block routes signals on M1 to M7 and carries power on M8 and M9. The SoC reserves one M7
track in three across the block for the cascade buses between the decoders and the
range-transform engines. The reserved tracks are M7 tracks 0, 3, 6 and so on, counted from the
die's west edge (M7 is vertical, pitch 64 nm, first track at 16 nm). The block places no metal on
them, supply included, and its LEF leaves them open.

Power
-----

The block's supply pins are its M9 straps. The SoC feeds them from its bump array. The block's
static drop is analysed for 16 um pads in a staggered array: rows 20 um apart at y = 9 + 20r um,
with VDD and VSS in alternate rows, and along each row one pad every 43.2 um over the M9 strap
pairs, which are 21.6 um apart. VDD pads sit over even pairs and VSS pads over odd pairs, so each
rail has a pad every 43.2 um across and every 40 um up. Each pad feeds its own net's strap at five
points along the 16 um under it. The points are listed in ``signoff/mimo_decoder.toml`` under
``power.sources``, and the SoC's feed must be at least as dense. With this feed the drop is 2.13%
on VSS and 3.10% on VDD, so VDD is still over the limit at the east edge. For the drop analysis each 256x64 SRAM is taken at 2.5 mW and each 64x256 SRAM
at 4 mW. The 3% drop limit is the block's share of the SoC's budget.
