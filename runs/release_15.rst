SATURATED status bit on release 1.4's spares
============================================

Release 1.5 adds STATUS bit 10 (SATURATED) and reads version 2 in ID, as a change of the metal and
via layers alone on the routed database of ``route-14``. The specification's release 1.5 section at
commit ec80c5a gives the plan: the tapped nets, the spares, the moved clock pin, the scan
insertions and the routing. ``eco/patch.tsv`` holds the connections, ``eco/patch.tcl`` makes them
and ``eco/route.sh`` routes the changed nets with every other net held. The sign-off configuration
of the change is ``signoff/mimo_decoder_eco.toml``.

Plan and review
---------------

The nets to tap were found by simulating release 1.4's netlist on random register states, 4,096
at a time, against the RTL's signals. Synthesis had turned the rounding's upper bound into a
synchronous set of the result flip-flops, so each lane has a net for "rounds above 32767"
(inverted) and one for "rounds below -32768", in I and in Q. Before any layout trial the plan was
reviewed from the requirements, the plan and release 1.4's netlist and timing. The review's rows
are DR19 to DR28 in ``doc/design_review.rst``. Two of them changed the plan:

- The clear crossed into the core domain through one inverter, at -11.1 ps of hold at FF in the
  review's timing. It now passes a BUF, an AND2 and a BUF of two spare groups.
- Lane 0's flag went through a NOR2 and a NAND2 from the I-below-minimum compare, which drives 15
  loads with 191 ps of slew, for about 1 ps of setup at SS. That compare now enters an AO22 just
  ahead of the flip-flop.

The plan uses 33 spares, five of them flip-flops.

==================  ============  ================  ======================================  ========================================
Spare               Cell          Place (um)        Clock leaf                              Function
==================  ============  ================  ======================================  ========================================
spare_g16_and       AND2x2        97.74, 69.66                                              lane 0 I and Q within 32767
spare_g16_inv       INVx2         97.90, 70.20                                              lane 0 Q within -32768
spare_g16_nand      NAND2x1       96.12, 69.66                                              lane 0 saturates, but for I low
spare_g16_ao        AO22x1        97.36, 70.47                                              lane 0 saturates
spare_g16_flop0     SDFHx1        95.15, 69.93      g_lane[0].u_lane.result_clk (moved)     lane 0 flag
spare_g03_and       AND2x2        118.75, 13.50                                             lane 1 I and Q within 32767
spare_g03_nor       NOR2x1        118.48, 14.31                                             lane 1 I and Q within -32768
spare_g03_nand      NAND2x1       118.62, 14.04                                             lane 1 saturates
spare_g03_flop0     SDFHx1        115.94, 14.04     g_lane[1].u_lane.result_clk_leaf_1      lane 1 flag
spare_g16_oai       OAI22x1       97.36, 69.93                                              a flag with its result_valid
spare_g16_buf       BUFx2         97.90, 69.93                                              drives the event north-west
spare_g39_and       AND2x2        32.24, 134.73                                             write address bits 4 and 2
spare_g39_nor       NOR2x1        31.91, 135.27                                             strobe 1 and data bit 10
spare_g39_nand      NAND2x1       31.91, 135.00                                             clear write, inverted
spare_g39_oai       OAI22x1       31.21, 135.00                                             STATUS write, inverted
spare_g39_aoi       AOI22x1       30.40, 135.27                                             clear next state
spare_g39_flop0     SDFHx1        29.59, 134.73     clknet_ungated_ctrl_clk_1               saturated_clear
spare_g39_inv       INVx2         32.29, 135.00                                             saturated_clear, true
spare_g39_buf       BUFx2         31.97, 134.73                                             clear delay for hold
spare_g36_and       AND2x2        31.05, 109.62                                             clear delay for hold
spare_g36_buf       BUFx2         31.91, 109.08                                             clear delay for hold
spare_g36_flop1     SDFHx1        29.59, 109.89     clknet_ungated_core_clk_13              saturated_clear_previous
spare_g36_aoi       AOI22x1       30.94, 109.89                                             sticky and no clear edge
spare_g36_ao        AO22x1        31.81, 110.16                                             sticky next state, reset gated
spare_g36_flop0     SDFHx1        29.59, 109.08     clknet_ungated_core_clk_13              saturated_sticky
spare_g29_nand      NAND2x1       31.27, 125.82                                             register read, inverted
spare_g29_and       AND2x2        31.86, 125.55                                             STATUS address
spare_g29_nor       NOR2x1        31.81, 126.09                                             sticky bit read
spare_g29_ao        AO22x1        31.91, 126.36                                             read data bit 10
spare_g29_inv       INVx2         32.29, 126.09                                             ID address, inverted
spare_g29_aoi       AOI22x1       31.27, 126.09                                             ID read
spare_g29_xor       XOR2x1        32.24, 125.55                                             read data bit 8 (version)
spare_g39_ao        AO22x1        31.43, 135.27                                             read data bit 9 (version)
==================  ============  ================  ======================================  ========================================

