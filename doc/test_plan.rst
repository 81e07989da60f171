Test plan
=========

The decoder is verified at its ports against the reference model in ``model/``. The
self-checking testbench ``tb/mimo_decoder_tb.sv`` drives the sample stream, the frame strobe,
both resets and the AXI4-Lite port, predicts every output word and register response from the
model, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. It never looks inside the design,
so every check below is made at a port. A few properties that no port shows are checked by
assertions, two of them in the RTL and two in checkers that are bound into it from outside. The
sign-off command runs the bench on the RTL, on the netlists, for coverage and on mutants, and
four short simulations of the project's own cover the rest.

Testbench
---------

Every run resets both domains, checks the ID register and loads all 64 codebook matrices with
random entries, saturating values and unit phase codes. Throughout the run the bench checks:

* every output word, with its ``m_axis_tlast`` and ``m_axis_tuser``, against the model, and
  that no word is missing or extra;
* that an output word and an AXI4-Lite response hold while their ready is low;
* ``s_axis_tready``, which must be low outside a frame, low in the empty slots and high inside a
  tile;
* the AXI4-Lite handshakes: when a request is taken, that a codebook request waits behind the
  other channel's codebook transfer, and the response and data of every access;
* the ports held during each reset.

A watchdog ends a run that stops making progress. The runs are listed in ``design.json``.

==================================  ==========================================  ==========================================
Run                                 Stimulus                                    Checked in particular
==================================  ==========================================  ==========================================
``test=workload``                   Four tiles at full rate, sink always ready  16 cycles per bin, ready within 18
                                                                                cycles of the strobe, power window
``test=half_rate``                  Four tiles, sink ready every second cycle   16 cycles per bin
``test=stalls +seed=2``             Random gaps on both streams, stalled        Output and responses under stalls, no
                                    AXI4-Lite responses, a second request on    request taken before the response ahead
                                    the channel while each response is held     of it, data of both reads
``test=backpressure +seed=3``       Sink stopped for 2,500 to 4,000 cycles,     Input held at a tile boundary, no loss,
                                    then 16 one-tile frames with the sink       ``m_axis_tuser`` on a first word that
                                    stopped across each frame boundary, and 7   waits in each entry of the buffer, and
                                    with 16 to 399 words of the previous frame  on a first tile that the reader begins
                                    untaken at the boundary                     after the tile is complete
``test=frames +seed=4``             Back-to-back frames, early strobes in a     Restart rules, ``RESTART``,
                                    bin and at a bin boundary, empty frame,     ``RESTART_COUNT``, ``FRAME_COUNT``,
                                    strobe with ``ENABLE`` clear, strobes at    ``RESTART`` clear against a strobe in
                                    -3 to +5 cycles from a clear of RESTART     each cycle
``test=codebook +seed=5``           Whole codebook read back, byte strobes,     Staging register, refusals, registers,
                                    writes during a frame, every register,      sticky bits, clear against event in
                                    unmapped addresses, clears of sticky bits   each cycle, exact to the edge
``test=meet +seed=9``               Strobe in each edge after a bin's last      Restart before the next bin or after it,
                                    sample, codebook writes and reads at once,  one codebook transfer at a time, row
                                    row commits around a frame's end            written exactly when OKAY
``test=core_reset +seed=6``         Core reset in mid-bin, during codebook      Pipelines emptied, SLVERR on refused
                                    transfers, and the first cycle after it,    commits, access right after the reset,
                                    codebook read cut by a minimum reset and    cut read answered once and never for
                                    a second read from the next cycle           the next read
``test=ctrl_reset +seed=7``         Control reset in each cycle of a commit,    Row written whole or not at all, frame
                                    first access after it                       finishes with its settings
``test=min_reset +seed=8``          Resets at their minimum length, alone and   Block decodes correctly after each
                                    together, from a random start, in each of
                                    20 cycles of a codebook transfer
``test=saturated +seed=10``         Results one count inside and outside each   ``SATURATED`` set for each lane, I and
                                    bound at SHIFT 0 to 4, partial sums past a  Q, both bounds; clear on exact bounds
                                    bound, writes of 0 and 1, events around a   and partial sums; clear against event
                                    clear, a core reset                         at offsets -4 to +4; ID version 2
``test=start_settings +seed=11``    Strobe swept around the start of a control  The settings that each frame takes:
                                    reset and around a CONTROL write that       a frame with the earlier settings up to
                                    clears ENABLE; control reset, writes, a     the second low control edge and none
                                    second strobe and TILES 0 while a restart   after, SHIFT from before the write,
                                    waits; second strobe around the edge at     the strobe's copy for every restart
                                    which a waiting restart begins
==================================  ==========================================  ==========================================

