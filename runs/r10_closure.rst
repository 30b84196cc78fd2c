===================================================
r10  Closure: chain ends, cell growth, scan, routing
===================================================

Run r10 is the whole sign-off of both levels from a fresh clone, made by
``make signoff`` on the tree of commit 8d853b5 (layout inputs as in commit
e4f6ab1). Trial layouts on the way were judged at global route and by the
router's extracted timing, and some by partial sign-off runs; they are named
below as trials. A first whole run on commit ed52243 (candidate) failed the
bank's shift-mode setup and is described in section 5.

1 Outline goals
===============

The specification's limits now hold the outline as a goal on die_area_um2:
crossing_bank at most 8,850 um2 and gulch_idb at most 99,200 um2. The
outlines are unchanged, 8,822.65 um2 and 98,994.7 um2, and the goals check
passes at both levels.

2 Four-state check on the final netlists
========================================

Run by hand on the routed top of run r08, the four-state check saw
scan_out[9:8] unknown in 2,395 of 108,281 samples: the top's clk_a and clk_b
chains ended on flops without reset. The stitching now ends every chain on
a register that is known once reset has acted. With the reset pins held at
their active value by case analysis, a flop whose D is then constant is set
by reset. A flop is known when it is set by reset or loads only known
values, its D cone holds only known registers and no memory output, and it
is not behind a clock gate. The first trial left out the last rule and ended
the top's clk_a chain on an ingress data register behind a clock gate, which
keeps its start value until the gate opens. The second took the bank's
inputs as known, and the bank's clk_b chain ended on a writer data register
that loads the top's unknown data, so the odd bits of scan_out[7:0] were
unknown:

.. code-block:: text

   ERROR: tests/xcheck/xcheck_tb.sv:104: X on scan_out (100x1x1x1x1) at 65.000 ns
   XCHECK FAIL  netlist: 2395 of 108281 output samples unknown

The bank now takes its inputs as unknown, apart from its reset inputs. The
check runs on the final netlists of both levels (``make x-check-final``, part
of ``make signoff``), with the bank's own netlist in place of its RTL:

.. code-block:: text

   XCHECK PASS  netlist: 108281 output samples known, from edge 5 after each reset release

3 Cells by stage
================

``make stage-cells`` counts the cells of each level after each stage and by
kind. The following table gives the top before (run r08) and after (run r10).
Fill and taps are left out.

=================  ======  ======  ======  ======  ======  ======
Stage              r08                     r10
-----------------  ----------------------  ----------------------
..                 cells   hold    um2     cells   hold    um2
=================  ======  ======  ======  ======  ======  ======
synthesis          31,609  0       5,594   31,609  0       5,594
scan swap          31,623  0       6,462   31,623  0       6,462
global placement   46,251  0       7,857   42,630  0       7,314
placement repair   46,480  0       7,872   43,519  0       7,364
clock tree         48,218  0       8,167   44,112  0       8,195
hold repair        50,564  2,346   8,354   45,874  1,762   8,345
global route       65,662  3,819   9,696   47,560  2,673   8,482
final              65,663  3,819   9,696   47,562  2,673   8,482
=================  ======  ======  ======  ======  ======  ======

Of the top's growth of 34,054 cells in run r08, 29,815 were repeaters, 20,831
of them on the 2,896 nets to the banks' pins. 15,134 came from the repair
after global routing, which reported only 1,498 slew, 1 load and 3,472
long-wire violations but 12,592 nets into or over blocks that need sharper
edges: the router buffers such nets against crosstalk, which no limit of the
specification asks for and sign-off does not judge. Another 3,300 came from
the same cures in timing-driven placement. Hold repair added 3,819 (11%),
most on input-port paths (2,234 cells, the ±5% derate on about 230 ps of
insertion with no common clock path) and on scan links (1,090). The cures
are now off (tools/README.rst, section 5), and the top's hold margin is 5 ps
instead of 10, since near the margin extraction moved repaired ends by at
most 2.9 ps from the global-route estimate (run r08). Slower approved cells
give no gain: BUFx2 of RVT is the slowest approved buffer, and the delay
cells are off the approved list.

