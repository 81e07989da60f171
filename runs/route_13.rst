Spare cells and proven views
============================

Release 1.4 adds spare cells for metal-only changes and proves the hand-off views against the
block's own timing, the GDS and a chip-level router. The RTL, the limits and the testbench are
those of release 1.1. The spares change the placement, so the layout is a new one from detailed
placement on, and its views replace those of ``route-12``.

Spares at placement and global route
------------------------------------

``flow/spares.tcl`` adds 42 groups of eleven spares and a tie cell ahead of detailed placement
(the specification's spare cells section). The first trial, ``spares-tied``, tied every spare
input low, the flip-flops' clock pins too. It placed and routed globally as well as ``route-12``,
but the early sign-off on its global route failed:

.. code-block:: text

   FAIL  constrained  16 of 19 items passed, 52 s
           fail clock/func: 84 register clock pins have no clock: spare_g00_flop0/CLK, ...
           fail registers: 84 registers are clocked in no mode: spare_g25_flop0/CLK, ...

Sign-off requires every register to be clocked in some mode. In ``spares-clocked`` each spare
flip-flop therefore takes the clock net of the nearest working flip-flop before the tree is
built, and its other inputs stay tied. The early sign-off then passed all 19 items of
``constrained``. Both trials started from the globally placed and resized database of
``route-12``, so the rows below differ only by the spares.

=====================================  ========  ===========  ==============
Figure                                 route-12  spares-tied  spares-clocked
=====================================  ========  ===========  ==============
Spare cells, groups                    0         504, 42      504, 42
Cells after detailed placement         48,347    48,851       48,851
Setup at SS after placement            +61.5 ps  +57.8 ps     +62.8 ps
Hold buffers, tree step                565       628          563
Global route overflow                  0         0            0
Hold buffers, global route             356       347          340
Setup at SS after global route repair  +17.0 ps               +10.6 ps
Utilization after global route         54.5%                  54.8%
Farthest cell from a spare group                 17.87 um     17.93 um
Early sign-off, constrained                      FAIL         PASS
=====================================  ========  ===========  ==============

The spares cost 0.3 points of utilization and no overflow. The tree step needs the same hold
buffers as ``route-12`` once the spare flip-flops sit on the leaves, and global route needs
fewer. Setup at global route is 6 ps lower, well inside the 20 to 45 ps that routing gives
back.

The spares' own checks on the global route of ``spares-clocked`` (``scripts/check_spares.tcl``)
found 504 spares in 42 groups, unchanged since detailed placement, 1,176 inputs tied low, the 84
flip-flops on clock nets, none on a scan chain, and the farthest standard cell 17.93 um from a
group. The same script on a copy of ``spares.tsv`` with one spare moved by one site failed:

.. code-block:: text

   FAIL  spare_g07_nand is now NAND2x1_ASAP7_75t_L 48816 42390 MX, listed as NAND2x1_ASAP7_75t_L 48870 42390 MX
   check_spares: 1 checks FAILED

The tied trial's global route log was overwritten by the clocked trial, so its setup and
utilization after global route are not recorded.

Views against the block
-----------------------

``scripts/check_view_timing.tcl`` first ran on the views of ``route-12`` as release 1.3 wrote
them, and failed: 1,357 of 1,808 arcs differed by more than 5 ps, every one in the SoC's favour.
Four causes were found by writing the views again one change at a time.

- ``write_timing_model`` folds the SDC's port loads into the view, which the SoC then counts a
  second time (``frame_start`` read 11.31 fF, 10 fF of it the SDC's).
- Without ``set_driving_cell`` every input was characterised with a 0 ps edge, where the block's
  driver gives 53 to 72 ps at SS.
- ``write_timing_model`` reads no timing derate, so setup and hold carried no OCV.
- Each output has one clock-to-output arc, from the late analysis with the cells' upper pin
  capacitances, so the view's earliest arrival is later than the block's.

``flow/views.tcl`` now drops the loads, characterises each input at the transition that its
driver gives it in the block, and times setup and hold again under the derates. The fourth cause
has no fix in a single library: a second, earlier arc on an output was ignored by OpenSTA. It is
the check's one listed difference, and the integration notes give it as hold margin.

=========================  ======================  ===================
Largest difference at SS,  ``route-12``, views as  ``route-12``, views
view minus block (ps)      release 1.3 wrote them  written again
=========================  ======================  ===================
Setup slack                +29.2                   +0.9
Hold slack                 +34.1                   +2.7
Latest clock to output     +25.8                   -3.3
Earliest clock to output   +43.8                   +28.4
=========================  ======================  ===================

Each project check of the views was seen to fail on a doctored view:

- ``scripts/check_view_timing.tcl``, with ``frame_start``'s setup in the functional SS view
  raised by 20 ps: ``FAIL  func slow: frame_start setup slack against core_clk: block 211.1 ps,
  view 191.8 ps, difference -19.2 ps``.
- ``scripts/check_abstract.py``, with ``s_axis_tdata[3]`` moved 0.192 um and ``m_axis_tvalid``
  put on M5 in the LEF: ``FAIL: pin m_axis_tvalid: LEF has it on M5 ..., the GDS on M4``. With an
  M7 box on reserved track 156 and the ``frame_start`` label removed in the GDS: ``FAIL: M7 shape
  (9.984 50 10.016 51) in cell mimo_decoder covers reserved track 156 at x 10 um``.
- ``scripts/check_views.tcl``, with a ``scan_en`` arc removed and a pin moved 1 um inward:
  ``check_views: 3 of 57 checks FAILED``.

Chip-level routing trial
------------------------

``scripts/chip_trial.tcl`` built a top of the block's abstract alone with a 20.16 um margin,
joined every signal pin to a port on its side and drew a cascade wire on every free reserved M7
track, at four threads. The global router closes every gcell that a macro obstruction touches,
so with the cascade nets in global routing the 73 MB abstract of release 1.3 sent the wires
round the block (M7 at 99.3% of its capacity, overflow 385,371). The trial therefore guides each
cascade wire straight up its track and routes globally only the signal nets.

On the compact abstract of commit 77b9c8e, which the release run ``route-14`` built again byte
for byte, the trial routed all 233 signal pins with no overflow and 0 markers, but took the
cascade wires of tracks 0, 1 and 1151 round the block's edges, and failed. The walls between the
channels were 96 nm wide, and the detailed router's first pass kept off the reserved tracks
beside them (507,766 markers after that pass). Drawn as two 32 nm strips on tracks 3k+1 and
3k+2, the walls leave every wire straight from the first pass on (commit 4d79e9e):

.. code-block:: text

   chip_trial: 1152 cascade wires on their tracks across the block, 1152 straight from port to port
   chip_trial: cascade wire delay at SS, worse of rise and fall: min 39.32, mean 44.17, max 45.45 ps
   chip_trial: 1152 of 1152 reserved tracks usable, 1152 routed on them, 233 of 233 signal pins routed, overflow 0, 0 markers, 448 s
   chip_trial: PASS

With ``frame_start`` moved 2 um under the M5 obstruction in a copy of the abstract, the trial
failed as it should:

.. code-block:: text

   chip_trial: signal pin frame_start lies 2.016 um inside the block's west edge
   [ERROR DRT-0073] No access point for decoder/frame_start (mimo_decoder).
   FAIL: global routing overflows by 4
   FAIL: detailed routing stopped with DRT-0073

The trial on the 73 MB abstract of release 1.3 was stopped after 25 minutes at 10% of the first
detailed routing pass, so it has no result beyond a sample of 30 tracks, which all crossed
straight. No DRC of the block's GDS merged into a top was run.

Route-13: the layout whose views are kept
-----------------------------------------

``route-13`` continued ``spares-clocked`` from its global route through detailed routing, the
final report, the ECO and the views, with the flow's own targets at 8 threads, and then ran
``make signoff-checks`` on the result. It is not a clean run, because it started from
``route-12``'s globally placed database, but every stage from detailed placement on ran from
the files of commit 77b9c8e. Its views went into ``views/`` in that commit.

- Detailed routing took 30 min and left 0 markers. The ECO took two rounds, 21 cells, 3 of them
  its own hold buffers, and ended with hold at least 10 ps at every corner in both modes.
- ``signoff run --record`` read SIGNOFF PASS (29 passed), and the project's 17 steps passed.
- ``scripts/check_views.tcl`` passed all 57 checks, ``scripts/check_view_timing.tcl`` compared
  1,808 arcs and passed, and ``scripts/check_abstract.py`` matched all 235 pins and found none of
  3,976 M7 shapes on a reserved track.

=====================================  ===================  ===================  =======================
Figure                                 route-12             route-13             route-14
=====================================  ===================  ===================  =======================
Spare cells                            none                 504, 42 groups       504, 42 groups
Placed cells                           49,917               50,421               50,421
Utilization                            54.5%                54.8%                54.8%
Setup at SS, func                      +38.0 ps             +35.8 ps             +35.8 ps
Setup at SS, shift                     +2.16 ns             +2.20 ns             +2.20 ns
Hold at FF, func and shift             +11.3, +11.3 ps      +11.0, +11.0 ps      +11.0, +11.0 ps
Hold buffers: tree, global route, ECO  565, 356, 6          563, 340, 20         563, 340, 20
Skew among flip-flops, SS and FF       28.4, 28.3 ps        31.9, 23.5 ps        31.9, 23.5 ps
Worst clock-path pin, SS, TT, FF       51.4, 46.4, 45.6 ps  55.5, 48.8, 47.3 ps  55.5, 48.8, 47.3 ps
Port skew                              15.8 ps              14.6 ps              14.6 ps
Power, clock network                   74.96, 3.99 mW       75.04, 4.03 mW       75.04, 4.03 mW
Static IR drop                         1.51%                1.51%                1.51%
Detailed routing, ECO                  34 min, 24 min       30 min, 2 rounds     30 min, 36 min
Sign-off                               PASS (27)            PASS (29)            PASS (28), release PASS
=====================================  ===================  ===================  =======================

Route-14: the release run
-------------------------

``route-14`` is one uninterrupted ``make signoff`` of commit 77b9c8e from a clean clone, with
build/ an empty link under /var/cache, HOME empty and 8 threads: 1 h 51 min, 22.9 GB peak, exit
status 0. It built every database byte for byte as ``route-13`` did (the flow's checksums of
``3_5_place_dp``, ``4_1_cts``, ``5_1_grt`` and ``5_2_route`` agree), and its views equal the
committed ones:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   SIGNOFF PASS mimo_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff: 17 passed, 0 failed

``lock`` is not applicable in a clean clone, which has no locked copy beside it; ``signoff lock``
in the project reads LOCK PASS. ``signoff run --release`` on the same build read SIGNOFF PASS
(29 passed).

The power rose by 0.08 mW to 75.04 mW, over the aim of under 75.0 mW that release 1.3 met by
0.05 mW. ``scripts/check_spares.tcl`` puts 0.063 mW of it in the spare flip-flops' clock pins,
counted as if every leaf gate were open, and 0.6 uW in the spares' leakage (0.1 nW in the tie
cells). The rest was not broken down. Every other aim and limit of release 1.3 holds.

Route-14-views: the strip abstract on the release layout
--------------------------------------------------------

After the release run, commit 4d79e9e drew the abstract's M7 walls as strips (see *Chip-level
routing trial*) and committed the new LEF. It changes ``flow/views.tcl`` and the views check
alone, so in the ``route-14`` clone, brought to commit 79fbba9, ``make views`` redid the views
stage and nothing before it. ``scripts/check_views.tcl`` passed all 57 checks, the four Liberty
views came out byte for byte as in the release, and the LEF equals the one in ``views/``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   check_abstract: PASS: outline, 235 pins and 3976 M7 shapes
   chip_trial: 1152 of 1152 reserved tracks usable, 1152 routed on them, 233 of 233 signal pins routed, overflow 0, 0 markers, 446 s
   chip_trial: PASS

The whole ``make signoff`` of that commit was not run. Its layout stages have the same inputs as
in ``route-14``, which the stage keys confirm, so a clean run would rebuild the same layout.
