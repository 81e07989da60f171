Integration notes
=================

``mimo_decoder`` is one of the decoders of the imaging radar SoC. Each abuts the OFDM demodulator
on its west edge and a range-transform engine on its east edge, and takes configuration from the
fabric on its north edge. This page gives what you need to place and time the block at chip level,
and what the block expects of the SoC in return.

Outline and pins
----------------

The block is a hard macro of 221.184 um by 138.24 um, with its origin at the south-west corner. It
routes signals on M1 to M7 and carries power on M8 and M9. Every signal pin is on the die edge:

=====  =====================================================  =====
Edge   Ports                                                  Layer
=====  =====================================================  =====
West   ``s_axis_*`` from the demodulator                      M4
East   ``m_axis_*`` to the range-transform engine             M4
North  ``s_axil_*``, ``frame_start``, both clocks and resets  M5
South  ``scan_en``, ``scan_in``, ``scan_out``                 M5
=====  =====================================================  =====

The pin coordinates by edge are in :doc:`pin_map`, which ``scripts/pin_map.py`` writes from the
block's LEF abstract. The floorplan script places the pins, so they keep their places from one run
to the next. Regenerate the map from the LEF that you take for integration:

.. code-block:: sh

   scripts/pin_map.py build/views/mimo_decoder.lef --run NAME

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

The insertion delay from each clock port to the block's flip-flops was measured on run
``route-12`` (release 1.3, commit 0474a9d) with parasitics extracted from its routed layout
(``scripts/report_clock_tree.tcl``). Arrivals are taken midway between the early and the late
analysis, so the derates do not count.

==========  ===========  ==========  ===========  ==========
Clock       Mean at SS   Max at SS   Mean at FF   Max at FF
==========  ===========  ==========  ===========  ==========
core_clk    284 ps       300 ps      175 ps       189 ps
ctrl_clk    287 ps       296 ps      172 ps       180 ps
==========  ===========  ==========  ===========  ==========

