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
Section 3.1 compares the two extractions and gives the top's classes on
sign-off's.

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
extraction with via resistance, read +10.3 ps and sign-off +10.2 ps. Both
extractions come from the same final database and count the vias at the
platform's resistance. The router's reads about 9% more wire capacitance over
the top's nets and 16% more on the worst egress path, whose cells are slower
for it (section 3.1). Sign-off's extraction gives the signed figure.

The global route of the top leaves 45 gcell edges one track over the
adjusted capacity (42 in release 1.3); detailed routing is clean and the
routing check passes (runs/gulch_idb_congestion.png).

3.1 The router's extraction against sign-off's
-----------------------------------------------

The worst egress end of the routed class table,
``u_side_a.u_egress.u_output.entry[127]$_DFFE_PP_/D``, reads -0.04 ps on the
router's extraction and +10.31 ps on sign-off's. The comparison used the
release build's files as they stand, and the following SPEFs.

=======================  =======================================================================
SPEF                     Origin
=======================  =======================================================================
router's (6_final.spef)  the router's extraction in the flow's final report, of the final
                         database that the same session wrote; the routed class table reads it
OpenROAD's (final.spef)  ``flow/extract_open.tcl`` on the final DEF, with the platform's via
                         resistance
sign-off's (SS.spef)     sign-off's extraction of the same layout; its SS, TT and FF files equal
                         final.spef line for line but for the date
=======================  =======================================================================

The router's SPEF belongs to the final database. It has the same 48,094 nets
as OpenROAD's, with the same pins on each. Every instance that it names is in
the final DEF with the same master, and the DEF's cells that it leaves out
are fill, decap and tap cells and three tie cells without wires. The router's
extraction of the final database, run again, wrote it again byte for byte.
The class table's session gave no warning of missing parasitics, and the
timer finds the same three tie cells as unannotated drivers on every SPEF.

Vias are not the cause. Every database of the top, from synthesis on, holds
the platform's cut resistance (17.2, 11.8 and 8.2 ohm a cut), which
setRC.tcl writes in each session of the flow. The router's extraction uses
it, and with the cuts set to zero it reads 32% less resistance over the top.
The difference lies in the capacitance, as the path's data nets show (R in
ohm, C in fF with the coupling included).

========  =========  ===========  =========  ===========  ================  ==================
Net       R, router  R, OpenROAD  C, router  C, OpenROAD  Coupling, router  Coupling, OpenROAD
========  =========  ===========  =========  ===========  ================  ==================
_04625_   485.7      491.9        2.275      2.026        0.176             0.820
_24558_   129.1      131.2        0.174      0.130        0.000             0.013
_24559_   99.7       102.4        0.126      0.107        0.000             0.068
_24560_   214.4      219.9        0.450      0.382        0.000             0.222
_24581_   307.7      314.7        0.689      0.596        0.000             0.260
_24634_   249.6      255.1        0.477      0.417        0.000             0.109
_24683_   160.7      164.9        0.207      0.177        0.000             0.033
_24699_   185.0      189.9        0.273      0.238        0.000             0.102
_24711_   139.4      141.5        0.228      0.196        0.000             0.093
_24734_   194.9      199.1        0.335      0.290        0.000             0.103
_24746_   93.5       95.6         0.072      0.058        0.000             0.028
_24758_   307.7      313.3        0.785      0.695        0.213             0.350
_24794_   368.5      376.1        0.834      0.733        0.000             0.300
_24804_   206.4      209.9        0.589      0.534        0.000             0.249
net82917  89.9       92.0         0.186      0.137        0.000             0.054
_24826_   107.2      109.3        0.215      0.190        0.000             0.067
_24827_   356.1      361.2        1.061      0.928        0.000             0.302
_24829_   156.0      159.5        0.549      0.348        0.000             0.183
========  =========  ===========  =========  ===========  ================  ==================

Sign-off's figures equal OpenROAD's on every net. The sums by group follow
(R in ohm unless marked, C in fF).

===============  ==========  =======================  ===========  =========================  =========  ===========
Nets             R, router   R, router, cuts at zero  R, OpenROAD  R, OpenROAD, cuts at zero  C, router  C, OpenROAD
===============  ==========  =======================  ===========  =========================  =========  ===========
18 data nets     3,851       1,497                    3,928        1,663                      9.52       8.18
20 clock nets    21,572      15,482                   21,822       15,967                     168.14     168.55
all 48,094 nets  29.54 Mohm  20.19 Mohm               29.91 Mohm   20.91 Mohm                 191,883    175,771
===============  ==========  =======================  ===========  =========================  =========  ===========

The router's extraction keeps less of the capacitance as coupling (0.39 fF
against 3.36 fF on the data nets) but more in all. What in its extraction
gives the extra capacitance was not found.

The path was timed in a session of the router on the final database and in
an OpenROAD session on the final DEF, each with the flow's corner setup as
``make path-classes`` has it, reading each SPEF in turn. Reading the
router's SPEF again at the end gave its first figure, so each reading
replaced the one before. Slack in ps follows.

===================================  ==============  ========
SPEF                                 Router's timer  OpenROAD
===================================  ==============  ========
router's extraction                  -0.04           +0.05
router's extraction, cuts at zero    +2.30           +2.33
OpenROAD's extraction (final.spef)   +10.31          +10.41
OpenROAD's extraction, cuts at zero  +12.55          +12.62
sign-off's SS parasitics             +10.31          +10.41
===================================  ==============  ========

Reading the vias as shorts would give the path about 2.3 ps more slack in
either extraction, not less. On the router's extraction the data path, from
the launching clock pin to D, takes 740.20 ps against 730.30 ps. The earlier
clocks gain 0.55 ps net, and the setup time and the clock reconvergence lose
1.00 ps, so the path has 10.35 ps less slack.

``flow/path_classes.tcl`` itself, run on the same database with each SPEF,
gives the router's table of section 2.4 again and the following figures on
OpenROAD's extraction (ps).

======================  ===================  =====================
Class                   Router's extraction  OpenROAD's extraction
======================  ===================  =====================
write bus to the banks  6.7                  10.5
controls to the banks   14.1                 12.6
bank outputs            24.8                 24.5
path-table read         285.2                310.3
input ports             7.3                  12.0
output ports            132.1                146.1
ingress                 2.2                  13.9
credit aggregate        2.8                  11.6
credit return           5.3                  16.2
egress                  -0.0                 10.3
register access         70.6                 62.0
reset control           61.3                 71.1
path table              51.2                 63.7
time offset             4.6                  13.2
register ring           415.7                420.0
other                   42.9                 54.9
======================  ===================  =====================

The routed class table still reads the router's extraction by default.
``make path-classes`` runs the same script with TOP_CLASS_SPEF set to the
top's final.spef, but the make target itself was not run here, and the
bank's classes were not compared. Run r20 saw the
opposite sign on a write-bus bit, which read 19 ps better on the router's
extraction than at sign-off; that case was not looked at again here.
