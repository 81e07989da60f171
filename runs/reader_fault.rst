Corner-turn reader fault in the first-of-frame flag
===================================================

The corner-turn reader keeps a copy of each half's first-of-frame mark for a tile that it begins
after the cycle in which the writer marks the tile complete. A copy of the RTL in which that copy
is never loaded, so that a tile begun late never carries ``m_axis_tuser``, was run through the
sign-off's bench with the bench before and after the late-start frames of ``test=backpressure``
(``doc/test_plan.rst``, Faults outside the draws).

Each run is ``signoff run signoff/mimo_decoder.toml --only bench --out DIR`` in a clone of the
repository with build/ an empty link under /var/cache, ``make sources`` run first, and line 80 of
``rtl/corner_turn_reader.sv``, ``full_first_of_frame[half] <= half_first_of_frame[half];``,
replaced by an empty statement.

==================  ==========================  ============================================
Run                 Bench                       Result
==================  ==========================  ============================================
``reader-fault-1``  ``patches/tb.patch`` of     PASS, 16 of 16 items, 48 s
                    commit 03c3111
``reader-fault-2``  ``patches/tb.patch`` with   FAIL, 15 of 16 items, 38 s: only
                    the late-start frames       ``test=backpressure +seed=3`` fails, with 6
                                                errors, one at the first word of each
                                                late-start frame (frames 19 to 24)
==================  ==========================  ============================================

The first error of ``reader-fault-2``::

    ERROR at core cycle 63064: frame 19 tile 0 word 0 (channel 0, pair 0): expected
    0435ff39f90df6ff last 0 user 1, seen 0435ff39f90df6ff last 0 user 0

On the unaltered RTL the late-start frames stopped the sink with 16, 17, 18, 23, 119 and 399 words
of the previous frame untaken, and the run passed, in the sign-off's bench of CI run ``ci-24``
(commit 52dfb1a) and in Verilator alone. The altered bench copies that make the run's own checks
fail ran in Verilator alone too, compiled as ``scripts/check_survivors.sh`` compiles the bench but
without the survivor checks. A stop at 10 words gave "only 9 words of frame 18 were untaken at the
next frame's end", and a sequence that strobes one frame more gave "the late-start frames did not
run back to back". Neither copy is kept.
