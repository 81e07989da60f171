Design review
=============

The plan was reviewed against the requirements before any design work, and a second time later
from the requirements and the plan alone. Each row below is a case that failed on the plan as it
then stood, the fix now in the specification, and the test or run that covers it. Bench runs are
named by their +test= argument in design.json. The SRAM models have a typical view only, so the
sign-off timing of a row takes the SRAM arcs at SS and FF through a 10% derate, and its slack on a
path into or out of an SRAM is an estimate.

=====  ========================================  ========  ========================================  ========================================
Row    Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ========================================
DR1    A core reset alone left the AXI4-Lite     Serious   Codebook readies are held low from the    Bench core_reset: core reset during a
       readies high, so a codebook write was               first control edge that samples the core  codebook write and a read, first access
       lost and a codebook read never answered             reset. A transfer the core has not        after the reset
                                                           carried out ends with SLVERR
DR2    A frame strobe left the old seed's look-  Serious   The strobe reseeds, discards the look-    Bench frames: back-to-back frames,
       ahead matrix in the read register                   ahead and refills the read register       strobe mid-bin and mid-tile
                                                           before s_axis_tready rises
DR3    Below four lanes one sample register was  Serious   Sample k = L*s + r takes slot 4s + r.     LANES is 2 (runs/lanes.rst), and every
       overrun, and three lanes missed 16                  Every index is written in terms of L      bench run checks 16 cycles per bin and
       cycles per bin                                                                                the empty slots at L = 2
DR4    scan_en held constant in both modes left  Serious   scan_en is a timed input in shift with    signoff run in mode shift at SS and FF
       shift paths untimed and unrepaired                  no case analysis, and the flow reads a    (route-1), scan shift simulation through
                                                           constraint file that leaves it free       all 8 chains
DR5    The codebook channel could not hold the   Serious   The read register sits south of the two   Floorplan check script and the layout
       read and staging registers and the hold             macros, and the channel is about 20 um    pictures
       buffers                                             wide
DR6    A sink that takes one word in two cycles  Minor     Superseded by DR14                        Bench half_rate
       cost the input about 14 cycles a tile
DR7    A matrix half rewritten while in use,     Minor     Codebook writes only outside a frame      Bench codebook: write during a frame,
       and a one-word patch committed stale                with ENABLE clear. A row commits on its   load and readback
       words                                               p = 7 word
DR8    A register gated on its write decode      Minor     Every clock gate's enable includes its    Four-state reset simulation, bench
       missed its synchronous reset                        domain's reset                            min_reset
DR9    The codebook word ran 66 to 108 um, more  Minor     The read register's new place shortens    Codebook transfer check and routed
       than planned                                        it                                        timing (route-1)
DR10   A new frame's SHIFT reached the previous  Serious   SHIFT and a first-of-frame mark travel    Bench frames: SHIFT changed with the
       frame's last bin in the pipeline, and               with the samples. The lanes and the       last bin in flight, early strobes
       the writer restarted its tile before                writer act on them when they arrive
       that bin was stored
DR11   A core reset in mid-bin shifted every     Serious   The demodulator restarts at sample 0      Bench core_reset: reset in mid-bin, then
       later bin by the samples already taken              after a core reset. s_axis_tlast is       a new frame, and a wrong tlast
                                                           compared with the count (TLAST_ERROR)
DR12   After an early strobe the range-          Serious   m_axis_tuser marks the first word of      Bench frames: tuser checked on every
       transform engine could not tell which               each frame's first tile                   word
       frame a tile belonged to
DR13   Skew between the two clock ports was not  Serious   The integration notes limit the port      Sign-off timing of paths between the
       budgeted, so core-to-control hold could             skew to 20 ps, and the constraints add    clocks at every corner (route-1)
       fail in the SoC                                     it to the uncertainty between the clocks
DR14   A sink at exactly one word in two cycles  Serious   A 16-word output buffer, and a half       Bench half_rate prints its own cycles-
       slowed the input below 16 cycles per bin            freed when its last word has been read    per-bin figure and fails above 16.0
                                                           from the SRAM
=====  ========================================  ========  ========================================  ========================================

The clock tree planned for release 1.2 was reviewed from its plan and the Liberty alone, before any
trial. Cell delays and slews are lookups in the SS and FF Liberty at the stated loads, wires are RC
lines at the platform's M5 values, and the leaf counts come from the plan's split applied to the
placement of ``route-6``. No flow was run for the review. The rows below are the cases that failed
or were at risk, with the change that followed and the run that measured it (``runs/route_7.rst``).

