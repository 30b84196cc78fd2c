===============================================================
r24  Release 2.1: release 2.0's strip and the vertical derivative
===============================================================

Release 2.1 builds two outlines of release 2.0's design from one checkout:
the horizontal strip of release 2.0, whose layout must not change, and the
vertical derivative of run r23, built with ``make VARIANT=vertical`` into
build/vertical. Every build below is a fresh clone at 8 layout threads, with
sign-off runs at 4 jobs, on the 15-core machine.

1 Release 2.0 again
===================

A rebuild of e6ba2a1 from a fresh clone ended SIGNOFF FAIL at the top on
``levels`` ("crossing_bank: no run of its own has judged this GDS") and
``record`` (power_mw 36.196 against 213.55). ``make signoff`` started the
top's run beside the bank's, and the top's power and levels checks ran before
the bank's run had passed on the same GDS. Run r22 had not met this, since
its first top run was stopped for memory and the repeat began after the
bank's run had ended. From 190f162 on, the top's run starts once the bank's
whole run has passed.

``make signoff`` from fresh clones:

=========  ===========================================  ============================================
Commit     190f162 (the ordering)                       d44a560 (the outline's settings in the
                                                        shared scripts)
=========  ===========================================  ============================================
layouts    19:15 to 19:25                               20:57 to 21:05
bank       SIGNOFF PASS, 28 checks, 19:25 to 19:44      SIGNOFF PASS, 28 checks, 21:05 to 21:26
top        SIGNOFF PASS, 29 checks, 19:44 to 20:47      SIGNOFF PASS, 29 checks, 21:26 to 22:33
own        all pass but the listed counts proof         all pass; see below
flat       PASS, 20:47 to 20:50                         PASS, 22:48 to 22:57 (see below)
exit       2, on the listed counts proof alone          see below
=========  ===========================================  ============================================

At d44a560 a command of this run meant for another build stopped the target's
shell at 21:28, after formal-mutant98-assumptions. The two sign-off runs,
already started, ran on and passed. The rest of the own checks were then run
on the same build with their own make targets: formal-mutant98-assumptions-bad
passed (22:43 to 22:48), flat timing passed (22:48 to 22:57; func +9.6 ps
setup, +7.1 ps hold; shift +211.5 ps setup, +10.2 ps hold), and the counts
proof (listed) was run after them. Every figure of both levels equals run
r22's: setup +11.7 and +10.2 ps, hold +8.3 and +7.1 ps, cell area 3,284.8 and
7,831.8 um2, power 44.34 and 213.55 mW, IR drop 0.40% and 2.20%.

2 Layout digests
================

``make layout-digests`` gives the SHA-256 of both levels' final DEF and of
their GDS without the stream-out's dates, which differ in every run. Every
build is at 8 layout threads.

====================  ================  ================  ================  ================
Build                 bank DEF          top DEF           bank GDS          top GDS
====================  ================  ================  ================  ================
e6ba2a1, rebuilt      06ecce0ce0e30211  30b2e78fc39dfda0  e0eccb5c6a153b7e  cb84326aec767f50
7780acd (run r22)     06ecce0ce0e30211  30b2e78fc39dfda0  e0eccb5c6a153b7e  cb84326aec767f50
190f162               06ecce0ce0e30211  30b2e78fc39dfda0  e0eccb5c6a153b7e  cb84326aec767f50
d44a560               06ecce0ce0e30211  30b2e78fc39dfda0  e0eccb5c6a153b7e  cb84326aec767f50
d7170f6               06ecce0ce0e30211  30b2e78fc39dfda0  e0eccb5c6a153b7e  cb84326aec767f50
====================  ================  ================  ================  ================

The full digests at d7170f6:

.. code-block:: text

   06ecce0ce0e30211ce486f60c0d63693f1e72d26bf898ed700b6edb7ac0fdcd4  def  bank/final.def
   30b2e78fc39dfda031d8b1003f12e71fa2359f06b3a06829a3fd42b943681f4c  def  top/final.def
   e0eccb5c6a153b7ea0242461d11ab53a87d5c9dd887e8da48f378c4e38d4f227  gds  bank/final.gds
   cb84326aec767f50d20b4dfdb8106245381fbf638b61c9bc0b885b88f06c61be  gds  top/final.gds

The strip's layout is the same at every commit of the derivative's work. No
script or setting of the layout changed after d7170f6. The raw GDS files
differ between builds in their BGNLIB and BGNSTR dates alone.

3 The derivative
================

``make VARIANT=vertical signoff`` from a fresh clone of 23a8090:

====================================  ===========  ======  =====  ====================================
Phase                                 Start (UTC)  End     Exit   Note
====================================  ===========  ======  =====  ====================================
layouts                               21:59        22:08   0
check-cells                           22:08        22:08   0
check-floorplan                       22:08        22:08   0      both levels against their targets
check-floorplan-vertical-case         22:08        22:08   0      bad cases fail as expected
grt-overflow                          22:08        22:08   0      0 gcell edges over, whole tracks
grt-overflow-bad                      22:08        22:08   0
views-check                           22:08        22:09   0
scan-check                            22:09        22:09   0      11 chains shift
x-check                               22:09        22:09   0
checks-bad                            22:09        22:10   2      see below
cell-bars                             22:10        22:10   0
cell-bars-bad                         22:10        22:10   0
signoff_crossing_bank                 22:08        22:31   0      SIGNOFF PASS, 28 checks
signoff_gulch_idb                     22:31        23:36   0      SIGNOFF PASS, 29 checks
flat-timing                           23:36        23:40   0      func +10.4 / +7.1 ps
====================================  ===========  ======  =====  ====================================

