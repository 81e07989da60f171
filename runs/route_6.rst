Clock tree without serial splits (route-6)
===========================================

This record covers the clock tree that replaced the serial splits of ``route-4``, the runs that
ended without a result, and the clean ``make signoff`` of the release commit (``route-6``).

Runs that left no result
------------------------

* ``route-4-eco2``: ``make eco views signoff-checks`` of commit a220535 on a copy of the build
  of ``route-4``, to measure the ECO that extracts in a session of its own. Its machine was
  replaced while it ran, and it left no figure.
* ``route-5``: ``make signoff`` of commit 774d6ef (the tree of ``route-4`` with that ECO) from a
  clean clone. It was stopped in its first detailed routing iteration once the tree below had
  passed at global routing, so that the clean run of the new tree had the machine to itself.
  Its placed and tree databases served the trials below.

The tree's port skew
--------------------

Sign-off's clocks check wants every register on a port path clocked within 5% of the period
(45.5 ps) of its clock's mean arrival at the registers. ``route-4`` read 65.7 ps at SS, worst at
``core_reset``, a register of the ungated tree (``runs/route_4.rst``), after
``repair_clock_nets -max_wire_length 40`` had put one to four BUFx12 cells in series on 20 upper
nets. ``scripts/report_clock_tree.tcl`` on the tree of ``route-5`` (the same tree as ``route-4``;
placement estimate, SS): mean insertion 366.9 ps on core_clk, the ungated flip-flops at 263.9 to
371.0 ps (mean 320.8 ps, 46 ps ahead), core_clk's flip-flops 9 to 14 levels from the port, and
skew among flip-flops 173.7 ps.

Trials on the placement of ``route-5``, at 4 threads:

* ``cts-clone-wide``: each wide net of the upper tree (6 loads or more, driving at least one
  buffer, over 30 um of half-perimeter with its driver) has its loads split in two along the
  longer side until each group spans 30 um; a clone of the driver beside it, fed from the
  driver's input, takes every group but the nearest. 47 nets, 69 clones, no serial split. Skew
  among flip-flops 108.7 ps and the ungated flip-flops within 30.3 ps, but 14 pins over 60 ps at
  SS on the placement estimate: the core_clk port's net (141.4 ps at the root buffer, 132.1 ps at
  the head of the ungated tree's balance chain, both 90 to 100 um from the pin), the SRAM clock
  buffers' feeds (75.7 ps) and seven leaf buffers of the ungated tree (69.0 to 72.0 ps), each a
  group 60 to 100 um from its driver.
* ``cts-clone-repeat``: the same clones, plus one BUFx12 midway on each group whose middle lies
  over 45 um from its driver (13), and on each clock port's net a BUFx12 at the pin and one for
  each load, midway to a far load and beside a near one, so that both branches of each port gain
  two levels (3 on each clock). This is the tree of commit 60166b0.

=====================================  ===============  ===============  ===================
Figure (SS)                            route-5's tree   cts-clone-wide   cts-clone-repeat
=====================================  ===============  ===============  ===================
skew among flip-flops                  173.7 ps         108.7 ps         103.9 ps
core_clk mean / max insertion          366.9 / 437.6    332.1 / 399.5    325.5 / 388.9 ps
ungated flip-flops, spread             107.1 ps         30.3 ps          44.5 ps
levels to flip-flops                   9 to 14          6 to 12          8 to 12
worst tree pin, placement estimate     not run          141.4 ps         44.2 ps
worst tree pin, global routing         81.4 (route-4)   not routed       47.4 ps
hold buffers at the tree step          3,041 (route-4)  2,273 and 40     2,550 and 23
=====================================  ===============  ===============  ===================

``cts-clone-repeat`` at global routing (``do-5_1_grt``, 4 threads): 53,574 cells besides taps, no
overflow, 378,809 um of estimated wire, 834 hold buffers (1,043 in ``route-4``), setup +10.2 ps,
hold +13.6 ps at FF. On global routing's estimate ``scripts/check_clock_slew.tcl`` read every pin
under 60 ps at SS and typical (worst ``clkclone_25/A``, 47.4 ps, at SS), and with
``CLOCK_SLEW_LIMIT=40`` it failed as it must, on 41 pins over 40 ps.

The clean run (route-6)
-----------------------

``make signoff`` of commit 60166b0 from a clean clone, build/ an empty link under /var/cache,
HOME empty, 8 threads, no other router on the machine and nothing edited in the clone while it
ran. It ended with exit status 0 after 3 h 6 min 26 s, with a memory peak of 25.1 GB (the ECO's
router). Stage times from the stage stamps and the flow's logs:

==================  ==========  ==========  ===============================================
Stage               Time        Peak        Result
==================  ==========  ==========  ===============================================
synthesis           1:11        0.7 GB      48,308 cells
floorplan           1:54        0.7 GB
placement           7:04        1.4 GB
clock tree          2:45        1.5 GB      47 nets cloned (69 clones), 13 repeaters, 3 on
                                            each port's net; 2,550 and 23 hold buffers
