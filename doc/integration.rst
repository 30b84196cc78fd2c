================================
Gulch-IDB integration notes
================================

1 Block
=======

gulch_idb is a hard macro in the strip between the router cores of domain A and
domain B, 889.92 x 111.24 um, with the A-side ports on its north edge, the B-side
ports on its south edge, and the ring, scan, clk_cfg and rst_cfg_n ports on its west
edge. It contains four copies of the hardened partition crossing_bank (131.76 x
66.96 um), two path table memories and, inside the banks, sixteen buffer memories.
It routes signals on M1 to M7 and carries power on M8 and M9. Ports and behaviour
are given in the Gulch-IDB interface specification, and the floorplan in the
Gulch-IDB implementation plan.

The path slots per bank and direction (PATHS, 8 as delivered) are set for the whole
build by the macro GULCH_PATHS, because the banks are hardened with that value. The
parameter PATHS of gulch_idb takes it by default, and elaboration stops with an error
when the parameter is given another value.

Layout figures below are those of run r12 (commit e0b5c64) unless they name
run r20, the build of release 1.3, whose layouts the hand-off views of section 10
are built from. Pins, outline, grid and pads are the same in both.

2 Pin plan
==========

Every signal pin lies on the die edge of its interface. The north and south pins are
on M5 and the west pins on M4, and the bits of each north and south bus are placed in
order. The following table gives each group of pins with its span along the edge,
measured from the die's lower left corner in the final DEF of run r12. The LEF view
of section 10 holds the exact shapes.

=============================================  =====  =====  ======================
Pins                                           Edge   Layer  Span (um)
=============================================  =====  =====  ======================
a_rx_tdata                                     north  M5     x 323.53 to 335.72
a_crd_count, a_crd_valid, a_crd_hopid          north  M5     x 335.82 to 337.84
a_rx_tkeep, a_rx_tlast                         north  M5     x 346.86 to 349.74
a_rx_tvalid, a_rx_tready                       north  M5     x 355.31 to 355.79
a_time                                         north  M5     x 388.72 to 394.76
clk_a                                          north  M5     x 405.61
rst_a_n                                        north  M5     x 414.16
a_tx_tvalid, a_tx_tready, a_tx_tlast           north  M5     x 465.71 to 466.86
a_tx_tdata, a_tx_tkeep                         north  M5     x 451.79 to 472.14
b_rx_tdata                                     south  M5     x 319.79 to 331.98
b_crd_count, b_crd_hopid                       south  M5     x 340.14 to 349.93
b_rx_tlast, b_rx_tkeep                         south  M5     x 346.96 to 348.78
b_crd_valid                                    south  M5     x 358.09
b_rx_tvalid, b_rx_tready                       south  M5     x 370.19 to 370.76
rst_b_n                                        south  M5     x 370.28
b_time                                         south  M5     x 388.91 to 394.96
clk_b                                          south  M5     x 422.89
b_tx_tdata                                     south  M5     x 435.66 to 447.85
b_tx_tvalid, b_tx_tready, b_tx_tlast           south  M5     x 459.95 to 473.48
b_tx_tkeep                                     south  M5     x 487.21 to 488.65
ring_out_data, ring_out_valid, ring_out_first  west   M4     y 2.51 to 23.34
rst_cfg_n                                      west   M4     y 23.05
ring_in_data, ring_in_valid, ring_in_first     west   M4     y 20.94 to 32.84
clk_cfg                                        west   M4     y 32.46
scan_in, scan_out, scan_en, scan_mode          west   M4     y 6.83 to 86.22
VDD, VSS                                       top    M9     bump pads (section 5)
=============================================  =====  =====  ======================

The pin order along each edge follows from the layout and can change with it. The
edges and layers are fixed by the floorplan scripts.

3 Clocks and resets
===================

The block needs the clocks and resets of the following table. The three clocks are
mutually asynchronous and need no phase relation. Each clock may run at any frequency
up to its rated one. The rates in Gb/s hold at the rated frequencies, and every other
figure is given in cycles. Any clock may stop outside its reset. The block resumes
without loss when it runs again.

=========  ==========  =========  =====  ==================================
Pin        Frequency   Shift      Edge   Reset pin
=========  ==========  =========  =====  ==================================
clk_a      1.2 GHz     100 MHz    north  rst_a_n, with domain A
clk_b      1.0 GHz     100 MHz    south  rst_b_n, with domain B
clk_cfg    200 MHz     100 MHz    west   rst_cfg_n, with the ring
=========  ==========  =========  =====  ==================================

