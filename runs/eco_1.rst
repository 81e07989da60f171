Post-route ECO (route-1-eco)
============================

``route-1`` missed hold at FF by 2.6 ps on one core-to-control path, had 11 to 25 pins over the
320 ps slew limit, and four scan ports met logic with no buffer, because the chains are stitched
after the flow buffers the ports. These were fixed by ``flow/eco.tcl`` on the routed database,
the ``eco`` stage of the Makefile, which writes ``6_eco.odb`` and ``6_eco.gds``:

* ``repair_timing -hold -hold_margin 8`` with the functional and shift constraints read one at a
  time, on parasitics extracted from the routed layout: 68 hold buffers (63 endpoints, all
  found in ``func``);
* ``repair_design -slew_margin 5``: one BUFx24 and two wire buffers on two nets;
* ``insert_buffer`` on ``scan_in[5]``, ``scan_in[6]``, ``scan_out[3]`` and ``scan_out[4]``;
* ``detailed_placement`` of the 75 new cells alone, every other cell locked (largest move
  9.3 um), then incremental global and detailed routing of the 145 changed nets.

Detailed routing stayed at 734 violations (M1 and M2 spacing) for three iterations, then fell to
15 and to 0. The cause of the plateau was not found. The step took 33 minutes and 24 GB.

===========================  ================  ================
Sign-off item                route-1           route-1-eco
===========================  ================  ================
setup func SS                +29.6 ps          +22.9 ps
hold func FF                 -2.6 ps           +7.5 ps
hold shift FF                -2.6 ps           +4.6 ps
worst slew, func FF          350 ps (25 over)  291 ps
port buffers                 4 missing         none missing
cells                        57,761            57,836
===========================  ================  ================

Every project check passes on the ECO database: scan shift through the 8 chains, bit slices at
0.000 um, the M7 reservation, the codebook transfer and the cell mix (SLVT 0.63%).

The ECO script was still being edited while it ran, so its GDS step (the klayout merge at the end of the
script) first ran from the shell with the same command, not from the script.

Power-grid patch
----------------

The three DRC markers of ``route-1`` (V7.M7.EN.1 at y = 134.54 um) lay where pdngen stopped a
32 nm M7 strap flush with the edge of the M8 strap above it, leaving 4 nm of M7 beyond the top
cut of the V7 array against the 11 nm that the deck wants. ``flow/eco_grid.tcl``, run by the
``eco`` stage after ``flow/eco.tcl``, extends every such strap end 24 nm beyond its array. It
found 41 such ends on the die, more than the three in the windows that the deck samples.

Full sign-off on the patched ECO database gave SIGNOFF OPEN: 26 checks passed, and the two that
fail are the ``tool:`` row for the command's RTL reader and the VDD drop (3.10% against 3%).
DRC, LVS, routing, grid, slack, electrical, crossings, power, gate-level simulation and mutants
all passed, and ``--record`` wrote ``runs/signoff.csv``.

=====  =====  ========  ========
Mode   Check  SS        FF
=====  =====  ========  ========
func   setup  +22.9 ps  +262.7 ps
func   hold   +21.5 ps  +7.5 ps
shift  setup  +2.16 ns  +2.40 ns
shift  hold   +20.8 ps  +4.6 ps
=====  =====  ========  ========

All project checks passed again on the patched database (scan shift, bit slices at 0.000 um, the
M7 reservation with 3,008 M7 shapes, the codebook transfer, SLVT 0.63%).
