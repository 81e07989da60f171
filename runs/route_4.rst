Clock slew, ECO routing and hold margin (route-4)
=================================================

This record covers the trials on the flow of commit 6727200 (release 1.0) and on the changed
clock tree, the two trials of the rewritten ECO, and the clean ``make signoff`` of the release
commit (``route-4``). Every trial ran at 8 threads for detailed routing and the ECO, and at 4
threads for the tree and global routing.

The flow of 6727200 to the final step (final-6727200)
-----------------------------------------------------

``make final`` of commit 6727200 from an empty build ran through the final report in 1 h 14 min
(peak 24.0 GB). Its placement and tree logs match ``route-2`` (4,785 leaf changes along the chains
cut to 973, the same counts of hold buffers), and detailed routing again ended with no violation.
Its databases are the ones below.

The clock-pin slew
------------------

``route-2-eco`` read 61.5 ps at typical at ``u_codebook.memory_enable[1]/CLK``. The final
database, before any ECO, already has it. ``scripts/check_clock_slew.tcl`` on ``6_final.odb`` of
``final-6727200`` with its SPEF, worst pin of each kind, functional mode:

=====================  ===============  ===============  ===============
Pins                   SS               TT               FF
=====================  ===============  ===============  ===============
register clock pins    70.9             61.5             57.9
clock gate inputs      38.5             32.2             29.7
clock gate outputs     25.6             17.5             13.4
tree buffer inputs     105.9            96.6             99.3
SRAM clock pins        29.6             21.5             17.3
SRAM buffer inputs     90.1             86.0             86.7
=====================  ===============  ===============  ===============

(ps; the worst register pin is ``u_codebook.memory_enable[1]/CLK`` at every corner.)

So the ECO did not cause it: the pin sits on ``clknet_2_3__leaf_core_clk_regs``, and the ECO's
retry after DRT-1231 had rerouted the five nets of ``u_codebook.staging[199]``, whose clock net
is a different one (``clknet_2_0__leaf_u_codebook.g_staging[6].u_gate.gated_clk``). The leaf net
is an upper net of the ungated register tree: the tree builder's H-tree ends with it, and it
drives four leaf buffers, a dummy load and two registers directly, ``memory_enable[1]`` and
``g_lane[0].issue_valid``. ``scripts/report_nets.tcl`` on the same database:

=================================  ======  =====  ==============================  =====  =====
Net                                Loads   NDR    Routed by layer (um)            Total  MST
=================================  ======  =====  ==============================  =====  =====
clknet_2_3__leaf_core_clk_regs     7       none   M2 6.3, M3 48.5, M4 42.7, M5    139.7  143.8
                                                  42.2
clknet_2_1__leaf_core_clk_regs     15      none   M3 1.2, M4 2.0, M5 61.0, M6     129.2  136.9
                                                  65.0
core_clk (port to root buffer)     2       yes    M3 0.4, M5 70.3, M6 32.1        102.7  102.8
=================================  ======  =====  ==============================  =====  =====

The wire is not detoured (routed length within 3% of the spanning tree of the pins), but 140 um
of it, most on M3 and M4, lies between the buffer and the far register. That is a property of the
tree as built: the same pin read 83.7 ps at SS on the placement estimate of ``4_cts.odb``, and no
other register sits on an upper net. The upper nets themselves reach 100 ps at SS at their far
leaf buffers, the port net 106 ps at the root buffer; sign-off does not judge those pins, since
it reads the registers' clock pins.

Changes to the tree
-------------------

Three changes went into ``flow/cts_finish.tcl``; trials on the placed database of
``final-6727200``:

* ``cts-leaf-buffer``: each register on an upper net of the tree gets a BUFx12 beside its clock
  pin (2 registers). On the placement estimate the worst register pin fell from 83.7 to 31.5 ps
  at SS.
* ``cts-split-40``: ``repair_clock_nets -max_wire_length 40`` with BUFx12 alone splits the tree's
  nets. It added 41 buffers in 20 nets, one of them a leaf. On the placement estimate every pin
  of the tree is under 51.2 ps at SS (141.4 before). A length of 60 um added 15 buffers in 8 nets
  and left the upper nets at 83 ps, and holding the leaf nets stopped the repair (RSZ-3006), so
  40 um on all nets was kept. The cost is skew between branches: the tree step's hold buffers
  rose from 2,356 to 3,041, and the setup slack after the tree stayed at +10.5 ps (+10.9 before).
  The routed databases below show the placement estimate to be pessimistic by about 15% on these
  nets, and global routing's estimate more so on nets with a non-default rule (81 ps on a gated
  root net that reads 33 ps routed).
