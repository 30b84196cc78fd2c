=================================
Gulch-IDB implementation plan
=================================

1 Design
========

Gulch-IDB carries USB4 transport packets between the router cores of domain A
(clk_a, 1.2 GHz) and domain B (clk_b, 1.0 GHz), and a register ring node on clk_cfg
(200 MHz) configures it. Each direction has an ingress and a path table at the top in
its source domain, a buffer in each of four crossing banks, and an egress and a credit
return at the top. The ports, formats, registers and reset behaviour are specified in
the Gulch-IDB interface specification. This plan gives the structure, the pipelines,
the floorplan and clocking, and derives the main sizes and margins.

The block is a strip between the two router cores. Its north long edge faces core A
and carries the A-side ports, and its south long edge faces core B. The four banks
lie in one row along the strip, and the top logic and both path tables sit in a
center region between banks 1 and 2. Buses run along the strip in a corridor on each
long edge.

PATHS, the bank outline and the strip were set from synthesis and placement (runs
r04 and r05), and the other sizes are derived from the stage lists of section 5. The
measured figures are collected in section 11.

2 Levels and names
==================

The design has two levels. The names in the following table are fixed, because the
sign-off configurations and limits use them.

=====================================  ===========================================
Item                                   Name
=====================================  ===========================================
top level                              gulch_idb
partition, placed four times           crossing_bank (u_bank0 to u_bank3)
path table macro, 2 at the top         fakeram7_2048x39, behind sram_table
buffer macro, 4 per bank               sram_2clk_128x64, behind sram_buffer
clock gate wrapper                     clock_gate
synchronizer wrapper                   sync_2ff
reset synchronizer                     reset_sync
sizing parameter                       PATHS, slots per bank and direction, 8
build's PATHS, for top and banks       macro GULCH_PATHS, package BUILD_PATHS
modes                                  func, shift
clocks                                 clk_a, clk_b, clk_cfg
resets, active low                     rst_a_n, rst_b_n, rst_cfg_n
=====================================  ===========================================

The kit has no two-clock memory. sram_2clk_128x64 is the project's own view, made at
build time by a committed script from the kit's single-port 128x64 view, with the
same footprint and layers, a write port on clk0 and a read port on clk1. Its Liberty
data are typical only and are derated by 10% in sign-off, so every figure that rests
on it is an estimate. One sram_buffer of two such macros (low and high 64 bits) holds
the 128 x 128-bit buffer of one direction in a bank, which makes 16 buffer macros and
18 macros in all.

3 Clocks, resets and modes
==========================

The clocks are listed in the following table. All three are mutually asynchronous,
and every crossing between them passes a sync_2ff or a Gray-coded count.

=========  =========  ================  ==================  =====  ==========
Clock      Period     Setup unc.        Hold unc.           Edge   Shift mode
=========  =========  ================  ==================  =====  ==========
clk_a      0.833 ns   27 ps             8 ps                north  10 ns
clk_b      1.000 ns   30 ps             8 ps                south  10 ns
clk_cfg    5.000 ns   150 ps            8 ps                west   10 ns
=========  =========  ================  ==================  =====  ==========

Each reset pin goes through reset_sync in its own domain, which captures the pin
asynchronously and releases it synchronously, and then through two plain flops. Every
synchronous reset and every reset flag sent to another domain therefore changes only
on a clock edge. All other registers reset synchronously or not at all (data and
crossing registers), because no ASAP7 scan flop has an asynchronous reset. In shift
mode (scan_en = 1, scan_mode = 1) every clock runs at 10 ns and the internal resets
are taken from the pins.

The two modes are given in the following table.

======  =========  =========  ================================================
Mode    scan_en    scan_mode  Timing
======  =========  =========  ================================================
func    0          0          the periods above, port budgets of section 10
shift   1          1          10 ns on every clock, resets from the pins
======  =========  =========  ================================================

4 Units
=======

The same units are built for both directions. The following table lists the AB
direction, and BA exchanges the clocks, corridors and pin edges.

==================  =====  =========  =====================================================
Unit                Level  Clock      Function
==================  =====  =========  =====================================================
ingress             top    clk_a      input register, HEC, table read, checks, aggregate
                                      check, drop decision, write bus register, drop hold
path_table          top    clk_a      sram_table, clear walk, ring access handshake
credit_aggregate    top    clk_a      aggregate count against A_AGG_BUDGET
credit_return       top    clk_a      4-entry record buffer per bank, 16-record drop
                                      FIFO, merge into the a_crd output register
egress              top    clk_b      6-entry staging FIFO per bank, round robin by
                                      packet, relabel, timestamp addition, HEC, TKEEP
                                      and TLAST, 2-entry output queue
time_offset         top    all        a_time and b_time snapshots, offsets per direction
ring_node           top    clk_cfg    forwarding, decode, register map, access handshakes
reset_control       top    each       reset_sync, flush handshake flags, bank flush
bank_writer         bank   clk_a      boundary register, per-path check, region address,
                                      slot registers, packet commit, freed count
