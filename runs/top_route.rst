Top clock tree, routing and ECO
===============================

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

The cluster lies near the centre of the spine, where the update registers are fenced. AO332 cells, whose eight
inputs are short M1 pins in one row, leave M2 no way in when two stand side by side or one above another.

Convergence
-----------

The router reaches about a dozen markers at the spine's centre within two or three minutes from scratch and then
holds there in its hard mode. Three runs showed it, all from the same placement and tree:

=========================================  ==========================================================
Run                                        Outcome
=========================================  ==========================================================
eight threads, no limit                    12 to 19 markers after 60 minutes, stopped
four threads, no limit                     12 to 23 markers after 25 minutes, stopped
four threads, session deadline of 900 s    the deadline did not end the route, stopped at 17 minutes
four threads, route time limit of 900 s    ended at 909 s with 12 markers
=========================================  ==========================================================

The router's progress depends on wall time: two runs on the same inputs and four threads, side by side, showed
different passes and marker counts at the same moment. With the time limit, two such runs (this one and a build
from a clean checkout) still gave identical final DEFs after the ECO stage.

The ECO stage on the routed database gives room to the cells at each marker and to the eight-input cells on the
marked nets, shifts the cell under a marker off the straps and routes their nets again, in up to three rounds::

    eco: round 1 gives room to 150 cells at 12 markers, 680 nets routed again
    eco: round 2 gives room to 156 cells at 1 markers, 58 nets routed again
    eco: markers left on 0 nets; before, slow setup 17.7 hold -69.8, fast setup 79.6 hold -44.7, 0 slew and load misses
    eco: 4995 nets routed again
    eco: after, slow setup 17.7 hold 31.9, fast setup 79.6 hold 10.5, 0 slew and load misses

The hold misses before repair are the scan ports in shift mode. Sign-off's timer had found them on the first
routed top (-68.7 ps slow, -44.8 ps fast, scan_in to the chains' first flops, which are clocked up to 57 ps
after the mean arrival that the port budgets count from). The flow's functional constraints leave the scan
ports false, so the ECO stage now times them for hold, and it judges slew and load with test mode free, which
showed a 356 ps slew against 320 on the test-mode net of the first routed top. Repair added 1,209 hold buffers
and resized 1,493 cells, most of them for the 10 ps hold margin at the fast corner, and the last detailed
route left no marker.

Global route ends with two gcell edges two tracks over the adjusted capacity, with free tracks on both::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The top then reached its final database and GDS, and its sign-off run is recorded in top_signoff. A build from
a clean checkout at commit 69755cc gave a final DEF identical to this one.
