Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% derates and 25 ps of uncertainty, hold at the fast corner, unless a record says otherwise.

=====================  =========  ==========  ===========  =========  ========  =====  =============  ==========
Run                    Stage      WNS (ps)    TNS (ps)     Hold (ps)  Overflow  DRC    Area (um2)     Record
=====================  =========  ==========  ===========  =========  ========  =====  =============  ==========
partition, 8 banks     placement  -92         -2,865       -8.1       not run   -      6,617 (synth)  part_place
partition, 6 banks     placement  +1.1        0            +2.6       not run   -      5,134 (synth)  part_place
top                    placement  -24.8       -63.3        +2.4       not run   -      6,494 cells    top_place
partition, 6 banks     sign-off   +24.1       0            -43.7      0         0      4,333          part_route_signoff
partition, scan fixed  sign-off   +22.5       0            +9.0       0         0      4,420          part_route_signoff
top                    route      +16.5 (GR)  0 (GR)       not read   2 tracks  13     not read       top_route
top, ECO               sign-off   +21.9       0            +10.4      2 tracks  0      7,561          top_signoff
partition, new bench   sign-off   +22.5       0            +9.0       0         0      4,420          top_signoff
partition, rebuilt     sign-off   +22.5       0            +9.0       0         0      4,420          release_signoff
top, rebuilt           sign-off   +26.5       0            +12.3      74 adj.   0      7,958          release_signoff
top, cells fixed       sign-off   +40.4       0            +7.5       not read  0      6,657          top_cells
partition, candidate   sign-off   +22.5       0            +9.0       0         0      4,420          release_1_0
top, candidate         sign-off   +40.4       0            +7.5       not read  0      6,657          release_1_0
partition, release     sign-off   +22.5       0            +9.0       0         0      4,420          release_1_0
top, release           sign-off   +40.4       0            +7.5       not read  0      6,657          release_1_0
partition, hold fixed  sign-off   +19.7       0            +7.7       not read  -      4,369          part_cells
partition, enq clock   sign-off   +22.7       0            +4.9       not read  -      4,284          part_cells
top, waste removed     sign-off   +26.7       0            +7.7       not read  -      6,532          top_waste
partition, gated       sign-off   +25.4       0            +1.3       not read  -      4,301          area_power
top, gated, ECO 3 ps   sign-off   +30.6       0            -5.8       not read  -      6,708          area_power
top, release 1.1 try   sign-off   +30.7       0            +1.9       not read  0      6,729          release_1_1
top, branches trimmed  sign-off   +27.8       0            +3.8       not read  0      6,754          release_1_1
partition, hold cells  sign-off   +31.4       0            +2.5       not read  0      4,221          release_1_1
top, hold cells        sign-off   +30.0       0            +6.9       not read  0      6,479          release_1_1
top, notices in turn   sign-off   +1.1        0            +9.4       not read  -      not read       interface_repairs
partition, unchanged   sign-off   +31.4       0            +2.5       not read  0      4,221          interface_repairs
top, repaired          sign-off   +23.7       0            +9.7       not read  0      6,822          interface_repairs
=====================  =========  ==========  ===========  =========  ========  =====  =============  ==========

The rows from "partition, hold fixed" on come from sign-off runs limited to some checks (``--only``), in
which DRC was not run (-).

Figures marked (GR) are the flow's own report after global route, not sign-off's. Overflow marked adj. is the
router's count of gcell edges over the capacity that its layer adjustments leave, on edges that all had free
tracks.

Trial synthesis at 6, 8 and 12 banks, which set the bank count, is recorded in trial_synthesis.
