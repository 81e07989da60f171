Power grid sizing
=================

With the supply feed of ``ir-feed-2`` the full sign-off of ``route-1-eco`` left VDD over the
limit::

    Worstcase IR drop: 2.17e-02 V
    Percentage drop  : 3.10 %

``scripts/ir_layers.py`` split that drop by layer. It reads the run's ``ir/VDD.current.csv``,
takes each segment's resistance from a ``write_pg_spice`` deck of the same database and feeds,
and walks from the worst terminal to its pad along the branch with the most current. The walk
sums to the reported drop within 0.02% on every run below. Fed a current file with a truncated
line, it stopped with ``line 1001 unparsed``, and fed the deck of another grid, with
``37995 segments of the current file have no resistor in the deck``. Note that OpenROAD stops
with ``Error: map::at`` while writing the deck's sinks, after the resistor section that the
script reads.

The worst VDD terminal was the bank 3 SRAM on the east edge, 20 um east of the last VDD pad
column. Half of its drop was on M8, which carries the current east across that gap and was
1.6 um wide at a 16.2 um pitch. The worst VSS terminal was the bank 3 clock buffer at the north
edge, where most of the drop was on M9 above the top VSS pad row.

========  ==============  ==============  ==============  ==============
Layer     VDD, bank 3     VDD, bank 3     VSS worst       VSS worst
          SRAM before     SRAM after      before          after
========  ==============  ==============  ==============  ==============
M9                                        6.92 mV         1.32 mV
V8        0.31 mV         0.10 mV         0.17 mV         0.13 mV
M8        10.64 mV        3.97 mV         0.74 mV         0.81 mV
V7        0.28 mV         0.08 mV         0.29 mV         0.21 mV
M7        1.04 mV         2.19 mV         1.97 mV
V6        0.65 mV         0.23 mV         0.41 mV         0.33 mV
M6        4.69 mV         2.11 mV         0.14 mV         0.08 mV
V5        0.33 mV         0.12 mV         0.07 mV         0.07 mV
M5        0.83 mV         0.62 mV         0.49 mV         2.23 mV
V4        0.26 mV         0.10 mV         0.17 mV         0.17 mV
M4        2.69 mV         0.96 mV
below M4                                  3.51 mV         3.50 mV
total     21.70 mV        10.48 mV        14.88 mV        8.84 mV
========  ==============  ==============  ==============  ==============

A blank entry means that the walk did not pass that layer. The walk can take another route once
the grid changes, so M7 and M5 rise while the total falls.

Trials
------

Each trial rebuilt the grid on a copy of the ``route-1-eco`` database: the M7 blockages were
lifted, ``pdngen -ripup`` and ``pdngen`` ran with the trial's grid definition, the M7 strap ends
were extended as ``flow/eco_grid.tcl`` does, and the blockages were put back. With the old
definition the rebuild gave all 73,630 supply shapes exactly as before. With each new one every
shape on M1 to M7 and V1 to V6 was unchanged, so only M8, M9 and the V7 and V8 arrays differ
and the routed signals stay valid. Each trial then ran ``signoff run --only power,ir``
(74.9 mW, of which 58.9 mW in the SRAMs, where the specification gives 28 mW).

=============  ===================  ==================  ==============  ======  ======
Run            M8                   M9                  Feed            VDD     VSS
=============  ===================  ==================  ==============  ======  ======
route-1-eco    1.6 um at 16.2 um    1.6 um at 21.6 um   ir-feed-2       3.10%   2.13%
grid-1         2.0 um at 6.48 um    2.0 um at 21.6 um   ir-feed-2       1.50%   1.26%
grid-2         2.0 um at 6.48 um    2.0 um at 10.8 um   ir-feed-2       1.42%   1.15%
grid-1-mirror  2.0 um at 6.48 um    2.0 um at 21.6 um   ir-feed-3       1.32%   1.60%
=============  ===================  ==================  ==============  ======  ======

``grid-1`` is now in ``flow/pdn.tcl``, and a rebuild from that file gave the same shapes as the
``grid-1`` trial. The extra M9 straps of ``grid-2`` gained only 0.08% and would leave pad-less
straps between the pairs that the integration notes describe, so they were not kept. On
``grid-1`` both worst terminals are the bank 3 clock buffer in the top row. On VDD its drop is
2.6 mV on M8, 2.1 mV on M7 and 3.2 mV on the M2 follow-pins. In ``grid-1-mirror`` (the rails
swapped between strap pairs) the worst are the clock buffers of bank 1 on VDD and bank 3 on VSS.

The M8 offset keeps the top VSS strap's upper edge at 134.56 um, so the strap-end patch still
finds the same 41 M7 ends. Every other M8 edge lies inside the M7 straps' old extent.

DRC
---

The ``grid-1`` database, streamed again to GDS with the flow's ``def2stream.py``, passed
``signoff run --only drc``::

    PASS  drc          3 of 3 items passed, 749 s
            note: the deck ran on 65 of the die's 322 windows; --seed draws others
            note: 30598 markers lie in 15 rules that stock blocks break too, and are not judged

The stock markers rose from 24,843 in ``route-1-eco`` only in V7.M8.AUX.2 (3,112 to 8,867),
which flags every V7 array that is narrower than its M8 strap, and the denser M8 has 2.4 times
as many arrays. Every other rule gave the same count as before. A first stream that wrote the
DEF outside the flow's results folder lost the technology LEF, because the layer properties name
their LEF files relative to that folder, and its DRC failed with 1,125,195 database shapes
missing from the GDS.

Not checked
-----------

The layout was not rerouted, and no flow ran from the floorplan with the new grid. LVS, the
routing check and timing did not run on the trial databases, and DRC ran only on ``grid-1`` and
only in the 65 windows that the command samples. Current density was not judged, since ASAP7
states no limits.