Each clock pin drives one tree inside the block. The following table gives the
insertion delay from each pin to its registers at the slow corner (routed report of
run r12). The bank registers are counted with the tree inside the bank.

=========  =====================
Clock      Insertion delay (ps)
=========  =====================
clk_a      398 to 517
clk_b      397 to 499
clk_cfg    320 to 366
=========  =====================

Each reset is active low and may be asserted asynchronously. It must stay low for at
least 3 cycles of its clock, and the clock must run while it is low. The block
releases it synchronously in its own domain. The domain's tready, tvalid and
crd_valid outputs are set to 0 at the second edge after the pin falls, one cycle
before the logic resets, so no transfer takes place from the third edge on.

rst_a_n should come from the reset of router core A and rst_b_n from that of core B,
because the bridge returns no credits to a core across its own reset. Each domain can
be reset alone, and the other domain then flushes and stalls its ingress until the
reset domain is released (Gulch-IDB interface specification, section 10).

No order is needed among the three reset pins. At power-on both domains are in reset,
and the flush handshake runs in both directions whichever domain is released first
(Gulch-IDB interface specification, section 10.4). The two domain resets must then be
low together, with the figure that section gives. The acknowledge flag of the flush
has no reset of its own, and a formal check of the bank under the block's reset
control found that a side released earlier can see a stale acknowledge and clear its
crossing registers before the other side has flushed (``make
formal-mutant98-assumptions-bad``, case flush_short). Later resets may overlap in any
way. The check covers power-on; a later reset of one domain alone lies beyond the 100
steps to which the second half of that check is bounded. After its pin rises, a domain
walks its path table for 2048 cycles, and its tready rises no later than edge 4 + 2048
+ 16 once the other domain has finished its flush. The ring node forwards words during
its own reset, so rst_cfg_n can be released before or after the domain resets. In
shift mode the internal resets follow the pins, so all three pins must be held high
while the chains shift.

4 Port budgets
==============

Each port has a share of its clock's period outside the block, which the chip must
meet. Input delays are measured from the clock edge at the block's registers to the
arrival at the pin, and output delays from the pin to the capturing register outside,
setup included. Both count from the mean clock arrival of the block's registers on
the port's clock. The hand-off constraints of section 10 name the register nearest
that mean as the reference pin of every port delay.

The following table gives the functional budgets. Every minimum delay is 0, so an
input must not change before the reference edge, and the chip's capture of an output
must need no hold time past that edge.

=====================================  =======  =======  ==================
Ports                                  Clock    Period   Max delay
=====================================  =======  =======  ==================
inputs a_rx_*, a_tx_tready, a_time     clk_a    833 ps   360 ps
outputs a_rx_tready, a_tx_*, a_crd_*   clk_a    833 ps   360 ps
inputs b_rx_*, b_tx_tready, b_time     clk_b    1000 ps  400 ps
outputs b_rx_tready, b_tx_*, b_crd_*   clk_b    1000 ps  400 ps
ring_in_*, ring_out_*                  clk_cfg  5000 ps  2500 ps
scan_in, scan_out [0, 2, 4, 6, 8]      clk_a    833 ps   360 ps, hold only
scan_in, scan_out [1, 3, 5, 7, 9]      clk_b    1000 ps  400 ps, hold only
scan_in, scan_out [10]                 clk_cfg  5000 ps  2500 ps, hold only
=====================================  =======  =======  ==================

Scan data moves only in shift mode, so in functional mode the scan ports are timed
for hold alone. In shift mode every clock runs at 10 ns and the tester has 2 ns of
the period on every port, input and output.

The remaining constraints of both modes are given in the following table.

============================================  ===========================================
Item                                          Value
============================================  ===========================================
driver of every input                         BUFx4_ASAP7_75t_R
load on every output                          5 fF
slew limit, fanout limit                      250 ps, 32
clock uncertainty, setup                      27 ps clk_a, 30 ps clk_b, 150 ps clk_cfg
clock uncertainty, hold                       8 ps
on-chip variation                             5% early and late, cells and wires
rst_a_n, rst_b_n, rst_cfg_n, functional mode  one period of their own clock, no hold
rst_a_n, rst_b_n, rst_cfg_n, shift mode       5 ns, no hold
crossings between the clocks                  833 ps, 1000 ps where clk_a is not involved
============================================  ===========================================

5 Supply
========

