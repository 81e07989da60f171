Register arrays recoded as packed arrays (synth-rtl-arrays)
===========================================================

This change was made after RTL freeze. The sign-off of ``route-1-eco`` left the ``rtl`` check
open with this line::

    rtl open: run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The command reads the RTL with ``read_slang`` and then runs ``proc``, ``memory_collect`` and
``memory_map``. It maps every unpacked register array to a memory. ``memory_map`` converts the
arrays written on one clock into flops, but it leaves those written per element on their own
gated clocks as ``$mem_v2``, and the command stops on them::

    Not mapping memory \g_lane[0].u_lane.accumulator_i in module \mimo_decoder (write clock 1 is incompatible with other clocks).

The flow reads the same RTL with ``--no-implicit-memories``, which the command has no setting
for. The frozen RTL (commit 525c7ac) gave 15 such arrays. Ten of them stay memories after
``memory_map``.

========================  ==============================================================
Unit                      Arrays
========================  ==============================================================
``mac_lane``              ``accumulator_i``, ``accumulator_q`` (both lanes)
``result_store``          ``entry_data``, ``entry_valid``
``corner_turn_writer``    ``pairing``
``corner_turn_reader``    ``bank_read_data``, ``buffer_data``, ``buffer_last``,
                          ``buffer_user``, ``stage_valid``, ``stage_bank``, ``stage_last``,
                          ``stage_user``
``frame_control``         ``bin_phases``
``sequence_generator``    ``phase_history``
========================  ==============================================================

The two remaining memories are the sine table's ROMs, which ``memory_map`` turns into logic.

Recode
------

Every array above is now a packed array with an ascending outer range, for example
``logic [0:TRANSMITTERS-1][ACCUMULATOR_WIDTH-1:0] accumulator_i``. The flow flattens an
unpacked array with element 0 at the top, so this form gives every flop the name that it had
before (``g_lane[0].u_lane.accumulator_i[143]`` is still transmitter 0). ``flow/bit_slices.tcl``,
``scripts/check_bit_slices.tcl`` and the other scripts that find registers by name need no
change. A one-bit array is declared with a ``[0:0]`` element (``stage_valid``,
``buffer_last``), because a plain ``[0:N-1]`` vector numbers its flops the other way round.
The first recode used plain vectors there, and the ``rtl`` check then found the 28 flops of
``buffer_last`` and ``buffer_user`` and both output flags different from the final netlist.

Icarus takes only one variable index into a packed array, so the result store now selects the
buffer row before the channel (``valid_row``, ``data_row``). The clock gates, enables, resets
and ports are unchanged.

Synthesis
---------

The recoded RTL was synthesized by the flow's own synthesis step in a separate work area,
with the same settings as the Makefile (run ``synth-rtl-arrays``). The frozen netlist is the
synthesis that ``route-1`` and ``route-1-eco`` were built from. A synthesis of the frozen RTL
in the same way gave that netlist again, line for line apart from the source paths in its
attributes.

=================  ===========  ================  =======
Cells              route-1      synth-rtl-arrays  Change
=================  ===========  ================  =======
Flops              7,269        7,269             0
Clock gates        110          110               0
SRAMs              10           10                0
Logic              42,217       40,929            -1,288
Total              49,606       48,318            -1,288
Area (um2)         14,810.4     14,687.4          -123.0
=================  ===========  ================  =======

Every flop has the same name and is clocked from the same net in both netlists. The whole
difference in logic comes from ``result_store.sv``. The frozen RTL with only that file
recoded gives the same 48,318 cells, and with only ``mac_lane.sv`` recoded it gives the frozen
49,606. The buffer read was a two-index select into the flattened unpacked array, and ABC maps
the packed form with fewer cells.

The two synthesized netlists were proven equivalent with ABC's ``cec`` (4 s), after each was
flattened with the same simple models: the SS Liberty functions for logic, a flop for
``DFFHQNx1``, a flop on the enable of each ``ICGx1``, and flops on the pins of each SRAM. The
8,499 flops of each side were matched by name. The same comparison fails when one
``entry_data`` flop is rewired to another flop's input.

Checks
------

=====================================  ===================================================
Run (out folder)                       Result
=====================================  ===================================================
``rtl_recode/rtl0``, frozen RTL        ``rtl`` open on ``$mem_v2``, as in ``route-1-eco``
``rtl_recode/check1``                  lock, design, bench and rtl pass (6 of 6 items)
``rtl_recode/check2``                  coverage passes (lines 653 of 653, branches 178 of
                                       178), mutants pass (29 of 30, 19 of 20)
``check_reset``                        ``scripts/check_reset.sh`` passes
``check_latency``                      ``scripts/check_latency.sh`` passes, worst decode
                                       latency 19 cycles (bound 28)
=====================================  ===================================================

The ``rtl`` check notes that it compared with ``scan_en`` held at 0 and did not compare the
``scan_out`` ports. The mutants draw from the recoded RTL, so they are not the same set as
before the change (28 of 30 and 19 of 20, out folder ``signoff_c3``). One mutant was set aside
by the command's rule. Two survived::

    survivor 10 (all): rtl/clock_gate.sv:10: u_result_store.g_buffer[1].g_entry[6].u_entry_gate.enable stuck at 1 at pin ENA of u_result_store.g_buffer[1].g_entry[6].u_entry_gate.u_icg
    survivor 109 (control): rtl/codebook.sv:96: 'request_pending & ~acknowledge & ~read_issued' stuck at 1 in 'request_pending & ~acknowledge & ~read_issued & ~read_returning', in the logic of u_codebook.take

Not checked: the recoded netlist has not been placed or routed, so timing, the bit-slice
distances and the scan chains are still to be seen in the next flow run. ``gatesim`` and the
``equiv`` check of the command were not run on it.