Two more attempts were tried and dropped. Without the placer's own timing
repair (GPL_KEEP_OVERFLOW = 0) the top held 1,400 fewer cells, but its
setup fell from +66.1 to +23.6 ps and global routing left 83 edges over,
against 58. A soft blockage along the tables' pin edges is in section 6.

The bank grew by 3,708 cells to 20,457 (r08: 20,407), 2,062 of them hold
buffers on input-port paths, memory pins and scan links. Its hold margin
stays at 15 ps, because hold inside the bank reads a few ps worse in flat
timing than alone.

================================  ==============  ==============
Figure                            r08             r10
================================  ==============  ==============
top cells, placed                 46,480          43,519
top cells, routed                 65,662          47,562
bank cells, placed and routed     18,205, 20,407  18,211, 20,457
cells in all, placed              119,300         116,363
cells in all, routed              147,290         129,390
top logic area, routed            9,696 um2       8,482 um2
top hold WNS (sign-off)           +7.5 ps         +6.6 ps
top setup WNS (sign-off)          +50.0 ps        +42.5 ps
power of the bridge, TT           210.05 mW       208.26 mW
SLVT share, top and bank          18.8%, 7.4%     4.9%, 7.1%
================================  ==============  ==============

The requirements' measure is placed cells, 116,363 against the about 101,000
that the plan counted at synthesis (98,605). The difference is the port
buffers and the repeaters of placement and its repair, 12,354 at the top and
1,525 in each bank. Turning off the noise cures removed most of the rest, and
the other attempts above did not lower it further.

4 Surviving mutants of the top
==============================

Mutant 107 (the egress round-robin start after reset) is now caught. The
specification states the turn order after a reset of the egress's own
domain, bank 1 first, and reset_a and reset_b end with a case in which all
four banks are ready at the first arbitration. A broken copy with the
pointer's reset value at 1 fails both runs ("banks left in the order 2 3 0
1, expected 1 2 3 0").