The block has one supply pair, VDD and VSS, and no power switch. Its M8 and M9 straps
form a mesh over the whole strip, and M8 and M9 carry no signal. The supply pins are
bump pads on the M9 straps, at the points where the chip's bumps must connect, since
sign-off feeds the grid only through them. The following table gives the pads of run
r12.

=====  ====  ===========================  ======================
Rail   Pads  Columns (x of centre, um)    Rows (y of centre, um)
=====  ====  ===========================  ======================
VDD    34    34.38 + 50 k, k = 0 to 16    30.62 and 80.62
VSS    36    9.38 + 50 k, k = 0 to 17     30.62 and 80.62
=====  ====  ===========================  ======================

Each pad is 16 um long and covers a bundle of two 2 um M9 straps whose centres lie
6 um apart, with a pin shape on each strap. The M9 straps of each rail repeat every
50 um along the strip.

The static IR drop limit of the block is 3% of the supply per rail, counted from the
bump pads, and is shared as 2.5% for the top and 0.5% for the bank, because a bank's
grid hangs from the top's grid at its M6 supply pins and the two drops add. The
following table gives the drops of run r20 on the workload run's power.

=====  ==========  ==========  =================
Rail   Top         Bank        Block, pad to cell
=====  ==========  ==========  =================
VDD    1.96%       0.36%       2.32%
VSS    2.13%       0.39%       2.52%
=====  ==========  ==========  =================

The drop ahead of the pads (package, bumps and any chip grid above M9) is not part of
the block's 3%. Of that 3%, the block leaves 0.48% on VSS and 0.68% on VDD unused,
which is the share that the chip may add where it holds every cell within 3% of the
supply. The block's power at the typical corner is 206.58 mW on the workload run,
42.91 mW of it in each bank (run r20).

6 Register ring
===============

The ring node can sit at any position in the chip's register ring. It forwards every
word with one clk_cfg cycle of latency, also during its reset, so it never breaks the
chain. Its node ID is 0x1D, set by the parameter NODE_ID of gulch_idb.

7 Time inputs
=============

a_time and b_time carry the 64-bit time of each domain, synchronous to clk_a and
clk_b and sampled on their rising edges. Both must count in the same unit, because the
bridge adds their difference to the timestamps of time-sync packets. The difference
includes the sampling delay: b_time is sampled at the second to fourth rising clk_b
edge after the clk_a edge that samples a_time.

8 Software
==========

After a domain's reset the table of its source direction is all zero. A ring access
waits for the clear walk, so software can start writing 4 cycles of the domain's
clock plus 3 clk_cfg cycles after its reset pin rises. The table of a direction is
programmed as follows:

1. Assign each path a bank (0 to 3), a slot from 0 to PATHS - 1 (0 to 7 as
   delivered) and a region of its budget in beats, for up to 4 x PATHS paths per
   direction. Regions of one bank and direction must not overlap, so their budgets
   sum to 128 or less, and a slot serves one incoming HopID only.
2. Write WDATA_HI with entry bits 38:32, then write the entry with bits 31:0. Set the
   parity bit so that the XOR of all 39 bits is 0, and set enable = 1.
3. Set the aggregate budget of the domain if 512 does not suit.
4. Start a time snapshot (TIME_SNAP) once both domains are running, and again after
   every reset of either domain.

The source core sets the credit counter of each path to the entry's budget once,
before the path is first enabled after the core's own reset. From then on it only
debits packets and adds the count of every record on its credit port. It never sets
a counter back to the budget, because records of a path can still be on their way
when the path's slot reads idle. The core must not send a packet of n beats with
fewer than n credits.

After a reset of its own domain, the core starts every path again from its budget once
the table has been rewritten. After a reset of the other domain, the core keeps its
counters, because the flush returns every credit that the bridge held. A path is
changed only by the sequence of the Gulch-IDB interface specification, section 11,
and when that changes the budget the core adds the difference between the new and
the old budget to the path's counter.

For full rate on one path the budget must cover the credit round trip, 21.45 + 1.909
(n - 1) beats for AB and 22.45 + 1.909 (n - 1) for BA with n-beat packets, rounded up
(52 and 53 for 17-beat packets; Gulch-IDB implementation plan, section 5.4). That figure assumes a core that can send a beat two cycles after a credit
record appears on its pins.

9 Scan
======

