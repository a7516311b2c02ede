Release 1.0
===========

The release candidate is commit 3179cf8. It holds the top's flow without the router's crosstalk buffering and hold
padding (runs/top_cells.rst), the scan output buffers, the bench that catches mutants 93 and 99 and the settled
scrub rule (runs/mutant_survivors.rst), CI in lanes (runs/ci_time.rst), and the hand-off of both levels. The
RTL is unchanged since freeze apart from the change recorded in runs/top_closure.rst.

The run
-------

The commit was cloned into a new folder with no build folder, and one call built and judged both levels,
from 18:05 to 20:23 (2 hours 18 minutes), after which the hand-off took 3 minutes::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

``make signoff`` built both levels from the committed files to GDS and views, ran the sign-off command with
the release bars, under which nothing may be open, on ``efd_part`` and then on ``efd_top`` (15 cores each,
one after the other), then the project's checks (``make checks``), both clock reports and the partition's
layout picture. ``make handoff`` then collected and checked the hand-off. The routed DEFs of both levels were
byte for byte those of the working build on which the top's changed flow had been judged.

Partition
---------

The partition's run took 23 minutes and gave SIGNOFF PASS::

    PASS  slack        72 of 72 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  routing      6 of 6 items passed, 842 s
    PASS  rtl          7 of 7 items passed, 985 s
    PASS  bench        12 of 12 items passed, 1033 s
    PASS  coverage     3 of 3 items passed, 1071 s
    PASS  drc          3 of 3 items passed, 1109 s
            note: the deck ran on 36 of the die's 128 windows; --seed draws others
    PASS  clocks       20 of 20 items passed, 1121 s
    PASS  sdc          38 of 38 items passed, 1128 s
    PASS  gatesim      18 of 18 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1253 s
            note: survivor 27 (all): rtl/efd_bank.v:322: the value after 's2_valid <= 1'b0;' stuck at 1, ...
            note: survivor 29 (all): rtl/efd_bank.v:247: g_bank[3].u_bank.u_sram.read_enable stuck at 1
            note: survivor 107 (control): rtl/efd_bank.v:239: g_bank[0].u_bank.enable stuck at 1 in '!enable', ...
    PASS  ir           2 of 2 items passed, 1400 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS efd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's run took 1 hour 43 minutes, nearly all of it in the four timing audits, which ran side by side. Every
check passed except ``record``::

    PASS  slack        84 of 84 items passed, 396 s
    PASS  crossings    11 of 11 items passed, 486 s
    PASS  lvs          7 of 7 items passed, 925 s
    PASS  coverage     3 of 3 items passed, 1301 s
    PASS  bench        14 of 14 items passed, 1354 s
    PASS  power        5 of 5 items passed, 1375 s
    PASS  routing      6 of 6 items passed, 1438 s
    PASS  gatesim      18 of 18 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 2204 s
            note: the deck ran on 160 of the die's 798 windows; --seed draws others
            note: 350159 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2329 s
            note: survivor 15 (all): rtl/efd_epoch.v:31: u_epoch.epoch[30] stuck at 0 in 'epoch + 32'd1', ...
            note: survivor 105 (control): rtl/efd_flow_notice.v:187: 'stage_row[7*macro +: 7] == chosen_row' ...
    PASS  clocks       44 of 44 items passed, 6185 s
    PASS  exceptions   3 of 3 items passed, 6185 s
    PASS  constrained  33 of 33 items passed, 6186 s
    PASS  sdc          40 of 40 items passed, 6204 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       19 of 21 items passed, 0 s
            fail cell_area_um2: 6656.8, recorded as 7957.6 (within 159)
            fail wire_length_um: 6.8867e+05, recorded as 7.1773e+05 (within 1.44e+04)
    SIGNOFF FAIL efd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record check holds the main figures within 2% of runs/signoff.csv, which still held the figures of the top
of commit c7ea87c. The layout change of runs/top_cells.rst was meant to move them: the cell area fell by 16% and
the wire length by 4%, and the power, at 180.28 mW against 183.81 mW, lay 1.9% off, just inside. The figures
were not renewed after that change, which was the fault. They were renewed with the command's own
``--record`` on the same layout (``--only size,placement,routing,power,slack``; the routed DEFs of the working
build are byte for byte the candidate's), and the file was committed as 8f2c812. The release waits for a whole
run of that commit from a clean checkout that passes.

=====================================  ==================  ===================
Figure                                 efd_part            efd_top
=====================================  ==================  ===================
Setup, slow corner, every mode         +22.5 ps            +40.4 ps
Hold, every corner and mode            +9.0 ps             +7.5 ps
Port registers from the mean arrival   6.4 ps              19.3 ps
Power, the bench's workload            32.4 mW             180.3 mW
Static IR drop, worst rail             0.16%               1.27%
Placed cells                           31,493              50,141
Cell area                              4,420.2 um2         6,656.8 um2
Utilization of the core                53.1%               not a goal
Lines and branches covered             98.7%, 97.1%        99.1%, 94.6%
Mutants caught, all and control        28 of 30, 19 of 20  29 of 30, 19 of 20
=====================================  ==================  ===================

The project's checks
--------------------

``make checks`` passed on the candidate's layouts. The four-state reset check passed on the RTL, the
synthesized top and the routed netlists. Scan shift passed through the partition's 4 chains of 1,349 to 1,350
flops (0.074% apart) and the top's 16 chains of 1,755 (0%). BIST passed on the routed netlists, 32 of 32 macros
in 770 cycles. The SLVT share is 10.0% in the partition and 12.3% over all levels, of 176,113 cells. The IR
report at 1.25 times peak gives 0.26% VDD and 0.29% VSS in the partition, 1.10% and 1.00% at the top, and
1.37% and 1.29% in total (limit 3%). Flat timing of both routed netlists passed in every mode::

    mode     corner      setup    setup TNS       hold     hold TNS
    func     slow         16.9          0.0       19.7          0.0
    func     fast        203.7          0.0        7.8          0.0
    shift    slow        368.1          0.0        5.6          0.0
    shift    fast        700.6          0.0        7.8          0.0
    capture  slow         16.9          0.0       19.7          0.0
    FLAT TIMING PASS

Hand-off
--------

``make handoff`` wrote 777 MB to build/handoff with its checksum list. The hand-off SDC of every level, mode and
corner read back to the project constraints' worst setup and hold slack (for example the top at the fast corner:
func setup 207.601 ps and hold 7.840 ps both ways, shift hold 7.194 ps), and the ports of every LEF and Liberty
view equal the routed netlist's (the top's 4,896 pins, 2,684 in and 2,212 out; the partition's 1,284). The
chain-shift, BIST and IR logs of ``make checks`` were copied in and their results parsed again.

The layout pictures in doc/images are those of this run.

The release run
---------------

The renewed commit 8f2c812 was cloned into a new folder with an empty build folder, and the same two calls were
made: ``make signoff SIGNOFF_FLAGS=--release`` took 2 hours 18 minutes and ``make handoff``
2 minutes. The routed DEFs of both levels were byte for byte the
candidate's, and every figure above came out the same. Both levels gave SIGNOFF PASS under the release bars,
the project's checks passed and the hand-off passed its read-back and pin checks::

    SIGNOFF PASS efd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  gatesim      18 of 18 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 2214 s
    PASS  mutants      2 of 2 items passed, 2361 s
    PASS  clocks       44 of 44 items passed, 6407 s
    PASS  sdc          40 of 40 items passed, 6418 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS efd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING PASS
    SDC READBACK PASS
    VIEW PINS PASS

Release 1.0 is commit 8f2c812.