* The non-default rules of the tree keep the LEF's spacing on M1 and M2 (see *ECO routing*).

Clock-path limit: both SDCs now set ``set_max_transition -clock_path 60 [all_clocks]``. The
derivation is in the specification's *Clock slew* section.

Hold taken back by detailed routing
-----------------------------------

``scripts/hold_takeback.tcl`` timed hold at FF on ``5_1_grt.odb`` (global routing's estimate, as
the flow's repair sees it) and on ``6_final.odb`` with its SPEF, for every endpoint under 30 ps:

==========================  ==========  ==========
Figure                      func        shift
==========================  ==========  ==========
endpoints in both           9,348       9,350
losing more than 2 ps       761         763
losing more than 4 ps       82          83
losing more than 8 ps       46          47
losing more than 15 ps      6           7
routed under 10 ps          75          76
routed under 13 ps          473         481
routed under 0 ps           6           6
==========================  ==========  ==========

The largest losses, 11.6 to 17.9 ps, are ``u_control.s_axil_rdata[*]``, ``s_axil_arready``,
``s_axil_awready``, ``u_codebook.read_request``, ``commit_request``, ``error`` and
``ctrl_reset``: registers of ``ctrl_clk`` fed from ``core_clk``. The estimate overstates the
``core_clk`` tree's delay more than ``ctrl_clk``'s, so routing moves the ``ctrl_clk`` registers'
clock later against their launch. Trial ``grt-margin-14`` (the changed tree and
``flow/grt_prepare.tcl``) repaired hold to 14 ps at global routing: 1,043 hold buffers there
instead of 209, setup +9.7 ps, hold +13.7 ps, no overflow, 55.6% utilization.

ECO routing
-----------

Argument by argument, the ECO of release 1.0 already routed as the flow does:

=====================  ================================  ================================
Setting                Flow (global and detailed route)  ECO of release 1.0
=====================  ================================  ================================
routing layers         signal M2-M7, clock M5-M7,        the same file (the platform's
                       0.25 adjustment                   ``fastroute.tcl``)
via-in-pin layers      not set on this platform          not set
non-default rules      the tree's, in the database       the same, in the database
pin access             ``pin_access`` before global      run by the router itself
                       routing
iterations             64, reports every 5               64, reports every iteration
threads                8                                 8
=====================  ================================  ================================

What differed was what it asked the router to route. After DRT-1231 on
``u_codebook.staging[199]/SI`` it removed the wires of all five nets of that cell, among them a
gated clock leaf and a 60-pin branch of the scan enable, and the router then spent two
whole-die iterations of about 30 minutes on them.

``eco-trial-1`` ran the rewritten ECO on ``final-6727200``: clock network held (1,180 nets, 1,786
buffers, gates and dummy loads), registers not resizable, hold repaired to 13 ps. It changed 487
cells (482 hold buffers, 5 for slew) with no other cell moved, and 955 nets to route. Pin access
took 2 min 28 s; iteration 0 took 14 min 50 s and left 1,151 markers, iteration 1 13 min and 763;
iteration 2 stopped on DRT-1231 at ``u_codebook.staging[199]/SI``, the same pin as in release 1.0.

``eco-trial-2``: hold repaired to 11 ps, and the M1 and M2 spacing of the tree's non-default
rules set to the LEF's before routing. It changed 158 cells (153 hold buffers, 5 for slew), moved
no other cell, and routed 313 nets. The router converged with no DRT-1231:

===========  ===========  =======
Step         Time         Markers
===========  ===========  =======
pin access   2 min 36 s
iteration 0  13 min 33 s  280
iteration 1  13 min 41 s  34
iteration 2  1 min 17 s   26
iteration 3  40 s         0
===========  ===========  =======

Detailed routing took 29 min 13 s and the whole ECO 38 minutes (peak 23.8 GB). The ECO counted
wires changed on the 313 routed nets and on 258 others; the others it listed first were root
nets of the tree, whose routed lengths by layer are unchanged (``clknet_0_core_clk_regs`` 87.1
um, ``clknet_0_core_clk`` 74.9 um, ``clknet_0_ctrl_clk`` 38.8 um on both databases). The router
had written them back in another order, so the ECO now compares each wire's sorted shapes
instead of its encoding.

Timed in the ECO's own session after routing, hold at FF was 7.7 ps in func and 8.3 ps in shift,
both at ``ctrl_reset/D``, which had read 15.4 ps after the repair. A second round found three
endpoints under 11 ps; ``repair_timing`` read them at 11.0 ps and inserted nothing. The written
database, timed in a session of its own (``flow/eco.tcl`` reading ``6_eco.odb`` and its SPEF
fresh), reads hold at FF of +11.0 ps in func (``u_corner_turn_writer.pairing[198]/SI``, core_clk)
and +11.6 ps on ``ctrl_clk`` (``u_control.phase_seed[31]/SI``). The ECO's own session had read
both modes' constraints over each other, and its reading of ``ctrl_reset`` is that session's, not
the layout's. The ECO now times each mode after routing in a session of its own and buffers the
inputs that those sessions list.

The 696 markers of release 1.0 were M1 and M2 spacing between clock nets that carry the tree's
non-default rules and the follow-pins, on nets that the ECO had not changed. Every clock pin of
the tree (BUFx12, ICGx1, flip-flops) is an M1 shape at the minimum spacing from a follow-pin, so
no access to it can keep double spacing there. Routing from scratch, the router leaves those
accesses at the LEF's spacing; read back from the database, the same shapes count as violations
of the rule. The tree's rules now keep the LEF's spacing on M1 and M2 from the tree step on, so
the flow's router and the ECO's read the same rule, and double spacing stays on M3 to M7, where
the tree is routed.

The clean run (route-4)
-----------------------

``make signoff`` of commit e3eb430 from a clean clone, build/ an empty link under /var/cache,
HOME empty, 8 threads, no other router on the machine and nothing edited in the clone while it
ran. Stage times from the flow's logs:

==================  ==========  ==========  ==============================================
Stage               Time        Peak        Result
==================  ==========  ==========  ==============================================
synthesis           0:39        0.7 GB
floorplan           1:19        0.8 GB
placement           6:02        1.4 GB      52,102 cells, 53.5% utilization
clock tree          2:49        1.5 GB      2 registers buffered, 41 split buffers, 3,041
                                            and 50 hold buffers
global route        8:20        2.1 GB      no overflow, 1,043 hold buffers, setup +9.7 ps,
                                            hold +13.7 ps
detailed route      55:44       23.6 GB     7 iterations to 0 violations, 301,510 um
fill, final report  3:23        2.4 GB      58,011 cells, 55.6%, setup +24.6 ps
==================  ==========  ==========  ==============================================

The ECO's first round changed 5 cells (1 for slew, 4 hold buffers) and routed their 10 nets:
33 markers after iteration 0, none after iteration 1, and no other net's wire changed. Timed in
sessions of their own, hold at FF was +11.4 ps in func and +8.1 ps in shift. The shift mode's
endpoints under 10 ps were all ``ctrl_clk`` registers fed from ports: ``ctrl_reset`` (8.1 ps),
``u_control.s_axil_rvalid`` (8.6), ``s_axil_arready`` (9.5) and ``write_address[2]`` (9.7). The
ECO's own session had read ``ctrl_reset`` at 15.2 ps and ``s_axil_rvalid`` at 15.8 ps after its
repair, and routing had changed none of their nets, so the loss is the difference between the
two sessions' readings of the port budgets, not routing. The second round buffered those four
inputs.
Its routing converged in two iterations (11 min 10 s and 11 min 7 s, 1 marker, then none), and
sessions of their own then read hold at FF at +11.4 ps in func and +11.3 ps in shift. The ECO
took 58 minutes for its two rounds. It counted 39,286 other nets with changed wires in the second
round; their routed lengths by layer are unchanged (five of them compared on ``6_final.odb`` and
``6_eco.odb`` with ``scripts/report_nets.tcl``). What changed is that their patches were gone: see
the sign-off below.

``make signoff`` of route-4 ran 2 h 34 min 55 s with a memory peak of 26.6 GB (the ECO's router).

Sign-off of route-4
~~~~~~~~~~~~~~~~~~~

``signoff run --record`` read SIGNOFF FAIL: 23 checks passed; routing, drc, lvs and clocks
failed. ``runs/signoff.csv`` holds its figures.

==============================  =====================  =========================================
Item                            route-4                Limit, remark
==============================  =====================  =========================================
setup, func, SS                 +24.6 ps               slack >= 0
hold, func, SS / FF             +27.2 / +11.4 ps       slack >= 0; the flow repairs to 10 ps
hold, shift, SS / FF            +31.0 / +11.1 ps       slack >= 0
setup, shift, SS                +2.19 ns
clock-pin slew at TT            25.3 ps                60 ps
port skew, func, SS             65.7 ps                45.5 ps: fails, 64 of 161 port registers
port skew, func, TT             49.3 ps                45.5 ps: fails
clock insertion, SS             352.7 / 363.2 ps       core_clk / ctrl_clk mean
skew among flip-flops, SS       176.7 ps               104 ps in route-2-eco
IR drop                         1.52%                  3%
power, sustained workload       74.9 mW
placed cells, utilization       54,265, 55.6%
wire                            301,519 um
router markers in the layout    21,383                 the ECO's lost patches, below
DRC                             21,890 markers         the same cause
==============================  =====================  =========================================

Routing, DRC and LVS failed on one cause, the ECO's: it wrote ``6_eco.odb`` after
``extract_parasitics`` had run in its session, and that command drops the router's patches from
the wires. All 85,893 patches of 39,280 nets were lost (counted on ``6_final.odb`` and
``6_eco.odb``). The routing check then found 15,930 M2 and 868 M3 minimum-area markers and 4,188
corner-spacing markers, the deck 20,432 V1 enclosures by M2 and corner spacings on M2 and M3, and
LVS four database shapes missing from the GDS. The sign-off's own note says as much: "no wire has
a patch: extract_parasitics drops them". Commit a220535 writes the database first and extracts
it in a separate session.

The clocks check failed on port skew. The flip-flops on port paths must be clocked within 5% of
the period of the mean; ``core_reset`` (the top's one register, on the ungated tree) is at
287 ps against a mean of 353 ps at SS. The cause is the tree's serial splits: ``repair_clock_nets``
put BUFx12 cells in series on 20 nets of the upper tree, so the branches below those nets gained
up to four levels. The gated domains now span 311 to 427 ps (levels 10 to 14), against 281 to
370 ps in ``route-2-eco``, and the ungated registers 255 to 356 ps. Skew among all flip-flops
rose from 104 to 177 ps, and the tree step's hold buffers from 2,356 to 3,041. The clock-pin
slew, the check that release 1.0 failed, passed at 25.3 ps.

The project's own steps: 12 passed, 2 failed. The sign-off step failed as above, and
``clock_slew_slow`` failed on the four buffer inputs of the gated root net of
``u_corner_turn_reader.g_buffer[12].entry_clk`` (60.6 to 64.0 ps at SS against 60 ps; the worst
register clock pin 31.9 ps). Typical (worst 58.9 ps) and FF passed. The reset, latency and
survivor simulations, the scan shift through all 8 chains, the clock-tree reports, bit slices,
the M7 reservation, the codebook transfer and the cell mix passed.

Trials on the placement of route-4
----------------------------------

Both trials ran the tree step on the placed database of ``route-4``, at 4 threads.

* ``cts-clone``: before the serial splits, every net of the upper tree that drives 6 or more
  cells over more than 30 um of half-perimeter shares its load with BUFx12 clones beside its
  driver, fed from the driver's input (57 clones). ``repair_clock_nets`` then still split 22 nets
  (36 buffers), and the tree step added 3,085 hold buffers. Global routing's estimate read no pin
  of the tree over 47.4 ps at SS, where ``route-4``'s read 81.4 ps; setup +10.1 ps and hold
  +13.3 ps after global routing, no overflow.
* ``cts-clone-only``: the clones without ``repair_clock_nets``. The tree step added 2,405 hold
  buffers, and on the placement estimate the skew among flip-flops was 113.0 ps (``route-4``'s
  tree: 173.7 ps on the same estimate), the ungated registers spreading 29.7 ps (107.1 ps).
  19 pins stayed over 60 ps on that estimate: the port net to ``clkbuf_0_core_clk`` (141 ps),
  the balance chain (132 ps), the macro tree and the SRAM clock buffers' feeds (106 to 110 ps).

Neither change is in the flow: neither has been routed. The next tree to build is clones on the
wide nets and serial splits on the chains alone, judged at global routing with
``scripts/check_clock_slew.tcl`` (``SPEF=global_route``) and ``scripts/report_clock_tree.tcl``.
