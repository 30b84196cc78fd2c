=====================================================
r12  Scan links into the banks and flat timing
=====================================================

Run r12 is the whole sign-off of both levels from a fresh clone, made by
``make signoff`` on the tree of commit e0b5c64: layouts, hand-off views, the
whole sign-off run of each level (bank first) and the project's own checks.
On the way, a trial layout of commit 6ee88a3 was built in a copy of the r10
build and judged by a sign-off run of the timing group only and by flat
timing; its DEF is the same file as run r12's, byte for byte, so the trial
figures below are run r12's. Run r13 then applied the release bars to the
same build.

1 The miss of run r10
=====================

Flat timing of run r10 failed in functional mode at SS by 65.9 ps on the
scan link from u_side_a.u_credit.u_drop_fifo.entry[136] into
u_bank3/u_ba_packet_sync.u_sync.stage2[18] (pin SI). Three things met there:

- The scan flops' scan-input checks carry no condition on scan_en, so flat
  timing times every scan link at the functional period.
- The bank's timing view has no setup arc on scan_in, because the bank's
  constraints cut the setup of its scan ports (scan data moves in shift mode
  only). Neither the router's repair nor the top's sign-off saw the link.
- The segment of top flops ahead of each bank was cut from the band order of
  the stitching and ended wherever that order left it. The segment into
  bank 3 ended at x = 341 um, and bank 3's scan inputs lie on the die's east
  edge at x = 888.8 um (the banks' scan inputs are on their west edges, and
  banks 2 and 3 are mirrored), so the link ran 552 um through 11 repeaters
  and took 755 ps from QN to SI.

2 Fix: segments near their banks
================================

Each segment now takes the top flops of its clock nearest to its bank's scan
input, the bank farthest from the clock's flops choosing first, keeps the
band order among them, and ends on the allowed flop nearest to the input
(flow/scan.tcl). The stitching reports the distance at global placement:

.. code-block:: text

   [INFO FLW-0916] chain 0 ends 234.8 um from its block's scan input
   [INFO FLW-0916] chain 2 ends 206.8 um from its block's scan input
   [INFO FLW-0916] chain 4 ends 237.5 um from its block's scan input
   [INFO FLW-0916] chain 6 ends 307.2 um from its block's scan input
   [INFO FLW-0916] chain 1 ends 237.9 um from its block's scan input
   [INFO FLW-0916] chain 3 ends 207.8 um from its block's scan input
   [INFO FLW-0916] chain 5 ends 199.6 um from its block's scan input
   [INFO FLW-0916] chain 7 ends 297.6 um from its block's scan input

The rest of the placement moves the flops again. A probe script (not
committed), which traced each bank scan input back through its repeaters to
its flop in the final databases, gave these distances:

===========  ================  ================
Link         r10 (um)          r12 (um)
===========  ================  ================
u_bank0 a    364               329
u_bank0 b    228               317
u_bank1 a    357               215
u_bank1 b    384               200
u_bank2 a    285               248
u_bank2 b    264               216
u_bank3 a    552               378
u_bank3 b    555               358
all links    27,281            27,072
===========  ================  ================

("a" is the clk_a chain, "b" the clk_b chain; the last row is the sum over
all 11,896 scan links of the top.) The banks' scan inputs face away from the
center, so no ordering of the top's flops brings these links below about
200 um.

3 Fix: the flat run's port references
=====================================

The first flat run on the trial layout passed at SS and failed hold at FF:

.. code-block:: text

   FLAT func fast  setup WNS    293.5 ps TNS        0.0 ps  hold WNS     -1.7 ps TNS       -4.6 ps
   FLAT shift fast  setup WNS    602.3 ps TNS        0.0 ps  hold WNS     -0.8 ps TNS       -0.8 ps

The worst path was the input a_rx_tdata[93] into
u_side_a.u_ingress.i0_data[93], with its input delay counted from 242.8 ps.
Sign-off times the same path from 252.6 ps and reads +8.1 ps. The mode's
constraints choose each port delay's reference register nearest the mean
clock arrival when they are read; read flat, the mean takes in the banks'
registers as well and falls 10 ps earlier. The hand-off constraints of
``make views``, which the chip is given, name the reference registers that
the top's own registers give, as sign-off does. Flat timing of the routed
levels now reads those hand-off constraints (tests/checks.mk); the placed
estimate keeps the mode's own. No exception was added or changed.

4 Results
=========

Both levels gave SIGNOFF PASS in run r12, bank first, with the outline goals,
and every own check passed. Slack is sign-off's at every mode and corner
with the 5% derates and the specification's uncertainty. The bank's layout
is the same as run r10's (same DEF), so its figures are unchanged.