The flip-flops of both clocks spread over 28.4 ps at SS and 28.3 ps at FF. The SRAMs are clocked
ahead of them (the specification's clock tree section).

Balance the SoC's tree so that the registers that face the block's ports are clocked with the
block's mean arrival, because every port budget below counts from that arrival.

Both Liberty views also carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``core_clk`` and ``ctrl_clk``, which a chip-level tree builder can take as the pins' insertion
delay. Note that these arcs come from the timing model's own analysis, with the constraints'
derates read, and differ from the table. On the views of ``route-12`` the first entry of each
table reads 173 ps (min) to 301 ps (max) on ``core_clk`` and 261 to 295 ps on ``ctrl_clk`` in the
SS view, and 108 to 190 ps and 155 to 180 ps in the FF view. Each view is written in a session
that has read only its own corner's Liberty, so the FF view carries FF delays.

In scan shift both clocks run at 250 MHz.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers, not from the clock
port. Each input is driven in the constraints by a ``BUFx2_ASAP7_75t_L``. The Liberty views leave
that driver out, so the SoC's own driver is counted once. Every minimum delay is 0 ps. Clock
uncertainty is 27 ps for setup and 8 ps for hold within each clock, in both modes.

Functional mode (``constraints/func.sdc``), with ``core_clk`` at 909.09 ps and ``ctrl_clk`` at
1,818.18 ps:

==================================================  =====  ========  =========  ========  =====
Ports                                               Edge   Clock     Input      Output    Load
==================================================  =====  ========  =========  ========  =====
``s_axis_tdata``, ``tvalid``, ``tlast``             West   core_clk  360 ps               5 fF
``s_axis_tready``                                   West   core_clk             360 ps    5 fF
``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``  East   core_clk             360 ps    5 fF
``m_axis_tready``                                   East   core_clk  360 ps               5 fF
``frame_start``, ``core_rst_n``                     North  core_clk  450 ps               10 fF
AXI4-Lite inputs, ``ctrl_rst_n``                    North  ctrl_clk  1,000 ps             10 fF
AXI4-Lite outputs                                   North  ctrl_clk             1,000 ps  10 fF
``scan_in[0:6]``, ``scan_out[0:6]``                 South  core_clk  360 ps     360 ps    5 fF
``scan_in[7]``, ``scan_out[7]``                     South  ctrl_clk  360 ps     360 ps    5 fF
``scan_en``                                         South  core_clk  held at 0            5 fF
==================================================  =====  ========  =========  ========  =====

Scan shift mode (``constraints/shift.sdc``), with both clocks at 4,000 ps:

===================================  =====  ==================  ========  ========  =====
Ports                                Edge   Clock               Input     Output    Load
===================================  =====  ==================  ========  ========  =====
``scan_en``                          South  core_clk, ctrl_clk  1,000 ps            10 fF
``scan_in[0:6]``, ``scan_out[0:6]``  South  core_clk            1,000 ps  1,000 ps  10 fF
``scan_in[7]``, ``scan_out[7]``      South  ctrl_clk            1,000 ps  1,000 ps  10 fF
``s_axis_*``                         West   core_clk            360 ps    360 ps    5 fF
``m_axis_*``                         East   core_clk            360 ps    360 ps    5 fF
``frame_start``, ``core_rst_n``      North  core_clk            360 ps              5 fF
AXI4-Lite ports, ``ctrl_rst_n``      North  ctrl_clk            360 ps    360 ps    5 fF
===================================  =====  ==================  ========  ========  =====

The SRAM models have a typical view only. The block's sign-off therefore times the SRAM arcs at SS
and FF through a 10% derate each way, and every slack on a path into or out of an SRAM is an
estimate. In shift this includes ``scan_en``, which holds the SRAM chip enables low.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` must come from the SoC's reset controller already synchronized
to their own clocks. They are timed as data, with the budgets above. The minimum lengths are 8 core
cycles for ``core_rst_n`` and 4 control cycles for ``ctrl_rst_n``.

After a core reset the demodulator must restart at sample 0 of a bin. The decoder takes the first
sample that it accepts after a new ``frame_start`` as sample 0, so a demodulator that resumes in
mid-bin would shift every later bin. ``STATUS.TLAST_ERROR`` flags a ``s_axis_tlast`` that
disagrees with the decoder's count.

Sample input
------------

The demodulator drives ``s_axis_*`` from registers at the west edge. It holds a sample while
``s_axis_tready`` is low, as AXI4-Stream requires. ``s_axis_tready`` is low for the empty slots of
a bin when ``LANES`` is below 4, so a demodulator must not assume one sample per cycle.

Decoded output
--------------

The range-transform engine takes ``m_axis_*`` at the east edge. It must accept at least one word
every second cycle on average over each tile (512 words with two lanes), which is one decoded
sample per cycle. The decoder's 16-word output buffer covers the reader's start delay at that
rate, so the input keeps 16 cycles per bin. A slower sink slows the input at tile boundaries and
never loses data.

The engine must restart its tile count on a word with ``m_axis_tuser`` high, which marks the first
word of a frame's first tile. After an early strobe the incomplete tile is never delivered, and
``tuser`` is the only mark in the stream of where the new frame begins.

Configuration
-------------

The fabric reaches the AXI4-Lite slave at the north edge, on ``ctrl_clk``. ``frame_start`` from
the radar timing engine also enters at the north edge, on ``core_clk``.

M7 reservation
--------------

The SoC reserves one M7 track in three across the block for the cascade buses between the
decoders and the range-transform engines. M7 is vertical with a 64 nm pitch, and its first track
lies 16 nm from the die's west edge. The reserved tracks are tracks 0, 3, 6 and so on, so their
centres are at x = 0.016 + 0.192k um, 1,152 tracks from k = 0 to 1151, each over the full height
of the die. The block places no metal on them, supply included. Its own M7 wires and power straps
use tracks 3k+1 and 3k+2.

The LEF abstract leaves the reserved tracks open. Its M7 obstructions are the block's drawn M7
shapes, and ``scripts/check_views.tcl`` checks that none comes nearer a reserved track than the
layer's spacing. You can route the cascade buses over the block on those tracks without further
blockages.

Power
-----

The block's supply pins are its M9 straps, in pairs of VSS and VDD. In ``flow/pdn.tcl`` each strap
is 2 um wide, with the VSS centres at x = 6.16 + 21.6c um and the VDD centres 3.2 um east of them,
for c = 0 to 9.

The SoC feeds the straps from its bump array. The block's static drop is analysed for 16 um pads
in a staggered array, with rows 20 um apart at y = 9 + 20r um and the two rails in alternate rows.
VDD pads sit over the even strap pairs in the rows at y = 9, 49, 89 and 129 um, and VSS pads over
the odd pairs in the rows at y = 29, 69 and 109 um. Each rail thus has a pad every 43.2 um across
and every 40 um up, 20 pads on VDD and 15 on VSS. Each pad feeds its own net's strap at five
points along the 16 um under it. The points are listed in ``signoff/mimo_decoder.toml`` under
``power.sources``, and the SoC's feed must be at least as dense.

The drop below was measured by the sign-off of ``route-2-eco``, and with the rails swapped on the
layout of ``route-1-eco`` with M8, M9 and their vias rebuilt as ``flow/pdn.tcl`` draws them. The
figures are estimates. The analysis loads each
SRAM with its own Liberty power and adds the specification's 2.5 mW for each 256x64 SRAM and 4 mW
for each 64x256 SRAM on top. It thus puts about 59 mW in the SRAMs, where the specification gives
28 mW, and the Liberty part comes from a typical-only model.

==============  ===============================  ======  ======
Run             Feed                             VDD     VSS
==============  ===============================  ======  ======
route-2-eco     as above                         1.52%   1.28%
grid-1-mirror   the rails swapped between pairs  1.32%   1.60%
==============  ===============================  ======  ======

The limit is 3% on each rail, which is the block's share of the SoC's drop budget. The SoC must
keep its own drop within the rest.

On the sustained workload of the testbench the block draws 74.6 mW in ``route-2-eco``, 58.9 mW of
it in the SRAMs. This figure is an estimate, because the SRAM models are typical-only.

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold the ``core_clk`` flip-flops, split by x into seven
strips of equal count, and chain 7 holds every ``ctrl_clk`` flip-flop, so no chain mixes clocks.
In ``route-2-eco`` the chains hold these flip-flops, reordered by clock leaf after the tree:

=======  ========  ===========
Chain    Clock     Flip-flops
=======  ========  ===========
0        core_clk  973
1 to 6   core_clk  974 each
7        ctrl_clk  452
=======  ========  ===========

Shift runs both clocks at 250 MHz with ``scan_en`` high. ``scan_en`` has 1,000 ps of input delay
against both clocks in shift and is held at 0 by case analysis in the functional mode. Each chain
links a flip-flop's ``QN`` to the next one's scan input, so the data is inverted at every stage.
Every ``scan_in`` and ``scan_out`` port has a ``BUFx2`` of its own beside its pin.

The chains are stitched by location after global placement (``flow/scan_stitch.tcl``) and
reordered by clock leaf after the clock tree is built (``flow/scan_reorder.tcl``), so that
neighbours in a chain share a leaf wherever possible. The flow writes the final order as
``scan_chains.txt`` beside the database, one line for each flip-flop with its chain, its place
from ``scan_in`` (0 first) and its instance name. Take this file, not an earlier run's, for test
pattern generation.

Bit slices
----------

``flow/bit_slices.tcl`` places the bank data registers, the lane accumulators and the result
store one flip-flop a slot, in bit order. ``make views`` copies it into ``build/views``. The flow
sources it as the hook before global placement, on the floorplanned database with the SRAMs in
place. It finds the registers by name in the flat netlist, checks their widths, sets every slice
flip-flop FIRM at the free site nearest its slot and writes the slots to ``bit_slices.tsv`` in the
results folder. It stops with an error if a register has the
wrong size, an SRAM is missing or no free site lies within 3 um of a slot. Sourced again on a
database where every slice flip-flop is FIRM, it only sets them PLACED. The flow does not yet
source it a second time, so in ``route-2-eco`` the flip-flops stayed FIRM to the end and repair
could not resize them.

``scripts/check_bit_slices.tcl`` measures every slice flip-flop's distance from its slot on a
finished database and fails above 2 um. It also fails if a flip-flop of a sliced register has no
slot, if an instance of the slot file is missing or unplaced, or if a line of the file cannot be
read. Run it through the flow's Makefile:

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/slices \
       run RUN_SCRIPT=$PWD/scripts/check_bit_slices.tcl \
       ODB=$PWD/build/flow/results/asap7/mimo_decoder/base/6_eco.odb

The slot file is read from beside the database unless ``SLOTS`` names another. ``make signoff``
runs the check on the final database. On ``route-2-eco`` it found all 2,112 slice flip-flops on
their slots (worst distance 0.000 um).

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into ``build/views`` and then reads
them back with ``scripts/check_views.tcl``. Both Liberty views are written from the functional
constraints, so ``scan_en`` has no arc in them, and no view exists for the shift mode.

===========================  ==================================  ====================================================
File                         Contents                            Read back
===========================  ==================================  ====================================================
``mimo_decoder.gds``         layout of the final database        present only
``mimo_decoder.lef``         abstract, M7 reservation left open  size equals the die, pins match the netlist's ports
                                                                 and directions, every signal pin on the edge, VDD
                                                                 and VSS supply pins, no M7 shape on a reserved track
``mimo_decoder_slow.lib``    timing model at SS                  area equals the die, pins match the netlist, setup
                                                                 and hold at every functional input and clock to
                                                                 output at every output against its own clock, clock
                                                                 tree arcs at both clocks
``mimo_decoder_fast.lib``    timing model at FF                  as the SS view
``mimo_decoder.v``           netlist of the final database       linked against the cell and SRAM libraries
``mimo_decoder.spef``        parasitics of the routed layout     every driver with a load annotated
``func.sdc``, ``shift.sdc``  constraints by mode                 present only
``bit_slices.tcl``           bit-slice placement script          not checked
===========================  ==================================  ====================================================

Both Liberty views carry the die's area and VDD and VSS as supply pins. The netlist has no supply
ports. On the views of ``route-2-eco`` the read-back passed all 32 of its checks. No view has been
loaded into a chip-level run, the GDS has not been read back beyond its presence, and the
Liberty arcs have not been compared with the block's own timing.