The block has eleven scan chains on scan_in[10:0] and scan_out[10:0] (Gulch-IDB
implementation plan, section 8). No chain crosses a clock domain. Chains 0 to 7 run
through a segment of the top's flops and then through one chain of a bank, so every
chain of clk_a and clk_b has about the same length. In shift mode scan_en and
scan_mode are 1, every clock runs at 100 MHz and the internal resets follow the reset
pins. In functional mode both are held at 0, and every scan output then holds a known
value once reset has acted. The scan flops have an inverting output only, so a chain
can invert its data.

The following table gives the chains, their lengths and polarity as the scan shift
check of run r12 traced them.

=======  =======  ========================  ============================  =======  ========
Chain    Clock    Flops                     Ports                         Length   Inverts
=======  =======  ========================  ============================  =======  ========
0        clk_a    top, then bank 0          scan_in[0], scan_out[0]       3,134    no
1        clk_b    top, then bank 0          scan_in[1], scan_out[1]       3,132    no
2        clk_a    top, then bank 1          scan_in[2], scan_out[2]       3,134    no
3        clk_b    top, then bank 1          scan_in[3], scan_out[3]       3,132    no
4        clk_a    top, then bank 2          scan_in[4], scan_out[4]       3,134    no
5        clk_b    top, then bank 2          scan_in[5], scan_out[5]       3,132    no
6        clk_a    top, then bank 3          scan_in[6], scan_out[6]       3,134    no
7        clk_b    top, then bank 3          scan_in[7], scan_out[7]       3,132    no
8        clk_a    top                       scan_in[8], scan_out[8]       3,134    no
9        clk_b    top                       scan_in[9], scan_out[9]       3,135    yes
10       clk_cfg  top                       scan_in[10], scan_out[10]     179      yes
=======  =======  ========================  ============================  =======  ========

The tester's shift time follows the longest chain, 3,135 cycles of 10 ns.

10 Hand-off views
=================

``make views`` builds the views of both levels from the final layouts into
build/views/crossing_bank and build/views/gulch_idb. The chip uses the views of
gulch_idb, which contain the banks. The bank's views serve hierarchical timing and
checks, and its functional views are those that the top was laid out and timed with.
Each view is rebuilt when the content of the final layout that it comes from changes.

Release 1.3 builds the top again from its RTL, so the chip takes both levels'
views from the same build. Release 1.2's views (the first ECO's top and release
1.1's bank) are rebuilt from the commit of release 1.2. The following table lists
the views of a level LEVEL.

============================  ==========================================================
File                          Content and source
============================  ==========================================================
LEVEL.gds                     the final layout; the top's has the bank layout merged in
LEVEL.lef                     abstract written from the final database: signal pins,
                              supply pins (M6 bank, M9 top) and an obstruction over the
                              whole outline on every layer that the layout uses (M1 to
                              M6 bank, M1 to M9 top)
LEVEL_CORNER.lib              timing model at SS (slow), TT (typical) and FF (fast),
                              each written in a session that reads only its corner's
                              libraries, from the functional constraints without the
                              input driving cell, on the parasitics of LEVEL.spef; the
                              bank's also carry setup arcs on its scan inputs
LEVEL_shift_CORNER.lib        timing model of shift mode at the same three corners,
                              written in the same way from the shift constraints, the
                              top's over the bank's shift view
LEVEL.v                       netlist without supplies and without fill, decap, tap and
                              endcap cells
LEVEL.supply.v                netlist with VDD and VSS connected, every cell included
LEVEL.spef                    parasitics extracted in OpenROAD with the kit's extraction
                              rules and the platform's via resistance
LEVEL.MODE.sdc                constraints of the func and shift modes, written from a
                              session on the final layout with every budget resolved to
                              a number and a reference pin; they read no other file
============================  ==========================================================

The kit's extraction rules hold one extraction model, so one SPEF serves the slow,
typical and fast corners, as it does in sign-off.

LEVEL.spef and the timing models come from OpenROAD's extraction of the final DEF,
with each cut layer at the platform's via resistance, as sign-off extracts. The
router's own extraction gives the vias no resistance, and on a trial layout it read a
write-bus bit of eight repeater stages 19 ps faster than sign-off did (run r20). Both
levels' routed ECOs time on the same extraction.

The functional constraints cut the setup from the bank's scan inputs, which move
data in shift mode only. The bank's functional views are written with that cut
lifted, so scan_in[0] has setup and hold arcs on clk_a and scan_in[1] on clk_b, and
the top times the scan links into the banks through them. Every other arc is as the
functional constraints give it.

