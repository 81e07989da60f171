Trial synthesis and the lane count
==================================

The lane count was set from the first synthesis of the full RTL. Each count below comes from
Yosys in the project's flow (``flow/config.mk``, LVT only, the slow corner, before scan and
placement), with ``LANES`` set in a copy of ``rtl/mimo_decoder_pkg.sv`` and nothing else
changed. Synthesis is run ``synth-lanes4``, ``synth-lanes3`` and ``synth-lanes2`` in the table
of :doc:`runs`.

=====  =================  ==================  ===================================
LANES  Synthesized cells  Chip area (um2)     Synthesized area less macros (um2)
=====  =================  ==================  ===================================
4      69,765             17,598              9,059
3      56,343             15,901              7,362
2      44,169             14,332              5,793
=====  =================  ==================  ===================================

Placement adds repair buffers, and the clock tree adds more. The target is about 50,000 placed
cells. Already at synthesis, four lanes are 40% over it and three lanes 13% over, while two
lanes are 12% under and leave room for what placement adds. ``LANES`` is therefore 2. A decoder
then serves two receive channels and eight virtual channels, and the SoC carries eight decoders.

The lane is the largest unit, at about 11,000 cells each in this synthesis. No function was cut
or added to reach the size.