pointer_sync        bank   both       Gray packet and beat counts per slot, sync_2ff
bank_reader         bank   clk_b      round robin by packet, memory read, push to the top
                                      under 6 push credits, drained status
bank credit return  bank   clk_a      16-record drop FIFO and hold, record arbitration,
                                      4 record credits
==================  =====  =========  =====================================================

Every bank port is registered inside the bank. The top drives each bank input from a
register and registers each bank output, so a corridor crossing takes one full cycle
from flop to flop. The AB write bus is shared by the four banks, which the ingress
writes one packet at a time, and only its valid bit is separate per bank.

5 Credit flow and pipelines
===========================

The source core debits a path's credits when it sends a packet. The bank reserves
them in the slot's consumed count at the per-path check. When the reader reads a beat,
its free-running beat count steps, crosses to the source side in Gray code, and the
difference from the last value seen is moved from consumed to pending. The bank then
sends the slot's whole pending count as one record, and the top merges the records of
the four banks and its own drop records into the credit port. Stages below are
counted in rising edges, for the AB direction.

5.1 Write pipeline
------------------

The following table lists the stages of the header beat, with edge 0 the beat's
transfer on a_rx. Later beats of the packet follow one per cycle.

=====  ======  =====  ======================================================
Edge   Stage   Level  Register loaded at the edge
=====  ======  =====  ======================================================
0      IN      top    input register
1      LK      top    table address (macro input), HEC result, n from Length
2      CK      top    entry, aggregate limit (budget minus n)
3      AG      top    checks, aggregate count (+ n on pass), write bus register
4      B0      bank   boundary register
5      B1      bank   check operands (B1 register)
6      W       bank   consumed count, write offset, drop FIFO entry, buffer write
7      C       bank   packet count Gray register (last beat only)
=====  ======  =====  ======================================================

The per-path loop closes in B1. The bank forms budget minus n from the B0 register in
parallel with the read of the slot's consumed count, so the loop holds only a
compare, an 8-bit addition of the freed beats and n, and a select. A drop decided in
B1 enters the bank's drop FIFO at edge 6 and the bank's record register at edge 7
when that register holds a record credit. A drop decided at the top enters the top's
drop FIFO with the packet's last beat.

5.2 Read pipeline
-----------------

The following table lists the reader and egress stages in clk_b for a packet that
finds the reader and the egress idle, with edge 0 the first clk_b edge after the
Gray packet count changes.

=====  ======  =====  ==========================================================
Edge   Stage   Level  Register loaded at the edge
=====  ======  =====  ==========================================================
0      S1      bank   synchronizer stage 1
1      S2      bank   synchronizer stage 2
2      CA      bank   next packet's slot, address and offset (round robin)
3      RD      bank   buffer read (macro address), beat count
4      PU      bank   push register (bank output), beat count Gray register
5      ST      top    staging FIFO entry, packet granted by the egress
6      E1      top    beat taken from the FIFO head
7      E2      top    HEC, timestamp low half plus offset, carry, TKEEP, TLAST
8      OUT     top    timestamp high half, output queue head (b_tx register)
=====  ======  =====  ==========================================================

The reader chooses the next read address in the cycle that the header leaves the
memory, and a one-beat packet is known from its Length alone, so packets follow each
other with no idle cycle. This path runs from the memory's read clock to its address
pins in one cycle and is budgeted at 60% of clk_b, an estimate because it rests on the
typical-only memory view. The outgoing HopID is written into the header as the beat
enters the staging FIFO.

5.3 Credit return
-----------------

The following table lists the registers from the reader's read edge to the credit
pins.

=====================  ========  =================================================
Stage                  Clock     Register
=====================  ========  =================================================
beat count             clk_b     RD of section 5.2, loaded at the read edge
Gray register          clk_b     PU of section 5.2
synchronizer stage 1   clk_a     sync_2ff
synchronizer stage 2   clk_a     sync_2ff
freed count            clk_a     Gray to binary, minus the last count seen
pending                clk_a     pending count per slot
bank record            clk_a     record register (arbitration, bank output)
top input              clk_a     record buffer entry
top output             clk_a     a_crd output register (merge)
=====================  ========  =================================================

The Gray register loads one destination cycle after the read edge. The first source
edge after that comes within one source cycle and loads synchronizer stage 1, and the
six further registers take one source cycle each. A first synchronizer stage that
resolves to the old value adds one source cycle. The record is therefore on the pins
within 1 destination plus 8 source cycles of the read edge, and the bound of 2
destination plus 8 source cycles leaves one destination cycle of margin. AB is
bounded by 2 clk_b + 8 clk_a (9.27 ns) and BA by 2 clk_a + 8 clk_b (9.82 ns).

5.4 Budget for full rate on one path
------------------------------------

A single path can keep the destination busy only when its budget covers every beat
in flight during the credit round trip, from a beat's transfer at the ingress to the
transfer of the beat that reuses its credit. The source core is assumed to register a
record at the edge after it appears on the crd pins and to send a beat on it at the
following edge, a turnaround of 2 source cycles. With Ta the source period and Td the
destination period, the round trip of a one-beat packet adds up as in the following
table, with clk_a at 909 ps. Every part is shorter at 833 ps, so the budgets below
hold at both periods.

