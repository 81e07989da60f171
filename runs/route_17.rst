Release 1.6 in one make signoff, and other mutant draws
=======================================================

Release 1.6 was signed off by ``route-16``, whose stages, ECO and views, and checks ran at three
commits. Run ``route-17`` rebuilds the same release in one uninterrupted ``make signoff``, and the
bench gains checks that catch the mutants of three other draws.

Clean run
---------

``route-17`` is ``make signoff FLOW_THREADS=8`` in a clean clone of commit c59361f (release 1.6's
RTL, flow and bench, with the later specification text), with build/ an empty link under
/var/cache and an empty HOME. It took 3 h 08 min with a peak of 23.6 GB, and exited 0:

===========================  ==========  ==================================================
Part                         Time        Result
===========================  ==========  ==================================================
Synthesis to clock tree      22 min      stage checksums equal to ``route-16``'s
Routing and final            1 h 09 min  stage checksums equal to ``route-16``'s
ECO and views                50 min      views equal to ``route-16``'s
Checks                       48 min      SIGNOFF PASS (28 passed), the project's 17 steps
                                         passed
===========================  ==========  ==================================================

All 99 figures of the sign-off report equal ``route-16``'s, apart from the bench's simulation time
(7.09 s against 7.52 s). The synthesized netlist, the LEF, the Liberty views, the netlist view and
both SDC files are byte-equal to ``route-16``'s. The GDS view differs only in its record dates:
KLayout's layout comparison reads the two as identical. The SPEF differs only in its date line.
``runs/signoff.csv`` is unchanged by the run's ``--record``, because every recorded figure is the
same.

Other mutant draws
------------------

``signoff run --seed N --only mutants`` draws other mutants. Seeds 1 to 3 on release 1.6's RTL,
with the bench of c59361f, left six survivors:

====  =======  ============================================================  ==================
Seed  Mutant   Change                                                        Visible at a port
====  =======  ============================================================  ==================
1, 2  14       ``restart_clear_previous`` stuck at 0, so the RESTART clear   yes
               acts on both core cycles of its pulse
1     97       ``~read_response`` stuck at 1 in ``read_capture``, so a read  yes
               is taken while the previous response waits
2     29       ``buffer_user[0]`` stuck at 0 in the reader's output buffer   yes
2     95       ``core_reset_seen`` stuck at 0 in the codebook's              yes
               ``read_request``, so a read request outlives a core reset
3     4        the TLAST_ERROR clear's edge detect stuck, as 14              yes
3     0        result-store entry gate clocked on the inverted clock         no
====  =======  ============================================================  ==================

Each visible one is now caught by a check in a run that already existed (``patches/tb.patch``,
commit dbaeaa9). The test plan lists the stimulus, the checks and what they leave out. Each
check was first run on a copy of the RTL with the one change, where it failed:

====  =====================  ==========================================================
Mut.  Run                    First failing line on the mutated RTL
====  =====================  ==========================================================
14    ``test=frames``        strobe acting 1 cycles after the clear was taken left
                             RESTART 0
4     ``test=codebook``      event 1 cycles after the clear was taken left TLAST_ERROR 0
97    ``test=stalls``        read of 0010 taken 0 cycles after the request was
                             registered
29    ``test=backpressure``  frame 7 tile 0 word 0 (channel 0, pair 0): ... user 1, seen
                             ... user 0
95    ``test=core_reset``    read of 1c54: expected 80007fff, seen ffffffff
====  =====================  ==========================================================

The draws then read 30 of 30 and 20 of 20 (seeds 1 and 2) and 29 of 30 and 20 of 20 (seed 3, with
survivor 0 left), and the main draw still 29 of 30 and 20 of 20 with survivor 10. Survivor 0 takes
the same value half a cycle early, and the argument is in the test plan.

The new checks made the bench's main process one C++ function of 170,000 lines. At Verilator's
default level, ``scripts/check_survivors.sh`` then took 33 min to compile it in CI run ``ci-19``
(commit b57e8e4), which took 46 min in all on a machine that ``route-17`` shared. The script now
builds at -O1, as the sign-off's own bench build does, and compiled in 5 min 49 s on the same
loaded machine. ``make ci`` then took 19 min 30 s on commit af6a478 (``ci-20``), beside a sign-off
run, and 13 min 31 s on commit a63660e (``ci-21``), alone on the machine.

Checks with the new bench
-------------------------

``signoff run signoff/mimo_decoder.toml --release`` on ``route-17``'s database, with the sources
of commit af6a478 (``make sources`` applying the new ``patches/tb.patch``), read SIGNOFF PASS (29
passed, the record compared) in 14 min 30 s. The bench passed its 12 runs, the gate-level runs
passed on both netlists from three random starts and from all ones, coverage was 680 of 680 lines
and 182 of 182 branches, and the main draw caught 29 of 30 and 20 of 20. Every other figure equals
``route-17``'s own run, apart from the simulation time. ``scripts/check_survivors.sh`` passed all
12 runs with the new bench on release 1.6's RTL (commit af6a478, the -O1 build above).

Not run: a new ``make signoff`` at the commit with the new bench. The layout does not read the
bench, and the sign-off's bench, gate-level, coverage and mutant checks were run again on
``route-17``'s database as above.