``eco/patch.tcl`` writes the same list with the places and leaves read from the database
(``eco_spares.tsv`` beside release 1.5's database).

Trials
------

Every trial started from the routed database of ``route-14`` and ran ``signoff run --only
equiv`` on the connections before any routing.

``eco-1`` made the first plan's connections. The equivalence check passed (6 of 6 items, 24 s).

``eco-2`` made the reviewed plan's connections (equivalence passed, 23 s) and routed them. The
router stopped with three markers that it could not clear, because the nets around them were
held: a short between ``net4265``, whose M2 wire crosses ``spare_g16_flop0``'s QN pin, and the
flag, and spacing and end-of-line markers between the rerouted ``_16686_`` and ``net3330`` at
``_16686_``'s driver. The routing step was changed to release a held net that a router marker
names and route it with the patch in the next round. Three rounds then routed with 0 router
markers, but the rule check around the new wires, with every net regular, found 38 new markers,
almost all ``Corner Spacing`` on M2 and M3:

.. code-block:: text

   new: {9 6} {Corner Spacing} {net:_44163_ net:eco_lane0_saturated_but_i_low} M2 96395 69714 96398 69732
   Splice: 45 windows checked, 38 new markers, 85 there before

The router checks the corner spacing rule only between regular wires, and the held nets are
special in its session. ``eco-3`` moved the taps off the nets with many pins (the inverted core
reset, the read-waiting, register-read and address nets, and two scan enable nets) and released
the three nets of ``eco-2`` from the start. The markers fell to 20, then 6, but each bar over a
marker moved the corner by one track onto the next wire's corner, and bars widened to a pitch
shorted the patch at its pins. ``eco-4`` released the held net of every new marker instead. It
released 50 nets in four rounds with 13 to 18 new markers each round, and was stopped. A sign-off
routing check of its third round confirmed that the markers are real:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _16680_ and _16798_ at 21.503 116.199 um, ...
   fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: _08711_ and net4559 at 22.779 116.579 um, ...

``eco-5`` gave M2 and M3 a spacing table in the router's session alone: 20 nm where two shapes do
not run in parallel and 18 nm where they do. The router applies spacing to special wires, so it
now kept corners apart. Its first round left 2 new markers, both on M3, and its second round,
with their two held nets released, 0. The step took 925 s at 8 threads, 8.4 GB at its peak.

.. code-block:: text

   Splice: 46 windows checked, 0 new markers, 84 there before
   eco_route: 83 nets routed, 9 of them released held nets
   Compare: 51041 held nets, 0 of them changed
   Compare: connections checked against .../route-14_build/.../6_eco.odb, 0 changed nets missing from the patch list

``eco/released_nets.txt`` lists those nine nets, so that the routing releases them from its
first round and ends in one round.

Sign-off of ``eco-5``
---------------------

``signoff run signoff/mimo_decoder_eco.toml`` on ``eco-5`` passed 29 checks. ``rebuilt`` and
``record`` failed, because release 1.5's views and its row of ``runs/signoff.csv`` did not exist
yet. The project's checks passed on the same layout: spares (33 in use, 5 of 5 flip-flops in use
on the chains), scan shift through all eight chains (chain 7 now 453 flip-flops), M7, bit
slices, cells, codebook transfer and the clock tree at SS and FF.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.round_shift[1]$_DFF_P_
   Endpoint: spare_g16_flop0 (rising edge-triggered flip-flop clocked by core_clk)
       17   18.0386    0.2182    0.1012    1.0781 ^ _85554_/Y (AOI21x1_ASAP7_75t_L)
        1    1.0054    0.0253    0.0596    1.1377 ^ spare_g16_ao/Y (AO22x1_ASAP7_75t_L)
                                           0.0010   slack (MET)