=======================================  =================  ============
Part                                     Cycles             AB (ns)
=======================================  =================  ============
ingress to packet count (section 5.1)    7 source           6.36
crossing to read edge, with a miss       5 destination      5.00
read edge to record (section 5.3)        1 dest + 8 source  8.27
source core turnaround                   2 source           1.82
total                                    17 Ta + 6 Td       21.45
=======================================  =================  ============

One path runs at one beat per clk_b cycle in both directions, because clk_b is the
slower clock, so a beat is in flight for every nanosecond of the round trip. AB needs
21.45 beats and BA (17 clk_b + 6 clk_a = 22.45 ns) needs 22.45 beats, rounded up to 22
and 23. A packet of n beats is committed only after its last beat, n - 1 source cycles
after its header, and the core gathers n credits before it sends the next packet,
which takes n - 1 more destination cycles of reads. The round trip therefore grows by
(n - 1)(Ta + Td), which is 1.909 (n - 1) beats at one beat per clk_b cycle in either
direction. The budgets for full rate on one path are 21.45 + 1.909 (n - 1) beats for AB
and 22.45 + 1.909 (n - 1) for BA, rounded up, 52 and 53 for 17-beat packets. Two such
paths fit in the 128 beats of one bank and direction. No bench run measures the rate
of one path at these budgets yet (planned).

5.5 Aggregate give-back window
------------------------------

A packet that passes the aggregate check adds n to the count at AG (edge 3). When the
bank drops it, the record enters the bank's drop FIFO at edge 6, the bank's record
register at edge 7 and the top's record buffer at edge 8. The give-back is taken
from the record as it enters the buffer, which is the point the pipeline model
checks. The counts of the records that arrive in one cycle are summed in a register
at edge 9, and the aggregate count falls at edge 10. The checks at edges 4 to 10
therefore see the credits as held, a window of seven clk_a cycles. The window is
longer when the bank's drop FIFO or record register is occupied or the bank has no
record credit. A give-back before the record enters the buffer can return credits
that the bank still holds, which is the pipeline model's EARLY_GIVEBACK
counterexample.

5.6 Staging FIFO depth
----------------------

Each bank pushes beats into its own staging FIFO at the top and gets a push credit
back for each entry taken. The reader starts with 6 push credits. The following table
gives the round trip from a dequeue to the dequeue of the entry that its credit pays
for.

=====  ==============================================================
Edge   Event
=====  ==============================================================
0      egress dequeues an entry, top push credit register loaded
1      bank input register
2      reader's credit count steps
3      reader's memory read edge
4      bank push register
5      staging FIFO entry written from the corridor
6      new entry dequeued
=====  ==============================================================

A bank alone delivers one beat per cycle when 6 entries are in flight, so the FIFO
holds 6 entries. Each entry has its own write enable and no entry shifts, so
synthesis gates the clock of each entry (run r03). The egress offers the current
bank its second entry and counts a beat arriving in the same cycle, because with a
depth equal to the round trip one bank alone holds a single entry at the moment of
the choice. It picks among the FIFO heads by packet, so a change of bank costs no
cycle. The output queue behind the egress holds 2 beats. Bench run single_beat
requires at least 0.95 beats per nanosecond at the egress port with one-beat packets
from one bank alone and from four banks, in both directions, which is 95% of the
clk_b source rate.

5.7 Drop FIFOs and record credits
---------------------------------

Each bank side has a drop FIFO of 16 records ahead of its record register, and the
top has one of 16 records per direction ahead of the merge. A bank side starts with
4 record credits and the top holds a 4-entry record buffer for each bank, so one bank
can send one record per cycle. Drop records go first at the bank's record register
and at the top's merge.

A bank side raises its registered hold while its drop FIFO holds 4 or more records,
the top registers each bank's hold once, and the ingress lowers a_rx_tready while any
hold or the top FIFO's own hold (4 or more records) is 1. For a bank FIFO the hold is
1 at the edge E that writes its fourth record, the top's copy at E + 1, and the tready
register loads 0 at E + 2, so the last beat is taken at E + 2. A record reaches the
bank FIFO 6 edges after its deciding beat crosses a_rx, so the beats taken at edges
E - 5 to E + 2 can still add records, at most 8. The FIFO then holds at most 4 + 8 =
12 records even when none leaves. The top FIFO's hold acts on the tready register at
the next edge, and at most five more records follow (three pipeline stages, the beat
taken at that edge and one packet cut by a flush), so it holds at most 9 records.
Both stay below 16.

6 Floorplan
===========

6.1 Bank
--------

The bank is sized from its synthesis at PATHS = 8 (run r04), 16,527 cells of which
4,900 are registers. The following table derives its outline.

==============================================  ===========
Item                                            Area (um2)
==============================================  ===========
standard cells (synthesis area less memories)   2,627
scan flops in place of plain flops, 4,900       357
tap cells, about 0.4% of the core               34
four sram_2clk_128x64, 16.72 x 21.6 um each     1,445
placed area                                     4,463
core at 53% utilization                         8,421
==============================================  ===========

