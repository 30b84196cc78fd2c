=======================================================
r23  Vertical derivative: floorplan to global route
=======================================================

The vertical derivative lays out release 2.0's RTL in a slot between domain
A's core (west) and domain B's (east): a top of 111.24 x 889.92 um and a bank
of 66.96 x 131.76 um (Gulch-IDB architecture plan, section 12). This run took
both levels through placement, the clock tree and global route with ``make
VARIANT=vertical``, read the congestion reports and the slack by path class
(``make path-classes``) against release 2.0's, and changed the floorplan at
each cause found, until the bank had no overflow and the top none at its
first global route. The bank ran at 4 layout threads and the top at 8; the
chosen bank was built again at 8 threads with the same result. The design
review of the derivative (design review, section 4) ran beside the first
layouts, on the plan and run r23's first DEFs.

1 Crossing bank
===============

The bank was taken to the routed ECO at each step, which takes about 7
minutes. Slack is the ECO's, on OpenROAD's extraction.

=====  ===============================================  ==============  ==========================
Step   Floorplan                                        Global route    Routed ECO
=====  ===============================================  ==============  ==========================
B1     pairs 21.6 um apart, clusters 66.88 to 130.76    9 M5 edges      setup +14.9, hold +6.3 ps
B2     pairs 10.8 um apart                              2 M5 edges      setup -15.0, hold +6.0 ps
B3     pairs 21.6 um apart, clusters from 72.0          12 edges        setup +8.6, hold +6.7 ps
B4     pairs meeting (4.0 um, the keep-outs)            none            setup +23.5, hold +6.2 ps
B5     B4 with clusters ending at 125.76                none            +16.2 / -3.1 ps, after
                                                                        repair +4.8 / +7.3 ps
=====  ===============================================  ==============  ==========================

In B1 the overflowed edges lay in the 1.08 um margin along the east and west
edges beside the BA memories, on the nets of b_push_data and a_wr_data. With
rows between the pairs, the read side's output logic sat between them, and
the port wires ran north in the margin to the clusters. B2 moved the BA pair
down and left those rows, and the outputs failed: the port buffer of
b_push_data[90] stood at y = 29.4 um, between the pairs, 46 um from its pin.
Moving the clusters up (B3) did not help. With the pairs meeting (B4), no row
lies between them, the output logic sits north of the pairs or in the pin
channel, and the bank routes with no overflow and more setup slack than the
strip's bank (+15.5 ps in run r22). B5 stopped the clusters 6 um short of the
corner, for the top's corners (section 2); it cleared none of them and the
hold repair of its input paths left +4.8 ps of setup, so B4 stands.

2 Top
=====

==========  ======================================================  ===========  ==============
Step        Floorplan                                               First route  After repairs
==========  ======================================================  ===========  ==============
T1          corridor 22.14 um, ring and scan pins on the whole      15 edges     14 edges
            south edge
T2          ring, scan and clk_cfg pins in the west corridor        4            7
T3          T2 with the bank of B5, M9 bundles centred              6            4
T4          T3 with the banks' west edge on a gcell line            none         11
            (corridor 22.23 um)
T5          T4 with the bank of B4                                  none         6
T6          T5 with the domain pins off the tables' span            none         2
T7          T6 with the domain pins 10 um from the inner banks      none         1
==========  ======================================================  ===========  ==============

Every overflowed edge was one track over, with free tracks beyond the
adjustment. In T1, eight M2 edges and others lay in the 1.1 um margin under
bank 0, where the 58 ring and scan pins under it sent their wires (design
review V5 had read the case as passing). In T2 and T3 the rest lay at the
banks' corners beside the west corridor, in the gcell column that the bank's
edge at 22.176 um entered by 54 nm, which took five of its tracks: 24 against
29. With the edge at 22.272 um, past the gcell line at 22.23 um, the first
route has no overflow. The incremental routes after the repairs (1,182 hold
buffers) then filled the gcells over the AB table's pin edge, where 148
domain A pins behind the table climbed over it, and one edge past bank 2's
corner, where the pins ended 2 um from the bank. T6 and T7 moved the pins.
The router still counts one edge of T7 over its adjusted capacity, by the AB
table's pin edge (26.8, 385.3 um), where its marker reads 29 tracks used of
29: the adjusted capacity lies a fraction below 29. The project's count of the
same route from the gcell usage (``make top-congestion``, whole tracks) finds
no gcell over capacity, and ``make grt-overflow`` passes on it. Detailed
routing started from T7 and ended with no violation.

3 Slack by path class
=====================

Worst setup slack after the clock tree and its repair, on the placement's
estimate at the slow corner, release 2.0's strip (run r21 at 833 ps) beside
the derivative (T7 and B4).

==========================  ==========  ==========
Class                       Strip       Vertical
==========================  ==========  ==========
gulch_idb
write bus to the banks      74.6        77.6
controls to the banks       88.0        115.5
bank outputs                100.3       135.9
path-table read             341.9       450.0
input ports                 37.5        56.3
output ports                134.4       106.5
ingress                     45.5        51.7
credit aggregate            54.5        63.7
credit return               54.5        57.8
egress                      60.0        58.0
register access             167.4       143.1
reset control               163.6       144.3
path table                  147.4       65.8
time offset                 68.8        45.1
register ring               448.3       406.8
other                       47.2        75.6
crossing_bank
buffer macro read           26.7        12.8
inputs to registers         15.5        23.9
registers to outputs        25.9        7.6
writer                      43.0        24.9
reader                      67.5        117.5
credit records              89.2        93.8
pointer synchronizers       258.1       279.3
other                       133.2       131.4
==========================  ==========  ==========

No class fails. The derivative's corridors give the write bus the strip's
margin, as section 12.4 of the plan derived. The path-table class falls to
+65.8 ps because the tables now stand in the kit's orientation beside the
corridors, and the bank's registers-to-outputs class is its scan output,
whose function-mode budget is the clk_a port's. Neither needs a change of
floorplan; routing and the ECO decide them.

4 Routed top
============

On T7, detailed routing ended with no violation, and the ECO read setup
+80.8 ps and hold +8.6 ps routed (the strip: +41.7 and +8.0 ps), -18.1 ps
after the recovery and +11.1 ps after one repair round, hold +8.9 ps, cell
area 7,898.1 um2 (the strip: 7,831.8 um2).

5 Open
======

- After the repairs the router counts one gcell edge of the top over its
  adjusted capacity (29 tracks used of 29), by the AB table's pin edge, where
  the project's whole-track count finds none. The first route has none by
  both counts.
- The design review ran beside the first layouts rather than before them.