The testbench and the model are locked. Their changes since the lock are ``patches/tb.patch``
and ``patches/model.patch``, which ``make sources`` applies to copies in ``build/src``, and
``design.json`` lists the copies. In every run the model follows SATURATED cycle by cycle, and
each STATUS read is checked in bit 10 too. The bit is not saturated at SHIFT 5 to 7: at 6 and 7
no accumulator can reach a bound, and at 5 only full-scale inputs can, which the stimulus does
not make. Saturation under stalls is covered only by the random runs' STATUS reads.

The model adds one to FRAME_COUNT for every strobe that finds ``ENABLE`` set, while the interface
counts frames started. A strobe that replaces a waiting restart starts no frame, so in its two
second-strobe cases ``test=start_settings`` takes one off the model's count. A strobe that acts
at the edge that accepts a frame's last sample is early in the specification and the RTL, but
not in the model, and no run places one there.

The sweeps that the other mutant draws called for have these limits:

* The ``RESTART`` clear sweep of ``test=frames`` uses only strobes that restart at once. A strobe
  whose restart waits for the bin in progress is not placed around a clear.
* With ``L = 2`` the ``TLAST_ERROR`` sweep of ``test=codebook`` reaches only odd offsets from
  the edge that takes the write, so an event at that edge is never placed. The run requires
  offsets -1 and +1.
* The first-word sweep of ``test=backpressure`` puts a first word in each buffer entry only
  because the reader holds 15 entries behind its output register and a tile of 512 words moves
  the write place on by 2. The specification gives 16 words in all.
* The cut codebook read of ``test=core_reset`` shows a stale request only when the next read
  arrives within a few cycles of the reset's end, which the run does at 12 offsets.

The row commits of ``test=meet`` hold the last sample of a one-tile frame, leave a restart
pending, clear ``ENABLE``, and then place the commit's handshake from 3 cycles before to 6
cycles after that sample. Between the last sample and the restart there are three cycles in
which no frame is in progress, so the control side accepts the commit and the core then
refuses it because the new frame has started. In run ``mutants/c1`` the handshakes at 1, 2
and 3 cycles were answered with SLVERR after 8 cycles, which is the core's refusal, and all the
others with SLVERR after 2. No row was written.

RTL assertions
--------------

These assertions fire in every bench run on the RTL and in the Icarus simulations. Synthesis
ignores them, so they are not in the netlists, nor in the mutant runs, which simulate the
netlist that Yosys reads from the RTL.

=======================  =====================================================================
Unit                     Property
=======================  =====================================================================
``mimo_decoder``         Every bin's last result leaves the store within 28 cycles of its last
                         sample
``corner_turn_writer``   No bank is written and read in the same cycle
=======================  =====================================================================

Survivor checks
---------------

The conditions that keep the two surviving mutants harmless (see below) are checked by two
checker modules in ``tests/survivors/``. Each takes its unit's internal signals as ports, and
``tests/survivors/survivor_binds.sv`` binds it into every instance of the unit, so the RTL and
the bench are compiled unchanged. The checks were first written as assertions in the two units,
but Yosys read them and the flow's synthesis mapped a different netlist. The RTL then no longer
rebuilt the netlist that was placed and routed, so the checks were moved out of it.

===============================  ==============================================================
Checker (bound into)             Property
===============================  ==============================================================
``result_store_hold_check``      A lane gives no result while its last transmitter's entry in the
(``result_store``)               other buffer is still unread
``codebook_order_check``         The refusal sampled when a commit is taken holds until the
(``codebook``)                   control side has seen the acknowledge, and no codebook access
                                 begins while a request or its read is still in progress
===============================  ==============================================================

``scripts/check_survivors.sh`` compiles the RTL files and bench files that ``design.json`` lists,
with the checkers and the bind file, in Verilator, the simulator of the sign-off's bench. It then
runs every bench run of ``design.json`` with its plusargs. A run passes only when it ends with
``BENCH PASS``, reports no error and prints both checkers' counts with no failure and at least one
checked event of each kind, so a checker that was never bound or never reached fails the run. The
script exits non-zero on a failed compile, a missing file, a run that does not finish within 300 s
or any failed run, and otherwise ends with ``check_survivors: PASS`` and the number of runs. You
can give it an out folder and another RTL folder as arguments, for example to run it on an altered
copy.

The checkers are not part of the sign-off's bench, which compiles only the bench files of
``design.json``. They are not in the mutant runs either, which simulate a netlist, and they do
not catch the two mutants. They check, in every RTL run, the condition that the argument for
each mutant rests on.

Each check was seen to fail on an altered copy of its unit, run with
``scripts/check_survivors.sh`` into an out folder under ``build/survivors``:

