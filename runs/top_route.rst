Top clock tree and routing, first attempts
==========================================

The top was rerun from synthesis on the RTL with the partition resets registered beside each partition and the AXI
channel reset by either reset, and taken through the clock tree, global route and detailed route against the views
of the routed partition.

The flow's own reports after global route and its repair give setup +16.5 ps and TNS 0 at the slow corner, so the
two RTL fixes took the placement misses away. Global route ended with an overflow of two tracks on two gcell
edges::

    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.

The detailed router did not converge. In one run it held eleven M2 spacing violations through pass 44 of its
iterations, and the ECO stage on the routed database still reported 13 violations (shorts and spacing on M2 near
x = 238 to 241 um, y = 97 to 100 um)::

    violation type: Short
        srcs: net:_23395_ net:net9222
        bbox = (240.8530, 99.9720) - (240.8630, 99.9900) on Layer M2

The cluster lies near the centre of the spine, where the update registers are fenced. The diagnosis so far is
that AO332 cells, whose eight inputs are short M1 pins in one row, leave M2 no way in when two stand side by side
or one above another. Padding of two sites on either side of every AO332 was added and a new run started when this
record was written; it has not finished. The top therefore has no final layout, GDS or sign-off run yet, and the figures above are the
flow's own, not sign-off's.

Not run: the top's whole sign-off, flat timing on routed data, the top's IR report on a routed database.