Mutant 98 (a writer's seen count during the late flush) survives. Its only
use is the freed count, which is forced to 0 during the late flush, and each
late flush holds a clear of both sides, after which the crossed beat count
can only change to 0; that 0 arrives before the flags that end the flush.
A shadow copy of seen that follows the mutant's rule, run in all 12 bench
runs on a scratch copy of the RTL, saw 303 changes of the beat count inside
a late flush and no cycle in which the freed count read a different value.
No proof of equivalence was made, so it stays a listed weakness.

5 Scan
======

The bench's shift-mode reset check now covers the rising edges of rst_a_n
and rst_b_n (a read of the domain's aggregate budget taken two clk_cfg edges
after the pin rises, which only a bypassed reset lets through) and both edges
of rst_cfg_n. Broken copies of the reset synchronizer that ignore the pin's
rise or fall fail the reset_cfg run.

The top's clk_a and clk_b flops are now shared out over the five chains of
their clock: a segment of 682 (clk_a) or 680 (clk_b) top flops runs ahead of
each bank's chain through the bank's scan input, and the rest form the top's
own chain. No lockup latch is needed, because the top's tree balances the
banks' clock pins at the latency of their views like any other sink. Every
clk_a and clk_b chain now holds 3,132 to 3,135 flops, against 5,862 and
5,855 before, so the longest shift is 3,135 cycles instead of 5,862.
Sign-off's equivalence check holds the banks' scan inputs at 0 with scan_en,
which the bank ignores in functional mode, and the crossing entry for the
scan ports into the banks is gone. The scan shift simulation passes through
all 11 chains:

.. code-block:: text

   SCAN PASS  gulch_idb: chains 0-10 shift 3239 cycles, flops per chain
     (i = inverting) 0:3134, 1:3132, 2:3134, 3:3132, 4:3134, 5:3132,
     6:3134, 7:3132, 8:3134, 9:3135i, 10:179i

The candidate run on commit ed52243 failed one bank endpoint in shift mode:

.. code-block:: text

   fail setup/shift/SS: -0.016867 ns (at least 0), scan_in[1] to
     u_ba_credit.fifo_hopid[62]$_DFFE_PP_/SI

The chain's first flop sat behind a clock gate and was clocked 30 ps before
the port's reference register, so three hold buffers on its scan input took
the 200 ps input share of shift mode. A chain now starts on a flop outside
any clock gate where it has one, and the bank met shift mode (trial:
setup +14.6 ps, hold +3.5 ps by sign-off's slack check).

6 Routing at the top
====================

In run r08 the top's global route left 65 tracks over the adjusted capacity
on 64 edges. The congestion map (runs/gulch_idb_congestion.png) shows them
in the corridors along the banks' edges and in the bands beside the tables'
pin edges. There the tables sit in the center's corridors and turn the
corridor traffic aside, so M2, M4 and M6 are 88 to 97% taken while M3, M5
and M7 are at 30 to 52%. 40 of the 64 edges lie in the gcell columns that
hold an M5 supply strap pair, whose via stacks down to the M2 rails take M4
tracks.

=========================================  =====================  ==============
Attempt                                    Final global route      Kept
=========================================  =====================  ==============
r08                                        64 edges, 65 tracks
noise cures off, hold margin 5 ps          58 edges                yes
soft blockage of 6 um along table pins     50 edges, +650 hold     no
  (a partial one stopped legalization)     buffers
15% adjustment on M4 to M7                 31 edges                yes
M5 straps every 10.8 um                    14 edges, VSS drop      no
                                           2.91% at the AB table
same, with M5 straps of 5.4 um over the    16 edges, VDD drop 23%
tables                                     in a table's halo       no
r10                                        15 edges, 15 tracks
=========================================  =====================  ==============

Detailed routing finished with no violation in every trial, where global
routing had left M4 and M6 one track over at the platform's 25%, so the
layers above the cells' pin access keep 15%; M2 and M3 keep 25%, and the
placer still sees 25%. The M5 strap pitch is the cause of the residue, but
the tables draw their supply through those straps, and the IR limit failed
with either variant. The residue of run r10 is 15 edges of one track each
(M2 3, M4 9, M6 3), all at the tables' ends and in the bands beside their pin
edges, and detailed routing starts from it. The west mouth carries 518 nets
across the north corridor at global route, 322 of them on M4 and M6 (42% of
their 758 tracks) and 196 on M2; the plan's estimate was 71% of M4 and M6.

7 Pictures
==========

runs/gulch_idb_routed.png shows the strip with the banks, the tables, the
logic density and the wiring of M4 to M7, with an enlarged panel of the west
mouth and the center; runs/crossing_bank_routed.png shows the bank with its
four buffer memories; runs/gulch_idb_congestion.png shows the congestion map
of the first global route and of the route after the repairs, with each edge
over capacity marked by layer, and runs/gulch_idb_congestion.txt lists them.
All come from the layouts of run r10.

8 Results
=========

Both levels gave SIGNOFF PASS in run r10, bank first, with the outline
goals. The following table gives the figures. Slack is sign-off's at every
mode and corner with the 5% derates and the specification's uncertainty.

=====================================  ===================  ===================
Figure                                 crossing_bank        gulch_idb
=====================================  ===================  ===================
Verdict                                SIGNOFF PASS         SIGNOFF PASS
Setup WNS, worst mode and corner       +14.6 ps (func, SS)  +42.5 ps (func, SS)
Hold WNS, worst mode and corner        +3.5 ps (func, FF)   +6.6 ps (func, FF)
Router, routed (extracted)             +11.9 / +4.9 ps      +37.9 / +6.6 ps
Static IR drop (VDD, VSS)              0.36%, 0.39%         1.96%, 2.13%
Power, workload run, TT                43.00 mW             208.26 mW
Die area (goal)                        8,822.6 (8,850) um2  98,994.7 (99,200) um2
Coverage, lines and branches           100%, 100%           100%, 100%
Mutants, all and control               29/30, 20/20         30/30, 19/20
Cells, placed and routed               18,211, 20,457       43,519, 47,562
Banned instances, SLVT share           0, 7.1%              0, 4.9%
Global route overflow                  0                    15 tracks on 15 edges
Detailed route violations              0                    0
=====================================  ===================  ===================

Lines from the top's run:

.. code-block:: text

   slack     setup/func/SS     0.042533 ns (at least 0), u_time.a_step[1]$_SDFFE_PP0P_/QN to u_time.a_offset[63]$_SDFFE_PP0P_/D
   slack     hold/func/FF      0.006603 ns (at least 0), u_side_a.u_ingress.wr_data[51]$_DFFE_PP_/QN to u_side_a.u_ingress.wr_data[37]$_DFFE_PP_/SI
   ir        drop/VSS          2.1309 % (at most 2.5), 14.9 mV at u_bank2 (679.2, 53.469)
   levels    crossing_bank     .../signoff/bank_full/report.json says PASS
   goals     die_area_um2      98995 (at most 99200)
   SIGNOFF PASS gulch_idb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks on the same layouts:

=================================  ==============================================
Check                              Result
=================================  ==============================================
flat timing, func SS               FAIL: setup -65.9 ps on one endpoint (below)
flat timing, func FF               pass, setup +292.9 ps, hold +6.6 ps
flat timing, shift SS and FF       pass, setup +295.3 / +602.0 ps, hold +36.5 / +11.0 ps
scan shift                         pass, 11 chains
four-state, RTL, synthesized       pass, 108,281 samples known
four-state, final netlists         pass, 108,281 samples known, scan_out included
views read back                    pass at both levels, fast below slow at 11 ports
cell use                           pass, 0 banned instances at both levels
bad inputs of every own check      fail as expected
=================================  ==============================================

The flat miss is the scan link from the last flop of the top segment ahead of
bank 3 into the bank's first flop:

.. code-block:: text

   Startpoint: u_side_a.u_credit.u_drop_fifo.entry[136]$_DFFE_PP_ (clk_a)
   Endpoint: u_bank3/u_ba_packet_sync.u_sync.stage2[18]$_DFF_P_ (clk_a), pin SI
   1310.5   data arrival time
   -65.9   slack (VIOLATED)

The scan flops' scan-input checks carry no condition on scan_en, so flat
timing times this link at the functional period, although scan_en is held at
0 in functional mode and the input is never taken there. Sign-off does not
see it, because the bank's view has no setup arc on its scan inputs, as the
bank's own constraints cut their setup like every scan port. The link has
860 ps of wire and repeaters from the center to bank 3, since the segment
ends where the serpentine order ends it. In shift mode at 100 MHz flat
timing passes with +295.3 ps. Ending each segment on the flop nearest its
bank, or cutting the banks' scan inputs' setup in functional mode as for the
scan ports, is the next fix; neither was run.

9 Not run or open
=================

- Flat timing in functional mode at SS fails by 65.9 ps on one scan link
  into bank 3 (section 8). Every other flat run passes.
- Mutant 98 of the top survives (section 4); no proof of equivalence.
- The top's global route leaves 15 edges one track over (section 6), with
  detailed routing clean.
- Placed cells are 116,363 against the about 101,000 of the requirements
  (section 3).
- The bank's hold is +3.5 ps at FF on an input-port path, the smallest
  margin of both levels; flat timing, with the top's real drivers, reads
  +6.6 ps as its worst hold.
- The first-choice case holds a clock in the bench to make all four banks
  ready at once; the specification says nothing about a stopped clock
  outside reset.
- No crosstalk analysis was made. The noise cures that guarded nets over the
  banks are off, and sign-off does not judge noise.