The following table compares three arcs of the bank's slow view with sign-off's
figures for the same paths, on a build of commit e67a360 at release 2.0's
constraints (clk_a at 833 ps) and the slack check of sign-off alone. Each arc is
read at the slews and load of sign-off's path (clock 33.6 ps at launch and 32.4 ps at
capture, data 17.8 ps at a_wr_size[0] and 21.6 ps at scan_in[0], 5 fF on the output).
Sign-off's figures count from the clk_a pin, after its driving cell, and leave out
the 27 ps uncertainty. Sign-off's report gives the two input paths in full and the
output path by its slack alone, so all three were split into arcs in a timer session
on sign-off's own SS parasitics and constraints, which gave the same slacks (28.9,
17.4 and 11.7 ps) and the same worst setup and hold. The last column is that session
with the derates taken off. The router's column is the same view written from the
router's extraction of the same layout.

==================================  ===============  ============  ==========  ==========
Arc, slow corner (ps)               View, router's   View, with    Sign-off    Sign-off,
                                    extraction       via R                     no derate
==================================  ===============  ============  ==========  ==========
clk_a to a_push_valid, rise, late   292.3            291.4         304.8       290.3
a_wr_size[0] setup to clk_a, fall   -13.2            -13.2         -11.2       -23.0
scan_in[0] setup to clk_a, fall     -9.0             -9.4          -9.1        -21.3
(shift mode at sign-off)
==================================  ===============  ============  ==========  ==========

The via resistance moves the bank's arcs by 1 ps or less, since its port paths are
short. The setup arcs lie within 2 ps of sign-off's derated figures. The
clock-to-output arc matches sign-off's figure without derate, and the top's
constraints derate it as a cell: through u_bank0 a timer session on the top read
296.5 ps with the 5% derate and 282.4 ps without it. The scan_in[0] arc of the functional view equals
that of the shift view.

``make views-check`` reads each view once in a fresh session of the router and keeps
the session's log as readback_NAME.log beside the views. It reads the LEF on the
technology LEF, each Liberty file alone, and each netlist linked with its SPEF and
the constraints of each mode. The bank's LEF and Liberty are read where they are
used, linked into the top's netlist at each corner, the shift views with the top's
shift constraints. A read-back fails on an error, on a constraint that names no
object, on a log that lacks the read of its view, and on an SDC that sources a file
or reads the environment. The same target compares the clock-to-output arcs of the
slow and fast timing views of each mode and fails unless the fast view is the faster
one.

The same target reads the GDS of each level with KLayout and keeps the result as
gds_check.txt beside the views. The check requires the following:

- The GDS has one top cell, named after the level, and its bounding box and die
  outline equal the SIZE of the level's LEF at the LEF's origin.
- Every shape lies on a layer and datatype that the platform's KLayout technology
  names in its stream-out map or its layer properties. The stream-out reads a
  run-time copy of that technology which leaves the DEF's placement blockages out.
- The top holds a crossing_bank cell with layout, placed as often as the netlist has
  banks, and every cell of the bank's own GDS is found in it with the same distinct
  shapes and placements.
- The memories (fakeram7_2048x39 in the top, sram_2clk_128x64 in the bank) are placed
  as often as the netlist has them and have no layout, and no other cell is empty
  unless the level's GDS_ALLOW_EMPTY names it.

``make views-check-bad`` shows these checks failing on bad inputs: a bank timing view
cut off in its first pin, a fast view that carries the slow figures, an SDC that
sources a file, and three small GDS files written at run time. The first is a top of
the wrong outline with a layer outside the kit, empty banks and no table, the second
a top whose bank is not the bank's GDS and is placed three times, the third the
bank's GDS handed off as the top, and the fourth the bank's GDS with one shape on
layer 31/0.

The following table gives the clock-to-output figures of a few outputs of the top's
views built from the r12 layouts, at the least clock slew and load of each table.

==============  =======  ==================  ==================
Output          Clock    Slow, early/late    Fast, early/late
==============  =======  ==================  ==================
a_tx_tvalid     clk_a    574.3 / 606.5 ps    324.8 / 337.3 ps
a_crd_valid     clk_a    584.3 / 610.7 ps    327.3 / 338.5 ps
b_tx_tvalid     clk_b    580.9 / 618.8 ps    333.7 / 348.2 ps
ring_out_valid  clk_cfg  554.7 / 590.0 ps    320.6 / 335.7 ps
==============  =======  ==================  ==================

11 What the chip must not assume
================================

The views stand for the block within the limits below.

