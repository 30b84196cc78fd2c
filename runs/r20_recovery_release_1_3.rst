=====================================================
r20  Threshold and size recovery; release 1.3 rebuilt
=====================================================

Release 1.3 as built in run r19 missed two goals at the top: cell area
(7,954.0 um2 against at most 7,800) and the bridge's power (207.09 mW against
at most 207.0), with 57.0 ps of setup in hand at the top. This run adds a
recovery round to the top's routed ECO, which gives slack beyond the setup
margin to higher thresholds and smaller sizes, and rebuilds the release.

1 Trials
========

Each trial started from the build folder of run r19's release (commit
74def1e), copied under /var/cache, at 8 layout threads, and redid the stages
whose inputs changed. The flow is deterministic at a fixed thread count:
redone from the floorplan, the top gave the same routed database as r19
before the ECO (cell area 7,953.4 um2 by the ECO's count, 7,954.0 by
sign-off's). ``signoff run --only slack,electrical,clocks,power,placement,
corners,parasitics`` judged each candidate, against the bank's run of r19
(copied, same GDS), so that power counts the four banks at 42.91 mW each.

=======  ==================================================================
Trial    Change
=======  ==================================================================
e11      recovery round at the end of the routed ECO of both levels:
(first)  ``repair_timing -recover_power 100`` keeping 10 ps of setup, hold
         mended to the ECO's aim, legalised and rerouted as the ECO does.
         The bank's recovery was undone by the repair itself (it saved no
         area); its hold cells moved, so the top was placed again against
         new bank views. Taken back for the bank.
e11      the same at the top alone, the bank as r19
e12      e11 with the cut layers' resistance set in the database before the
         router's extraction
e13      e11 keeping 25 ps of setup in the recovery
e11b     e11 timed on OpenROAD's extraction of the ECO's DEF, with the
         platform's via resistance; after the reroute, setup misses mended
         to 0
e11c     e11b, with every path that the rerouted wires took under the 10 ps
         margin repaired back to it
=======  ==================================================================

The following table gives the figures of each trial. Area is sign-off's
cell_area_um2 where sign-off ran, else the ECO's count (flow). Setup is at
func SS, hold at func FF; flow figures are the ECO's last extraction.

=============  ============  ===========  ===========  ==========  ============
Trial          Top um2       Setup, flow  Setup,       Hold,       Power, the
                                          sign-off     sign-off    bridge (mW)
=============  ============  ===========  ===========  ==========  ============
r19            7,954.0       +13.8        +57.0        +7.5        207.09
e11 (first)    7,896.9 flow  +0.9
e11            7,794.3       +1.1         -17.7        +5.7        206.58
e12            as e11        as e11
e13            7,794.5       +9.3         +10.1        +7.3        206.62
e11b           7,787.3 flow  +2.2         +1.7         +7.2
e11c           7,787.2 flow  +11.6        +11.7        +7.2        about 206.58
=============  ============  ===========  ===========  ==========  ============

The first start of e11 changed the bank, and the top placed against the new
bank views came to 8,142.9 um2 before its recovery, 189 um2 over r19's: the
top's area moves by about 2% with the bank's views alone (run r18 saw up to
120 um2).

1.1 Why the router's extraction was replaced in the ECO
-------------------------------------------------------

Trial e11 failed setup at sign-off on one end, by 17.7 ps: the write-bus bit
from ``u_side_a.u_ingress.wr_data[38]`` to ``u_bank3/a_wr_data[38]``, eight
repeater stages from the center to the east bank, which the recovery had
taken to INVx1 and INVx2. The ECO had read that path at +1.1 ps. In one timer
session on e11's routed database the path read +1.13 ps on the ECO's
parasitics and -18.02 ps on sign-off's SS parasitics, so the gap lies in the
extraction. The router's extraction takes wire resistance from the
extraction rules, which hold none for cuts, and can take a cut's only from
the technology LEF, which gives none (its help, quoted in tools/README.rst),
so it reads the vias as shorts; each repeater stage climbs to M4 or M6 and
back. Setting the cut layers'
resistance in the database first (e12) changed none of its figures. The
ECO's extraction therefore runs in OpenROAD (``flow/extract_open.tcl``), on
the DEF of the ECO's database, with the platform's via values of setRC.tcl
(17.2, 11.8 and 8.2 ohm a cut), as sign-off's extraction does. In e11b the
ECO read +2.2 ps and sign-off +1.7 ps; in e11c +11.6 and +11.7 ps. The ECO
reads the routed top about 16 ps better than before the change (80.6 ps
against 64.4 ps before its repair).