=====  ========================================  ========  ========================================  ========================================
Row    Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ========================================
DR15   The skew among flip-flops at SS adds up   Serious   Leaves of under 8 flops are merged into   Skew among flip-flops at SS in the clock
       to about 50 ps against the aim of 45.5              a neighbour of the same gate, a leaf of   tree report: 31.9 ps on the routed
       ps. The split makes 522 leaves, 27 of               up to six gets ICGx5 or BUFx8, the leaf   layout of ``route-14`` (sign-off reads 25.1
       them of 1 or 2 flops, so ICGx8DC delay              drivers are grouped by four behind        ps), after 42.3 ps on ``route-8`` and 50.7
       spans 18 to 33 ps. A builder leaf of 1              BUFx12 cells, and the two levels above    ps on ``route-9``. Closed
       to 6 sinks loads its BUFx12 with 8 to 45            them are balanced by size. The SRAMs
       fF (32 to 50 ps). BUFx16f is 5 ps slower            hang on feeds of their own
       than the gate on a small leaf, and an
       SRAM branch adds 1 to 4 ps to the nets
       it hangs on
DR16   A builder leaf BUFx12 that drives six     Serious   A group holds at most four gate inputs    The clock slew check at every pin of the
       ICGx8DC (34.5 fF of pins) over 60 um of             (about 30 fF). The builder's lowest nets  tree at SS, typical and FF on the routed
       M5 (10.3 fF) gives 56 ps at SS at the               still drive up to 15 groups across about  layout of ``route-14``: the worst pin reads
       far gate, and 72 ps with 85 um of wire              40 x 40 um, so its nets are routed at     55.5, 48.8 and 47.3 ps, none over 60 ps,
                                                           double width                              after 7 pins over 60 ps on ``route-8``.
                                                                                                     Closed
DR17   The trunk BUFx12 that drives 100 um of    Serious   A second trunk BUFx12 midway, on both     The clock slew check at the trunk
       M5 from the pin to the tree's root gives            clocks, both held in place                buffers: both trunks under 60 ps at every corner on ``route-8``
       58.3 ps at SS, and 77 ps at 120 um
DR18   Each enable now reaches every copy of     Minor     None needed: placement repair buffers     Setup at SS on the routed layout:
       its gate, about 16 for the 216 flops of             the enables, and setup was met at the     +36.9 ps on ``route-8``'s final report
       the phasor rotator's product gate.                  tree step in every trial
       ICGx8DC needs 60 to 86 ps of enable
       setup at SS, and its clock arrives
       about 30 ps before the flops' clock
=====  ========================================  ========  ========================================  ========================================

The metal-only change of release 1.5 was reviewed twice before its first layout trial: an outline
of the job, and then the plan in the specification, by a reviewer with no part in it who had the
requirements, the plan and release 1.4's netlist and timing. DR19 to DR23 are the outline's cases
and DR24 to DR28 the plan's. Timing figures in the failing cases are the review's estimates.

=====  ========================================  ========  ========================================  ========================================
Row    Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ========================================
DR19   The saturation compare ends the lanes'    Serious   Each lane registers a flag beside its     Bench saturated (bounds, exact bounds,
       most critical path, and the result                  result on the result register's clock,    partial sums), equiv, and setup at SS on
       register cannot tell a saturated result             and the sticky bit sets from the flags    route-15: +1.0 ps on lane 0's flag,
       from an exact bound. An OR of the                   and result_valid a cycle later            +14.2 ps on lane 1's
       compares through x1 spares into one
       flip-flop fails setup, and without the
       result's valid it sets on partial sums
DR20   The STATUS write lasts one ctrl_clk       Serious   The clear of bits 8 and 9: a register in  Bench saturated: events at offsets -4 to
       cycle, two core cycles. A clear taken               the control domain and an edge detect in  +4 around the core cycle in which the
       straight from the write acts twice, so              the core domain, on two spare flip-flops  clear acts
       an event in the first cycle is lost
DR21   A spare flip-flop sits behind its         Serious   The sticky bit, its clear edge and the    equiv (clock gates proved as enables),
       nearest flip-flop's clock gate, while a             control register use spares on ungated    both leaves timed at SS and FF
       clear or a core reset can come in any               leaves. Lane 0's flag moves one clock     (runs/release_15.rst), and frozen on
       cycle                                               pin by metal to its result leaf, listed   route-15
                                                           under [frozen] except
DR22   The spare and scan checks fail a used     Serious   The patch writes the used spares and the  Spare check and scan shift simulation on
       spare, and a used flip-flop off the                 new chain order. Each used flip-flop      route-15, hold at FF in shift of +16.2
       chains leaves the block less than fully             joins a chain of its own clock through    ps or more on the new links
       scanned                                             one re-made link
