Frame start with the strobe's settings
======================================

Release 1.6 mends the frame start. The decoder judged ``ENABLE`` in the cycle in which a strobe
acted, but took ``SHIFT``, ``TILES``, ``PHASE_SEED`` and ``INDEX_SEED`` from the control
registers only when the start began: one core edge later for an idle decoder, and at the end of
the bin in progress for a restart. A control reset, a write of ``CONTROL`` or writes of the
settings in between went into the frame, although ``ENABLE`` had been judged before them.

Cause and fix
-------------

``rtl/frame_control.sv`` set ``start_request`` from ``frame_strobe && enable``, and loaded
``frame_shift``, ``tiles_left``, ``frame_active`` and the generator's seeds from the control
registers at ``start_now``. Four cases showed it, each against the reference model:

- A control reset sampled at control edge R, with the strobe acting at core edge R+2. The strobe
  found ``ENABLE`` still set, because the registered reset clears ``CONTROL`` at that same edge,
  and the start at R+3 copied ``SHIFT`` 0, ``TILES`` 1 and both seeds 0.
- A write of ``CONTROL`` = {``SHIFT`` b, ``ENABLE`` 0} taken at the edge at which the strobe acted.
  The frame was rounded with ``SHIFT`` b, which no order of events gives.
- A control reset while a restart waited for the end of its bin. The restart ran with the reset
  values.
- Writes of the seeds, ``TILES`` and ``CONTROL`` while a restart waited. The restart ran with the
  values written after the strobe.

Frame control now copies the four settings into ``start_shift``, ``start_tiles``,
``start_phase_seed`` and ``start_index_seed`` in the cycle in which a strobe finds ``ENABLE`` set,
and the start takes them from there. The copy is 75 flip-flops behind one clock gate.

The review of the change (rows DR29 to DR36 of ``doc/design_review.rst``) found that a strobe
acting at the very edge at which a waiting restart began was dropped: ``start_request`` was
cleared by ``start_now`` in the same cycle, so the restart ran with the earlier strobe's copy and
the later one's settings were lost. Before the copy, that case took the later settings from the
registers by chance. ``start_now`` now waits one cycle for a strobe that acts in its cycle.

The layout is a new run from the RTL, which holds release 1.5's SATURATED logic as well
(``eco/rtl.patch`` applied to ``rtl/``). The locked model and testbench are changed by
``patches/model.patch`` and ``patches/tb.patch`` alone. ``flow/bit_slices.tcl`` loses its branch
that set FIRM slices PLACED, which never ran, since the flow sources the script once, before
global placement.

Bench
-----

The new run ``test=start_settings +seed=11`` sweeps a strobe from 3 cycles before to 5 after the
first low sample of ``ctrl_rst_n`` (frames of one and two tiles) and around the handshake of a
``CONTROL`` write that clears ``ENABLE`` and changes ``SHIFT``. It makes a control reset, writes
that keep or clear ``ENABLE``, a second strobe and a copied ``TILES`` of 0 while a restart waits,
and sweeps a second strobe around the edge at which a waiting restart begins. On the previous
frame control every case but that last sweep fails, for example:

.. code-block:: text

   control reset sweep, TILES 1, offset 2: 512 errors, the first at core cycle 28390: frame 6 tile 0 word 0
   CONTROL write sweep, offset 4: 512 errors, the first at core cycle 89688
   TILES 0 copied and TILES 1 written while a restart waits: 1660 errors, the first at core cycle 160150:
     s_axis_tready high outside a frame

The last sweep passes on the previous frame control, which read the registers at the start, and
failed on the copy before ``start_now`` waited for a coinciding strobe:

.. code-block:: text

   second strobe around the start of a waiting restart, offset 3: 512 errors, the first at core cycle 146854

Seven mutants of the new logic, each applied alone to a copy of the RTL, are caught by this run:
the copy loaded on the strobe without ``ENABLE`` or at ``start_now``, each of the four settings
taken from its register at its use, and ``frame_active`` set from the register's ``TILES``. A
control register bank that resets one control cycle early is caught by the reset sweep, which
requires a frame up to the second low control edge and none after.