At 2:1 the core is 129.8 x 64.9 um, rounded to the placement grid as 129.60 x 64.80
um (2,400 sites of 0.054 um and 240 rows of 0.27 um, 8,398 um2 and 53.1%). A margin
of 1.08 um on every side makes the bank 131.76 x 66.96 um.

The four memories form a row across the middle of the bank, two pairs with a 20 um
pin channel between facing pin edges, and their write and read pins face their
logic. The north half holds the clk_a logic (AB writer, BA reader, AB credit return)
and the south half the clk_b logic. The clk_a ports are on the north edge and the
clk_b ports on the south edge, clustered toward the end of the bank that faces the
center of the strip.

6.2 Strip
---------

The strip is as high as a bank plus a 22.14 um corridor (82 rows) on each long edge,
66.96 + 2 x 22.14 = 111.24 um, and the 8:1 aspect ratio makes it 889.92 um long.
Banks 0 and 1 lie west of the center region and banks 2 and 3 east of it, in one
row. The channels between banks 0 and 1 and between banks 2 and 3 are 12 um and hold
no rows, which leaves 889.92 - 2 x 1.08 - 4 x 131.76 - 2 x 12 = 336.72 um for the
center region. Banks 2 and 3 are mirrored (MY) so that their pin clusters face the
center.

The center region holds the AB table rotated R90 by the north edge with its pins
facing south, the BA table by the south edge with its pins facing north (each 166.6
um long and 20.33 um high in that orientation), the ingress and egress logic of each
domain by its own edge, and the ring node and time-offset unit. The A stream, credit
and time pins lie on the north edge over the center, the B pins on the south edge, and
the ring, scan, clk_cfg and rst_cfg_n pins on the west edge.

6.3 Corridors
-------------

The corridors carry the buses on M4 and M6, which run along the strip. The ASAP7
technology LEF gives a pitch of 0.048 um on M4 and 0.064 um on M6, and the grid's
M6 straps take 14% of the M6 tracks. The following table gives the tracks in one
22.14 um corridor.

=====  ========  ======  ============  ======
Layer  Pitch     Tracks  After straps  At 70%
=====  ========  ======  ============  ======
M4     0.048 um  461     461           322
M6     0.064 um  346     297           208
both             807     758           530
=====  ========  ======  ============  ======

The north corridor is fullest at the west mouth of the center region, where it
carries the shared AB write bus and the clk_a ports of banks 0 and 1. Each bank has
359 clk_a signals, of which 187 are shared by all banks. The following table counts
the signals at the mouth.

=========================================================  =======
Group                                                      Signals
=========================================================  =======
AB write bus, shared (data, control, entry fields)         179
reset, flush, clear and status slot, shared                8
per bank: wr_valid, flush_idle                             2
per bank: BA push bus and push credit                      144
per bank: AB record, record credit, drop hold              24
per bank: status                                           2
banks 0 and 1, 2 x 172                                     344
total of the buses at the mouth                            531
scan: chains of banks 0 and 1, scan_en, scan_mode          about 10
=========================================================  =======

The 531 bus signals and about 10 scan signals take 71% of the 758 tracks (run r05),
1% above the 70% target. At global route (run r12) 517 nets cross the west mouth in
the north corridor, but the router puts 195 of them on M2, so M4 and M6 carry 322,
42% of their tracks. M7 runs north to south at the top, so no bus crosses a bank. The
south corridor carries the clk_b buses and is the same by symmetry.

Global routing keeps the platform's 25% adjustment on M2 and M3, which carry the
cells' pin access, and 15% on M4 to M7, where detailed routing finished clean on
edges that were one track over at 25%. Beside the tables' pin edges the tables turn
the corridor traffic aside, and the via stacks of the M5 straps take M4 tracks, so 13
edges stay one track over (run r12). The tables draw their supply through the same
straps, so the strap pitch stays at 5.4 um.

6.4 Repair margins
------------------

The layout repairs aim at the margins of the following table, each derived from a
measured gap between the router and sign-off.

=====================  ======  ======  ==========================================================
Margin                 Bank    Top     Reason
=====================  ======  ======  ==========================================================
setup                  10 ps   10 ps   the router read the bank's setup 0.9 ps over sign-off's (r08)
hold                   6 ps    5 ps    near the margin extraction moved hold by at most 2.9 ps
                                       (r08); the routed ECO mends the rest
hold, ECO stage        6 ps    5 ps    the ECO stage times extracted wires, within 1 ps of sign-off,
                                       and mends every end under its aim; the bank's worst hold
                                       ends are its input ports, which flat timing reads from the
                                       top's launch (r16: +3.5 ps alone, +7.4 ps flat)
setup, recovery        none    10 ps   the top's routed ECO gives setup slack beyond the setup margin
                                       for threshold and size, on OpenROAD's extraction, which read
                                       setup within 0.5 ps of sign-off (r20), and repairs paths that
                                       the rerouted wires took under the margin back to it
slew and load          20%     20%     extraction reads long nets slower than the global route
slew, recovery         none    10%     smaller drivers after the recovery broke the slew limit by
                                       2.4 ps at sign-off (r21), so the recovery and the repair
                                       after it repair slew and load on extracted wires
