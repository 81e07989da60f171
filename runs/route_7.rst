Clock tree gated at the leaves (route-7)
========================================

This record covers the trials of the clock tree planned against the causes in
``runs/tree_diagnosis.rst`` and the clean ``make signoff`` of the commit that carries it
(``route-7``). The plan and its review are in the specification's clock tree section and in
``doc/design_review.rst`` (DR15 to DR18).

Trials
------

Every trial started from the placed database of ``route-6`` (commit 60166b0), which a build of
the later commits reproduces, since nothing before the tree step changed. Each ran the tree step
alone, at 4 to 8 threads, and some went on through global routing. Skew is the spread of the
flip-flops' clock arrivals, from ``scripts/report_clock_tree.tcl`` on the placement estimate
(``SPEF=placement``). Slew is ``scripts/check_clock_slew.tcl`` on global routing's estimate
(``SPEF=global_route``) at SS. Hold buffers are the tree step's, then the total after global
routing. For comparison, ``route-6`` read 92.4 ps of skew on its routed layout and added 2,573
hold buffers at the tree step and 3,407 by global routing.

=========  ==================================================  ============  ==========  ============================
Trial      Change                                              Skew SS / FF  Hold        Result
=========  ==================================================  ============  ==========  ============================
cts-t1     Gates copied into leaves of 24 flip-flops           44.4 / -      2,597       the builder moved the trunk
           (ICGx8DC), ungated leaves behind BUFx16f, one                                 buffer to its root; SRAMs
           trunk buffer, builder clusters of 8 within 40 um                              only 22 to 36 ps ahead
cts-t2     Trunk held, SRAMs two levels above their leaf,      58.8 / -      708, 1,077  50,049 cells at global
           clusters of 6 within 30 um, HB cells for hold                                 routing, setup +13.2 ps
cts-t4     Review fixes: small leaves merged, ICGx5 and        78.7 / -      682         two leaf drivers hung one
           BUFx8 for small leaves, two-buffer trunk,                                     level short, 254 ps
           clusters of 4
cts-t8     Level fill and balance by size                      -             851         setup -21.7 ps: an HB4xp67
                                                                                         from the shift repair on
                                                                                         core_rst_n
cts-t9     Own groups of four leaf drivers, the builder        29.5 / 28.4   877         depth uniform; same setup
           unclustered                                                                   miss; SRAMs 30 ps ahead at FF
cts-t10    Shift repair without HB cells, SRAMs three levels   33.9 / 34.0   568, 954    45 pins over 60 ps, worst
           above, buffer at the pin                                                      117.9 ps at SRAM buffers fed
                                                                                         from one upper net
cts-t11    SRAM buffer beside its feed                         -             1,287       SRAM clock pins 240 ps
cts-t12    Two SRAM buffers from four levels above             30.7 / 26.8   475, 947    45 pins over 60 ps, worst
                                                                                         85.7 ps at group inputs on
                                                                                         the builder's lowest nets
cts-t14    Groups of two (the builder then clusters)           -             590, 972    30 pins over, worst 77.4 ps
cts-t16    Copies of the lowest nets' drivers beside them      39.8 / 32.9   846         far groups later
cts-t17    The copies midway to their groups                   -             -, 1,264    copy inputs 119 ps
cts-t18    Groups of two and of three, unclustered             52.9, 36.4    900, 980    39 and 146 pins over
cts-t19    ICGx5 leaves of 16 on the H-tree, no groups         32.9 / 28.3   818         56 pins over on the
                                                                                         placement estimate
cts-t20    cts-t12 with the builder's nets and the SRAM        30.7 / 26.8   475, 976    commit 83dd4fb, run as
           feeds at double width (``clock_wide``)                                        route-7 below
cts-t21    route-7's fixes (below)                             38.4 / -      483         commit 604e91b, run as
                                                                                         route-8
cts-t22    route-8's fix (below)                               -             -           commit c57d2ae, 7 nets
                                                                                         shared (4 before), run as
                                                                                         route-9
