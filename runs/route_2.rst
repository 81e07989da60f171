Second pass to GDS (route-2)
============================

``route-2`` is ``make signoff`` from a clean checkout of commit 6e387de, with build/ empty, at
8 threads. Against ``route-1`` it carries the recoded register arrays (:doc:`rtl_arrays`), the
widened M8 and M9 grid (:doc:`ir_grid`) and these fixes, each made in the stage where its cause
lies:

* ``flow/grid_ends.tcl`` runs just after pdngen and extends every M7 strap that ends flush with
  a V7 array. It then checks every V7 array of the die for M7 enclosure, so the ECO's grid patch
  is retired.
* ``flow/scan_stitch.tcl`` buffers all 16 scan ports as it stitches the chains.
* ``flow/scan_reorder.tcl`` reorders each chain by clock leaf once the tree is built.
* ``flow/cts_finish.tcl`` clocks each SRAM from the net one level above its nearest leaf, and
  repairs hold in the shift mode as well as in the flow's functional constraints.

Trials to the clock tree
------------------------

Two trials ran the frozen RTL with these scripts to the clock tree, and one of them on to global
routing. In ``route-1`` the tree step added 6,124 hold buffers. Of the pins that they fed, 3,257
were scan inputs, because nearest-neighbour stitching at placement puts consecutive flops on
different leaves of the tree, and a flop's output goes straight into its neighbour's scan input::

    Scan reorder: 4751 leaf changes along the chains before, 955 after
    [INFO RSZ-0046] Found 1989 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2932 hold buffers.

After the reorder (``cts-reorder``), 287 of the remaining pins were SRAM data inputs. On the
leaf itself the bank SRAMs were clocked only 41 ps ahead of the mean flop at SS, and their 50 ps
hold still took a buffer on most inputs. One level up (``cts-sram-leaf``), 63 such pins were left.
``grt-reorder`` routed globally with no overflow and +11.0 ps of setup slack after repair.

==================  ============  ============  ===============
Run                 Hold buffers  SRAM inputs   Scan inputs
                    at the tree   buffered      buffered
==================  ============  ============  ===============
route-1             6,124         290           3,257
cts-reorder         2,992         287           509
cts-sram-leaf       2,062         63            507
==================  ============  ============  ===============

The flow
--------

=================  ==========  =======================================================
Stage              Time        Result
=================  ==========  =======================================================
synthesis          0:48        48,308 cells, 14,687 um2
floorplan          1:38        41 M7 strap ends extended, 0 of 1,681 V7 arrays short
placement          6:41        47,894 cells, 53% utilization
clock tree         2:36        2,432 hold buffers, 4,785 leaf changes cut to 973
global route       6:07        no overflow, M2 at 32.4%, 128 hold buffers
detailed route     55:53       7 iterations to 0 violations, 22.9 GB
final report       4:05        50,504 cells, 55% utilization, setup +36.8 ps
=================  ==========  =======================================================

Detailed routing converged as in ``route-1``::

    [INFO DRT-0199]   Number of violations = 11314.
    [INFO DRT-0199]   Number of violations = 1274.
    [INFO DRT-0199]   Number of violations = 823.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.

ECO
---