1.2 What the recovery changed
-----------------------------

The following table compares the cells of e11c's routed top with r19's, by
the ECO's classes (a probe over both DEFs; fill, decap and taps left out; the clock tree was
not changed).

==============  =========  ============
Kind            Resized    Area (um2)
==============  =========  ============
logic           2,297      -13.6
design repair   1,834      -80.1
timing repair   3,565      -61.9
flops           466        -9.1
hold            18         -0.5
port buffers    19         -0.4
all             8,199      -165.6
==============  =========  ============

Of the threshold changes, 2,065 cells went from LVT to RVT, 1,473 from SLVT
to RVT and 823 from SLVT to LVT; 426 went from RVT to LVT and 49 to SLVT.
Most of the area came from the repeaters of the strip's long nets and of
setup repair behind the tree, which the recovery took to smaller drives
where their paths had slack. In e11c the recovery resized 8,515 cells (3,965
to a smaller drive, 3,068 to another threshold alone, 1,482 to a larger drive)
and added no buffer, and the repair back to the margin resized 4 more; in e11
the recovery also added 177 buffers. It removed none.

The top's flat timing on e11c (``make flat-timing`` against the bank's r19
run) gave setup +11.7 ps and hold +25.0 ps at func slow, hold +7.2 ps at
func fast, setup +269.0 ps at shift slow and hold +10.3 ps at shift fast.

2 Release 1.3 rebuilt
=====================

A fresh clone of commit 39484e8, beside the specification's lock and with its
build folder linked to an empty folder under /var/cache, was built by ``make
signoff`` at the defaults (8 layout threads, 4 jobs for each sign-off run).
The clone was taken at commit cee1606, whose list of open items held a test
row without a reason; the fix (39484e8) touches only signoff/pending and was
pulled into the clone during the layout stages, before the first sign-off
run. The bank came out the same, DEF for DEF, as in run r19, and the top's
ECO gave the figures of trial e11c. Both levels then ran under the release
bars on the same build, the bank while the top's whole run was still going.

2.1 Verdicts
------------

.. code-block:: text

   SIGNOFF PASS crossing_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gulch_idb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=7787.8 ... power_mw=206.58 period_ns=0.909 setup_slack_ns=0.011688 hold_slack_ns=0.007204 ...
   release bars, same build:
   SIGNOFF PASS crossing_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gulch_idb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     record 18 of 18 items passed, goals 6 of 6, drc 3 of 3 (3,973 s)

2.2 Goals and added cells
-------------------------

The following table gives every goal of release 1.3 with release 1.2's
figure and run r19's beside it.

==========================================  ============  ============  ============  ==========
Figure                                      Release 1.2   r19           Release 1.3   Goal
==========================================  ============  ============  ============  ==========
gulch_idb cell area (um2)                   8,406.7       7,954.0       7,787.8       7,800
crossing_bank cell area (um2)               3,360.0       3,266.4       3,266.4       3,280
placed cells, four banks and the top        117,426       110,391       110,391       110,000
routed cells, four banks and the top        130,712       124,011       124,006       121,000
power, the bridge, workload, TT (mW)        208.65        207.09        206.58        207.0
==========================================  ============  ============  ============  ==========

Both goals that sign-off measures are met, with 12.2 um2 and 0.42 mW in
hand. The cell bars of the project's report are still missed (``make
cell-bars`` fails, a listed miss of signoff/pending): the recovery resizes
cells and the ECO's first round added 7 repair buffers, so placed cells are
unchanged and routed cells fall by 5 only.

The following table gives the cells that the layout added, by class, as
``make added-cells`` read them on the release build.

=====================  ========================  ========================
Class                  Bank, 1.2 / r19 / 1.3     Top, 1.2 / r19 / 1.3
=====================  ========================  ========================
hold, input ports      824 / 615 / 615           1,412 / 1,765 / 1,765
hold, memory pins      769 / 299 / 299           406 / 346 / 346
hold, scan links       467 / 276 / 276           916 / 810 / 810
hold, other            2 / 16 / 16               131 / 154 / 154
repeaters              781 / 468 / 468           12,933 / 10,635 / 10,641
port buffers           705 / 721 / 721           788 / 821 / 821
clock tree cells       233 / 258 / 258           648 / 543 / 543
all                    3,781 / 2,653 / 2,653     17,234 / 15,074 / 15,080
=====================  ========================  ========================

