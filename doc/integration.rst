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
``route-14`` (release 1.4, commit 77b9c8e) with parasitics extracted from its routed layout
(``scripts/report_clock_tree.tcl``). Arrivals are taken midway between the early and the late
analysis, so the derates do not count.

==========  ===========  ==========  ===========  ==========
Clock       Mean at SS   Max at SS   Mean at FF   Max at FF
==========  ===========  ==========  ===========  ==========
core_clk    279 ps       289 ps      171 ps       182 ps
ctrl_clk    288 ps       296 ps      171 ps       179 ps
==========  ===========  ==========  ===========  ==========

The flip-flops of both clocks spread over 31.9 ps at SS and 23.5 ps at FF. The SRAMs are clocked
ahead of them (the specification's clock tree section).

Balance the SoC's tree so that the registers that face the block's ports are clocked with the
block's mean arrival, because every port budget below counts from that arrival.

Every Liberty view also carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``core_clk`` and ``ctrl_clk``, which a chip-level tree builder can take as the pins' insertion
delay (see *Hand-off views*). On the views in ``views/`` the first entry of each rising table reads 173 ps (min) to 293 ps
(max) on ``core_clk`` and 268 to 298 ps on ``ctrl_clk`` at SS, and 108 to 185 ps and 158 to
180 ps at FF. These arcs come from the timing model's own analysis without the derates, and
differ from the table above. Each view is written in a session that has read only its own
corner's Liberty, so the FF views carry FF delays.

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

The LEF abstract obstructs M7 everywhere except a 96 nm channel along each reserved track, and
``scripts/check_views.tcl`` checks that the open spaces are exactly those channels. You can route
the cascade buses over the block on those tracks without further blockages (see *Chip-level
routing trial*).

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
In ``route-16`` (release 1.6) the chains hold these flip-flops, reordered by clock leaf after the
tree:

=======  ========  ===========
Chain    Clock     Flip-flops
=======  ========  ===========
0 to 5   core_clk  985 each
6        core_clk  986
7        ctrl_clk  453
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
results folder. It stops with an error if a register has the wrong size, an SRAM is missing or
no free site lies within 3 um of a slot. The flow sources it once, so the slice flip-flops stay
FIRM to the end of the flow, and neither the legalization after the clock tree nor timing repair
moves or resizes them.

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

Spare cells
-----------

The block holds 42 groups of spare cells for changes of the metal and via layers alone, 504
cells in all, or 1.0% of the placed cells. Each group ``spare_gNN`` contains two ``SDFHx1`` scan
flip-flops, a ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``,
``XOR2x1``, ``INVx2`` and ``BUFx2``, and the ``TIELOx1`` that ties their inputs low through the
net ``spare_gNN_tie_lo``. Every standard cell lies within 20 um of a group, and the groups are
denser over the control logic in the north-west. The spare flip-flops are clocked from the leaf
of their nearest working flip-flop, are on no scan chain, and have their data, scan enable and
scan input tied low. The flow writes ``spares.tsv`` beside the database with each spare's cell,
place and orientation. To use a spare, disconnect the inputs that the change needs from the tie
net and route the new nets. The spares are FIRM and keep their places.

No spare is in use in release 1.6. Release 1.5 used 33 of them for its metal-only change
(``runs/release_15.rst``).

Releases
--------

Release 1.6 is a new layout from the RTL on the frozen floorplan, so its netlist, SPEF, GDS and
Liberty views replace release 1.5's. Its pins, outline and LEF are unchanged. The registers and
ports are release 1.5's, and ID bits 15 to 8 read 2 in both, so firmware cannot tell release 1.5
from release 1.6 by ID. Release 1.4 reads 1.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database into ``build/views`` and reads
them back with ``scripts/check_views.tcl``. The LEF and the four Liberty views are also kept in
``views/``, and the sign-off compares those copies with the views that it builds from the same
layout, the LEF exactly and the Liberty figures within 1%. After a new layout, run ``make views``
and ``make views-update``, and commit the copies. Each of the five files begins with a comment
that names ``flow/views.tcl`` as its generator and carries no date or path, and the arcs of
each pin are written in a fixed order, so a rebuild of the same layout gives the same files.

===============================  ===============================  ==================================================
File                             Contents                         Read back
===============================  ===============================  ==================================================
``mimo_decoder.gds``             layout of the final database     pins and labels against the LEF, M7 against the
                                                                  reserved tracks (``scripts/check_abstract.py``)
``mimo_decoder.lef``             abstract, M7 channels left open  under 2 MB, size equals the die, pins match the
                                                                  netlist's ports and directions, every signal pin
                                                                  on the edge and clear of obstructions by the
                                                                  layer's spacing, VDD and VSS supply pins, M1 to M9
                                                                  obstructed, M7 open exactly on the reserved
                                                                  channels at minimum-width design rules
``mimo_decoder_func_slow.lib``   functional timing model at SS    area equals the die, pins match the netlist, setup
                                                                  and hold at every functional input and clock to
                                                                  output at every output against its own clock,
                                                                  clock tree arcs at both clocks
``mimo_decoder_func_fast.lib``   functional timing model at FF    as the functional SS view
``mimo_decoder_shift_slow.lib``  scan shift timing model at SS    as the functional SS view at every port, scan
                                                                  ports included, with ``scan_en`` against both
                                                                  clocks
``mimo_decoder_shift_fast.lib``  scan shift timing model at FF    as the shift SS view
``mimo_decoder.v``               netlist of the final database    linked against the cell and SRAM libraries
``mimo_decoder.spef``            parasitics of the routed layout  every driver with a load annotated
``func.sdc``, ``shift.sdc``      constraints by mode              present only
``bit_slices.tcl``               bit-slice placement script       not checked
===============================  ===============================  ==================================================

Liberty views
~~~~~~~~~~~~~

There is one timing model for each mode and corner, each written in an OpenROAD session that has
loaded only that corner's libraries. The functional views hold ``scan_en`` low by case analysis,
so it has no arc in them. The shift views leave it free and time it against both clocks, because
an ICG whose test enable is held high passes no clock edge in the timer and its registers would
drop out of the model. Use the shift views to time scan shift at chip level.

Each model is written without the mode's driving cells and port loads, because your own drivers
and loads are counted when you time the SoC. Each input is characterised instead at the
transition that a ``BUFx2_ASAP7_75t_L`` gives it in the block. ``write_timing_model`` reads no
timing derate, so the setup and hold values are timed again with the mode's derates and written
into the model. Clock uncertainty is left out of the views, so you must apply your own.

Every view carries the die's area, VDD and VSS as supply pins, and ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on both clocks, which a chip-level tree builder can take as the
pins' insertion delay. Note that these arcs come from the model's own analysis without the
derates, and differ from the insertion table in *Clocks*.

Views against the block
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_view_timing.tcl`` times the block twice in each mode at SS and FF, each corner in
a session of its own. The first time is flat, from the final netlist and SPEF with the mode's
constraints. The second is as its Liberty view alone, in a top whose ports carry the same
constraints, drivers and loads. The port budgets that ``at_mean_arrival`` sets in the flat
session are given to the view's session as numbers, because a model has no registers to measure.
The script compares every input's setup and hold slack and every output's latest and earliest
clock to output, and fails on a difference over 5 ps that it does not list with its cause.

The table gives the largest difference in each port group, view minus block in ps at SS / FF,
over both modes, on the views of ``route-14``. A positive difference in slack means that the view
promises more slack than the block has. The check compared 1,808 arcs and passed.

==============================  ===========  ===========  ======================  ========================
Ports                           Setup slack  Hold slack   Latest clock to output  Earliest clock to output
==============================  ===========  ===========  ======================  ========================
``s_axis_*``                    +0.9 / +0.5  +2.4 / +1.6  -3.6 / -3.7             +19.6 / +8.0
``m_axis_*``                    -0.6 / -0.2  +0.9 / +0.3  -3.5 / -4.0             +26.2 / +12.8
``s_axil_*``                    +0.5 / +0.2  +0.6 / +0.3  -1.5 / -1.4             +26.1 / +13.1
``frame_start``                 +0.8 / +0.4  +0.5 / +0.2
``core_rst_n``, ``ctrl_rst_n``  +0.9 / +0.5  +0.8 / +0.6
``scan_*``                      +0.9 / +0.5  +0.5 / +0.2  -0.7 / -0.7             +23.6 / +12.6
==============================  ===========  ===========  ======================  ========================

The earliest clock to output is the one listed difference. The view has one clock-to-output arc
for each output, taken from the late analysis with the cells' upper pin capacitances, and the
block's earliest arrival uses the lower ones. Hold slack at the flip-flops that capture the
block's outputs is therefore overstated by up to the figure in the last column, and you should
add it as hold margin there.

Abstract against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9 across the die, with an opening at the layer's minimum spacing
around each pin. You reach the signal pins on their own layer from outside the edge, and the
supply straps from above. On M7 a 96 nm channel is left open along every reserved track over the
full height, which holds a 32 nm wire at 32 nm spacing from the block's metal. The M7 obstruction
between two channels is drawn as two minimum-width strips on the block's own tracks 3k+1 and
3k+2, and the 32 nm gap between them holds no wire. The die is 1,152
reserved pitches wide, so the last 32 nm at the east edge are open as well, for the reserved
track 16 nm beyond it. The obstructions carry ``DESIGNRULEWIDTH`` at each layer's minimum width.
Your router must honour it, or it applies the 72 nm wide-metal spacing and finds the channels
and pin openings closed.

``scripts/check_abstract.py`` reads the GDS with KLayout and the platform's layer map. It compares
the macro's SIZE with the die outline on the DIEAREA layer, and it requires every LEF pin
rectangle, VDD and VSS included, to match a pin shape of the GDS top cell on the same layer, with
the pin's label over it. Rectangles must agree exactly unless you give ``--tolerance`` in nm.
Every M7 shape of the layout is then checked against the reserved tracks with the keep-out that
``scripts/check_m7.tcl`` uses, 0.048 um each side of a reserved centre. The check does not read
the abstract's obstructions, which ``scripts/check_views.tcl`` covers.

On the views of ``route-14`` it matched all 235 pins (233 signal pins, VDD and VSS, 253
rectangles) with their labels, and none of the 3,976 M7 shapes of the layout came near a reserved
track.

Chip-level routing trial
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/chip_trial.tcl`` routes a top that holds nothing but the block's LEF abstract, so that
you can see whether a router reaches every pin and crosses the block on the reserved tracks.
The block is fixed in the middle of a die with a margin of 20.16 um on every side (20 um rounded
up to 0.192 um, a common multiple of the M4 to M7 pitches). Each signal pin is joined to a port
on its own side, and a cascade wire runs on M7 from the south edge to the north edge on every
reserved track that the abstract leaves free. Global routing runs on M4 to M7 and detailed
routing on four threads, and the trial fails on any overflow, any router marker, a signal pin
without a routed net or a cascade wire that leaves its track over the block. It then extracts
the top with the platform's rules and reports each cascade wire's delay at SS, driven by a
``BUFx4_ASAP7_75t_L`` at the south port into one BUFx4 input (0.526 fF) at the north port.

OpenROAD's global router closes every gcell that a macro obstruction touches, so it cannot see
the 96 nm channels of M7 over the block. The trial therefore guides each cascade wire straight
up its track, and your own top needs the same guides or the buses drawn as fixed wires.

=======================================  ==============================  ==============================
Figure                                   Abstract with 96 nm M7 walls    Abstract with the walls as
                                         (commit 77b9c8e)                strips (``views/``, route-14)
=======================================  ==============================  ==============================
Signal pins routed                       233 of 233                      233 of 233
Reserved tracks free                     1,152 of 1,152                  1,152 of 1,152
Cascade wires on their tracks            1,149                           1,152, all straight
Overflow, router markers                 0, 0                            0, 0
Cascade wire delay at SS, min/mean/max   38.1, 43.5, 47.2 ps             39.3, 44.2, 45.5 ps
Elmore delay, min/mean/max               25.7, 33.0, 34.7 ps             27.1, 36.6, 37.8 ps
Trial time at four threads               881 s                           448 s
=======================================  ==============================  ==============================

Every reserved track is free, because the abstract's only M7 shapes are the obstructions between
the channels, no pin is on M7 and the supply pins are on M9. With the walls drawn 96 nm wide,
the detailed router kept its first pass off the reserved tracks beside them and took the wires
of tracks 0, 1 and 1151 round the block's edges, so the trial failed. ``flow/views.tcl`` now
draws each wall as two minimum-width strips on the block's own tracks 3k+1 and 3k+2, whose 32 nm
gap holds no wire, and every wire crosses straight. The delays are estimates, because the
abstract carries none of the block's own M7 wires, which lie 32 nm from each cascade wire, and
the extraction counts coupling between cascade wires only.

What is not checked
~~~~~~~~~~~~~~~~~~~

No DRC has been run on the block's GDS merged into a top level, and no chip-level run has timed
the SoC with these views. The routing trial uses the LEF alone, so it shows that the abstract is
routable, not that the GDS under it is clean against the top's wires.