cts-t23    route-9's fixes (below): a buffer midway on SRAM    -             -           stopped: insert_buffer had
           feeds, and the delay chain's cells trimmed                                    numbered the chain's names
cts-t24    cts-t23 with the chain's cells found by name        -             -           no size slowed the chain;
                                                                                         repair stopped on EST-0104
cts-t25    The chain past the gap, then trimmed faster, with   38.3 / -      610, 1,042  gap 0.3 ps; commit d033e77,
           the estimate redone after each swap                                           run as route-10
cts-t26    ICGx5 on every leaf                                 33.0 / -      473         clock 3.56 mW (5.13 in
                                                                                         cts-t25); leaf pins 53 ps
cts-t27    ICGx5 on every leaf, leaves within 20 um and of     34.1 / -      576         clock 3.93 mW; merged
           at most 24 flops after merging                                                leaves up to 42 um, 60 ps
cts-t28    ICGx8DC made ICGx5 where the leaf's pins then read  33.0 / -      490         clock 3.81 mW; a lowest
           at most 45 ps (384 of 442)                                                    net of the builder 86.6 ps
cts-t29    cts-t28, and lowest nets of over six groups shared  29.4 / -      565         clock 3.82 mW; 14 nets
                                                                                         shared
=========  ==================================================  ============  ==========  ============================

From cts-t26 on, the clock network's power is OpenROAD's ``report_power`` at typical on the
tree step's placement estimate, with the clocks propagated and an input activity of 0.1. It read
5.13 mW for cts-t25 and 3.83 mW for ``route-6``'s tree database, against sign-off's 5.07 and 3.93
mW on the sustained workload of the routed layouts. The leaf pins' slew in those rows is the
same placement estimate at SS, which read 34.3 ps where ``route-10``'s routed layout read 38.1 ps.

Two trials left the builder unchanged: ``-num_static_layers 5`` and
``configure_cts_characterization -max_slew 45``. With ``-sink_clustering_levels 2`` the tree was
the same as cts-t2's.

What the trials showed:

* Gating at the leaves removes the builder's balance buffers between gated domains, the main
  cause of ``route-6``'s skew. Every flip-flop of ``core_clk`` is then eight cells from its port,
  and the skew on the placement estimate falls from about 100 ps to about 30 ps.
* The builder moves the driver of the net that it is given to the root of its H-tree, so the
  trunk buffers must be held in place (cts-t1).
* With the builder's own clustering some leaf drivers end a level short (cts-t4, cts-t14). Groups
  made before the builder keep every branch at the same depth (cts-t9 on).
* The SRAMs need a lead of about 45 ps at FF. One level above the leaf drivers they took a hold
  buffer on most inputs (cts-t1, cts-t9), and the lead must come through buffers that keep the
  upper nets short (cts-t10, cts-t11).
* HB delay cells cut the hold buffers by about a third for the same paths, but the shift mode's
  repair must not use them, since the shift constraints time no functional setup (cts-t8, cts-t9).
* The builder stops its H-tree at 15 sinks a region. Its lowest nets then span about 40 x 40 um,
  and their far pins exceed the 60 ps clock-path limit on global routing's estimate whatever the
  groups (cts-t12, cts-t14, cts-t18, cts-t19). Copies of their drivers moved the problem up a
  level or made the far groups late (cts-t16, cts-t17). The release carries cts-t12 with those
  nets at double width, which halves their resistance per um. Global routing's estimate does not
  model a net's width, so only the routed layout can judge it.

route-7
-------

``route-7`` is ``make signoff`` of commit 83dd4fb from a clean clone (build/ an empty link under
/var/cache, HOME empty, 8 threads). It reproduced cts-t20: 475 hold buffers at the tree step and
501 at global routing, no overflow, and 49,956 cells. Detailed routing took 36 min to 0 markers
(69 min in ``route-6``), and the final report read setup +44.5 ps at SS with TNS 0, at 55.0%
utilization. The ECO added 31 cells in its first round (29 hold buffers) and routed them with 0
markers, and its sessions of their own then read hold at FF at +11.0 ps in func and +6.1 ps in
shift (``ctrl_reset``, ``u_control.s_axil_rvalid`` and ``s_axil_arready``). Its second round put
three BUFx2 on those inputs. The run was stopped in that round's routing, to give ``route-8`` the
machine, so it has no sign-off.