Layout
------

``dev-16`` started from commit 6611e65 in the working tree and was stopped in detailed routing
when the review found DR29. ``route-16`` ran in a clean clone with an empty HOME at 8 threads.
Its stages to the final database ran at commit 653c4cd. Setup at SS was +60.0 ps after
placement, +17.9 ps after global routing with no overflow, and +44.5 ps on the final database,
with no router marker after detailed routing.

The post-route ECO then timed the extracted database and read the far loads of one scan enable
net over Liberty's slew limit, while ``repair_design``, which judges slew on its own estimate,
repaired nothing:

.. code-block:: text

   u_control.codebook_write_data[12]$_DFF_P_/SE  320.00  334.26  -14.26 (VIOLATED)
   ...
   u_control.codebook_write_data[27]$_DFF_P_/SE  320.00  320.07   -0.07 (VIOLATED)
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
        0 |     +0.0% |       0 |       0 |             0 |     52003

The net (``net4742``) has 74 loads behind a BUFx10. ``flow/eco.tcl`` now moves the loads of any
net of eight loads or more that read over 304 ps to a new BUFx4 at their centre, but for the pins
of held cells. Two tries failed at once and were mended: ``insert_buffer`` refuses a
``dont_touch`` load (the net's clock gate, ODB-1211), and it appends a number to the buffer name.
At commit 7146f0e the ECO moved 38 loads to ``eco_slew_16067``, added one hold buffer, routed 4
nets with no marker and changed no other wire. Sign-off's worst signal slew is then 299.7 ps.

Sign-off
--------

``make signoff-checks`` at commit e569587 read SIGNOFF PASS (28 passed, lock not applicable
in a clone), and the project's 17 steps passed. ``signoff lock`` reads LOCK PASS.

=============================================  ======================  ======================
Figure                                         ``route-15``, 1.5       ``route-16``, 1.6
=============================================  ======================  ======================
Setup at SS, func                              +1.0 ps                 +44.5 ps
Setup at SS, shift                             +2.20 ns                +2.20 ns
Hold at SS, func and shift                     +26.4, +26.4 ps         +31.5, +31.5 ps
Hold at FF, func and shift                     +11.0, +11.0 ps         +11.3, +10.9 ps
Worst clock-path pin, SS, TT, FF               55.5, 48.8, 47.3 ps     49.7, 41.1, 40.4 ps
Skew among flip-flops at SS (sign-off)         32.0 (25.1) ps          32.3 (32.3) ps
Port skew                                      14.6 ps                 17.2 ps
Placed cells, SLVT                             50,421, 0.03%           50,865, 0.05%
Power, clock network                           75.04, 4.04 mW          75.20, 4.09 mW
Static IR drop                                 1.51%                   1.50%
Signal wire                                    296,805 um              291,734 um
Bit slices, worst distance                     0.000 um                0.000 um
Views against flat timing, unlisted arcs       4.0 ps                  3.4 ps
=============================================  ======================  ======================

The power aim of under 75.0 mW is missed by 0.20 mW. The copy adds 75 flip-flops behind one clock
gate, and the new placement shifts the rest. No uninterrupted ``make signoff`` of the release
commit was run, and ``signoff run --release`` of the same configuration, run after the checks, read
SIGNOFF PASS (29 passed, the record compared).

CI
--

``make ci`` now runs on the delivered release's sources: ``make sources`` applies the model and
testbench patches, and the sign-off configuration, the reset, latency and survivor simulations
and the early flow all read release 1.6's RTL. On clean clones with an empty HOME, ``ci-16``
(commit 5d12f73) passed 5 of 5 steps in 18 min 36 s and ``ci-17`` (commit ca240fc) in 20 min
19 s, each while a layout or sign-off run shared the machine.

A testbench patch with one context line altered, so that a hunk no longer applies, stopped
``make ci`` at ``make sources`` on a copy of ``ci-17``'s clone (``Hunk #1 FAILED at 10``, make
error 1).