===================================  ==================================  ==========================
Copy (out folder)                    First failing line                  Runs failed
===================================  ==================================  ==========================
Result store that reads one entry    "result_store: lane 0 gave a        10 of 10
in four cycles (``bad_store_run``)   result before entry 6 of the other
                                     buffer was read"
Codebook that never records the      "codebook: the frame state          1 of 10 (``test=meet``)
refusal (``bad_refusal_run``)        changed while a taken commit was
                                     waiting for its response"
Codebook whose read never retires    "codebook: a codebook access        5 of 10
(``bad_read_run``)                   began while the previous one was
                                     still in progress"
===================================  ==================================  ==========================

The row check of ``test=meet`` failed on a copy whose core writes a refused row.

Project simulations
-------------------

===============================  =================================================================
Script                           What it does
===============================  =================================================================
``scripts/check_reset.sh``       Four-state Icarus run from an unknown state. Both resets are held
                                 for 8 core cycles, and no control output may be unknown in the 64
                                 cycles after release.
``scripts/check_latency.sh``     Two tiles at full rate in Icarus, measuring the decode latency
                                 against the bound of 28 cycles.
``scripts/check_scan.sh``        Shift through every scan chain of the final database's netlist
                                 with the kit's cell models.
``scripts/check_survivors.sh``   Every bench run on the RTL in Verilator, with the survivor
                                 checks bound in.
===============================  =================================================================

``make ci`` runs all but the scan shift, and ``make signoff`` runs all four.

Sign-off checks
---------------

The sign-off command runs the bench in several ways:

* ``bench`` runs every bench run on the RTL.
* ``gatesim`` runs them on the synthesized and the final netlist, from three random starts and
  from all ones.
* ``coverage`` requires 90% of the RTL's lines and branches over all runs.
* ``mutants`` draws 30 mutants over all modules and 20 in control logic, and requires 26 and 14 of
  them to be caught.
* ``equiv`` proves the final netlist equal to the synthesized one, and ``rtl`` compares the final
  netlist with the RTL.

``make ci`` runs lock, design, bench, coverage and mutants. ``make signoff`` runs every check.

Results
-------

The figures below are those of CI run ``ci-24`` (``make ci`` on a clean clone of commit 52dfb1a,
the present RTL and bench).

=================================  ===================================
Check                              Result
=================================  ===================================
bench                              pass, 12 of 12 runs (16 of 16 items)
Coverage, lines                    680 of 680 (100%)
Coverage, branches                 182 of 182 (100%)
Mutants, all modules               29 of 30 caught, 1 set aside,
                                   survivor 10
Mutants, control logic             20 of 20 caught
``scripts/check_survivors.sh``     pass, 12 runs
``scripts/check_reset.sh``         pass
``scripts/check_latency.sh``       pass, worst latency 19 cycles
=================================  ===================================

``gatesim``, ``equiv`` and ``scripts/check_scan.sh`` run in ``make signoff`` (``route-17``), and
``gatesim`` with the bench of commit af6a478 in ``signoff run --release`` on ``route-17``'s
database. The late-start frames of ``test=backpressure``, added since, have run on no netlist.

Surviving mutants
-----------------

One mutant of the current draw survives, the draw of seed 3 leaves one more, and earlier draws
left two. None of them changes a port in any sequence that the specification allows, so no bench
run can catch them. The result
store's and the codebook's have a survivor check instead, which checks in every RTL run of
``scripts/check_survivors.sh`` the condition that makes the mutant harmless. Note that the check
does not catch the mutant itself. The draw simulates each mutant on the synthesized netlist, which
is never compiled with the checkers.

**Result store entry clock (survivor 10).** The clock gate of entry 6 of buffer 1 (lane 0,
transmitter 3) is stuck enabled, so the entry copies lane 0's result register in every cycle.
That register changes only with lane 0's next result, the first of the next bin. Lane 0's next
samples follow lane 1's last sample of the current bin, and the empty slots advance every cycle,
so that result comes at least 15 cycles after lane 1's first result. The writer reads entry 6
about 6 cycles after lane 1's first result, so the entry is always read before it is
overwritten. ``result_store_hold_check`` checks this ordering for the last transmitter of every
lane.

**Result store entry clock, inverted (survivor 0 of the seed 3 draw).** The clock gate of entry 1
of buffer 1 (lane 1, transmitter 0) runs on the inverted core clock. Its latch is open while the
clock is high, so at the falling edge it passes the enable meant for the next rising edge, and the
entry takes lane 1's result register half a cycle early. That register has held its value since
the last rising edge, so the entry takes the same value. The entry's valid bit is on the free
clock and is still set at the rising edge, and the writer reads the entry only after it. The
entry is written again two bins later, long after that read.

