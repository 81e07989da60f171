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