The top's run was held from 22:31 to 22:33, until release 2.0's top run on
the same machine had ended, since two top runs together need more memory than
the machine has (run r22).

The target exited 1, on checks-bad alone. Its views' stale-bank case drew its
top with the strip's outline and its banks along x, so it failed on its
outline as well as on its bank. The case takes the top's size from its
hand-off LEF (d7170f6) and places the banks along the long axis (eac5fe9);
checks-bad then passed on the same build, and views-check-bad still passes on
the strip's build of d44a560. The target's other cases had passed.

Flat timing of the derivative's two levels together:

=======  ==============  ==============
Run      Setup WNS       Hold WNS
=======  ==============  ==============
func SS  +10.4 ps        +25.4 ps
func FF  +219.3 ps       +7.1 ps
shift SS +167.5 ps       +25.4 ps
shift FF +525.8 ps       +7.1 ps
=======  ==============  ==============

The scan check shifted all eleven chains of the top (longest 3,135 flops) and
both of the bank's (2,452 each). Cell use: 0 banned instances, SLVT 7.4% at the
bank and 0.4% at the top. Cell bars: 111,279 placed and 124,777 routed, under
117,426 and 130,712. The hand-off views of both levels were written from the
derivative's layouts into build/vertical/views and read back by views-check.

The changes after 23a8090 touch the views' bad case, a comment in the
derivative's top settings and documents only; the layout's inputs are
otherwise the same, and the comment changes no result.

Under the release bars: SIGNOFF PASS at the bank (29 checks, record 18 of
18, 22:31 to 22:53) and at the top (30 checks, record 18 of 18, 23:37 to
00:13, at 8 jobs after the whole runs).

4 Release 2.0 beside the derivative
===================================

Slack is sign-off's; flat timing is the project's own, on both runs'
netlists and parasitics. Repeaters are those on the nets between the top's
logic and the banks (``make added-cells``, class bank_bus), both repair
steps. Class slack is the routed database's at the slow corner on OpenROAD's
extraction of the final DEF (``make path-classes`` with that SPEF).

=============================================  ======================  ======================
Figure                                         Release 2.0, strip      Vertical derivative
=============================================  ======================  ======================
setup, bank / top (sign-off)                   +11.7 / +10.2 ps        +22.2 / +10.9 ps
hold, bank / top (sign-off)                    +8.3 / +7.1 ps          +5.7 / +8.9 ps
flat, func setup / hold                        +9.6 / +7.1 ps          +10.4 / +7.1 ps
flat, shift setup / hold                       +211.5 / +10.2 ps       +167.5 / +7.1 ps
cell area, bank / top                          3,284.8 / 7,831.8 um2   3,265.9 / 7,898.7 um2
placed cells, four banks and the top           110,557                 111,279
routed cells, four banks and the top           124,424                 124,777
power, workload at TT, the bridge / a bank     213.55 / 44.34 mW       214.70 / 44.50 mW
static IR drop, top / bank                     2.20% / 0.40%           0.94% / 0.41%
SLVT share, bank / top                         3.3% / 0.5%             7.4% / 0.4%
top global route, edges over, first / final    49 / 45                 0 / 0 (router: 1, at
                                                                       29 of 29 tracks)
bank global route                              none over               none over
repeaters on the buses to the banks            7,675                   8,243
=============================================  ======================  ======================

Worst setup slack by path class on the routed databases, slow corner,
OpenROAD's extraction of each final DEF (strip: build of d7170f6,
derivative: build of 23a8090).

==========================  ==========  ==========
Class                       Strip       Vertical
==========================  ==========  ==========
gulch_idb
write bus to the banks      10.5        11.1
controls to the banks       12.6        19.8
bank outputs                24.5        21.7
path-table read             310.3       451.8
input ports                 12.0        20.4
output ports                146.1       53.9
ingress                     13.9        21.5
credit aggregate            11.6        17.3
credit return               16.2        25.6
egress                      10.3        12.9
register access             62.0        97.7
reset control               71.1        57.7
path table                  63.7        42.6
time offset                 13.2        13.4
register ring               420.0       398.2
other                       54.9        35.2
crossing_bank
buffer macro read           27.5        34.6
inputs to registers         10.3        23.5
registers to outputs        16.5        26.7
writer                      22.5        28.8
reader                      28.6        131.2
credit records              78.7        97.5
pointer synchronizers       296.8       315.9
other                       139.2       122.6
==========================  ==========  ==========

The top's IR drop falls from 2.20% to 0.94%. Its M9 straps now run along the
strip under a pad every 50 um; this run did not separate that from the other
changes of the grid. Its bank's buffer pairs meet at
the south end, and its input paths gain 13 ps; its hold at the bank's own run
is 2.6 ps lower, and flat timing, which times the bank's inputs from the top's
launch, reads the same +7.1 ps hold as the strip. The derivative's top uses
568 more repeaters on the bank buses, and its corridors turn at the banks'
corners (run r23).

The strip's routed figures come from the build of d7170f6, whose layout has
the same digests as run r22's, and the power of both from their sign-off
runs.

5 Open
======

- The counts proof of mutant 98 stays listed (signoff/pending); at d44a560 it
  ran 22:57 to 23:28 and stopped at its limit, as in run r22.
- After the global route's repairs the router counts one gcell edge of the
  derivative's top over its adjusted capacity (29 tracks used of 29); the
  project's count of the same route finds none (run r23).
- Release 2.0's ``make signoff`` at d44a560 was stopped at 21:28 and its last
  own checks were run by their own targets; the complete run of 190f162, with
  the same layout, stands beside it.