The project's scripts on its routed database (``6_final.odb`` with ``6_final.spef``):

=========================================  ==========================  ==========================
Figure                                     route-6                     route-7
=========================================  ==========================  ==========================
Skew among flip-flops, SS                  92.4 ps                     37.5 ps
core_clk insertion, mean and max, SS       306.3, 359.9 ps             284.3, 300.4 ps
ctrl_clk mean after core_clk mean, SS      5.8 ps                      15.3 ps
Bank and codebook SRAMs ahead, SS          50.8 and 90.9 ps            90.1 and 91.1 ps
Clock-path pins over 60 ps, SS / TT / FF   0 / 0 / 0                   29 / 8 / 3
Worst clock-path pin, SS / TT / FF         42.6 / 33.2 / 31.6 ps       80.9 / 63.5 / 63.8 ps
Hold buffers, tree step and global route   2,573 and 834               475 and 501
=========================================  ==========================  ==========================

Every pin over the limit lies on three of the builder's lowest nets:

.. code-block:: text

    clkbuf_4_7_0_clknet_trunk_core_clk   BUFx8    12 groups   far pins 80.9 ps at SS
    clkbuf_4_12_0_clknet_trunk_core_clk  BUFx8     9 groups   far pins 69.7 ps
    clkbuf_4_8_0_clknet_trunk_core_clk   BUFx16f  11 groups   far pins 68.7 ps

The balance had taken the first two down to BUFx8 because their leaves were early. In a timing
session on the same database, BUFx12 in their place gave 63.8 and 57.9 ps and BUFx16f 54.2 and
51.1 ps, and a BUFx24 on the third gave 65.1 ps, so a net of 11 or 12 groups is over the limit
at its far pins whatever drives it. Commit 604e91b keeps
any balanced buffer of more than four loads at BUFx12 or above, and gives the far half of the
loads of each lowest net of more than eight groups to a copy of its driver beside it (4 nets).
On the placement of ``route-6`` that raised the estimated skew from 30.7 to 38.4 ps (cts-t21),
since early leaves can no longer be slowed below BUFx12.

route-8
-------

``route-8`` is ``make signoff`` of commit 604e91b from a clean clone, as above. The tree step
added 483 hold buffers and global routing 453, with no overflow. Detailed routing took 31 min to
0 markers, and the final report read setup +36.9 ps at SS with TNS 0, at 55.0% utilization and
49,916 cells. The ECO's first round added 19 hold buffers and routed them with 0 markers. Its
sessions of their own then read hold at FF at +11.1 ps in func and +8.3 ps in shift, under the
10 ps margin at three shift-mode inputs (``ctrl_reset``, ``u_control.s_axil_rvalid`` and
``s_axil_arready``, 8.3 to 9.4 ps), and the second round put a BUFx2 on each. The run was stopped
in that round's routing: with ``route-9``'s detailed routing beside it, 38 GB of the 47 GB were
in use. It therefore has no sign-off and no power figure.

On its routed database (``6_final``, before the ECO, which holds the clock network):

=========================================  ==========================  ==========================
Figure                                     route-6                     route-8
=========================================  ==========================  ==========================
Skew among flip-flops, SS and FF           92.4 and 55.8 ps            42.3 and 30.3 ps
Skew among gated core_clk flip-flops, SS   92.4 ps                     28.2 ps
core_clk insertion, mean and max, SS       306.3, 359.9 ps             282.2, 299.8 ps
ctrl_clk mean after core_clk mean, SS      5.8 ps                      17.7 ps
Bank and codebook SRAMs ahead, FF          29.0 and 52.7 ps            50.8 and 54.1 ps
Clock-path pins over 60 ps, SS / TT / FF   0 / 0 / 0                   7 / 6 / 5
Worst clock-path pin, SS / TT / FF         42.6 / 33.2 / 31.6 ps       71.1 / 65.8 / 65.5 ps
Hold buffers, tree step and global route   2,573 and 834               483 and 453
Cells (without fill and taps)              53,593 after the ECO        49,916 before the ECO
=========================================  ==========================  ==========================