**Codebook take (survivor 109 of release 1.5's draw).** The mutant takes a codebook request in
every cycle without a decoder read or a returning read, including repeated takes of a request that
was already taken and cycles with no request. A repeated take of a read reads the same row and
loads the same word. A repeated take of a commit writes the same staging register again, and
records the refusal again from ``frame_active``. That would change the response only if
``frame_active`` rose or fell between the first take and the end of the request. After the control
side checks ``frame_active``, the core takes the commit 3 cycles later. The only time the flag
falls and rises again within that span is the three cycles between a frame's last sample and a
pending restart, and a commit accepted there is already refused at its first take (see the sweep in
``test=meet``). A row commit is also never followed by a new codebook access before the read path
is empty. ``codebook_order_check`` checks both conditions. The margin is one cycle. A longer gap
before a restart, or a shorter path from the control side to the core, would make the mutant
visible to the sweep. The start waits one more edge only for a strobe that finds ``ENABLE`` set,
and a commit accepted in the gap holds the write channel until its response, so no write can set
``ENABLE`` before that edge. The current draw does not contain this mutant.

**Corner-turn pairing clock (survivor 5 of the frozen RTL).** The pairing register of channel 3
is loaded whenever the channel number at the writer's input is 3, valid or not, and also on odd
bins. An odd bin's word is written to the bank in the cycle it arrives, from the pairing value
that was there before, and the next even bin loads the register again before it is used. The
command now sets this mutant aside (mutant 4 of the current draw), because it changes only the
SRAM's data pins while no write is made.

Other draws
~~~~~~~~~~~

``signoff run --seed N`` draws other mutants. The draws of seeds 1 to 3 were run on release
1.6's RTL with the bench before and after the checks of the limits above were added:

======  ========================  ========================  ===================================
Seed    Bench of c59361f          Bench of dbaeaa9          Survivors caught by the new checks
======  ========================  ========================  ===================================
1       29 of 30, 19 of 20        30 of 30, 20 of 20        14 (``RESTART`` clear edge), 97
                                                            (read taken behind a held response)
2       28 of 30, 19 of 20        30 of 30, 20 of 20        14, 29 (``m_axis_tuser`` of buffer
                                                            entry 0), 95 (codebook read request
                                                            kept through a core reset)
3       28 of 30, 20 of 20        29 of 30, 20 of 20        4 (``TLAST_ERROR`` clear edge)
======  ========================  ========================  ===================================

On the mutated RTL the new checks fail with, for example, "strobe acting 1 cycles after the
clear was taken left RESTART 0" (14), "read of 000c taken while the previous read's response was
still waiting" (97), "frame 7 tile 0 word 0 ... user 0" (29), "read of 1c54: expected 80007fff,
seen ffffffff" (95) and "event 1 cycles after the clear was taken left TLAST_ERROR 0" (4).

A formal proof of these arguments was not attempted. Each needs the whole of the frame control,
the lanes and both sides of the codebook handshake, which is beyond what the prover can model
for this unit in isolation.

Faults outside the draws
~~~~~~~~~~~~~~~~~~~~~~~~

The corner-turn reader begins a tile in the cycle in which the writer marks the tile complete,
or later when it is still reading the other half or its 16 words of buffer are all in use. It
takes the tile's first-of-frame flag from the writer's mark in the first case and from its own
copy of the mark in the second. With the sink running, the reader is idle long before the next
tile is complete, since it reads a tile's 512 words in 512 cycles and a tile takes 2,048 cycles
to arrive. Only a sink stopped across a frame boundary with 16 words or more of the previous
frame untaken makes a late start at a frame's first tile. The first-word sweep of
``test=backpressure`` stops the sink with at most 4 words untaken, so every tile there begins in
the cycle of the mark. The run's late-start frames stop it with 16, 17, 18, 23, 119 and 399
words untaken, which the log prints, and the run fails if a stop leaves fewer than 16.

A copy of the RTL whose reader never loads its copy of the mark (the assignment to
``full_first_of_frame`` in line 80 of ``rtl/corner_turn_reader.sv`` removed) passes all 16
items of the sign-off's bench with the bench of commit 03c3111 (run ``reader-fault-1``). With the
present bench it fails ``test=backpressure`` alone, at the first word of each of the six
late-start frames, first with "frame 19 tile 0 word 0 (channel 0, pair 0): expected
0435ff39f90df6ff last 0 user 1, seen 0435ff39f90df6ff last 0 user 0" (run ``reader-fault-2``).
The run's own checks failed on altered copies of the bench: a stop at 10 words gave "only 9
words of frame 18 were untaken at the next frame's end", and one frame more than the sequence
gave "the late-start frames did not run back to back".
