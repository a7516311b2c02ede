Top first sign-off
==================

The routed top (layout from commit 69755cc, runs/top_route.rst) was judged by the whole sign-off command with
``--record``, against the views of the routed partition. The configuration then had the entries for the
constant and unread ports and the narrowed synchronizer entry of commit ab37658, and the testbench was the one
of commit 7bd841a less its last edits. The verdict was SIGNOFF FAIL with 19 checks passed::

    PASS  placement    4 of 4 items passed, 69 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  grid         7 of 7 items passed, 122 s
    FAIL  crossings    9 of 11 items passed, 647 s
    FAIL  equiv        5 of 6 items passed, 818 s
    PASS  macros       11 of 11 items passed, 919 s
    PASS  lvs          7 of 7 items passed, 941 s
    PASS  routing      6 of 6 items passed, 1123 s
    PASS  bench        14 of 14 items passed, 1191 s
    PASS  power        5 of 5 items passed, 1358 s
    PASS  slack        84 of 84 items passed, 1538 s
    PASS  corners      17 of 17 items passed, 1539 s
    PASS  electrical   25 of 25 items passed, 1534 s
    ERROR coverage     1 of 2 items passed, 1579 s
    FAIL  ir           0 of 2 items passed, 1686 s
    FAIL  rtl          4 of 6 items passed, 1946 s
    PASS  gatesim      18 of 18 items passed, 2089 s
    PASS  drc          3 of 3 items passed, 3695 s
    PASS  mutants      2 of 2 items passed, 3836 s
    ERROR clocks       0 of 1 items passed, 8787 s
    ERROR sdc, constrained, exceptions (the same time-out)
    OPEN  levels       0 of 1 items passed, 0 s

==============================================  =====================================================
Figure                                          Value
==============================================  =====================================================
Setup, worst over modes and corners             +21.9 ps (func, mbist and capture, slow corner)
Hold, worst over modes and corners              +10.4 ps (fast corner, every mode)
Power, the bench's workload                     390.4 mW, of which 353.7 mW in the partitions and macros
IR drop                                         3.97% VDD, 4.34% VSS (at most 2%)
Router violations, DRC                          0, 0 (339,598 markers in the rules that stock blocks break)
Cells, all levels                               135,783; the top 60,674 placed
Mutants                                         28 of 30, 19 of 20 control
==============================================  =====================================================

Failures
--------

``ir``: the worst nodes are where the solver puts each partition's current, one node on each M6 supply pin at
the partition's centre (u_part3 at 339.015, 44.637 um). About 6 mA reaches each such node along a 0.288 um
stripe from the nearest M7 straps, 1.5 and 3.9 um away, which alone takes 8 to 11 mV. The south port strip
under the left partitions reaches 15 mV (2.1%) at x = 60 to 100 um, where its rails are fed only from the
strip's ends. Both need the top's grid reworked, with straps over the partition centres and more vias in the
strips.

``equiv`` and ``rtl``: 16 of 4,012 macro inputs differ, the partitions' ``scan_in`` pins. The RTL ties them to
0, and the chains stitched after placement drive them through lockup latches. An ``[[inserted]]`` entry names
only the top's ports, so it cannot cover them (a try with ``u_part*/scan_in*`` was refused: "matches no port of
the final netlist"). In rtl the random runs then left 383 registers undecided. The fix is to gate the pins
with ``scan_en`` where the chains are stitched.

``crossings``: the test-mode entry matched nothing, since every mode holds test mode by case analysis; narrowed
to the BIST run bit, it passed in a run of that check alone (build/signoff/efd_top.crossings). The other item
stays: in mbist mode the reset from ``rst_n`` is taken to reach 1,046 registers directly, ``line_valid[10][0]``
first, and each is then judged as a synchronizer's first stage that feeds more than one flop. The same
registers pass in func mode, and the cause is not found yet.

``coverage``: the directed run failed under coverage on a bench check that was being changed during the run
("light flow ... 3 cycles behind a hot bucket"). The bench and coverage checks were run again on the final
bench (build/signoff/efd_top.cov).

``clocks``, ``sdc``, ``constrained``, ``exceptions``: each mode's timing audit of the flat top ran on one thread
for 20 to 80 minutes, past the 60-minute limit. The configuration now sets ``patience = 8``, and the four
checks were started again alone (build/signoff/efd_top.audit). After 75 minutes the func, mbist and shift
audits were still running, each on one thread, and capture's had not started, so no figure of that run exists.
Each audit writes a line for every endpoint, and the flat top has about four times the partition's.

``levels``: the partition's own whole run did not pass at the time.

Not run on this layout: a second whole run after these changes.

Partition on the final bench
----------------------------

The partition's layout was unchanged, and its whole run was repeated with ``--record`` on the bench of commit
7bd841a, which added tests for the surviving mutants. Every check passed but gatesim::

    PASS  mutants      2 of 2 items passed, 1935 s
    FAIL  gatesim      16 of 18 items passed, 1758 s
          fail synth/test=directed: fails from seed2, seed3, ones: %Fatal: efd_tb.sv:1063: Assertion failed in
          efd_tb.fresh_key: no fresh flow on lane 2

Mutants rose to 27 of 30 and 17 of 20 control mutants (from 22 and 14), coverage stayed at 98.7% of lines and
97.1% of branches, and the layout's figures were those of the earlier run (setup +22.5 ps, hold +9.0 ps, 71.2
mW, IR 0.27%, utilization 53.1%). The directed run stops after its forced-scrub runs because the bench finds no
fresh flow on a lane from those random starts. A flow clear before the next runs let the all-ones start pass in
a trial on the RTL, but seeds 2 and 3 then stopped on lane 3 a little later, so the change was not kept and the
fault stays listed. Survivors left: the scrub pointer's advance (24), the reset value of s2_valid (27), a read
enable stuck at 1 (29), and in the control draw bist_busy (98) and the busy count during BIST (107). No port
shows 27 or 29 in any run of the bench, and 24 shows only after 256 epochs.