The split had reached four lowest nets, and every clock-path pin of those was under the limit.
The 7 pins over it are all group buffers on ``clkbuf_4_8_0_clknet_trunk_core_clk`` (BUFx16f,
11 groups, the farthest 48 um from the driver), which the split skipped because one of its loads
is a dummy load of the builder. Commit c57d2ae counts dummy loads with the groups, and on the
placement of ``route-6`` the split then reaches 7 nets (cts-t22).

route-9
-------

``route-9`` is ``make signoff`` of commit c57d2ae from a clean clone, as above. The split reached
7 nets. The tree step added 630 hold buffers in the functional repair and 23 in the shift mode's,
and global routing 456. Detailed routing took 32 min to 0 markers, and the final report read
setup +35.0 ps at SS with TNS 0, at 55.1% utilization and 50,088 cells. The run was stopped once
its routed database had been measured, in the ECO, so that this record could land within the
working session.

On its routed database (``6_final``):

=========================================  ==========================  ==========================
Figure                                     route-8                     route-9
=========================================  ==========================  ==========================
Skew among flip-flops, SS and FF           42.3 and 30.3 ps            50.7 and 45.9 ps
Skew among core_clk flip-flops, SS         34.7 ps                     36.7 ps
ctrl_clk mean after core_clk mean, SS      17.7 ps                     -9.5 ps
Clock-path pins over 60 ps, SS / TT / FF   7 / 6 / 5                   1 / 1 / 1
Worst clock-path pin, SS / TT / FF         71.1 / 65.8 / 65.5 ps       76.6 / 71.6 / 69.5 ps
Hold buffers, tree step and global route   483 and 453                 653 and 456
=========================================  ==========================  ==========================

Every lowest net of the builder now reads under the limit (57.2 ps at SS at worst). The one pin
over it is the input of the buffer beside the clock pin of ``g_bank[3]``, at the end of its SRAM
feed, which runs about 110 um from the feeding tree buffer. The skew aim is missed through the
balance of the two clocks. The delay chain on ``ctrl_clk`` stops once the estimated means lie
within half a BUFx4 (12 ps). In ``route-9`` it stopped at four buffers with ``ctrl_clk`` 11.0 ps
early on the estimate, and on the routed layout ``ctrl_clk`` arrives 9.5 ps before ``core_clk``,
its earliest flip-flops at 258.4 ps setting the spread, where ``core_clk``'s alone spread over
36.7 ps. In ``route-7`` and ``route-8`` it stopped at five buffers with ``ctrl_clk`` 9.8 and
11.8 ps late on the estimate, and 15.3 and 17.7 ps late on the routed layout.

The next steps were therefore a feed buffer midway on a long SRAM feed, and a balance of the
two clocks finer than half a BUFx4. Commit d033e77 carries both (``route-10`` below).

Neither ``route-7``, ``route-8`` nor ``route-9`` reached sign-off, so their power, port skew and
ECO time were not measured.

route-10
--------

Commit d033e77 gives an SRAM feed that spans over 115 um a third BUFx12 midway, and balances the
two clocks by the delay chain's cell sizes as well as its length. The chain of BUFx4 on
``ctrl_clk`` now runs past the gap (five cells, 13.2 ps past), and two of its cells were then
made faster (BUFx3, then BUFx2), which left 0.3 ps on the estimate (cts-t25). Only
``g_bank[3]`` (125 um) got a midway buffer.