port share             200 ps  -       the bank's part of each port path; at 833 ps the corridor
                                       gets 633 ps on clk_a and 800 ps on clk_b, and after repair
                                       the bank's inputs kept +15.5 ps and its outputs +25.9 ps,
                                       the top's corridor classes +74.6 ps or more (r21)
repeaters              -       BUFx4+  on the strip's buses, at most 150 um apart; the write bus
                                       kept +74.6 ps after repair at 833 ps, +89.1 at 909 (r21)
=====================  ======  ======  ==========================================================

Release 2.0 runs clk_a at 833 ps. Run r21 read every path class of both
levels at the new period after placement, after the tree's repair and after
routing, and found that these margins stand without change. The per-path
credit check stays within one clk_a cycle (+54.5 ps after repair at 833 ps,
r21), and no pipeline or latency changed, so the credit return bound of 2
clk_b and 8 clk_a cycles stays in cycles.

Until release 1.2 the bank's hold aim was 15 ps, which padded every short path
and scan link under it (run r17).

7 Power
=======

7.1 IR drop split
-----------------

The static IR drop limit is 3% per rail for the whole block. A bank's grid hangs from
the top's grid at its supply pins, so the two drops add. The limit is shared as 2.5%
for the top and 0.5% for the bank. IR analysis uses 3 mW per sram_2clk_128x64 and 5 mW
per fakeram7_2048x39, both estimates.

7.2 Grid
--------

The bank's grid is made of M1 rails with M5 and M6 straps, and its supply pins are on
M6. M5 straps run over the memories and connect to their M4 supply pins. The top adds
M7 straps over the banks and an M8 and M9 mesh over the whole strip, fed at bump-pitch
points on M9. Each bump feeds the M9 straps under its whole pad rather than a single
point, so that the top can stay within its 2.5%. M8 and M9 carry power only.

8 Clock trees and scan
======================

Each of clk_a and clk_b has one tree across the strip, rooted at its pin, with the
banks' clock pins as sinks at the insertion delay that their views give. The memories'
clock pins hang on the register tree. clk_cfg has a small tree at the west end.
Synthesis infers the clock gates, which are ICG cells with test enable on scan_en,
behind the clock_gate wrapper.

There are eleven scan chains on scan_in[10:0] and scan_out[10:0]. No chain crosses
a clock domain, so no lockup latch is needed. The tester's shift time follows the
longest chain, so the top's clk_a and clk_b flops are shared out over the five chains
of their clock: a segment of the top's flops runs ahead of each bank's chain of that
clock, entering the bank through its own scan input, and the rest form the top's own
chain. The segment length is (F + 4 x 2,452) / 5 - 2,452 for F top flops of the
clock, which gives 682 flops for clk_a and 680 for clk_b. The following table lists
the chains.

=======  ==========  ========================================  ===========
Chain    Clock       Flops in order                            Length
=======  ==========  ========================================  ===========
2k       clk_a       top segment, then bank k chain 0          3,134
2k + 1   clk_b       top segment, then bank k chain 1          3,132
8        clk_a       top                                       3,134
9        clk_b       top                                       3,135
10       clk_cfg     top                                       179
=======  ==========  ========================================  ===========

The flops are stitched by location after a first global placement, in bands of
5.4 um from the west edge, where the scan ports are. A chain never starts or ends on
a synchronizer's first stage or a port register. It starts on a flop outside any
clock gate where it can, because a gated flop is clocked earlier than the port's
reference register and the hold buffers on its scan input would take the input's
200 ps share in shift mode. It ends on a register that is known once reset has acted
(set by reset, or loading only known values, not behind a clock gate and with no
memory output in its cone), because scan_out is also seen in functional mode.

Each segment takes the top flops of its clock nearest to its bank's scan input, the
bank farthest from the clock's flops choosing first, and ends on the allowed flop
nearest to that input. The functional constraints cut the setup from the bank's
scan inputs, since they move data in shift mode only, but the bank's timing views
are written with that cut lifted, so they carry setup and hold arcs on scan_in[0]
(clk_a) and scan_in[1] (clk_b) and every other arc stays as the functional
constraints give it. The top's flow therefore times and repairs the link into each
bank at the functional period, as flat timing, whose scan-input checks have no
condition on scan_en, times it. The banks' scan inputs face away from the
center (west edges, mirrored for banks 2 and 3), so the links run 200 to 310 um.
Segments cut from the band order instead ended up to 555 um from the far bank's
input and missed flat timing by 65.9 ps in functional mode (run r10).

9 Cell list
===========

A committed script derives the approved cell list from the installed ASAP7 libraries
by removing cells only, so the kit's decks still apply. It removes:

- every logic cell below unit drive strength (filler, tap and decap cells stay)
- AOI and OAI cells with three series devices in any branch
- full-adder, half-adder and majority cells
- every SLVT flop, latch, clock gate and clock buffer

The flow applies the list at every stage, including ECO and hold buffering. Clock
trees use LVT or RVT buffers and inverters, and SLVT cells stay at 32% of the cells or
less. Every routed netlist gets a cell-use report that shows zero removed cells and the
SLVT share.