The top's repeaters keep their number and lose area: 892.4 um2 in r19 and
756.2 um2 now (design repair 374.4 to 293.9, timing repair 518.0 to 462.3).

2.3 Slack, hold and power
-------------------------

The following table gives the sign-off figures that the recovery moved; the
bank's are those of r19.

=============================  ==============  ==============  ==============
Figure                         Release 1.2     r19             Release 1.3
=============================  ==============  ==============  ==============
setup, bank, func SS           +14.6 ps        +11.4 ps        +11.4 ps
setup, top, func SS            +36.4 ps        +57.0 ps        +11.7 ps
setup, top, shift SS                                           +17.0 ps
hold, bank, func FF            +3.5 ps         +6.5 ps         +6.5 ps
hold, top, func FF             +7.5 ps         +7.5 ps         +7.2 ps
flat timing, func SS setup     +36.0 ps        +36.4 ps        +11.7 ps
flat timing, func FF hold      +7.4 ps         +7.5 ps         +7.2 ps
flat timing, shift SS setup    +306.9 ps       +273.1 ps       +269.0 ps
power, bank                    43.00 mW        42.91 mW        42.91 mW
power, top level               36.65 mW        35.44 mW        34.92 mW
leakage, top level (TT)                        0.299 mW        0.276 mW
IR drop, bank and top          0.39%, 2.13%    0.39%, 2.11%    0.39%, 2.13%
SLVT share, bank and top       7.1%, 6.1%      6.3%, 5.2%      6.3%, 0.3%
=============================  ==============  ==============  ==============

The recovery spends 45.3 ps of the top's setup slack: the top keeps the
10 ps margin of its repairs and sign-off reads +11.7 ps. Flat timing's worst
setup end is now the top's own write bus, with the same +11.7 ps. Of the
0.52 mW that the top level saves, 0.02 mW is leakage at the typical corner
and the rest internal and switching power of smaller cells. No constraint,
exception, derate, uncertainty or flow margin changed; the recovery is a new
step that spends slack down to the existing setup margin.

2.4 Own checks
--------------

The following table gives the project's own checks of ``make signoff`` on the
release build.

======================================  ===================================================
Check                                   Result
======================================  ===================================================
cell list and its bad cases             pass
views read-back, GDS of both levels     pass, 36 and 44 layers all in the platform's map
routed reports and their bad cases      pass; top clk_a 373.6 to 481.7 ps at the slow corner
flat timing, func SS                    setup +11.7 ps, hold +25.0 ps
flat timing, func FF                    setup +288.7 ps, hold +7.2 ps
flat timing, shift SS and FF            setup +269.0 and +601.6 ps, hold +29.0 and +10.3 ps
scan shift                              11 chains, longest 3,135 flops, pass
four-state, RTL and netlists            108,281 output samples known, pass
bad cases of scan, four-state, flat     fail as expected
timing, views and routed report
formal check of mutant 98               reach covered, k-induction and PDR proved, bad fails
saturation bench                        SATURATION PASS, 14 counters
saturation bench, release 1.1 RTL       fails as expected, all 14 counters named
saturation bench, one-counter mutant    fails as expected, AB cause 3 alone
cell bars                               FAIL: placed 110,391 (bar 110,000), routed 124,006
                                        (bar 121,000), a listed miss (signoff/pending)
cell bars, bad cases                    fail as expected
flush assumptions                       first proved by PDR; second bounded to 100 steps
flush assumptions, counts               FAIL: not proved within the 30-minute limit (exit 8),
                                        a listed miss (signoff/pending)
flush assumptions, bad cases            fail as expected: peer acknowledge cut, power-on
                                        overlap dropped
======================================  ===================================================

``make signoff`` ended with exit 2 after 162 minutes, on the two listed
misses alone; it ran beside the bank's and then the top's run under the
release bars, which took the machine's other cores, so its time is not
comparable with run r19's 69 minutes. runs/signoff.csv holds the figures
that the whole runs wrote with ``--record``.

2.5 Global route
----------------

The global route of the top is that of run r19 (42 gcell edges one track over
the adjusted capacity; runs/gulch_idb_congestion.png is unchanged). The
recovery's incremental route took 12,978 nets off and routed them again;
detailed routing of the recovery and of the repair after it ended with no
violation.
