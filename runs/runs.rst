Runs
====

One row for each run that decided something. Slack is setup at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 27 ps of uncertainty, on placement parasitics with ideal clocks until
the clock tree is built. Area is the standard-cell area reported by the flow, macros included.
Hold, overflow and DRC are blank until the run reaches the stage that gives them.

===================  ================  ======  ======  =========  ========  =====  ========  ===  ==========================
Run                  Stage             LANES   Cells   WNS (ps)   TNS (ps)  Hold   Overflow  DRC  Area (um2)
===================  ================  ======  ======  =========  ========  =====  ========  ===  ==========================
synth-lanes4         synthesis         4       69,765                                             17,598
synth-lanes3         synthesis         3       56,343                                             15,901
synth-lanes2         synthesis         2       44,169                                             14,332
place-lanes4         detailed place    4       76,867  -1,206     -29,875                         19,285
place-lanes2-speed   detailed place    2       49,789  -1,343     -48,155                         15,616
place-lanes2-area    detailed place    2       53,061  +26.3      0
place-carry-save     detailed place    2       49,671  -24.9
route-1              GDS, sign-off     2       57,761  +29.6      0         -2.6   0         3    7,577 (cells), 56.5%
route-1-eco          ECO, sign-off     2       57,836  +22.9      0         +4.6   0         0    7,583 (cells), 56.5%
ir-feed-2            IR on route-1     2                                                          VDD 3.10%, VSS 2.13%
synth-rtl-arrays     synthesis         2       48,318                                             14,687
cts-reorder          clock tree        2                                                          2,992 hold buffers
cts-sram-leaf        clock tree        2                                                          2,062 hold buffers
grt-reorder          global route      2       52,412  +11.0      0                0
grid-1               IR on route-1     2                                                          VDD 1.50%, VSS 1.26%
grid-1-mirror        IR on route-1     2                                                          VDD 1.32%, VSS 1.60%
route-2              GDS, stopped      2       50,504  +36.8      0         -5.3   0         0    16,021 (macros), 55%
route-2-eco          ECO, sign-off     2       52,650  +36.8      0         +1.9   0         0    7,185 (cells), 55.2%
route-3              global route      2                                           0              same databases as route-2
final-6727200        final report      2                                    -5.3   0         0    clock pin 61.5 ps at TT
cts-leaf-buffer      clock tree        2                                                          register clock pins 31.5 ps
cts-split-40         clock tree        2               +10.5                                      3,041 hold buffers
grt-margin-14        global route      2       58,011  +9.7       0         +13.7  0              1,043 hold buffers
eco-trial-1          ECO, stopped      2                                                          DRT-1231 in iteration 2
eco-trial-2          ECO               2                                    +11.0            0    158 cells, 29 min routing
route-4              GDS, sign-off     2       54,265  +24.6      0         +11.1  0         21k  7,311 (cells), 55.6%
cts-clone            global route      2       58,146  +10.1      0         +13.3  0              tree slew 47.4 ps (grt est.)
cts-clone-only       clock tree        2                                                          skew 113 ps, 2,405 hold buf.
route-4-eco2         ECO, cut off      2                                                          machine replaced, no figure
route-5              GDS, stopped      2                                                          stopped in detailed routing
cts-clone-wide       clock tree        2                                                          skew 108.7 ps, 14 pins > 60 ps
cts-clone-repeat     global route      2       53,574  +10.2      0         +13.6  0              skew 103.9 ps, tree 47.4 ps
route-6              GDS, sign-off     2       53,593  +34.5      0         +9.7   0         0    7,268 (cells), 55.5%, PASS
cts-t1               clock tree        2                                                          skew 44.4 ps, 2,597 hold buf.
cts-t2               global route      2       50,049  +13.2      0                0              skew 58.8 ps, 1,077 hold buf.
cts-t4               clock tree        2                                                          skew 78.7 ps, 682 hold buf.
cts-t8               clock tree        2               -21.7                                      851 hold buf.
cts-t9               clock tree        2               -20.8                                      skew 29.5 ps, 877 hold buf.
cts-t10              global route      2       49,920  +13.2      0                               954 hold buf., tree 117.9 ps
cts-t11              clock tree        2                                                          1,287 hold buf.
cts-t12              global route      2       49,927  +10.4      0                               skew 30.7 ps, 947 hold, 85.7 ps
cts-t14              global route      2                                                          972 hold buf., tree 77.4 ps
cts-t16              clock tree        2                                                          skew 39.8 ps, 846 hold buf.
cts-t18              global route      2                                                          skew 36.4 ps, tree 122.8 ps
cts-t19              clock tree        2                                                          skew 32.9 ps, 818 hold buf.
cts-t20              global route      2       49,956  +14.7      0                0              976 hold buf., tree 85.7 ps
route-7              ECO, stopped      2       49,956  +44.5      0                0         0    skew 37.5 ps, 29 pins > 60 ps
cts-t21              clock tree        2                                                          skew 38.4 ps, 483 hold buf.
route-8              ECO, stopped      2       49,916  +36.9      0                0         0    skew 42.3 ps, 7 pins > 60 ps
cts-t22              clock tree        2                                                          7 nets shared
route-9              ECO, stopped      2       50,088  +35.0      0                0         0    skew 50.7 ps, 1 pin > 60 ps
cts-t25              clock tree        2                                                          clocks 0.3 ps apart
route-10             GDS, sign-off     2       50,086  +34.5      0         +11.0  0         1    7,156 (cells), 55.1%, FAIL
cts-t26 to cts-t29   clock tree        2                                                          clock 3.56 to 3.93 mW
route-11             GDS, sign-off     2       50,086  +34.5      0         +10.7  0         0    7,156 (cells), 55.1%, PASS
route-12             GDS, sign-off     2       49,917  +38.0      0         +11.3  0         0    6,995 (cells), 54.5%, PASS
spares-tied          global route      2       50,471                              0              spare clocks tied, early FAIL
spares-clocked       global route      2       50,400  +10.6      0                0              54.8%, 903 hold buffers
route-13             GDS, sign-off     2       50,421  +35.8      0         +11.0  0         0    7,070 (cells), 54.8%, PASS
route-14             GDS, sign-off     2       50,421  +35.8      0         +11.0  0         0    7,070 (cells), 54.8%, PASS
eco-1                connections                                                                  equiv PASS, first plan
eco-2                ECO routing                                                                  38 corner markers, stopped
eco-3                ECO routing                                                                  stopped in round 6
eco-4                ECO routing                                                                  50 nets released, stopped
eco-5                ECO, sign-off     2       50,421  +1.0       0         +11.0            0    83 nets rerouted, 29 PASS
route-15             ECO, sign-off     2       50,421  +1.0       0         +11.0            0    7,070 (cells), 83 nets rerouted, PASS
dev-16               detailed route    2       49,547  +53.8                                      stopped for DR29, placement only
route-16             GDS, sign-off     2       50,865  +44.5      0         +10.9  0         0    7,139 (cells), 55.0%, PASS
ci-16                CI                                                                           5 of 5 steps, 18 min 36 s
ci-17                CI                                                                           5 of 5 steps, 20 min 19 s
ci-18                CI                                                                           5 of 5 steps, 20 min 23 s
mutants-seed1        mutant draw                                                                  29/30, 19/20; with dbaeaa9 30/30, 20/20
mutants-seed2        mutant draw                                                                  28/30, 19/20; with dbaeaa9 30/30, 20/20
mutants-seed3        mutant draw                                                                  28/30, 20/20; with dbaeaa9 29/30, 20/20
route-17             GDS, sign-off     2       50,865  +44.5      0         +10.9  0         0    equal to route-16, PASS
ci-19                CI                                                                           5 of 5 steps, 46 min 8 s
ci-20                CI                                                                           5 of 5 steps, 19 min 30 s
ci-21                CI                                                                           5 of 5 steps, 13 min 31 s
ci-22                CI                                                                           5 of 5 steps, 15 min 45 s
ci-23                CI                                                                           5 of 5 steps, 17 min 36 s
reader-fault-1       bench, fault                                                                 16 of 16 items pass
reader-fault-2       bench, fault                                                                 15 of 16, backpressure fails
ci-24                CI                                                                           5 of 5 steps, 14 min 3 s
===================  ================  ======  ======  =========  ========  =====  ========  ===  ==========================

