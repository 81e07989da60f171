Hold buffers and clock skew of route-6
======================================

The signed-off run ``route-6`` (commit 60166b0) carries 3,435 hold buffers among its placed
cells, and its flip-flops' clock arrivals spread over 92.4 ps at SS. This record sorts the
buffers by the stage that added them, the kind of path and the clock branches at its ends, and
accounts for the skew by clock gate, so that the next clock tree can be built against the
causes. Nothing in the flow was changed or rerun. The figures come from the databases of
``route-6`` and from ``6_eco.spef``.

What was run
------------

``scripts/hold_census.tcl`` reads ``3_place``, ``4_cts``, ``5_1_grt``, ``6_final`` and ``6_eco``
and gives each buffer named as repair_timing names it (``holdN``) or as the ECO's own pass does
(``eco_hold_N``) to the first stage whose database has it. Buffers that drive one another form
a chain. Four sessions of one thread each (functional and shift mode, SS and FF) time
``6_eco.odb`` with ``6_eco.spef`` and find the worst hold path through the head of every chain.
A chain is needed in a mode and corner where its path's slack less the chain's own delay is
under the flow's 10 ps margin. The clock arrival at a register is taken midway between the
early and the late analysis, as ``scripts/report_clock_tree.tcl`` takes it. You can run it with
``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` set as ``flow/config.mk`` sets them::

    DATABASES=<results of route-6> CENSUS_DIR=<output> openroad -exit -no_init -threads 1 scripts/hold_census.tcl

It took about 10 minutes. ``CENSUS_REUSE=1`` redoes the tables from the sessions' files. The
chains, one line each, are left in ``hold_chains.rst`` and ``hold_chains.tsv`` of the output
directory. With ``5_1_grt.odb`` missing the script stopped before it read anything, with exit
status 1::

    FAIL: cannot read /tmp/census/missing/5_1_grt.odb

The skew account is ``scripts/report_clock_tree.tcl`` with ``CLOCK_GATE_TABLE=1``, run through
the flow's ``run`` target at SS on ``6_eco.odb`` (one thread).

Hold buffers
------------

The databases hold 2,573 buffers after the tree step (2,550 from the functional repair and 23
from the shift mode's), 834 more after global routing, none new in detailed routing and 28 from
the ECO. Of the ECO's 29 new or resized cells, 23 are repair_timing's hold buffers, 5 are its own
``eco_hold_N`` and one is a slew buffer. No buffer was removed between the stages.

=====  ============  ==========  ==========  ==========  =====
Stage  Scan Q to SI  Functional  Input port  SRAM input  Total
=====  ============  ==========  ==========  ==========  =====
cts             777         770         313         713  2,573
grt             199         361           1         273    834
eco               3           8          13           4     28
total           979       1,139         327         990  3,435
=====  ============  ==========  ==========  ==========  =====

No buffer fell into the class "other" (SRAM output or output port paths, clock gate enables).
The mode and corner that need each buffer:

===============================  =====  ===  ===  =====
Needed at                          cts  grt  eco  Total
===============================  =====  ===  ===  =====
FF only, both modes              1,517  520   23  2,060
every mode and corner              800   90    2    892
nowhere                            191  224    1    416
FF, and SS in shift mode            30    0    0     30
FF in shift mode only               28    0    1     29
FF, and SS in functional mode        6    0    1      7
FF in functional mode only           1    0    0      1
===============================  =====  ===  ===  =====

The two modes ask for nearly the same buffers, since scan_en is left free in the functional
clocks and the Q to SI paths are timed in both. Most buffers (2,090) are needed at FF alone.
The 416 that no mode or corner needs on the routed parasitics were placed on the estimates of
the tree step (191) and of global routing (224, whose margin is 14 ps). Note that removing a
chain changes the load on its driver, which the census does not model, so 416 is an upper
bound on what could be taken back.

The 15 launch and capture branches with the most buffers (mean capture minus launch arrival
in ps, names shortened):

===============================  =====================================  =======  =======  =======  ============
Launch                           Capture                                Buffers  Skew SS  Skew FF  Main kind
===============================  =====================================  =======  =======  =======  ============
u_codebook.u_matrix_gate         g_lane[0].u_coefficient_gate               348      4.6      2.3  functional
core_clk ungated                 u_phasor_rotator.u_table_gate              137     11.9      5.9  functional
g_bank_input[5].u_data_gate      SRAM clkbuf_g_bank5                        126    -37.0    -21.4  SRAM input
g_bank_input[4].u_data_gate      SRAM clkbuf_g_bank4                        125    -36.0    -21.5  SRAM input
g_bank_input[1].u_data_gate      SRAM clkbuf_g_bank1                        125    -40.6    -23.4  SRAM input
g_bank_input[6].u_data_gate      SRAM clkbuf_g_bank6                        121    -41.7    -25.2  SRAM input
core_clk ungated                 u_frame_control.u_phase_gate               107     23.0     11.0  functional
u_codebook.u_matrix_gate         g_lane[1].u_coefficient_gate                86      4.6      2.3  functional
g_lane[0].u_result_gate          u_result_store g_buffer[1] g_entry[0]       72     39.5     24.0  functional
g_lane[1].u_coefficient_gate     g_lane[0].u_coefficient_gate                56      3.1      2.2  scan Q to SI
g_lane[1].u_product_gate         g_lane[1].u_sum_gate                        51     42.8     23.8  functional
g_lane[0].u_product_gate         g_lane[0].u_sum_gate                        44     32.4     20.0  functional
ctrl_clk g_staging[4].u_gate     SRAM clkbuf_u_codebook_g_sram1              41    -99.0    -53.6  SRAM input
g_lane[0].u_coefficient_gate     g_lane[1].u_coefficient_gate                40     -2.0     -1.4  scan Q to SI
g_bank_input[5].u_address_gate   SRAM clkbuf_g_bank5                         39     -2.3     -0.5  SRAM input
===============================  =====================================  =======  =======  =======  ============

Gates are on core_clk unless marked. The covered arrival difference, in buffers (327 buffers
on port paths are left out):

==================  ===========  ===========
Capture - launch    Buffers, SS  Buffers, FF
==================  ===========  ===========
under -30 ps                895          392
-30 to 0 ps                 388          942
0 to 10 ps                  853          993
10 to 30 ps                 500          714
30 to 50 ps                 351           67
50 to 80 ps                 121            0
==================  ===========  ===========

Causes
------

Four causes account for nearly every buffer:

* The SRAMs' own hold time (990 buffers, 29%). The bank and codebook SRAMs are clocked ahead
  of the registers that write them (895 of these buffers cover 30 to 100 ps at SS), so skew
  works for these paths. The macros'
  hold requirement still asks for about one buffer on each input, and 885 of these are needed
  at FF alone.
* Short register-to-register paths with little skew (1,337 buffers, 39%, under 10 ps of skew
  at FF). The codebook word from ``u_codebook.matrix`` to the coefficient registers of
  both lanes takes 434 of them at 2 to 5 ps of skew, since the target allows only buffering
  on that transfer. Scan Q to SI links with little skew take 734.
* Skew of 10 ps or more at FF (781 buffers, 23%). Their captures are mostly late branches of
  the skew account below: the result store's entry gates, ``u_phasor_rotator.u_table_gate``
  and ``u_frame_control.u_phase_gate`` (from the ungated flops), the lanes' sum gates (from
  their product gates) and lane 0's accumulator gates. The ungated flops capture 113 of them.
* Input ports (327 buffers, 10%), mostly ``s_axis_tdata`` (117) and ``s_axil_wdata`` (101).

Skew at SS
----------

The report gives one line for each gate and for the ungated flops of each clock. A few lines
from it (ps, fF, um), earliest and latest:

.. code-block:: text

    Gate                                           Flops   Mean  Spread  Above  Below  CLK arrival  ICG delay  Load/fanout  Added above
    u_corner_turn_reader.g_buffer[9].u_entry_gate     66  270.3     5.3      5    2-2        179.5       25.4       2.58/2      0/0/2/0
    g_lane[0].u_lane.u_product_gate                  240  284.2    11.5      5    3-3        166.2       18.8       1.32/1      0/1/2/0
    core_clk ungated                                 375  302.8    41.8      -  10-11            -          -            -      0/0/0/0
    u_codebook.u_matrix_gate                         512  301.8    32.5      5    3-4        175.2       19.8       1.24/1      0/0/2/0
    u_result_store.g_buffer[1].g_entry[0].u_entry_gate  33  358.9   1.9      8    2-2        280.3       20.9       1.54/1      3/0/2/0

"Added above" counts balance buffers (``delaybuf_*``), clones, repeaters and register buffers
between the port and the gate. The spread inside a gate is small, so the skew lies between
gates. Grouped by the builder's balance buffers above the gate (core_clk, 94 gates):

================  =====  =====  ============  ================  =================
Balance buffers   Gates  Flops  Levels above  Mean CLK arrival  Mean flop arrival
================  =====  =====  ============  ================  =================
0                    34  3,884  5 to 7        201.0             292.6
1                    12    643  6 to 7        212.9             302.0
2                    26  1,259  7             241.1             322.4
3                    22    656  8             272.6             347.0
================  =====  =====  ============  ================  =================

The causes, by weight:

1. The builder's balance buffers. Each adds about 24 ps, and the 22 gates with three of them
   (15 of the result store's 16 entry gates, four pairing gates, lane 0's result gate and both
   round gates) come out 54 ps after the 34 gates with none. Less 24 ps for each balance
   buffer, the four groups' mean CLK arrivals lie within 12 ps of one another. The buffers
   answer the depth below the gates: the 14 gates with three levels below (72 to 516 flops,
   63 to 137 um across) take 102 to 128 ps from CLK to their flops, the 80 with two levels (5
   to 77 flops) 69 to 96 ps. Three buffers overshoot that difference by 25 to 40 ps, while the
   corner-turn reader's entry gates, which have two levels below as well, got none and arrive
   earliest (270 to 292 ps).
2. The ungated flops and the codebook's matrix gate, the two wide groups. The 375 ungated
   flops spread over 285 um and 41.8 ps, with 3 balance buffers, 10 clones, 7 repeaters and 3
   register buffers on their paths. ``u_codebook.u_matrix_gate`` spreads its 512 flops over 132 um and 32.5 ps.
3. The ICGx1 drive. A gate driving one BUFx12 (88 gates, 1.2 to 1.7 fF) takes 20.0 ps, one
   driving two (22 gates, 2.4 to 3.2 fF) 26.3 ps, which makes the corner-turn reader's entry
   gates about 6 ps later than they would be.
4. The gate's place against its registers. Every gate lies within 15 um of its registers'
   middle, and the six farthest (three of the phasor rotator's gates, both sample gates and
   lane 1's sum gate, 8.6 to 14.7 um) arrive between 306 and 327 ps, near the mean.

Levels add nothing beyond the balance buffers: a gate's level count above it is five plus its
balance buffers, give or take one clone or repeater. ctrl_clk is balanced to itself within
21.8 ps, its 16 gates 9 levels down behind the four root delay buffers, and its mean lies 5.8
ps after core_clk's.

What was not checked
--------------------

The skew account was run at SS only. The census does not split the tree step's buffers
between its functional and its shift repair, since both name them ``holdN``. It does not model
the load change that removing a chain would bring. The reasons given for the balance buffers
are read from the arrivals and levels, not from the builder's own log.
