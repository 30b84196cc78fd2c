=====================================================
r22  Release 2.0: clk_a at 833 ps at both levels
=====================================================

Release 2.0 closes the function of release 1.3 with clk_a at 833 ps
(1.2 GHz) in functional mode. Run r21 showed that no path class needs a
change of RTL, floorplan or pins; this run builds the release from a fresh
clone of commit 7780acd with ``make signoff``, at 8 layout threads, with both
levels' sign-off runs at 4 jobs beside the own checks.

1 Builds
========

===========  ===============================================================
Commit       Result
===========  ===============================================================
09b9d11      top ECO with a slew repair after the recovery and a recovery
             aim of 25 ps: the final extraction found 48 open nets (the new
             round ran with nothing to mend) and the recovery changed no
             cell; stopped after the layout phase
1407823      recovery aim back to 10 ps, slew repair inside the rounds: the
             single repair after the recovery left -3.3 ps of setup on the
             write bus (from -69.5 ps); stopped after the layout phase
220735c      the repair after the recovery repeats up to three rounds:
             -3.3, -5.3 and +10.3 ps; stopped, since the cell bars' bad case
             no longer exceeded the new bars
7780acd      the release build below
===========  ===============================================================

2 The release build
===================

2.1 Routed ECO
--------------

=============================  ==========================  ==========================
Round                          crossing_bank               gulch_idb
=============================  ==========================  ==========================
routed                         setup +15.5, hold +2.4 ps   setup +41.7, hold +8.0 ps
repair                         setup +10.3, hold +7.7 ps,  setup +41.7, hold +8.0 ps,
                               3,284.6 um2                 7,982.9 um2
recovery (13,069 nets)         none                        setup -69.5, hold +7.1 ps,
                                                           7,830.9 um2
after the recovery, 1 to 3     -                           -3.3, -5.3, +10.3 ps;
                                                           hold +7.1 ps, 7,831.2 um2
=============================  ==========================  ==========================

Both ECOs time on OpenROAD's extraction with the platform's via resistance.

2.2 Goals and figures, release 1.3 beside release 2.0
------------------------------------------------------

=======================================  ===================  ===================  ===================
Figure                                   Release 1.3 (r20)    Goal of 2.0          Release 2.0 (r22)
=======================================  ===================  ===================  ===================
clk_a, functional mode                   909 ps               at most 833 ps       833 ps, met
gulch_idb cell_area_um2                  7,787.8              at most 8,406.7      7,831.8, met
crossing_bank cell_area_um2              3,266.4              at most 3,360.0      3,284.8, met
placed cells, four banks and the top     110,391              at most 117,426      110,557, met
routed cells, four banks and the top     124,006              at most 130,712      124,424, met
bench A to B / B to A                    128.00 / 127.97      at least 120 each    128.00 / 128.13
A side first burst                       140.81 Gb/s          at least 152.0      153.66 Gb/s, met
power, bank, workload, TT                42.91 mW             reported             44.34 mW
power, top level                         34.92 mW             reported             36.20 mW
power, the bridge                        206.58 mW            reported             213.55 mW
setup, bank / top, SS                    +11.4 / +11.7 ps     no violation         +11.7 / +10.2 ps
hold, bank / top, FF                     +6.5 / +7.2 ps       no violation         +8.3 / +7.1 ps
IR drop, bank / top                      0.39% / 2.13%        0.5% / 2.5%          0.40% / 2.20%
SLVT share, bank / top (routed)          6.3% / 0.3%          at most 32%          3.3% / 0.5%
banned cells                             0                    0                    0
=======================================  ===================  ===================  ===================

The bridge's power is four banks and the top level at the bench's workload,
with clk_a at 833 ps: it rises with the clock, since the same workload runs
in fewer nanoseconds.

2.3 Cells added by the layout
-----------------------------

``make added-cells`` on the release build, release 1.3's figures from run r20.

=====================  ==================  ==================
Class                  Bank, 1.3 / 2.0     Top, 1.3 / 2.0
=====================  ==================  ==================
hold, input ports      615 / 649           1,765 / 1,600
hold, memory pins      299 / 195           346 / 513
hold, scan links       276 / 271           810 / 875
hold, other            16 / 79             154 / 76
repeaters              468 / 620           10,641 / 10,044
port buffers           721 / 722           821 / 817
clock tree cells       258 / 247           543 / 669
all                    2,653 / 2,783       15,080 / 14,594
=====================  ==================  ==================

2.4 Slack by path class
-----------------------

Worst setup slack in ps on the routed databases at the slow corner, from
``make path-classes`` on the router's own extraction. The 909 ps column is
release 1.3's commit rebuilt at 4 layout threads (run r21). These figures
guide the layout; sign-off's slack on its own extraction is the signed one.