global route        8:36        2.1 GB      no overflow, 378,809 um, 834 hold buffers
detailed route      1:09:29     23.3 GB     7 iterations: 11,464, 1,340, 699, 12, 1, 1, 0
fill, final report  4:06        2.3 GB      setup +34.5 ps at SS, TNS 0
ECO                 1:11:49     24.5 GB     2 rounds, 29 cells, 0 router markers
views               1:52                    SS and FF views, 32 read-back checks passed
sign-off steps      17:22                   SIGNOFF PASS, 14 of 14 steps passed
==================  ==========  ==========  ===============================================

The ECO's first round added 23 hold buffers and one slew buffer, moved no other cell, and routed
their 48 nets: pin access 3 min 5 s, iteration 0 18 min 16 s (65 markers), iteration 1 18 min
38 s (1), iteration 2 1 min 49 s (1), then none. It counted wires changed on the 48 routed nets
and 4 others, and 0 markers at the end. Timed in sessions of their own, hold at FF was 11.0 ps in
func and 9.5 ps in shift, so the second round buffered the five shift-mode endpoints under 10 ps
(``u_control.codebook_write_data[4,5,14,15]`` and ``u_control.s_axil_rvalid``, inputs from the
AXI4-Lite ports at 9.5 to 9.8 ps) and routed their 10 nets: pin access 3 min 42 s and one
iteration of 15 min 50 s to no marker, no other net's wire changed. Its sessions then read hold
at FF of 11.0 ps in func and 10.0 ps in shift. Each round's routing costs the router's passes
over the whole die, about 18 minutes each at 8 threads, however few the nets: that, not the
nets, is the ECO's time.

Sign-off of route-6
~~~~~~~~~~~~~~~~~~~

``signoff run --record`` read SIGNOFF PASS, 27 passed; not applicable: lock (the clone has no
lock folder beside it), frozen, antenna, rebuilt, levels, faults, record. ``runs/signoff.csv``
holds its figures. ``signoff run --release`` on the same build then read SIGNOFF PASS, 28
passed (the record compared, 18 of 18).

==============================  =====================  =========================================
Item                            route-6                Limit, remark
==============================  =====================  =========================================
setup, func, SS / TT / FF       +34.5 / +173.9 /       slack >= 0; TNS 0
                                +229.4 ps
setup, shift, SS                +2.21 ns
hold, func, SS / TT / FF        +30.3 / +17.8 /        slack >= 0; the flow repairs to 10 ps
                                +10.7 ps
hold, shift, SS / TT / FF       +30.3 / +17.8 /        slack >= 0; FF at ``s_axil_wdata[7]`` to
                                +9.7 ps                ``u_control.codebook_write_data[7]``
clock-pin slew at TT            24.0 ps                60 ps
port skew, func, SS / TT / FF   22.9 / 16.8 / 13.5 ps  45.5 ps, 0 of 161 port registers over
port skew, ctrl_clk, SS         17.0 ps                90.9 ps
clock insertion, SS             306.3 / 312.0 ps       core_clk / ctrl_clk mean
skew among flip-flops, SS       92.4 ps                176.7 ps in ``route-4``
IR drop                         1.50% VDD, 1.26% VSS   3%
power, sustained workload       75.0 mW                58.9 mW of it in the SRAMs
placed cells, utilization       53,593, 55.5%
wire                            299,219 um
router markers, DRC, LVS        0, 0, clean
==============================  =====================  =========================================

Hold at FF in shift is 9.7 ps at sign-off, 0.3 ps under the 10 ps that the flow repairs to, on an
input from the AXI4-Lite port ``s_axil_wdata[7]``. The ECO's own session read that mode at
10.0 ps after its second round and did not list this endpoint; the two tools' readings of the
port paths of ``ctrl_clk`` differ by a few tenths of a ps, as in ``route-4`` (11.3 ps in the
ECO's session, 11.1 ps at sign-off). The margin left is positive at every corner.

The project's own steps: 14 passed. The reset, latency and survivor simulations, the scan shift
through all 8 chains, the clock slew at SS, typical and FF, the clock-tree reports at SS and FF,
bit slices (2,112 flops at 0.000 um), the M7 reservation, the codebook transfer (1,024 paths) and
the cell mix (SLVT 0.72% of 53,593 cells, utilization 55.5%) passed.

Clock slew on the routed layout, worst pin of each kind, functional mode
(``scripts/check_clock_slew.tcl``; shift reads the same):

=====================  ===============  ===============  ===============
Pins                   SS               TT               FF
=====================  ===============  ===============  ===============
register clock pins    30.5             24.0             21.1
clock gate inputs      37.0             30.8             28.2
clock gate outputs     42.6             29.1             22.4
tree buffer inputs     42.6             29.5             28.2
SRAM clock pins        28.2             20.2             16.1
SRAM buffer inputs     37.8             33.2             31.6
=====================  ===============  ===============  ===============

Run on the same ``6_eco.odb`` with ``CLOCK_SLEW_LIMIT=40``, below the measured worst of 42.6 ps,
the step failed as it must: 3 pins over 40 ps in each mode at SS.

The clock tree at SS (``scripts/report_clock_tree.tcl`` on ``6_eco.odb``): core_clk's
flip-flops at 267.5 to 359.9 ps, mean 306.3 ps, 8 to 11 levels from the port; the ungated ones
within 41.8 ps; ctrl_clk's at 295.0 to 316.8 ps. At FF: core_clk 161.6 to 217.3 ps (mean
186.1), skew among all flip-flops 55.8 ps.