10 Budgets
==========

The following table gives the budgets. Those that rest on the typical-only memory view
are marked as estimates.

===========================================  =============================================
Item                                         Budget
===========================================  =============================================
per-path check loop (bank, clk_a)            one cycle: compare, 8-bit addition, select
aggregate check loop (top, clk_a)            one cycle: compare, 10-bit addition, select
reader header to memory address (clk_b)      60% of the period (estimate)
top to bank over a corridor                  one full cycle, flop to flop, on M4 and M6
64-bit timestamp addition                    two stages
credit return                                2 destination + 8 source cycles
staging FIFO                                 6 entries per bank, the push round trip
drop FIFOs                                   16 records, hold at 4 or more
top's own cells, banks excluded              39,000 at most, near 30,000
cells in all, four banks and the top         98,605 synthesized, 110,391 placed
A-side ports                                 360 ps input and output delay
B-side ports                                 400 ps input and output delay
ring ports                                   2.5 ns of 5 ns
corridor tracks                              70% of M4 and M6
channels between banks                       12 um or less
bank utilization                             53%
static IR drop                               2.5% top, 0.5% bank
SLVT share                                   32% of the cells
===========================================  =============================================

The requirements estimate the design at about 101,000 cells. At PATHS = 8, the
lowest value that the specification accepts, synthesis gives 98,605 cells (run r08)
and placement 117,174 (run r12). Release 1.3 places 110,391 (runs r19 and r20), which is the
planned size from here on; section 10.1 gives its classes. The following table
gives the parts of the difference of 18,569 cells of run r12, by its stage counts,
with each bank's figure taken four times.

=================================================  ========  ========  ========
Part                                                    Top     Banks     Total
=================================================  ========  ========  ========
repeaters on long wires (top: along the strip)       10,781     3,180    13,961
port buffers                                            788     2,888     3,676
slew and load repair                                  1,665        32     1,697
tie cells                                                10        20        30
logic restructured by repair                           -523      -272      -795
scan (flops swapped for their scan twins)                 0         0         0
difference                                           12,721     5,848    18,569
=================================================  ========  ========  ========

Scan adds no cells, because every flop is swapped for its scan twin (11,896 in the
top and 4,904 in each bank). It adds area instead, 865 um2 in the top and 358 um2
in each bank.

10.1 Cells added by the layout
------------------------------

Four banks and the top of release 1.2 held 32,358 cells that the layout added
to the synthesized netlists (run r17). The following table gives each class,
what caused it, and the change of release 1.3 that was to remove it, with the
reason. Run r18 records the trials, run r19 the first build of the release and run
r20 the recovery and the release.

=====================  ===========  ========  ============================================================
Class                  Bank, top    um2       Cause and change
=====================  ===========  ========  ============================================================
hold, input ports      824, 1,412   72, 134   data launched at the mean arrival meet a port register
                                              clocked later, with 5% late derate on its own branch: about
                                              45 ps at the top. Tried: port registers one tree level up
                                              (the hold moved to their outputs, so taken back), and the
                                              slower BUFx2 RVT port buffer, which stays
hold, memory pins      769, 406     70, 34    the buffer memories' write inputs need 50 ps of hold. The
                                              write clock pin goes one tree level up, since the write port
                                              has no outputs and its paths have most of the cycle
hold, scan links       467, 916     34, 74    the bank's 15 ps aim padded links that met hold. The aim is
                                              6 ps, with the routed ECO mending every end under it on
                                              extracted wires, within 1 ps of sign-off
hold, other            2, 131       0, 10     as scan links
repeaters, strip       0, 12,933    0, 1,117  timing-driven placement bought repeaters at overflows of 0.3
                                              and 0.18 while cells still moved (inverter pairs, some
                                              stacked). It now keeps none; nets over 150 um get BUFx4 or
                                              larger at most 150 um apart before the stock repair. A BUFx4
                                              stage of 150 um on M4 and M6 (20 and 12 ohm/um, 0.19 and
                                              0.18 fF/um) takes about 75 ps at SS with an edge of about
                                              120 ps, under the 200 ps that the 20% margin leaves of the
                                              250 ps limit
repeaters, bank        781, 0       62, 0     as the strip's, with nets under 150 um
port buffers           705, 788     60, 64    sign-off asks for one at every port that switches. They stay,
                                              as BUFx2 RVT, the smallest plain buffer
clock tree             233, 648     39, 113   kept; the tree step also sizes the clock gates up (12 and
                                              151 um2), which its 30 ps slew aim needs
=====================  ===========  ========  ============================================================

The shared AB write bus limits the top: each bit is one net from the center to
all four banks, setup repair behind the tree starts it about 1 ns short and
rebuilds its repeaters whatever placement gave it. Run r18 gives the figures of
each trial.

