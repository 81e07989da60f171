Supply feed and static drop
===========================

The static drop depends on where the SoC's bumps feed the block's M9 straps, which the
integration notes must state. Each trial below re-ran only ``signoff run --only power,ir`` on the
routed database of ``route-1``, at 74.9 mW on the sustained workload (58.9 mW in the SRAMs).

==========  ======================================================  ======  ======
Run         Feed                                                     VSS     VDD
==========  ======================================================  ======  ======
route-1     16 um pads, 43.2 um checkerboard, rows at 25.9, 69.1     5.04%   3.47%
            and 112.3 um (each rail 61 um apart on the diagonal)
ir-feed-1   staggered, rows 21.6 um apart from y = 15.1 um,          3.01%   3.45%
            each rail 43.2 um across and 43.2 um up
ir-feed-2   staggered, seven rows 20 um apart from y = 9 um,         2.13%   3.10%
            VDD over even strap pairs, VSS over odd pairs
ir-feed-3   as ir-feed-2 with the rails swapped between pairs        3.17%   2.42%
==========  ======================================================  ======  ======

The worst points were always SRAMs or their clock buffers at the edges, farthest from a pad of
their rail: in ``route-1`` bank 7 in the south-east corner, in ``ir-feed-2`` bank 3 on the east
edge, 28 um from the nearest VDD column. Swapping the rails (``ir-feed-3``) cleared VDD and moved
the miss to VSS at bank 7. ``ir-feed-2`` is the feed now stated in the integration notes and the
configuration, and VDD at 3.10% stays open in ``signoff/pending``. A further fix belongs in the
block's own grid near the east edge (wider M8 and M9 straps there, or a strap pair closer to the
edge) rather than in a denser feed, and has not been tried.
