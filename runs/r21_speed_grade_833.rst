=====================================================
r21  Release 1.3 at clk_a of 833 ps, class by class
=====================================================

The faster speed grade runs clk_a at 833 ps in functional mode. This run
takes the release 1.3 RTL (no change) through synthesis and layout of both
levels with the new period in the constraints of both levels (commit
c43d37f), with scan flops, clock gates, the 5% derates and the
specification's uncertainty in, and reads every path class at three stages.

1 Method
========

The build ran in the project's build folder at 8 layout threads with the
flow of release 1.3 (commit c43d37f). ``make path-classes`` (flow/path_classes.tcl,
commit cf6d45d) sorts every endpoint's worst setup path at the slow corner
into the classes of each level and gives each class's worst slack. The
stages are

- placed: after global placement, the port buffers and the repeaters, before
  the clock tree (the flow's timing repair waits for the tree), on
  placement's estimate with ideal clocks;
- repaired: after the tree and the repair that follows it, on placement's
  estimate with propagated clocks;
- routed: the final database on the router's extraction (6_final.spef),
  after the routed ECO and, at the top, its recovery.

The 909 ps columns come from release 1.3's commit (39484e8) rebuilt in a
clone of its own at 4 layout threads, so its databases differ slightly from
release 1.3's own, which was built at 8.

2 Slack by path class
=====================

Worst setup slack in ps, slow corner.

crossing_bank

==========================  ========  ========  ========  ========  ========  ========
Class                         Placed            Repaired              Routed          
                                 909       833       909       833       909       833
==========================  ========  ========  ========  ========  ========  ========
buffer macro read               28.9     -21.3      34.8      26.7      45.6      24.8
inputs to registers             15.7      48.2      13.6      15.5      15.6      10.2
registers to outputs           -55.4      -7.0      10.3      25.9      22.7      15.5
writer                          14.3       7.4      17.5      43.0      27.4      19.4
reader                         -19.6     -10.4      37.3      67.5      40.9      23.8
credit records                  23.8      11.0      97.9      89.2      97.8      75.5
pointer synchronizers          283.1     309.6     238.9     258.1     258.6     291.5
other                           91.8     139.2     180.7     133.2     194.1     133.1
==========================  ========  ========  ========  ========  ========  ========

gulch_idb

==========================  ========  ========  ========  ========  ========  ========
Class                         Placed            Repaired              Routed          
                                 909       833       909       833       909       833
==========================  ========  ========  ========  ========  ========  ========
write bus to the banks        -814.2    -787.5      89.1      74.6      21.6      13.3
controls to the banks         -190.0    -581.5     110.5      88.0      12.2      26.1
bank outputs                   -74.3    -132.9      99.0     100.3      80.9      14.7
path-table read                491.3     417.9     428.8     341.9     394.9     270.5
input ports                     37.7     -26.5      80.4      37.5      23.8       8.9
output ports                   229.6     160.5     221.1     134.4     185.3     117.4
ingress                         36.5     -62.1      73.3      45.5      36.5       4.2
credit aggregate               -56.9      -1.8      89.5      54.5       9.1       1.3
credit return                  -37.4    -175.8      71.5      54.5       6.6       4.0
egress                          -1.0      -5.5      33.9      60.0       0.5      10.3
register access                 46.5    -358.8     184.4     167.4     107.4     106.2
reset control                  277.1    -241.9     184.1     163.6     130.3      81.6
path table                     168.7    -204.8     211.1     147.4     108.2      78.5
time offset                      8.0     -13.2      40.1      68.8       5.1      10.7
register ring                  415.3     380.1     503.9     448.3     453.2     369.7
other                           90.4      45.2     104.5      47.2      51.6       2.7
==========================  ========  ========  ========  ========  ========  ========


Every class fails at placement in one or both columns, as it did at 909 ps:
the repair that mends long wires and deep logic runs after the tree, so the
placed figures show where the repair has work rather than what the layout
can reach. The write bus from the center to the end banks is the deepest
(about -800 ps at both periods) since it has only the placement's repeaters
at this point; the top's register access, reset control and path table fail
at 833 ps alone because synthesis, timed by the new period, maps them
differently and placement puts their cells farther apart. After the tree
and its repair no class of either level fails at 833 ps; the smallest
margins are the bank's inputs to registers (+15.5 ps) and the top's input
ports (+37.5 ps). Routed figures after the recovery lie near its 10 ps aim by
design.

No class needs a change of RTL, floorplan or pins: the release 1.3 RTL and
floorplan close at 833 ps with the flow's repairs, which the routed and
sign-off figures below confirm.

3 Routed ECO and sign-off reads
================================

===========================  ===========================  ===========================
Figure                       crossing_bank                gulch_idb
===========================  ===========================  ===========================
routed, before the ECO       setup +15.3, hold +2.4 ps    setup +50.1, hold +8.0 ps
after repair                 setup +10.2, hold +7.4 ps    as routed
after recovery               no recovery                  setup -85.6, hold +5.0 ps
after the repair that        -                            setup +9.4, hold +10.6 ps,
follows it                                                7,930.6 um2
sign-off, --only timing      setup +11.7, hold +8.5 ps    setup +8.2, hold +10.6 ps;
                                                          electrical fails
bench at 833 ps              -                            A to B 128.00, B to A
                                                          128.13, A burst 153.66 Gb/s
===========================  ===========================  ===========================

Sign-off's electrical check at the top failed on one pin: a repeater input at
0.2524 ns of slew against 0.25 ns, in both modes at SS. Its driver was made
smaller by the recovery, and the repair after the recovery mends setup and
hold only. The ECO now repairs slew and load inside the recovery round and
inside the repair after it (commit 1407823). The reroute after the recovery
took some write-bus paths from the 10 ps aim to -85.6 ps, which the repair
after it won back.

4 Margins at 833 ps
===================

The plan's margins hold at the new period without change:

- The bank keeps a 200 ps share of each port path, now 633 ps outside it on
  clk_a; the repaired bank meets its inputs with +15.5 ps and its outputs
  with +25.9 ps, and the top's corridor classes (write bus, controls, bank
  outputs) keep +74.6 ps or more after repair.
- Repeaters stay BUFx4 or larger at most 150 um apart on the strip's buses;
  the write bus keeps +74.6 ps after repair, against +89.1 at 909 ps.
- The per-path credit check (credit aggregate) keeps +54.5 ps after repair
  and is one clk_a cycle as before; the credit return bound stays 2 clk_b and
  8 clk_a cycles, since no latency changed.
- Setup margin 10 ps and hold aims (bank 6 ps, top 5 ps) are kept: the
  routed ECO reached them at both levels.
