The unbuffered scan enable
==========================

The first placements (``place-lanes4`` and ``place-lanes2-speed``) missed setup by more than a
nanosecond on the SRAM chip enables::

    -1343.0  4  u_corner_turn_writer.bank_chip_enable[1]$_SDFF_PP0_/QN  g_bank[1].u_bank.u_macro/ce_in
        1   11.2 15424.4   64.1  135.7 v _77768_/Y (NOR2x1_ASAP7_75t_L)
        1   19.3  599.6 2005.1 2140.8 v place17180/Y (BUFx5_ASAP7_75t_L)

The NOR2 is the wrapper's gate that holds the chip enable low in scan shift. It was placed about
120 um from its SRAM, because its other input, ``scan_en``, drove 10,436 pins from one port
without a buffer. The flow read the functional constraints, whose case analysis holds
``scan_en`` at 0, so neither the placer nor repair treated the net as timed.

The flow now reads ``constraints/flow.sdc``, which is the functional file without that case
analysis. ``scan_en`` is then buffered as a high-fanout net and its shift paths get hold repair
later. Sign-off still reads ``func.sdc`` and ``shift.sdc`` as its two modes.

==============================  ============  ============
Placement                       Before        After
==============================  ============  ============
Worst chip-enable path (ps)     -1,343        +300 or more
Worst path overall (ps)         -1,343        -255 (lane)
==============================  ============  ============

The "after" figures come from a placement of the same netlist with the flow SDC (``free_se`` in
the scan work area), before the multiply stages were changed.