==========================  ======================  ==============  ==============
Class                       Level                    1.3 at 909 ps   2.0 at 833 ps
==========================  ======================  ==============  ==============
buffer macro read           crossing_bank                     45.6            24.8
inputs to registers         crossing_bank                     15.6            10.2
registers to outputs        crossing_bank                     22.7            15.5
writer                      crossing_bank                     27.4            19.4
reader                      crossing_bank                     40.9            23.8
credit records              crossing_bank                     97.8            75.5
pointer synchronizers       crossing_bank                    258.6           291.5
other                       crossing_bank                    194.1           133.0
write bus to the banks      gulch_idb                         21.6             6.7
controls to the banks       gulch_idb                         12.2            14.1
bank outputs                gulch_idb                         80.9            24.8
path-table read             gulch_idb                        394.9           285.2
input ports                 gulch_idb                         23.8             7.3
output ports                gulch_idb                        185.3           132.1
ingress                     gulch_idb                         36.5             2.2
credit aggregate            gulch_idb                          9.1             2.8
credit return               gulch_idb                          6.6             5.3
egress                      gulch_idb                          0.5            -0.0
register access             gulch_idb                        107.4            70.6
reset control               gulch_idb                        130.3            61.3
path table                  gulch_idb                        108.2            51.2
time offset                 gulch_idb                          5.1             4.6
register ring               gulch_idb                        453.2           415.7
other                       gulch_idb                         51.6            42.9
==========================  ======================  ==============  ==============

2.5 Own checks
--------------

======================================  ===================================================
Check                                   Result
======================================  ===================================================
cell list and its bad cases             pass
views read-back, GDS of both levels     pass, 36 and 44 layers all in the platform's map
scan shift                              11 chains, longest 3,135 flops, pass
four-state, RTL and netlists            113,173 output samples known, pass
bad cases of scan, four-state, flat     fail as expected
timing, views and routed report
formal check of mutant 98               pass, bad case fails
saturation bench                        SATURATION PASS, 14 counters; both bad cases fail
cell bars                               pass: 110,557 placed, 124,424 routed
cell bars, bad cases                    fail as expected
flush assumptions                       cover reached at steps 79 and 82 (4 min beside the sign-off runs), first
                                        proved by PDR, second bounded to 100 steps
flush assumptions, bad cases            fail as expected
flush assumptions, counts               FAIL: not proved within the 30-minute limit,
                                        a listed miss (signoff/pending)
flat timing, func SS / FF              setup +9.6 / +207.4 ps, hold +27.8 / +7.1 ps, pass
flat timing, shift SS / FF             setup +211.5 / +539.3 ps, hold +29.6 / +10.2 ps, pass
======================================  ===================================================

2.6 Phases
----------

``make signoff`` in a fresh clone of 7780acd, from build/signoff/phases.txt
(times UTC, 15-core machine). It exited 2. The top's sign-off run was stopped
by the kernel's memory limit after 10 minutes, while a second top run under
the release bars went beside it (both were then stopped); it was run again on
the same build from 15:39 to 16:22 (42 minutes, SIGNOFF PASS), with the
bank's run under the release bars beside it (SIGNOFF PASS). Flat timing ran
beside the sign-off runs before they had written the parasitics that it
reads and failed on the missing file; commit a344b19 runs it after them, and
``make flat-timing`` on the same build after the top's run gave the result in
section 2.5. The top's run under the release bars followed on the same build
from 16:23 to 17:06 (SIGNOFF PASS, 30 checks, record 18 of 18).

::

    layouts                      14:55  15:05     10 min  exit 0
    check-cells                  15:05  15:05      0 min  exit 0
    views-check                  15:05  15:07      1 min  exit 0
    flat-timing                  15:07  15:07      0 min  exit 2
    scan-check                   15:07  15:07      0 min  exit 0
    x-check                      15:07  15:07      0 min  exit 0
    checks-bad                   15:07  15:08      1 min  exit 0
    formal-mutant98              15:08  15:13      6 min  exit 0
    signoff_gulch_idb            15:05  15:15     10 min  exit 137
    formal-mutant98-bad          15:13  15:16      2 min  exit 0
    saturation-bench             15:16  15:16      0 min  exit 0
    saturation-bench-bad         15:16  15:16      0 min  exit 0
    saturation-bench-mutant      15:16  15:16      0 min  exit 0
    cell-bars                    15:16  15:16      0 min  exit 0
    cell-bars-bad                15:16  15:16      0 min  exit 0
    signoff_crossing_bank        15:05  15:31     26 min  exit 0
    formal-mutant98-assumptions  15:16  15:32     16 min  exit 0
    formal-mutant98-assumptions-bad 15:32  15:35      3 min  exit 0
    formal-mutant98-assumptions-counts 15:35  16:06     31 min  exit 2

3 Sign-off
==========

=================================  ===========================  ===========================
Run                                crossing_bank                gulch_idb
=================================  ===========================  ===========================
whole run, ``--record``            SIGNOFF PASS, 28 checks      SIGNOFF PASS, 29 checks
under the release bars             SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks
mutants, all / control             29 of 30 / 20 of 20          30 of 30 / 19 of 20
coverage, lines and branches       100% / 100%                  100% / 100%
=================================  ===========================  ===========================

runs/signoff.csv holds the figures that the whole runs wrote with
``--record``.

The router's own extraction reads several top classes within a few ps of
zero (egress has one end just under it) where the ECO, on OpenROAD's
extraction with via resistance, read +10.3 ps and sign-off +10.2 ps: the
router's extraction reads vias as shorts and is not the signed figure.

The global route of the top leaves 45 gcell edges one track over the
adjusted capacity (42 in release 1.3); detailed routing is clean and the
routing check passes (runs/gulch_idb_congestion.png).