Records:

* :doc:`lanes`: the lane count from the trial synthesis (``synth-lanes*``, ``place-lanes2-speed``).
* :doc:`scan_enable`: the unbuffered scan enable (``place-lanes4``, ``place-lanes2-speed``).
* :doc:`multiply`: the multiply stages and the synthesis script (``place-lanes2-speed``,
  ``place-lanes2-area``, ``place-carry-save``).
* :doc:`route_1`: the first pass to GDS and the full sign-off run (``route-1``).
* :doc:`eco_1`: the post-route ECO for hold, slew and scan port buffers (``route-1-eco``).
* :doc:`ir_feed`: the assumed bump array and the static drop (``ir-feed-1`` to ``ir-feed-3``).
* :doc:`rtl_arrays`: the register arrays recoded for the sign-off's RTL reader (``synth-rtl-arrays``).
* :doc:`ir_grid`: the drop by layer and the widened M8 and M9 grid (``grid-1``, ``grid-1-mirror``).
* :doc:`route_2`: the trials to the clock tree, the second pass to GDS, its ECO and sign-off
  (``cts-reorder``, ``cts-sram-leaf``, ``grt-reorder``, ``route-2``, ``route-2-eco``, ``route-3``).
* :doc:`route_4`: the cause of the clock-pin slew, the tree's changes, the hold that routing
  takes back, the rewritten ECO and the clean run of release 1.1 (``final-6727200``,
  ``cts-leaf-buffer``, ``cts-split-40``, ``grt-margin-14``, ``eco-trial-1``, ``eco-trial-2``,
  ``route-4``, ``cts-clone``, ``cts-clone-only``).
