=====================
r16  Release 1.2
=====================

Release 1.2 is release 1.1 with the first ECO, the saturating drop counters
(run r15). A fresh clone of commit fb5fc32 was built by ``make signoff`` with
the defaults (8 layout threads, 4 jobs for each sign-off run) on the 15-core
machine: the release levels, the ECO on the release's routed top, the
hand-off views of both and every own check. The run took 8,449 s (2 hours 21
minutes), and its largest process held 13.3 GB. Then ``signoff run --release``
judged the bank and the ECO configuration on the same build. The clone stood
where the specification's lock is found, so every run compared it.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS crossing_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gulch_idb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gulch_idb-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

   release bars, same build:
   SIGNOFF PASS crossing_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gulch_idb-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The release runs judged the same layouts as the full runs, and their record
check compared every figure with runs/signoff.csv as the full runs wrote it
(18 of 18 for the ECO). ``signoff lock`` in the project passes with rtl/ and tb/ as released (33
locked files, none missing or changed).

Every own check passed on the first pass but the formal check of mutant 98
and its bad case. Both stopped at their first step, because the patch tool
refused to write a copy of the writer through the linked build folder, so
``make signoff`` ended with status 2. Commit f512c55 writes the copies by
redirection; both targets then passed in the same tree (reach covered,
k-induction and PDR proved, the bad mutant failing as it must). The layouts
and every other result are those of fb5fc32.

2 Release 1.1 rebuilt
=====================

``make release-check`` held the rebuilt release to the digests of run r12.

.. code-block:: text

   RELEASE SAME  top_final_def b4ac94d2e0e05a38bb84e36d648c39f3ddd8bec99d4863e7024ba02e0e6fe31a
   RELEASE SAME  top_final_gds cb4b10fec798d886f6b50c0168d4b7407721a9c1a361bc20d32c9c2d82c7d14d
   RELEASE SAME  bank_final_gds ca52ebc8c01983e628191eced87ad289c06a46f9113b3bf13259e9210b7939f7
   RELEASE BAD CASE FAILS AS EXPECTED  bank GDS against the top's digest

3 The ECO
=========

The ECO stage gave the same result as on the copied build of run r15: the same
list of removed cells and the same final DEF. The following table gives its
figures.

=============================================  ==============  ==============
Figure                                         Release 1.1     Release 1.2
=============================================  ==============  ==============
changed registers                                              224
cone cells, patched synthesis                                  1,259
nets that the cones read                                       508
cone cells, release synthesis                  1,351
cells added (frozen check)                                     1,272 (at most 1,322)
cells removed (frozen check)                                   1,020 (at most 1,351)
cells of the release resized or moved                          0
nets rerouted (frozen check)                                   3,052 (at most 3,430)
setup at the changed registers (router)        +147.1 ps       +42.4 ps
hold at the changed registers (router)         +37.9 ps        +49.1 ps
routed cells of the top                        48,632          48,884
cell area of the top                           8,388.3 um2     8,406.7 um2
=============================================  ==============  ==============

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 192 s
           note: placement: frozen.except allows 1020 changes
   PASS  goals        8 of 8 items passed, 0 s

4 Targets
=========

The following table gives the sign-off figures of the release 1.2 top (the ECO
configuration) beside those of release 1.1; the bank is unchanged.

=========================  ====================  ==================  ==================
Target                     Limit                 Release 1.1 (r12)   Release 1.2
=========================  ====================  ==================  ==================
setup, func SS             0                     +36.8 ps            +36.4 ps
hold, func FF              0                     +8.1 ps             +7.5 ps
setup, shift SS            0                     +124.5 ps           +124.2 ps
IR drop, top               2.5%                  2.13% (VSS)         2.13% (VSS)
power, workload, TT        reported              208.64 mW           208.65 mW
outline, top               99,200 um2            98,994.7 um2        98,994.7 um2
throughput A to B, B to A  at least 120 Gb/s     128.00, 127.97      128.00, 127.97
A side first burst         at least 139.4 Gb/s   140.81 Gb/s         140.81 Gb/s
mutants, top               85%, 70% in control   100%, 95%           100%, 95%
coverage                   90%                   100%, 100%          100%, 100%
SLVT share, top            32%                   6.1%                6.1%
banned cells               0                     0                   0
DRC, LVS                   clean                 pass                pass
=========================  ====================  ==================  ==================

5 Own checks on the ECO'd top
=============================

The following table gives the own checks that ``make signoff`` ran on the
ECO's layout, with the bank of release 1.1.

==========================================  ===============================================
Check                                       Result
==========================================  ===============================================
flat timing, func SS                        setup +36.0 ps, hold +28.2 ps
flat timing, func FF                        setup +281.6 ps, hold +7.4 ps
flat timing, shift SS                       setup +306.9 ps, hold +38.4 ps
flat timing, shift FF                       setup +601.4 ps, hold +12.0 ps
scan shift                                  11 chains, longest 3,135 flops, pass
four-state, final netlist                   108,281 output samples known, pass
cell use                                    48,884 cells, 0 banned, SLVT 6.1%
views and their read-back, GDS included     pass
saturation case on release 1.1 RTL          fails there, as it must
saturation case on a mutant                 caught (causes 1 to 6 wrap)
==========================================  ===============================================

6 Mutants
=========

Of the 30 and 20 mutants drawn from the patched copy, one survives, number 99:
the writer's seen count updated during the late flush, mutant 98 of release
1.1 under a new number. ``make formal-mutant98`` proves the writer's outputs
equal with and without it, by k-induction (yices, depth 4) and by PDR, under
two assumptions on the flush protocol: a clear comes within every late flush,
and the beat counts are zero when it ends. They are argued from the reset
control, the pointer synchronizers and the reader, and are not proved; at
crossing_bank or top level no proof was run. Without them the writer alone
differs (``make formal-mutant98-open``), and a mutant that keeps seen at its
old value gives a counterexample (``make formal-mutant98-bad``). The random
draw did not place a mutant in the new saturation terms; ``make
eco-bench-bad`` and ``make eco-bench-mutant`` stand for that.

7 Not done or weak
==================

- The saturation case takes two of the 14 counters to their limit.
- The formal check of mutant 98 rests on two unproved assumptions.
- No crosstalk analysis; the global route keeps the 13 edges one track over of
  release 1.1.
- The ECO stage's messages reuse the numbers FLW 970 to 983 of other flow
  scripts, so a message number alone does not tell which script wrote it.
- The CI run (``.ci/run``, 7 steps passed in 13 minutes on commit 6b95b90)
  shared the machine with this run's sign-off of the ECO.