The worst setup path at SS is lane 0's flag, at +1.0 ps. The I-below-minimum compare
(``_85554_``) now drives 17 loads at 218 ps of slew, and the AO22 after it takes 60 ps. The next
paths are lane 1's flag at +14.2 ps and lane 1's result register at +24.1 ps, which had +36.2 ps
on ``route-14``. A patch that takes the AOI21's three inputs into an AO22 and ends in a NAND of
the other compares would move that gate off the slow net. It was not tried.

The new paths, timed by OpenSTA with the project's SDC and the flow's SPEF on the same layout
(the SS setup of lane 0's flag agrees with sign-off's +0.975 ps), in ps:

============================================  ============  ============  ===========  ============
Endpoint                                      Hold FF       Hold FF       Setup SS     Setup SS
                                              func          shift         func         shift
============================================  ============  ============  ===========  ============
spare_g16_flop0/D (lane 0 flag)               85.1          85.1          1.0          3,091.9
spare_g03_flop0/D (lane 1 flag)               86.5          86.5          14.2         3,105.1
spare_g36_flop0/D (sticky bit)                35.8          35.8          518.8        3,609.7
spare_g36_flop1/D (clear, previous)           20.5          20.5          617.6        3,708.5
spare_g39_flop0/D (clear)                     45.3          45.3          1,458.9      3,640.7
u_control.s_axil_rdata[8]/D                   33.7          33.7          514.9        3,432.6
u_control.s_axil_rdata[9]/D                   41.6          41.6          509.5        3,433.1
u_control.s_axil_rdata[10]/D                  17.5          17.5          529.4        3,480.4
Scan inputs of the five spares                16.2 to 41.8  16.2 to 41.8
Scan inputs after the five spares             18.0 to 44.0  18.0 to 44.0
============================================  ============  ============  ===========  ============

The moved clock pin changes two leaves of lane 0. ``scripts/report_clock_tree.tcl`` with
``CLOCK_GATE_TABLE=1`` on ``route-14`` and on the same layout gave, in ps (the review had
checked the result leaf's extent, 19.8 um half-perimeter, before the trials, and these figures
were taken after routing):

=====================================  =====  ==================  ==================
Leaf                                   Sinks  Mean arrival SS     Mean arrival FF
=====================================  =====  ==================  ==================
``g_lane[0].u_lane.result_clk``        18/19  280.6 / 282.5       169.5 / 170.2
accumulator 3 leaf of lane 0           19/18  287.6 / 287.2       177.3 / 177.1
=====================================  =====  ==================  ==================

Skew among all flip-flops is 31.9 / 32.0 ps at SS and 23.5 / 23.5 ps at FF.

Clean run
---------

``route-15`` is one uninterrupted ``make signoff`` of commit 96edc48 from a clean clone, at 8
threads: 2 h 22 min, 23.6 GB peak, exit status 0. Release 1.4 was rebuilt with the stage
checksums of ``route-14``, and its final database has the same checksum. Release 1.4's checks ran
beside the patch, and release 1.5's after it.