The routed layout missed hold at FF by 5.3 ps on one path between the clocks
(``u_codebook.read_data`` to ``u_control.s_axil_rdata[29]``), and 4 to 22 pins were over the
320 ps slew limit, worst 339 ps. The ECO added 5 buffers for slew and 29 for hold, with 5 ps of
margin, and routed the 65 changed nets. Its detailed routing sat near 700 violations for two
iterations and then stopped::

    [INFO DRT-0199]   Number of violations = 847.
    [INFO DRT-0199]   Number of violations = 698.
    [ERROR DRT-1231] Pin u_codebook.staging\[199\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 126 DRT-1231

The pin's net was not one that the ECO had changed. ``make signoff`` stopped there, after two
hours. ``flow/eco.tcl`` now reads the router's messages, removes the wires of every net on such a
pin's cell and routes again, up to three times (commit 351e1b3).

ECO and sign-off on the same build (route-2-eco)
------------------------------------------------

Only ``flow/eco.tcl`` and the Makefile had changed, so ``make eco views signoff-checks`` on the
same build kept every stage up to the final report and ran the ECO, the views and the sign-off
steps again. The ECO repaired the same 34 cells, the router stopped on the same pin, and the ECO
rerouted the five nets of that cell and routed again. That pass converged no further::

    [INFO DRT-0199]   Number of violations = 1561.
    [INFO DRT-0199]   Number of violations = 1396.
    [INFO DRT-0199]   Number of violations = 1391.
    [INFO DRT-0199]   Number of violations = 696.
    ...
    [INFO DRT-0199]   Number of violations = 696.

The per-iteration reports show the cause of the plateau, which ``route-1-eco`` also met at 734.
Of the 696 markers, 693 are metal spacing on M1 (282) and M2 (412), and 210 of the 282 signal
nets named in them are clock nets (``clknet_*``, gated clocks and the root delay nets), which
carry the tree's non-default rules. The other side is almost always the VDD or VSS follow-pin.
None of them is on a net that the ECO changed. The flow's own routing of the same nets ended
with no violation, so the router applies the clock rules differently when it starts from a
routed database. That difference was not found. The sign-off's deck, which judges the drawn
rules, found no violation, and its routing check counts 0 router violations, because the
markers stay in the ECO's reports and not in the database.

Sign-off
--------

``signoff run --record`` gave SIGNOFF FAIL: 26 checks passed and one failed, the clock slew at
typical (61.5 ps at ``u_codebook.memory_enable[1]/CLK`` against 60 ps, one pin of 7,269). That
pin hangs on ``clknet_2_3__leaf_core_clk_regs``, which the ECO did not change. Both rows now
stand in ``signoff/pending``. DRC, LVS, routing, grid, IR, slack, electrical, crossings, power,
gate-level simulation, equivalence, the RTL reader and the mutants passed.

=========================  ================  ================
Item                       route-1-eco       route-2-eco
=========================  ================  ================
setup func SS              +22.9 ps          +36.8 ps
hold func FF               +7.5 ps           +5.3 ps
hold shift FF              +4.6 ps           +1.9 ps
setup shift SS             +2.16 ns          +2.18 ns
placed cells               57,836            52,650
cell area                  7,583 um2         7,185 um2
utilization                56.5%             55.2%
hold buffers (tree, ECO)   6,124, 68         2,432, 29
VDD, VSS drop              3.10%, 2.13%      1.52%, 1.28%
power, sustained           74.9 mW           74.6 mW
clock skew, latency        91 ps, 326 ps     104 ps, 350 ps
clock-pin slew at TT       23 ps             61.5 ps
=========================  ================  ================

Slack, drop and power are estimates where they rest on the typical-only SRAM models (SRAM arcs
timed through a 10% derate, SRAM power with the specification's figures added to Liberty's).

Every project step passed: the reset, latency and survivor simulations, the scan shift
through all 8 chains, the clock-tree reports at SS and FF, bit slices, the M7 reservation, the
codebook transfer and the cell mix (SLVT 0.70% of 52,650 cells). The views were written and read
back (``check_views: 32 checks passed``).

Cost
----

The ``make signoff`` of ``route-2`` ran 1 h 59 min to its stop in the ECO, with a memory peak of
24.4 GB in detailed routing, 56 minutes of it in detailed routing. The ECO and the sign-off steps
of ``route-2-eco`` took 1 h 52 min more, 83 minutes of it in the ECO's two routing passes.

A ``make signoff`` of commit 351e1b3 from a clean checkout (``route-3``) ran alongside. Its
placed, clock-tree and globally routed databases equal those of ``route-2`` byte for byte. It was
stopped at detailed routing, because two routers at 22 to 24 GB each do not fit in the machine's
48 GB, so no run has yet gone from a clean checkout through the ECO without a stop.