=====================================  ===================  ===================
Figure                                 crossing_bank        gulch_idb
=====================================  ===================  ===================
Verdict                                SIGNOFF PASS         SIGNOFF PASS
Setup WNS, worst mode and corner       +14.6 ps (func, SS)  +36.8 ps (func, SS)
Hold WNS, worst mode and corner        +3.5 ps (func, FF)   +8.1 ps (func, FF)
Static IR drop (VDD, VSS)              0.36%, 0.39%         1.96%, 2.13%
Power, workload run, TT                43.00 mW             208.64 mW
Die area (goal)                        8,822.6 (8,850) um2  98,994.7 (99,200) um2
Coverage, lines and branches           100%, 100%           100%, 100%
Mutants, all and control               29/30, 20/20         30/30, 19/20
Cells, placed and routed               18,211, 20,457       44,330, 48,632
Logic area, routed                     3,360.0 um2          8,388.3 um2
Banned instances, SLVT share           0, 7.1%              0, 6.1%
Global route overflow                  0                    13 tracks on 13 edges
Detailed route violations              0                    0
=====================================  ===================  ===================

Lines from the top's run:

.. code-block:: text

   slack     setup/func/SS     0.036812 ns (at least 0), u_side_a.u_egress.e2_offset_high[17]$_DFFE_PP_/QN to u_side_a.u_egress.u_output.entry[127]$_DFFE_PP_/D
   slack     hold/func/FF      0.008078 ns (at least 0), a_rx_tdata[93] to u_side_a.u_ingress.i0_data[93]$_DFFE_PP_/D
   ir        drop/VSS          2.1309 % (at most 2.5), 14.9 mV at u_bank2 (679.2, 53.469)
   levels    crossing_bank     .../signoff/bank_full/report.json says PASS
   goals     die_area_um2      98995 (at most 99200)
   SIGNOFF PASS gulch_idb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks on the same layouts:

=================================  ====================================  ====================================
Check                              r10                                   r12
=================================  ====================================  ====================================
flat timing, func SS               FAIL: setup -65.9 ps                  pass, setup +36.0, hold +28.2 ps
flat timing, func FF               pass, setup +292.9, hold +6.6 ps      pass, setup +281.4, hold +7.5 ps
flat timing, shift SS              pass, setup +295.3, hold +36.5 ps     pass, setup +308.3, hold +38.4 ps
flat timing, shift FF              pass, setup +602.0, hold +11.0 ps     pass, setup +602.3, hold +11.5 ps
scan shift                         pass, 11 chains                       pass, 11 chains, longest 3,135
four-state, final netlists         pass, scan_out included               pass, scan_out included
views read back                    pass at both levels                   pass at both levels
cell use                           pass, 0 banned instances              pass, 0 banned instances
bad inputs of every own check      fail as expected                      fail as expected
=================================  ====================================  ====================================

The worst path of flat timing in functional mode at SS is now the link into
bank 3 on clk_a, from u_side_a.flush_idle[2], with +36.0 ps: 654 ps from QN
to SI through nine repeaters, which repair for slew and load only, since the
bank's view gives the link no setup check.

5 Cells
=======

The new order changed the top's placement. The following table gives the
top's cells by stage (``make stage-cells``); the bank's are unchanged.

=================  ======  ======  ======  ======  ======  ======
Stage              r10                     r12
-----------------  ----------------------  ----------------------
..                 cells   hold    um2     cells   hold    um2
=================  ======  ======  ======  ======  ======  ======
synthesis          31,609  0       5,594   31,609  0       5,594
scan swap          31,623  0       6,462   31,623  0       6,462
global placement   42,630  0       7,314   42,669  0       7,260
placement repair   43,519  0       7,364   44,330  0       7,362
clock tree         44,112  0       8,195   44,957  0       8,013
hold repair        45,874  1,762   8,345   46,762  1,805   8,166
global route       47,560  2,673   8,482   48,628  2,865   8,388
final              47,562  2,673   8,482   48,632  2,865   8,388
=================  ======  ======  ======  ======  ======  ======

Placement's slew and load repair added 1,665 buffers against 893 in run r10.
A probe of the placed databases (not committed) traced where each such
buffer's output goes: those ahead of flops' D inputs rose from 543 to 1,128,
those ahead of the banks' write-data pins from 171 to 261, and those on scan
links from 13 to 19. Why the data nets to flops needed more slew repair after
the new order was not traced further. Placed cells in all are 117,174
(18,211 x 4 + 44,330) against 116,363 in run r10, and the top's routed logic
area fell from 8,482 to 8,388 um2.

6 Pictures
==========

runs/gulch_idb_routed.png and runs/gulch_idb_congestion.png (with
runs/gulch_idb_congestion.txt) come from the layouts of run r12; the bank's
pictures are unchanged. The top's global route leaves 13 edges one track over
the adjusted capacity (M2 5, M4 6, M6 2), all at the tables' ends and in the
bands beside their pin edges, against 15 in run r10; detailed routing is
clean.

7 Not run or open
=================

- Mutant 98 of the top survives; no proof of equivalence (run r10).
- The top's global route leaves 13 edges one track over (section 6).
- Placed cells are 117,174 against the about 101,000 of the requirements
  (section 5).
- The scan links into the banks keep no setup margin of their own in
  functional mode beyond what flat timing reads (+36.0 ps at SS); the flow
  does not repair them for timing, because the bank's view has no setup arc
  on its scan inputs.
- No crosstalk analysis was made.
