Sign-off of both levels
=======================

Both levels were built from commit 33894c0 on a new machine with an empty build folder (``make efd_part-final
efd_part-views efd_top-final``), and the whole sign-off command was run with ``--record`` on each. The partition
took about three minutes to GDS and its views ten seconds each; the top took thirteen minutes from synthesis to
GDS, of which the detailed route took two and a half. The ECO stage of the top gave the same rounds as the run
recorded in top_closure, to the picosecond::

    eco: after timing round 1, slow setup -10.1 hold 32.2, fast setup 205.2 hold 12.6, 0 slew and load misses
    eco: after timing round 2, slow setup 16.3 hold 32.2, fast setup 198.0 hold 13.0, 0 slew and load misses

Both runs gave SIGNOFF PASS. The partition's run (commit 33894c0) took 41 minutes::

    PASS  slack        72 of 72 items passed, 661 s
    PASS  gatesim      18 of 18 items passed, 1765 s
    PASS  drc          3 of 3 items passed, 1856 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  mutants      2 of 2 items passed, 2028 s
    PASS  sdc          38 of 38 items passed, 2459 s
    SIGNOFF PASS efd_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's run (commit c7ea87c, the same layout and bench) took 3 hours 22 minutes, most of it in the timing
audits of each mode, which run on one thread each. The capture audit started only after 100 minutes, once a
slot of the eight was free, and ended last::

    PASS  crossings    11 of 11 items passed, 780 s
    PASS  slack        84 of 84 items passed, 1013 s
    PASS  equiv        6 of 6 items passed, 1083 s
    PASS  rtl          7 of 7 items passed, 1832 s
    PASS  ir           2 of 2 items passed, 2111 s
    PASS  drc          3 of 3 items passed, 3588 s
    PASS  exceptions   3 of 3 items passed, 12106 s
    PASS  clocks       44 of 44 items passed, 12107 s
    PASS  constrained  33 of 33 items passed, 12108 s
    PASS  sdc          40 of 40 items passed, 12124 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS efd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =========================  ==============================
Figure                                 efd_part                   efd_top
=====================================  =========================  ==============================
Setup, worst (slow corner)             +22.5 ps                   +26.5 ps (func, mbist, capture)
Hold, worst (fast corner)              +9.0 ps                    +12.3 ps
Power, the bench's workload            32.4 mW                    183.8 mW, 146.8 mW of it in
                                                                  the partitions and macros
IR drop, the bench's workload          0.16% (at most 0.4%)       1.23% VDD, 1.27% VSS (at most 2%)
Placed cells                           31,493                     64,162, and 190,134 with the
                                                                  four partitions
Utilization                            53.1%                      not limited
Router violations, DRC markers         0, 0                       0, 0
Clock skew at the ports, slow          5.6 ps (at most 41.7)      12.5 ps (at most 41.7)
Clock slew, typical                    29.1 ps (at most 60)       29.1 ps (at most 60)
=====================================  =========================  ==============================

A dry run of ``make signoff`` (``make -n``) started the partition's sign-off for real, because the target's
recipe calls make, and emptied build/signoff/efd_part while the top's run was going on; it was stopped after 30
minutes. The top's levels check reported the partition's report as PASS, but which report it read is not
known. The partition's whole run was repeated afterwards on the final bench (below).

The top's DRC ran the deck on 160 of the die's 798 windows, as the command does by default; the other windows
were not checked. 350,016 markers lie in 17 rules that stock blocks break too, which the command does not judge.

Surviving mutants and the bench
-------------------------------

The bench was then given tests for surviving mutants (commits 1ee23a8 and 6aa49d4): two banks kept busy through
the 256-epoch wait with one free read slot in 128 cycles, a BIST run aborted just before the epoch tag wraps,
and the lost-count flow held in entry 2 of flow-state macro 0. The bench's runs then took 40 to 44 s in all,
from 25 s. The checks that read the bench were run again at the top on commit 6aa49d4
(build/signoff/efd_top.bench2) and passed::

    PASS  bench        14 of 14 items passed, 567 s
    PASS  coverage     3 of 3 items passed, 655 s
    PASS  gatesim      18 of 18 items passed, 881 s
    PASS  mutants      2 of 2 items passed, 1412 s

The partition's whole run was repeated with ``--record`` on commit 6aa49d4, beside a CI run in a clean clone,
and gave the same figures as the first::

    PASS  gatesim      18 of 18 items passed, 1993 s
    PASS  sdc          38 of 38 items passed, 2175 s
    PASS  mutants      2 of 2 items passed, 2231 s
    SIGNOFF PASS efd_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===================  ==================  ==================
Mutants caught       Before              After
===================  ==================  ==================
efd_part, all        27 of 30            28 of 30
efd_part, control    16 of 20            18 of 20
efd_top, all         28 of 30            29 of 30
efd_top, control     18 of 20            18 of 20
===================  ==================  ==================

The survivors left are these.

===========  ====================================================  ============================================
Mutant       Change                                                Why no test catches it
===========  ====================================================  ============================================
part 27      s2_valid of bank 4 leaves reset at 1                  The stray stage valid lasts two edges while
                                                                   the zero sweep owns the macro and the bank is
                                                                   disabled; nothing it writes is read before
                                                                   arrivals after reset rewrite it.
part 29      read enable of bank 3's macro held at 1               It differs only while the bank is disabled
                                                                   and idle; the extra reads go into invalid
                                                                   stages, and BIST owns the read enable then.
part 107     busy-slot clear ignores the bank enable               It differs only while the bank is disabled,
                                                                   when no forced scrub can start; the slots
                                                                   are clear again before the enable rises.
part 93,     a forced scrub waiting in a queue slot is taken       Not found. A merge into the scrub would show
top 99       for an empty update                                   as one drop fewer; the directed test aims a
                                                                   probe at the model's scrub row and place, but
                                                                   the mutant is not caught, so the model's
                                                                   scrub timing may differ from the design's.
top 15       bit 30 of the epoch count held at 0 in its adder      The epoch count is read-only and advances
                                                                   once every 1,024 cycles at least, so the bit
                                                                   is reached after 2^40 cycles.
top 105      the notice fold ignores a match in the stage          It only moves a notice one or two cycles
             register                                              earlier, which the interface leaves free.
===========  ====================================================  ============================================

The arguments for 27, 29, 107, 15 and 105 come from reading the RTL, not from a proof. The bench's model sets
each bank's scrub row to 0 after a BIST run, where the RTL keeps the pointer until ``rst_n``; the specification
does not say which, and no test reaches the difference.
