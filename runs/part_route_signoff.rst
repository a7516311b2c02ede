Partition routing and first sign-off
====================================

The partition was taken from placement through the clock tree, routing, GDS and its views, and the whole
sign-off command was run once on that layout (``signoff run signoff/efd_part.toml``). The verdict was SIGNOFF
FAIL with 24 checks passed. The failing items were::

    fail  mutants     all 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    fail  slack       hold/shift/SS -0.043732 ns (at least 0), scan_in[3] to u_enq_south.out_data[11]$_DFF_P_/SI;
                      4 of 11280 endpoints miss
    fail  electrical  port_buffers 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1],
                      scan_in[2], scan_in[3], scan_out[3]
    error record      runs/signoff.csv has no row for efd_part

The hold misses and the missing port buffers had one cause: the scan ports are joined to the chains after the
flow's own port buffering, and the flow repaired hold with the scan inputs excepted. The flow now buffers the scan
ports after stitching and repairs hold from ``scan_in`` with ``scan_en`` left free. A run of the layout and timing
checks on the new layout (placement, macros, grid, routing, DRC, LVS, clocks, sdc, constrained, exceptions,
slack, electrical) found nothing failing. Equivalence, gate simulation, power, IR, parasitics, corners and
crossings passed on the first layout and were not run again on the second.

Two layout faults were found and fixed before that run. Neighbouring macros stood 10 nm apart, which left six
spacing errors, and later placements left 690 and 1,053 errors at the macro pins, so the macros now stand one site
apart with each pin column between two M5 tracks. Hanging the macro clock pins on register leaves raised the
register clock slew to 104 ps at the typical corner against the kit's 60 ps, so each macro clock pin now has a
buffer of its own.

==============================================  ===================  ===================
Figure                                          First layout         Second layout
==============================================  ===================  ===================
Setup, worst over modes and corners             +24.1 ps             +22.5 ps
Hold, worst over modes and corners              -43.7 ps (shift)     +9.0 ps
Port buffers missing                            5                    0
Router violations, DRC                          0, 0                 0, 0
Clock insertion delay, slow / typical / fast    165 / 125 / 104 ps
Clock skew at registers, sign-off               13.4 ps
Clock slew at registers, typical                29 ps
Utilization                                     52.4%                53.1%
Power, the bench's workload                     71.0 mW
IR drop                                         0.27%
Line and branch coverage                        98.7% and 97.1%
==============================================  ===================  ===================

Open after this run: the mutant score, which needs sharper tests, and the record of a whole run.
