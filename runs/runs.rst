Runs
====

One row for each run that decided something. Slack is setup at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 27 ps of uncertainty, on placement parasitics with ideal clocks until
the clock tree is built. Area is the standard-cell area reported by the flow, macros included.
Hold, overflow and DRC are blank until the run reaches the stage that gives them.

===================  ================  ======  ======  =========  ========  =====  ========  ===  ==========================
Run                  Stage             LANES   Cells   WNS (ps)   TNS (ps)  Hold   Overflow  DRC  Area (um2)
===================  ================  ======  ======  =========  ========  =====  ========  ===  ==========================
synth-lanes4         synthesis         4       69,765                                             17,598
synth-lanes3         synthesis         3       56,343                                             15,901
synth-lanes2         synthesis         2       44,169                                             14,332
place-lanes4         detailed place    4       76,867  -1,206     -29,875                         19,285
place-lanes2-speed   detailed place    2       49,789  -1,343     -48,155                         15,616
place-lanes2-area    detailed place    2       53,061  +26.3      0
place-carry-save     detailed place    2       49,671  -24.9
route-1              GDS, sign-off     2       57,761  +29.6      0         -2.6   0         3    7,577 (cells), 56.5%
route-1-eco          ECO, sign-off     2       57,836  +22.9      0         +4.6   0         0    7,583 (cells), 56.5%
ir-feed-2            IR on route-1     2                                                          VDD 3.10%, VSS 2.13%
===================  ================  ======  ======  =========  ========  =====  ========  ===  ==========================

Records:

* :doc:`lanes`: the lane count from the trial synthesis (``synth-lanes*``, ``place-lanes2-speed``).
* :doc:`scan_enable`: the unbuffered scan enable (``place-lanes4``, ``place-lanes2-speed``).
* :doc:`multiply`: the multiply stages and the synthesis script (``place-lanes2-speed``,
  ``place-lanes2-area``, ``place-carry-save``).
* :doc:`route_1`: the first pass to GDS and the full sign-off run (``route-1``).
* :doc:`eco_1`: the post-route ECO for hold, slew and scan port buffers (``route-1-eco``).
* :doc:`ir_feed`: the assumed bump array and the static drop (``ir-feed-1`` to ``ir-feed-3``).