``route-10`` is ``make signoff`` of commit c25ba87 (d033e77 with the hold-buffer count added to
``check_cells.tcl``) from a clean clone, as above: 1 h 50 min, 24.2 GB peak. The tree step added
587 hold buffers in the functional repair and 23 in the shift mode's, and global routing 432,
with no overflow. Detailed routing took 30 min to 0 markers, and the final report read setup
+34.5 ps at SS with TNS 0, at 55.1% utilization and 50,023 cells. The ECO took 47 min in two
rounds: 58 hold buffers and 2 resized cells in the first, and a BUFx2 on each of three shift-mode
inputs in the second (``ctrl_reset``, ``u_control.s_axil_rvalid`` and ``s_axil_arready``, 8.6
to 9.8 ps), after which sessions of their own read hold at FF at +11.0 ps in both modes.

The project's scripts on its routed database (``6_final.odb`` with ``6_final.spef``, before
the ECO):

=========================================  ==========================  ==========================
Figure                                     route-9                     route-10
=========================================  ==========================  ==========================
Skew among flip-flops, SS and FF           50.7 and 45.9 ps            36.9 and 37.7 ps
Skew among core_clk flip-flops, SS         36.7 ps                     36.9 ps
ctrl_clk mean after core_clk mean, SS/FF   -9.5 ps / -               5.5 / -3.1 ps
Clock-path pins over 60 ps, SS / TT / FF   1 / 1 / 1                   0 / 0 / 0
Worst clock-path pin, SS / TT / FF         76.6 / 71.6 / 69.5 ps       57.2 / 53.6 / 54.2 ps
Hold buffers, tree step and global route   653 and 456                 610 and 432
=========================================  ==========================  ==========================

The worst pin is the input of ``clkgroup_core_clk_140`` on one of the builder's lowest nets, and
the worst SRAM clock buffer input now reads 43.8 ps (``g_bank[2]``). ``ctrl_clk`` moved 5.2 ps
later from the estimate to the routed layout, as in ``route-7`` and ``route-8``.

Sign-off read SIGNOFF FAIL on one item, ``drc``: the deck, on the 65 of the die's 322 windows
that it draws, found one marker of V1.S.2 (corner-to-corner spacing of two V1 cuts with an M2
end-cap, 23 nm) at (74.58, 91.43) um. Detailed routing had reached the clock pin of the
ICGx8DC ``g_lane[0].u_lane.u_coefficient_gate.u_icg_leaf_12`` through M1, with a V1 cut 10 nm
across and 18 nm up from the cell's own V1 cut on that pin's M2. The technology LEF gives the
router 18 nm of V1 spacing. Release 1.1 used no ICGx8DC, whose clock pin is drawn on M2 with V1
cuts inside the cell. A scan of every router V1 cut against the cells' own V1 cuts on the
whole routed layout found this cut and no other, and none in ``route-6``; the router's own cuts
had none among themselves. Every other item passed, and the sign-off's figures were:

=========================================  ==========================  ==========================
Figure                                     route-6                     route-10
=========================================  ==========================  ==========================
Power on the sustained workload            75.01 mW                    76.03 mW
Clock network's power                      3.93 mW                     5.07 mW
Switching power                            7.14 mW                     8.21 mW
Combinational and sequential power         8.50 and 3.66 mW            8.37 and 3.67 mW
Leakage                                    1.36 mW                     1.35 mW
Placed cells                               53,593                      50,086
Cell area                                  7,268 um2                   7,156 um2
Signal wire                                299,219 um                  295,787 um
Setup at SS                                +34.5 ps                    +34.5 ps
Hold at FF, func and shift                 +10.7 and +9.7 ps           +11.0 and +11.0 ps
=========================================  ==========================  ==========================

Commit c698e86 makes the ECO's first round find such cuts, bar each one's place with a V1
obstruction, reroute its net (here a clock group net), remove the obstruction and scan again.

route-11
--------

``route-11`` is ``make signoff`` of commit c698e86 from a clean clone, as above: 1 h 59 min,
24.2 GB peak, exit status 0, with trials at the tree step running beside it. Everything up to
the final report repeated ``route-10``: the same hold buffers (587 + 23 at the tree step, 432 at
global routing), 0 router markers, setup +34.5 ps, and the same tree figures. Detailed routing
took 34 min. The ECO's first round found the one V1 cut of ``route-10`` and no other, barred
its place, rerouted ``clknet_group_core_clk_54`` with the round's 118 other nets to 0 markers,
and its scan then found none. The second round again buffered the three shift-mode inputs. The
ECO took 49 min for 63 cells, and sessions of their own then read hold at FF at +10.7 ps in both
modes.