Threshold and size recovery on paths with slack is the last step of the top's
routed ECO (run r20). Behind the tree and on global routes every repair aims at
a margin and leaves the routed top about 57 ps of setup in hand; on extracted
wires the recovery gives what lies beyond the 10 ps setup margin to higher
thresholds and smaller sizes, mostly SLVT and LVT cells to RVT and the
repeaters and logic off the critical paths to smaller drives. The rerouted nets
are extracted again and paths under the margin are repaired back to it. The ECO
times on OpenROAD's extraction with the platform's via resistance, the
extraction that sign-off makes, since the router's own departs from it in
both directions: it read a write-bus bit 19 ps better than sign-off (run r20)
and reads the top's wires with about 9% more capacitance (run r22). The bank's setup slack, 11.4 ps, leaves nothing to recover, and a
trial recovery there was undone by the repair itself (no area saved).

11 Figures from runs
====================

The following table gives the figures measured on the design, each with the run that
produced it. Runs r01 to r13 are the run records, and workload is a run of the
top-level testbench. Slack after placement is an estimate, because the clock trees
are ideal, the parasitics are the placer's, the buffer memories have a typical-only
view and the top sees the bank through an estimated timing view. A figure marked
"not run" has no run yet.

==================================  ==================  ==============================  ========
Figure                              Planned             Measured                        Run
==================================  ==================  ==============================  ========
PATHS                               8 to 24             8                               r04
bank cells, synthesized             22,000              16,749 (4,904 registers)        r08
top cells, synthesized              39,000 at most      31,609                          r08
cells in all, synthesized           nearest 101,000     98,605                          r08
cells in all, placed                110,000 (goal)      110,391                         r20
bank core                           53%, 2:1            129.60 x 64.80 um, 53.1%        r05
bank die                                                131.76 x 66.96 um               r05
bank utilization after placement    53%                 55% (4,587 um2)                 r05
strip outline                       8:1                 889.92 x 111.24 um              r05
top utilization after placement                         51% (49,511 um2)                r05
corridors                           22 um               22.14 um, 758 tracks            r05
corridor signals at the west mouth  70% of the tracks   531 and about 10 scan, 71%      r05
channels between banks              12 um or less       12.000 um                       r05
corridor routing overflow           0                   42 edges one track over         r20
setup WNS bank, clk_a and clk_b     >= 0                +39 ps, +44 ps (estimate)       r05
setup WNS top, clk_a                >= 0                +29 ps (estimate)               r05
setup WNS top, clk_b and clk_cfg    >= 0                +82 ps, +1,351 ps (estimate)    r05
setup WNS bank, routed              >= 0                +11.4 ps (sign-off)             r20
setup WNS top, routed               >= 0                +11.7 ps (sign-off)             r20
utilization, bank routed                                57.6% with macros               r12
hold WNS                            >= 0                +6.5 ps bank, +7.2 ps top       r20
SLVT share, bank and top            <= 32%              6.3%, 0.3% (routed)             r20
static IR drop, top and bank        2.5%, 0.5%          2.13%, 0.39%                    r20
power grid                          connected           check_power_grid passes         r05
scan chains 0 to 7                                      3,134 (clk_a), 3,132 (clk_b)    r12
scan chains 8, 9 and 10                                 3,134, 3,135 and 179 flops      r12
AB and BA throughput                >= 120 Gb/s         128.00, 127.97 Gb/s             workload
A-side burst throughput             >= 139.4 Gb/s       140.81 Gb/s                     workload
==================================  ==================  ==============================  ========

12 Vertical derivative
======================

12.1 Outline
------------

A second application processor places domain A's router core west of the bridge
and domain B's core east of it, so the derivative fills a vertical slot. Its
function, RTL, bench, clocks, modes, corners and port budgets are those of release
2.0, and its outline goals are the strip's: the top at most 99,200 um2 and the bank
at most 8,850 um2. The derivative builds from the same scripts with
``make VARIANT=vertical`` into build/vertical, and its own settings lie in
flow/vertical. The following table compares the two outlines.

==========================  ==============================  ==============================
Item                        Strip (release 2.0)             Vertical derivative
==========================  ==============================  ==============================
top die                     889.92 x 111.24 um, 8:1         111.24 x 889.92 um, 1:8
domain A pins               north edge, over the center     west edge, beside the center
domain B pins               south edge, over the center     east edge, beside the center
ring, scan, clk_cfg         west edge                       south edge
bank die                    131.76 x 66.96 um               66.96 x 131.76 um
bank core                   129.60 x 64.80 um, 53.1%        64.80 x 129.60 um, 53.1%
banks                       one row, 2 and 3 mirrored MY    one column, 2 and 3 mirrored MX
channels between banks      12.000 um                       8.64 um nominal
corridors                   north and south, 22.14 um       west and east, 22.14 um
corridor layers             M4 and M6                       M5 and M7
==========================  ==============================  ==============================

The bank keeps its cell area, so its core is the strip bank's core turned: 1,200
sites of 0.054 um by 480 rows of 0.27 um. The top is as wide as a bank and two
corridors, 66.96 + 2 x 22.14 = 111.24 um, and the 1:8 aspect makes it 889.92 um
high.

12.2 Bank
---------

