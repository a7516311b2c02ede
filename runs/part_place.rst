Partition placement
===================

The partition was taken from synthesis through floorplan, scan swap, global placement and stitching on its
designed floorplan, first on the 8-bank RTL and then on the 6-bank RTL. Timing is read at the slow corner with 5%
derates and 25 ps of uncertainty, with ideal clocks.

First run, 8 banks
------------------

The worst paths were the scan outputs, about 290 ps short, and the byte sums of bank 0::

    scan_out[0] (output)                  308.0  594.9 -286.9 (VIOLATED)
    g_bank[0].u_bank.s1_bytes[14]$_DFF_P_/D  766.0  858.2  -92.2 (VIOLATED)

The scan outputs were timed against a functional output budget because the constraints that exempt them in
functional mode name the stitched chain, which did not exist when the flow read them. The report was changed to read
the constraints again after stitching. The byte-sum path starts at one register that broadcasts the length to every
bank and runs through the five-input sum and the head select in 30 stages. It was left to the bank count decision.

Second run, 6 banks
-------------------

=============================  ==================  ==================
Figure                         8 banks             6 banks
=============================  ==================  ==================
Outline                        179.82 x 89.91 um   158.76 x 79.38 um
Worst setup slack              -92 ps (internal)   +1.1 ps
Setup TNS                      -2,865 ps           0
Worst hold slack, fast corner  -8.1 ps             +2.6 ps
Utilization after placement                        50.4%
Scan chains                                        4 of 1,349 to 1,350
=============================  ==================  ==================

The worst path of the 6-bank run runs from ``in_hash[43]`` to a release slot's drop bit in 23 stages. Static IR
drop at this placement, with each macro at 2 mW and data inputs at an activity of 0.5, was 0.79% with the stock
5.4 um pitch of the M5 straps, because the drop sits in the via stacks from M2 to M5. With M5 straps every
1.35 um it fell to 0.27% on VDD and 0.32% on VSS, inside the partition's 0.4% share.

Not run at this stage: the clock tree, routing and the peak-load IR report at 1.25 times peak.
