==================
r19  Release 1.3
==================

Release 1.3 has the RTL and bench of release 1.2 and the layout of trial e10
of run r18. A fresh clone of commit 74def1e, beside the specification's lock
and with its build folder linked to an empty folder under /var/cache, was
built by ``make signoff`` at the defaults (8 layout threads, 4 jobs for each
sign-off run) in 69 minutes. Both routed levels came out the same, DEF for
DEF, as trials e8 (bank) and e10 (top) in their own folders.

1 What ran and what did not
===========================

The bank's whole sign-off run in that ``make signoff`` stopped at once with
SIGNOFF ERROR: a sign-off process of an earlier start of the same build,
stopped by hand, was still writing into its folder. The top's run then
failed its levels check, since no passing run of the bank had judged the
bank's GDS, and flat timing failed for want of the bank's run. The bank's
whole run was repeated on the same build with a folder of its own (bank_r19),
flat timing was run against it, and the top's whole run was repeated
(top_r19); then both levels ran under the release bars. A first repeat of
the bank stopped with SIGNOFF ERROR because signoff/pending stood beside the
lock's tb/pending; sign-off takes one list of open items, so the release's
open goals are listed here and in the README instead. The formal targets of
the flush assumptions were added to ``make signoff`` after the clone, and ran
on the same tree at commit 4313825.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS crossing_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL gulch_idb (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record
     fail cell_area_um2: 7954 (at most 7800)
     fail power_mw: 207.09 (at most 207)
   release bars, same build:
   SIGNOFF PASS crossing_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL gulch_idb (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
     record 18 of 18 items passed; the same two goals fail

3 Goals and added cells
=======================

The following table gives every goal of release 1.3 with release 1.2's
figure beside it.

==========================================  ============  ============  ==========
Figure                                      Release 1.2   Release 1.3   Goal
==========================================  ============  ============  ==========
gulch_idb cell area (um2)                   8,406.7       7,954.0       7,800
crossing_bank cell area (um2)               3,360.0       3,266.4       3,280
placed cells, four banks and the top        117,426       110,391       110,000
routed cells, four banks and the top        130,712       124,011       121,000
power, the bridge, workload, TT (mW)        208.65        207.09        207.0
==========================================  ============  ============  ==========

Placed cells of release 1.2 are those of run r12 with the 252 that the ECO
added. The bridge's power of release 1.3 is the top level's 35.44 mW with
four times the bank's 42.91 mW; sign-off gives the top's power_mw as that sum once the bank's own run has
passed on the same GDS (top_r19), and as the top level's alone before
(top_full, 35.44 mW).

The following table gives the cells that the layout added, by class, as
``make added-cells`` read them on the release build, with run r17's for
release 1.2.

=====================  =======================  =======================
Class                  Bank, 1.2 and 1.3        Top, 1.2 and 1.3
=====================  =======================  =======================
hold, input ports      824      615             1,412    1,765
hold, memory pins      769      299             406      346
hold, scan links       467      276             916      810
hold, other            2        16              131      154
repeaters              781      468             12,933   10,635
port buffers           705      721             788      821
clock tree cells       233      258             648      543
all                    3,781    2,653           17,234   15,074
=====================  =======================  =======================

Over four banks and the top the layout added 32,358 cells in release 1.2
and 25,686 in release 1.3. Hold cells fell from 11,113 to 7,899 and
repeaters from 16,057 to 12,507. The top's input-port hold rose from 1,412 to
1,765 cells while its other hold classes fell; why its port registers need
more in this tree was not traced.

4 Slack, hold and power
=======================

The following table gives the sign-off figures that the recovery moved.

=============================  ==============  ==============
Figure                         Release 1.2     Release 1.3
=============================  ==============  ==============
setup, bank, func SS           +14.6 ps        +11.4 ps
setup, top, func SS            +36.4 ps        +57.0 ps
hold, bank, func FF            +3.5 ps         +6.5 ps
hold, top, func FF             +7.5 ps         +7.5 ps
flat timing, func SS setup     +36.0 ps        +36.4 ps
flat timing, func FF hold      +7.4 ps         +7.5 ps
flat timing, shift SS setup    +306.9 ps       +273.1 ps
power, bank                    43.00 mW        42.91 mW
power, top level               36.65 mW        35.44 mW
IR drop, bank and top          0.39%, 2.13%    0.39%, 2.11%
SLVT share, bank and top       7.1%, 6.1%      6.3%, 5.2%
=============================  ==============  ==============

No constraint, exception, derate or uncertainty changed. One flow margin
did: the bank's hold aim on placement and global routes fell from 15 to 6 ps,
while the routed ECO's aim on extracted wires rose from 5 to 6 ps and now
mends every end under it, not only misses. The bank spends 3.2 ps of setup. Its worst setup and hold ends in trial e2
were both its write-data input ports, whose 200 ps share holds the slower
port buffer and the hold cells. Its hold rises with the 6 ps aim that the
routed ECO keeps. The top's setup rises because its write bus
is rebuilt by setup repair rather than left as placement bought it.

5 Own checks
============

The following table gives the project's own checks of ``make signoff`` on the
release build, and those run after it.

======================================  ===================================================
Check                                   Result
======================================  ===================================================
cell list and its bad cases             pass
views read-back, GDS of both levels     pass, 36 and 44 layers all in the platform's map
flat timing, func SS                    setup +36.4 ps, hold +25.5 ps (against bank_r19)
flat timing, func FF                    setup +305.4 ps, hold +7.5 ps
flat timing, shift SS and FF            setup +273.1 and +606.8 ps, hold +29.0 and +10.2 ps
scan shift                              11 chains, longest 3,135 flops, pass
four-state, RTL and netlists            108,281 output samples known, pass
bad cases of scan, four-state, flat     fail as expected
timing, views and routed report
formal check of mutant 98               reach covered, k-induction and PDR proved, bad fails
saturation bench                        SATURATION PASS, 14 counters, 6 s
saturation bench, release 1.1 RTL       fails as expected, all 14 counters named
saturation bench, one-counter mutant    fails as expected, AB cause 3 alone
cell bars                               FAIL: placed 110,391 (bar 110,000), routed 124,011
                                        (bar 121,000), a listed miss
cell bars, bad cases                    fail as expected
flush assumptions (after the clone)     first proved by PDR; second bounded to 100 steps
flush assumptions, counts               FAIL: PDR stopped at its 30-minute limit, not proved (a listed miss)
flush assumptions, bad cases            fail as expected: peer acknowledge cut, power-on overlap dropped
======================================  ===================================================

6 Global route
==============

The top's global route leaves 42 gcell edges one track over the adjusted
capacity (19 on M2, 19 on M4, 4 on M6), against 13 in release 1.2, and
detailed routing is clean. The corridors at the west mouth carry 519 nets
north and 597 south, as before.

.. code-block:: text

   final: 42 gcell edges over capacity by 42 tracks
     M2    19 edges  19 tracks
     M4    19 edges  19 tracks
     M6     4 edges   4 tracks

7 Stamps from another checkout
==============================

Make's stamps are keyed by the path below the build folder or the project's
root and hold the digest alone. Once shown, at commit 23a9aae: the bank was
built to its final GDS in one build folder from /work/main, then the same
target ran from a clone elsewhere with the same folder, by path and through a
link. Before the change the linked case redid synthesis and every stage of
the bank (1 min 9 s); after it both cases redid nothing (0.8 s), and touching
the bank's hooks without changing them redid nothing either. A real change of
content was not shown this way.
