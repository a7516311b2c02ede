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

Whole run with the record
-------------------------

The whole sign-off was run again on the second layout, from commit 4d4976e, and its figures were written to
runs/signoff.csv. Every check passed but two: mutants, which stays open in signoff/pending, and record, which
failed only because its pending row had nothing left under it (the row is now removed). The run's summary lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  lvs          7 of 7 items passed, 199 s
    PASS  macros       7 of 7 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  bench        12 of 12 items passed, 338 s
    PASS  crossings    6 of 6 items passed, 397 s
    PASS  coverage     3 of 3 items passed, 547 s
    PASS  parasitics   3 of 3 items passed, 554 s
    PASS  electrical   25 of 25 items passed, 555 s
    PASS  corners      17 of 17 items passed, 558 s
    PASS  slack        72 of 72 items passed, 558 s
    PASS  power        3 of 3 items passed, 631 s
    PASS  rtl          7 of 7 items passed, 666 s
    PASS  routing      6 of 6 items passed, 755 s
    PASS  gatesim      18 of 18 items passed, 808 s
    PASS  ir           2 of 2 items passed, 830 s
    PASS  drc          3 of 3 items passed, 841 s
    OPEN  mutants      1 of 2 items passed, 1057 s
    PASS  clocks       20 of 20 items passed, 1283 s
    PASS  exceptions   3 of 3 items passed, 1284 s
    PASS  constrained  33 of 33 items passed, 1284 s
    PASS  sdc          38 of 38 items passed, 1286 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL efd_part (not signed off): 26 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures of that run: setup +22.5 ps and hold +9.0 ps over every mode and corner, clock insertion 164 ps, skew
13.4 ps, slew 29 ps, port skew 6.4 ps, 71.2 mW on the bench's workload, IR drop 0.27%, utilization 53.1%,
31,493 placed cells, coverage 98.7% of lines and 97.1% of branches, mutants 22 of 30 (20 control mutants: 14).
One mutant fewer was caught than in the first run (23 of 30); the cause was not looked into.