A pair of buffer memories with its pin channel spans 16.72 + 20 + 16.72 = 53.44 um,
which leaves rows of under 6 um beside it in a 64.80 um core, too short for taps.
Each pair therefore spans the core, with a 31.36 um pin channel. The memories keep
their pin edges east and west, since their pins are on M4, which runs east to west.
The AB pair lies flush with the south core edge and the BA pair right above it,
4.0 um higher so that the two keep-outs meet and no row lies between the pairs.
The pairs end at 48.28 um and every read port faces north.

The clk_a ports (clk_a and 359 signals) lie on the west edge and the clk_b ports on
the east edge, each in a cluster from 66.88 um to the north end of its edge, 18.6 um
clear of the memories. A cluster gives 0.177 um to a pin, 3.7 tracks of M4, against
0.18 um on the strip bank's edges. The six scan ports lie on the south edge over the
pin channel, chain 0 on its west half and chain 1 on its east half. A first layout
(run r23) put 21.6 um of rows between the pairs and started the clusters at the
pairs' north edge. The read side's output logic then sat between the pairs, its
port wires ran north in the 1.08 um margin beside the BA memories, nine M5 edges
ended one track over, and the outputs lost up to 15 ps.

12.3 Top
--------

Banks 0 and 1 lie south of the center and banks 2 and 3 north of it, mirrored
north to south (MX) so that every bank's clusters face the center. The bank pitch
is 13 x 10.8 = 140.40 um, which leaves 8.64 um channels with no rows. A pitch of
10.8 um keeps both the bank's M6 supply rows (pitch 5.4 um) and its M4 pins (pitch
0.048 um) on the same phase as bank 0's, and the next pitch, 145.80 um, would make
the channels 14.04 um. Mirroring moves a bank's supply rows to another phase. The
floorplan moves banks 2 and 3 south by the difference and then puts their pins on
the M4 tracks, which leaves their supply rows within 24 nm of the M8 straps over
them. The straps are 1.6 um wide, so each row stays under its strap. Bank 3 stands
4.4 um below the core's north edge after the move.

The center, about 339 um high between banks 1 and 2, holds the AB table by the west
core edge with its pins facing east (MY) and the BA table by the east edge with its
pins facing west (R0). Unlike the strip, the tables stand in the kit's own
orientation, so their M4 pins are reached along M4. The domain A pins (380 with clk_a
and rst_a_n) lie on the west edge beside the center, 0.88 um to a pin, and the domain
B pins on the east edge. The ring, scan, clk_cfg and rst_cfg_n pins (94) lie on the
south edge within the west corridor, from 1.0 to 21.0 um, 0.21 um to a pin. Bank 0
stands 1.1 um from the south edge, and in run r23's first global route the wires of
pins under it ran along that margin and left 15 gcell edges over capacity. The clock trees start from their pins as
on the strip: clk_a on the west edge and clk_b on the east edge at the center, and
clk_cfg at the south end, where the ring node's cells are pulled by their pins.

12.4 Corridors and repeaters
----------------------------

The corridors carry the buses on the vertical layers M5 and M7. M5 has the same
pitch as M4, and M7 the same as M6. The M5 straps (two 0.12 um straps every 5.4 um)
take about 6% of the M5 tracks and the M7 straps (two 0.544 um straps every 10.8 um)
about 11% of M7, where the strip's M6 straps took 14% of M6.

=====  ========  ======  ============  ======
Layer  Pitch     Tracks  After straps  At 70%
=====  ========  ======  ============  ======
M5     0.048 um  461     433           303
M7     0.064 um  346     308           216
both             807     741           519
=====  ========  ======  ============  ======

The 531 bus signals and about 10 scan signals at the center's south mouth take 73%
of the 741 tracks, 2% more than on the strip. M2, which carried a third of the
strip's mouth traffic, runs across the corridors here, so the router can use M3
(0.036 um) beside M5 and M7. Global routing keeps the strip's adjustments: 25% on M2
and M3 and 15% on M4 to M7.

The longest bus runs from the ingress at the center to the far end of bank 0's and
bank 3's clusters, about 375 um, as on the strip. The repeaters stay BUFx4 or
larger at most 150 um apart, so the longest bus takes three stages, and the margins
of section 6.4 stand: a stage of 150 um on M5 and M7 has the delay and edge of one
on M4 and M6.

12.5 Grid
---------

The bank keeps its grid, with M6 supply pins every 5.4 um. The top keeps its straps
by layer, so M7 and M9 now run along the strip and M6 and M8 across it. M8 lies
over the banks' M6 supply rows, as on the strip. The M9 mesh keeps its 50 um pitch,
so two bundles of each rail fit across the 111.24 um width, and the bump pads stand
every 50 um along the strip. That gives 36 pads a rail, as on the strip (two rows of
18 there). The drop to the banks at the ends runs along M9 rather than across it.
The bundles are centred across the width, VSS at about 17 and 67 um and VDD at 42
and 92 um (run r24), so that every bundle has a pad and no point lies more than
about 41 um from a padded strap of each rail. The strip's offsets would leave a VSS strap by the
east edge without a pad and that edge 47.9 um from a padded VSS strap.
The split of 2.5% for the top and 0.5% for the bank stays.