DR23   The router moves neighbours and clock     Serious   Only the patch's nets are routed, every   The routing step's comparison (51,041
       trunks whatever FIXED or dont_touch say,            other net held as a special net, and the  held nets unchanged), frozen on route-15
       which would defeat [frozen] and shift               stage fails on any other changed wire     (83 nets rerouted), hold at FF +11.0 ps
       hold on old paths                                                                             in both modes
DR24   The clear reaches the previous-clear      Serious   A BUF, an AND2 and a BUF of two spare     Hold at FF on the patched layout: +20.5
       flip-flop in the core domain through one            groups delay the clear after its          ps into the previous-clear flip-flop in
       inverter, at -11.1 ps of hold at FF in              inverter                                  both modes
       both modes
DR25   Lane 0's flag path through a NOR2 and a   Serious   That compare enters an AO22 just ahead    Setup at SS on route-15: +1.0 ps on lane
       NAND2 from the I-below-minimum compare,             of the flip-flop, and the three others    0's flag, the block's worst path. Open:
       which drives 15 loads at 191 ps of slew,            go through the AND2, INV and NAND2 ahead  a patch off the compare's slow net was
       has about 1 ps of setup at SS, and the              of it                                     not tried
       new loads take 18 ps from the lane 0
       result path
DR26   The bit is set a cycle later for each     Minor     The specification gives 11 + t core       Bench saturated, every STATUS read
       transmitter, which a single figure hides            cycles from the accepting edge            checked against the model
DR27   The reused pins have stubs of the tie     Minor     Those six nets are rerouted with the      The routing step's net list, and routing
       nets and of lane 0's accumulator 3 clock            patch's own nets                          and LVS on route-15
       leaf, which would short to the new
       signals
DR28   Chains 0, 3 and 7 grow, and chain 7's     Minor     The integration notes give release 1.5's  Scan shift simulation on route-15 (chain
       scan_out inverts against release 1.4                chain lengths, and its chain list is      7 of 453)
                                                           written beside the database
=====  ========================================  ========  ========================================  ========================================

The frame-start change of release 1.6 was reviewed before its layout run by a reviewer with no
part in it, from the requirements, the specification and interface with the change, and the RTL
and model of frame control. DR29 changed the RTL, DR30, DR32 and DR36 the documents and DR31
the bench. DR33 to DR35 are open.

=====  ========================================  ========  ========================================  ========================================
Row    Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ========================================
DR29   A strobe that acts at the edge at which   Serious   The start waits one edge for a strobe     Bench start_settings: second strobe 3
       a waiting restart begins is dropped, and            that acts in its cycle and takes that     cycles before to 8 after the restart
       the restart runs with the earlier                   strobe's copy                             begins, which failed at offset 3 without
       strobe's copy                                                                                 the wait
DR30   The documents gave no edge at which the   Minor     Control reset alone gives the edge: a     Bench start_settings: control reset
       control registers reset, and strobes                strobe that acts at or before the second  sweep requires a frame up to offset 2
       acting 1 and 2 core edges after the                 low control edge copies the earlier       and none from 3
       first low sample of ctrl_rst_n still                settings
       start frames
DR31   No bench run caught the old settings      Minor     New bench run start_settings              Bench start_settings fails on the
       timing: every run passed on a frame                                                           previous frame control in every case
       control that read the registers at the
       start
DR32   The outcome of a strobe around a core     Minor     A row in Requests that meet               Not covered by a directed case. The
       reset was not given                                                                           bench core_reset run agrees with the row
DR33   FRAME_COUNT counts every strobe that      Minor     None in the RTL, which follows the        Bench start_settings corrects the
       finds ENABLE set in the model, and                  interface. The model is locked            model's count in its two second-strobe
       frames started in the RTL and the                                                             cases. Open
       interface. Two enabled strobes while a
       restart waits give +2 and +1
DR34   A strobe that acts at the edge that       Minor     None, the model is locked                 No bench case places a strobe at that
       accepts a frame's last sample is early                                                        edge. Open
       in the RTL and the specification, but
       starts a frame without RESTART in the
       model
DR35   Between the last sample of a frame's      Minor     None in this release                      Not covered. Open
       final bin and a waiting restart,
       FRAME_ACTIVE reads 0 for up to 3 cycles
       where the model reads 1
DR36   Wording: an early strobe was defined by   Minor     Both sentences use the edge at which the  Documents only
       when it arrives, the next sentence by               strobe acts
       when it acts
=====  ========================================  ========  ========================================  ========================================