- The memories have no layout in the GDS. fakeram7_2048x39 (two path tables) and
  sram_2clk_128x64 (four in each bank) are empty cells there, placed from their LEF
  abstracts, and neither the kit nor the project has a layout for them.
- The memory timing views are typical only. sram_2clk_128x64 is the project's own
  view of the kit's single-port memory with a second clock, and each corner reads a
  copy of its typical data. Both memories are derated by 10% each way. Every timing
  figure through a memory, in the views and in sign-off, is an estimate.
- The IR drop figures rest on estimated memory power, 3 mW per sram_2clk_128x64 and
  5 mW per fakeram7_2048x39.
- Each timing view models one mode. LEVEL_CORNER.lib holds functional mode and
  LEVEL_shift_CORNER.lib shift mode, and each is valid only with scan_en and
  scan_mode held as its constraints hold them (0 for functional, 1 for shift).
- In the top's GDS the standard cells and vias that the bank also uses carry each of
  their shapes twice, because the merge adds the bank GDS's copy of each such cell
  to the one already read. The shapes coincide exactly.
- The timing views come from the router's timer. On the r12 layout it reads the top's
  functional setup slack at the slow corner as +29.7 ps where sign-off reads
  +36.8 ps, and hold at the fast corner as +8.7 ps where sign-off reads +8.1 ps
  (run r12).
- The reference pins of the hand-off constraints, the pin order along each edge and
  the chain lengths belong to the r12 layout and change with a new one. Sign-off
  times one corner at a time and can choose another register near the mean as a
  port's reference. Flat timing of the hand-off netlists reads the hand-off
  constraints; read flat, the mode's own constraints would take the banks'
  registers into the mean and move the reference (run r12).
- The scan links from the top into the banks get no timing repair for the functional
  period, since a bank's view has no setup arc on its scan inputs. Flat timing of the
  hand-off netlists reads +36.0 ps on the worst of them at the slow corner (run r12).
  Functional mode never takes a scan input.

11 Vertical derivative
======================

The vertical derivative is the same block for a slot between domain A's core to
the west and domain B's core to the east. It is 111.24 x 889.92 um, with the A-side
ports on its west edge, the B-side ports on its east edge, and the ring, scan,
clk_cfg and rst_cfg_n ports at the west end of its south edge. Its partition
crossing_bank is 66.96 x 131.76 um. Function, ports, clocks, port budgets, supply
limits and software are those of the strip, and its hand-off views (the same files
as in section 10) are written from its own layouts by ``make VARIANT=vertical views``
into build/vertical/views. The following table gives its pins in the final DEF of
run r24 (commit 23a8090). Every pin lies on the die edge.

=============================================  =====  =====  =========================
Pins                                           Edge   Layer  Span (um)
=============================================  =====  =====  =========================
a_rx_tdata, a_rx_tkeep, a_rx_tlast, valid      west   M4     y 328.43 to 355.69
a_time                                         west   M4     y 346.86 to 352.91
a_crd_count, a_crd_valid, a_crd_hopid          west   M4     y 353.39 to 357.52
clk_a, rst_a_n                                 west   M4     y 355.40, 355.50
a_tx_tdata, a_tx_tkeep, a_tx_tlast, valid      west   M4     y 528.20 to 542.22
b_rx_tdata, b_rx_tkeep, b_rx_tlast, valid      east   M4     y 328.33 to 356.46
b_time                                         east   M4     y 347.92 to 353.96
b_crd_count, b_crd_valid, b_crd_hopid          east   M4     y 354.06 to 357.52
clk_b, rst_b_n                                 east   M4     y 355.40, 356.36
b_tx_tdata, b_tx_tkeep, b_tx_tlast, valid      east   M4     y 528.20 to 549.13
scan_in, scan_out, scan_en, scan_mode          south  M5     x 6.35 to 14.22
rst_cfg_n, ring_out_*                          south  M5     x 14.32 to 17.87
clk_cfg, ring_in_*                             south  M5     x 16.81 to 20.94
VDD, VSS                                       top    M9     bump pads, below
=============================================  =====  =====  =========================

The domain pins keep off the span of the path tables (y 359.5 to 526.1), whose
backs face the long edges. The supply pins are bump pads on the M9 straps, which
run along the block here: 36 pads a rail in 18 rows every 50 um (y 19.96 to 869.96),
on two bundles of each rail, their pinned straps centred at about 17 and 67 um
(VSS) and 42 and 92 um (VDD).
