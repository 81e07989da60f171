Design review
=============

The plan was reviewed against the requirements before any design work, and a second time later
from the requirements and the plan alone. Each row below is a case that failed on the plan as it
then stood, the fix now in the specification, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument in ``design.json``.

=====  ===========================================  ========  ==========================================  ==========================================
Row    Failing case                                 Severity  Fix                                         Covered by
=====  ===========================================  ========  ==========================================  ==========================================
DR1    A core reset alone left the AXI4-Lite        Serious   Codebook addresses wait with their ready    Bench ``core_reset``: core reset during a
       readies high, so a codebook write was lost             low while the core is in reset. An access   codebook write and a read, first access
       and a codebook read never answered                     already taken ends with SLVERR               after the reset
DR2    A frame strobe left the old seed's           Serious   The strobe reseeds, discards the            Bench ``frames``: back-to-back frames,
       look-ahead matrix in the read register                 look-ahead and refills the read register    strobe mid-bin and mid-tile
                                                              before ``s_axis_tready`` rises
DR3    Below four lanes one sample register was     Serious   Below four lanes sample ``k = L*s + r``     ``LANES`` is 4 (``runs/``), so the bench
       overrun, and three lanes missed 16 cycles              takes slot ``4s + r``. Every index is       runs at 4 with 16 cycles per bin
       per bin                                                written in terms of ``L``
DR4    ``scan_en`` held constant in both modes      Serious   ``scan_en`` is a timed input in ``shift``   ``signoff run`` in mode ``shift`` at the
       left shift paths untimed and unrepaired                with no case analysis, and is left free in  fast corner, and the scan shift simulation
                                                              the flow
DR5    The codebook channel could not hold the      Serious   The read register sits south of the two     Floorplan check script and the placed
       read and staging registers and the hold                macros beside their read pins, and the      layout picture
       buffers                                                channel widens to about 20 um
DR6    A sink that takes one word in two cycles     Minor     Superseded by DR14: the reader's 16-word    Bench ``half_rate``
       costs the input about 14 cycles a tile                 buffer absorbs its start delay
DR7    A matrix half rewritten while in use, and    Minor     Codebook writes only outside a frame with   Bench ``codebook``: write during a frame,
       a one-word patch committed stale words                 ENABLE clear. A row commits on its          load and readback
                                                              ``p = 7`` word
DR8    A register gated on its write decode         Minor     Every clock gate's enable includes its      Four-state reset simulation, bench
       missed its synchronous reset                           domain's reset                              ``min_reset``
DR9    The codebook word ran 66 to 108 um, more     Minor     The read register's new place shortens it   Placed timing of the read-register paths,
       than planned                                                                                       codebook transfer structure check
DR10   A new frame's SHIFT reached the previous     Serious   SHIFT and a first-of-frame mark travel      Bench ``frames``: SHIFT changed with the
       frame's last bin in the pipeline, and the              with the samples. The lanes and the writer  last bin in flight, early strobes
       writer restarted its tile before that bin              act on them when they arrive
       was stored
DR11   A core reset in mid-bin shifted every later  Serious   The demodulator restarts at sample 0 after  Bench ``core_reset``: reset in mid-bin,
       bin by the samples already taken                       a core reset. ``s_axis_tlast`` is compared  then a new frame, and a wrong ``tlast``
                                                              with the count (``TLAST_ERROR``)
DR12   After an early strobe the range-transform    Serious   ``m_axis_tuser`` marks the first word of    Bench ``frames``: ``tuser`` checked on
       engine could not tell which frame a tile               each frame's first tile                     every word
       belonged to
DR13   Skew between the two clock ports was not     Serious   The integration notes limit the port skew   Paths between the clocks carry the skew in
       budgeted, so core-to-control hold could                to 20 ps, and the constraints add it to     their uncertainty in ``func``, at both
       fail in the SoC                                        the uncertainty between the clocks          corners
DR14   A sink at exactly one word in two cycles     Serious   A 16-word output buffer, and a half freed   Bench ``half_rate`` prints its own
       slowed the input below 16 cycles per bin               when its last word has been read from the   cycles-per-bin figure and fails above 16.0
                                                              SRAM
=====  ===========================================  ========  ==========================================  ==========================================