.. code-block:: text

   eco_route: 83 nets routed, 9 of them released held nets
   Compare: 51041 held nets, 0 of them changed
   SIGNOFF PASS mimo_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS mimo_decoder_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   signoff: 18 passed, 0 failed

``signoff run signoff/mimo_decoder_eco.toml --release`` on the same build read SIGNOFF PASS (30
passed). The routing gave the same wiring as in the trial ``eco-5`` and in a ``make eco`` on
``route-14``'s database (the DEF's nets and components are byte for byte the same), in one round.

The frozen check passed 14 of 14 items: base layers, placement, ports, pins, pin order, outline
and the clock tree (``spare_g16_flop0`` excepted), and M7, M8, M9, V6, V7 and V8 unchanged. Its
figures are 0 cells added, 0 removed, 0 resized, 0 moved and 83 nets rerouted: the patch's 74
(33 new nets, the 25 tapped nets of the specification's table, 3 of them read data nets that now
feed a gate in place of their flip-flop, the 5 scan links that now end at a spare, 4 scan enable
nets, the 5 tie nets and lane 0's two clock leaves) and the 9 released nets. The routing step's comparison lists the shapes that changed, which
are on ten masks:

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
V1     207      232
M2     566      747
V2     651      1,042
M3     547      847
V3     152      369
M4     92       246
V4     2        50
M5     1        59
V5     0        40
M6     0        21
=====  =======  =====

=============================================  ======================  ======================
Figure                                         ``route-14``            ``route-15``, 1.5
=============================================  ======================  ======================
Setup at SS, func                              +35.8 ps                +1.0 ps
Setup at SS, shift                             +2.20 ns                +2.20 ns
Hold at SS, func and shift                     +26.9, +26.9 ps         +26.4, +26.4 ps
Hold at FF, func and shift                     +11.0, +11.0 ps         +11.0, +11.0 ps
Worst clock-path pin, SS, TT, FF               55.5, 48.8, 47.3 ps     55.5, 48.8, 47.3 ps
Skew among flip-flops at SS (sign-off)         31.9 (25.1) ps          32.0 (25.1) ps
Port skew                                      14.6 ps                 14.6 ps
Placed cells                                   50,421                  50,421
Power, clock network                           75.04, 4.03 mW          75.04, 4.04 mW
Static IR drop                                 1.51%                   1.51%
Signal wire                                    296,052 um              296,805 um
Bit slices, worst distance                     0.000 um                0.000 um
Synthesis to views of release 1.4              1 h 35 min              1 h 34 min
Release 1.4's checks                           15 min                  24 min, beside the patch
Patch: synthesis, routing step, views                                  1, 11, 5 min
Release 1.5's checks                                                   24 min
``make signoff``, memory peak                  1 h 51 min, 22.9 GB     2 h 22 min, 23.6 GB
=============================================  ======================  ======================

Both check sets took longer than ``route-14``'s because they shared the machine with the patch or
with each other's tools. Hold at FF stays at 11.0 ps in both modes, so no path is under the flow's
10 ps. The power aim of under 75.0 mW, which release 1.4 missed by 0.04 mW, is missed by the same.

Checks seen to fail
-------------------

- ``scripts/check_spares.tcl`` with a list of spares in use that adds ``spare_g00_and``, which
  is still tied: ``FAIL spare_g00_and/A is in use but still tied``.
- ``tests/scan/scan_netlist.tcl`` with a list of spares in use that leaves out
  ``spare_g36_flop0``, which is on chain 0: ``scan_netlist: spare spare_g36_flop0 is on chain 0``,
  then the error.
- The routing step's comparison, with one M2 segment of a held net moved by 36 nm, failed and
  named that net, and so did a patch list that left out a changed net.