``signoff run --record`` read SIGNOFF PASS (27 passed, lock, frozen, antenna, rebuilt, levels,
faults and record not applicable), and the project's 14 steps passed. ``signoff run --release``
on the same build read SIGNOFF PASS (28 passed, lock, frozen, antenna, rebuilt, levels and
faults not applicable).

=========================================  ==========================  ==========================
Figure                                     route-6, release 1.1        route-11, release 1.2
=========================================  ==========================  ==========================
Skew among flip-flops, SS and FF           92.4 and 55.8 ps            36.9 and 37.7 ps
Clock-path pins over 60 ps, SS / TT / FF   0 / 0 / 0                   0 / 0 / 0
Worst clock-path pin, SS / TT / FF         42.6 / 33.2 / 31.6 ps       57.2 / 53.6 / 54.2 ps
Hold buffers in the final layout           3,435                       1,103
Placed cells                               53,593                      50,086
Power on the sustained workload            75.01 mW                    76.03 mW
Clock network's power                      3.93 mW                     5.07 mW
Setup at SS                                +34.5 ps                    +34.5 ps
Hold at FF, func and shift                 +10.7 and +9.7 ps           +10.7 and +10.7 ps
Port skew (sign-off's figure)              -                           22.5 ps
Sign-off's DRC markers judged              0                           0
=========================================  ==========================  ==========================

The skew, hold-buffer and cell aims are met. The power aim (under 75.0 mW) is missed by 1.0 mW,
through the clock network: the trials cts-t26 to cts-t29 above trace it to the leaf gates'
clock input and try smaller gates, and commit 0474a9d carries cts-t29.

route-12
--------

``route-12`` is ``make signoff`` of commit 0474a9d (cts-t29) from a clean clone, as above: 1 h
34 min, 22.9 GB peak, exit status 0. It repeated cts-t29's tree step (563 + 2 hold buffers,
384 of 442 ICGx8DC leaf gates made ICGx5, 14 lowest nets shared) and added 356 hold buffers at
global routing. Detailed routing took 34 min to 0 markers, and the final report read setup +42.8
ps at SS. The ECO's scan found no V1 cut too close to a cell's own, and one round of 8 cells (6
hold buffers) left hold at FF at +11.0 ps in func and +11.3 ps in shift in sessions of their
own. The ECO took 24 min.

``signoff run --record`` read SIGNOFF PASS (27 passed, the rest not applicable), and the
project's 14 steps passed. ``signoff run --release`` on the same build read SIGNOFF PASS (28 passed).

=========================================  ==========================  ==========================
Figure                                     route-11, release 1.2       route-12, release 1.3
=========================================  ==========================  ==========================
Skew among flip-flops, SS and FF           36.9 and 37.7 ps            28.4 and 28.3 ps
Worst clock-path pin, SS / TT / FF         57.2 / 53.6 / 54.2 ps       51.4 / 46.4 / 45.6 ps
Hold buffers in the final layout           1,103                       927
Placed cells                               50,086                      49,917
Power on the sustained workload            76.03 mW                    74.96 mW
Clock network's power                      5.07 mW                     3.99 mW
Switching power                            8.21 mW                     7.46 mW
Setup at SS                                +34.5 ps                    +38.0 ps
Hold at FF, func and shift                 +10.7 and +10.7 ps          +11.3 and +11.3 ps
Port skew (sign-off's figure)              22.5 ps                     15.8 ps
=========================================  ==========================  ==========================

Every aim is met. The power aim is met by 0.05 mW: 74.96 mW against 75.0, with the clock
network at 3.99 mW against ``route-6``'s 3.93 mW. The tree step's estimate of the clock network
(3.82 mW) was 0.17 mW under sign-off's figure here, where it had been 0.06 mW over for
``route-10``.