* :doc:`route_6`: the clock tree without serial splits, the runs that left no result and the
  clean run of release 1.1 (``route-4-eco2``, ``route-5``, ``cts-clone-wide``,
  ``cts-clone-repeat``, ``route-6``).
* :doc:`tree_diagnosis`: the hold buffers and the clock skew of ``route-6``, by stage, path
  kind, clock branch and clock gate.
* :doc:`route_7`: the clock tree gated at the leaves, its trials and the clean runs of its
  commits (``cts-t1`` to ``cts-t29``, ``route-7`` to ``route-12``).
* :doc:`route_13`: the spare cells, the views proven against the block, the GDS and a
  chip-level router, and the clean run of release 1.4 (``spares-tied``, ``spares-clocked``,
  ``route-13``, ``route-14``).
* :doc:`release_15`: the SATURATED status bit on release 1.4's spares, its plan, review, layout
  trials and clean run (``eco-1`` to ``eco-5``, ``route-15``).
* :doc:`release_16`: the frame start with the strobe's settings, its review, the new layout and
  the ECO's slew split (``dev-16``, ``route-16``, ``ci-16``, ``ci-17``).
* :doc:`route_17`: release 1.6 rebuilt in one uninterrupted ``make signoff``, and the checks that
  catch the mutants of three other draws (``ci-18``, ``mutants-seed1`` to ``mutants-seed3``,
  ``route-17``, ``ci-19`` to ``ci-21``).
* :doc:`reader_fault`: the sign-off's bench on a reader that takes the first-of-frame flag of a
  tile begun late from a copy never loaded (``reader-fault-1``, ``reader-fault-2``).
