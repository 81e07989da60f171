First pass to GDS (route-1)
===========================

The first pass took the carry-save RTL (commit 525c7ac) from synthesis to GDS with the flow files
committed in a47eab9. Two of them changed while the run went on: ``flow/config.mk`` and
``flow/cts_finish.tcl`` were last edited during its clock-tree step, and the comments of
``flow/bit_slices.tcl`` were reworded after it. The flow swapped and stitched scan into eight
chains, placed the bit slices and held them on their slots, built the clock tree from ``flow/cts_prepare.tcl`` and ``flow/cts_finish.tcl``, and routed to M7 with
the reserved tracks blocked. Detailed routing converged to no violation in its sixth iteration::

    [INFO DRT-0199]   Number of violations = 11234.
    [INFO DRT-0199]   Number of violations = 1307.
    [INFO DRT-0199]   Number of violations = 730.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow on any layer. M2 was the busiest at 31% of its resources and M7
carried 0.3%::

    M2              560636        175498           31.30%             0 /  0 /  0
    M7              345356          1108            0.32%             0 /  0 /  0
    Total          3370999        515196           15.28%             0 /  0 /  0

Sign-off
--------

``signoff run signoff/mimo_decoder.toml`` on this database gave SIGNOFF FAIL. These checks failed,
each now a row in ``signoff/pending``:

==========  =============================================================================
Check       Finding
==========  =============================================================================
slack       hold at FF -2.6 ps on one core-to-control endpoint (func and shift)
electrical  11 to 25 pins over the 320 ps slew limit, worst 350 ps at FF; four scan ports
            without a buffer
ir          VSS 5.04% and VDD 3.47% against 3%
drc         3 markers of V7.M7.EN.1 on the north edge, at the ends of the M7 power straps
rtl         the command's RTL reader stops on register arrays (a ``tool:`` row)
crossings   1,103 crossings between the two clocks with no entry
record      no ``runs/signoff.csv`` yet
==========  =============================================================================

The crossings failed because the configuration did not yet say that the two clocks have a fixed
phase. ``related_clocks`` now names them, and ``--only crossings`` on the same netlist passes.

Worst slack by mode and corner (ns):

=====  =====  ======  ======
Mode   Check  SS      FF
=====  =====  ======  ======
func   setup  +0.030  +0.262
func   hold   +0.018  -0.003
shift  setup  +2.164  +2.399
shift  hold   +0.018  -0.003
=====  =====  ======  ======

The worst setup path is in the lane's rounding stage
(``g_lane[0].u_lane.round_transmitter[0]`` to ``result_data[3]``), as at placement.

Other figures: 57,761 placed cells, 7,577 um2 of standard cells, 56.5% utilization, clock latency
326 ps, clock skew 90 ps, clock-pin slew 23 ps at typical, port skew 47 ps, 295,562 um of signal
wire, 74.9 mW on the sustained workload.

The project's own checks on the same database all passed:

====================================  ============================================
Check                                 Result
====================================  ============================================
``scripts/check_scan.sh``             8 chains shifted, SCAN SHIFT PASS
``scripts/check_bit_slices.tcl``      2,112 flops, worst 0.000 um from the slot
``scripts/check_m7.tcl``              2,967 M7 shapes, none on a reserved track
``scripts/check_codebook_transfer``   1,024 paths, buffers and inverters only
``scripts/check_cells.tcl``           SLVT 0.63% of 57,761 cells, utilization 56.5%
``scripts/check_reset.sh``            no control output unknown after reset
``scripts/check_latency.sh``          19 cycles
====================================  ============================================

The bit-slice flops stayed FIRM to the end of this run, so timing repair could not resize them.
That is why their distance is exactly zero. Releasing them before repair is the next step.
