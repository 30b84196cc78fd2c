=================================
Gulch-IDB interface specification
=================================

1 Design
========

Gulch-IDB is the inter-domain bridge of a USB4 host router. It carries tunneled
transport packets between the router cores of two clock domains, domain A on clk_a
(1.2 GHz from release 2.0, 1.1 GHz before) and domain B on clk_b (1.0 GHz). A register
ring node on clk_cfg (200 MHz) configures it. The three clocks are mutually
asynchronous. Each clock may run at any frequency up to its rated one. The rates in
Gb/s hold at the rated frequencies, and every other figure is given in cycles. Each
direction, AB from core A to core B and BA from core B to core A, has its own ingress,
path table, buffers, egress and credit return. This document describes AB where the
two directions are alike, and BA is obtained by exchanging A and B.

A packet enters on the source core's AXI4-Stream, has its header checked and is
looked up by its 11-bit HopID in the path table of its direction. An accepted packet
is written whole into its path's region of one of four crossing banks. The
destination side reads complete packets only, replaces the HopID, corrects the
timestamp of time-sync packets, regenerates the header HEC and sends the packet on.
Flow control uses credits of one beat. The source core holds a credit budget for each
path, and the bridge returns the credits on a credit port as the destination reads
the buffer, or at once when it drops a packet.

Every stream port carries one 128-bit beat per cycle of its clock, which is
140.8 Gb/s on the A side and 128 Gb/s on the B side. The bridge is built with PATHS
path slots per bank and direction (8 to 24, 8 as delivered), so each direction carries
up to 4 x PATHS paths at a time, 32 as delivered. The node ID on the ring is 0x1D.
Timing of the paths through the buffer memories rests on a typical-only memory view
derated by 10%, so the clock rates are met on estimates for those paths.

2 Ports
=======

2.1 Top-level ports
-------------------

The following table lists the ports of gulch_idb. Every output is driven from a
register. The B-side ports mirror the A side with the prefix b\_ and the other
direction (b_rx is the BA ingress, b_tx the AB egress and b_crd the BA credit return).

==================  ===  =====  =======  =====  ==========================================
Port                Dir  Width  Clock    Edge   Function
==================  ===  =====  =======  =====  ==========================================
clk_a               in   1               north  domain A clock
rst_a_n             in   1      clk_a    north  domain A reset, active low
a_rx_tdata          in   128    clk_a    north  AB ingress data from core A
a_rx_tkeep          in   16     clk_a    north  AB ingress byte enables
a_rx_tlast          in   1      clk_a    north  AB ingress last beat
a_rx_tvalid         in   1      clk_a    north  AB ingress valid
a_rx_tready         out  1      clk_a    north  AB ingress ready
a_tx_tdata          out  128    clk_a    north  BA egress data to core A
a_tx_tkeep          out  16     clk_a    north  BA egress byte enables
a_tx_tlast          out  1      clk_a    north  BA egress last beat
a_tx_tvalid         out  1      clk_a    north  BA egress valid
a_tx_tready         in   1      clk_a    north  BA egress ready
a_crd_valid         out  1      clk_a    north  AB credit record valid
a_crd_hopid         out  11     clk_a    north  AB credit record source HopID
a_crd_count         out  8      clk_a    north  AB credit record count in beats
a_time              in   64     clk_a    north  domain A time
clk_b, rst_b_n      in   1      clk_b    south  domain B clock and reset
b_rx_*, b_tx_*                  clk_b    south  BA ingress and AB egress
b_crd_*, b_time                 clk_b    south  BA credit return, domain B time
clk_cfg             in   1               west   ring clock
rst_cfg_n           in   1      clk_cfg  west   ring reset, active low
ring_in_valid       in   1      clk_cfg  west   ring word valid
ring_in_first       in   1      clk_cfg  west   first word of a frame
ring_in_data        in   32     clk_cfg  west   ring word
ring_out_valid      out  1      clk_cfg  west   forwarded word valid
ring_out_first      out  1      clk_cfg  west   forwarded first word
ring_out_data       out  32     clk_cfg  west   forwarded word
scan_en             in   1               west   scan shift enable
scan_mode           in   1               west   scan mode, reset bypass
scan_in             in   11              west   scan chain inputs
scan_out            out  11              west   scan chain outputs
==================  ===  =====  =======  =====  ==========================================

2.2 Port timing and handshakes
------------------------------

The stream ports follow the AXI4-Stream rules. A beat is transferred at a rising
edge where tvalid and tready are both 1. The bridge never lowers a_tx_tvalid or
changes a_tx_* data before the beat is taken, except when its own domain is reset
(section 10.2). The bridge's tready does not depend on tvalid. The credit port has
no ready signal, and a record is taken in every cycle in which a_crd_valid is 1.

The ports are budgeted for an external input and output delay of 360 ps on a_*,
400 ps on b_* and 2.5 ns on ring_*. In functional mode scan_en and scan_mode are 0.
In shift mode both are 1 and every clock runs at 100 MHz.

3 Packet format
===============

3.1 Header
----------

Beat 0 carries the 4-byte header in tdata[31:0], with packet byte 0 in tdata[7:0].
The header fields are given in the following table.

=======  ============  ==========================================
Field    tdata bits    Egress
=======  ============  ==========================================
PDF      [3:0]         unchanged
SuppID   [4]           unchanged
HopID    [15:5]        replaced by the entry's outgoing HopID
Length   [23:16]       unchanged (payload bytes, 0 to 255)
HEC      [31:24]       regenerated over the new bytes 0 to 2
=======  ============  ==========================================

Payload byte k is packet byte 4 + k. Packet byte m is in beat m / 16 at
tdata[8*(m mod 16) +: 8].

3.2 HEC
-------

The HEC is a CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0x00 and
no final XOR. It is computed over header bytes 0, 1 and 2 in that order, each byte
most significant bit first (not reflected). The following vectors apply.

=============  =====
Bytes 0 1 2    HEC
=============  =====
01 00 00       0x6B
12 34 56       0x7C
=============  =====

3.3 Beats, TKEEP and TLAST
--------------------------

A packet holds 4 + Length bytes in n = (Length + 19) >> 4 beats, so n is 1 to 17.
Every beat before beat n has TKEEP = 0xFFFF. Beat n has TKEEP = (1 << r) - 1 with
r = 4 + Length - 16 (n - 1), and r = 16 gives 0xFFFF. TLAST is 1 on beat n and on no
other beat. The ingress checks these rules (section 5) and the egress generates them.

At the ingress a packet ends at the beat that carries TLAST, whatever its Length
says. A beat with tvalid low between two beats of a packet is allowed.

3.4 Time-sync packets
---------------------

A packet on a path whose entry has tsync = 1 is a time-sync packet. When its Length is
12 or more, packet bytes 8 to 15 (beat 0, tdata[127:64], little endian, byte 8 in
tdata[71:64]) hold a 64-bit timestamp. The egress replaces it with the timestamp plus
the offset of its direction (section 8), modulo 2^64. A time-sync packet with Length
below 12 passes unchanged apart from the HopID and HEC.

4 Path table
============

Each direction has a table of 2048 entries in its source domain (AB in A, BA in B),
indexed by the incoming HopID. An entry holds 39 bits as listed in the following
table.

=============  ========  ==================================================
Field          Bits      Meaning
=============  ========  ==================================================
out_hopid      [10:0]    HopID written into the header on egress
bank           [12:11]   crossing bank 0 to 3
slot           [17:13]   path slot in the bank, valid from 0 to PATHS - 1
budget         [25:18]   path credit budget in beats, 0 to 128
base           [32:26]   first beat address of the region
enable         [33]      path enabled
tsync          [34]      time-sync path
parity         [35]      even parity, XOR of all 39 bits is 0
reserved       [38:36]   stored and read back as written
=============  ========  ==================================================

Each bank holds a buffer of 128 beats per direction. The region of a slot is the beat
addresses (base + k) mod 128 for k = 0 to budget - 1. Software keeps the regions of
one bank and direction disjoint, so their budgets sum to 128 or less, and at most
seven slots of a bank and direction can hold a 17-beat packet. A ring
write of an entry with a budget above 128 is refused (section 9.2). The bridge stores
the parity bit as written and does not correct it, so a wrong parity bit written over
the ring produces parity drops.

After a reset of its domain the table is cleared to zero by a walk over all 2048
entries (section 10.1), which leaves every path disabled.

5 Ingress checks and drops
==========================

The ingress takes one beat per cycle while a_rx_tready is 1. Every packet is either
accepted and written to its bank, or dropped whole. A dropped packet is still taken
from the port up to its TLAST at the normal rate. The drop causes are listed in the
following table. Each cause has a 16-bit counter per direction that counts dropped
packets (addresses in section 9.3). From release 1.2 on, a counter stops at 0xFFFF and
holds that value until the reset of its domain, so a count of 0xFFFF is a lower bound.
In release 1.1 and earlier the counter wraps from 0xFFFF to 0. The credits are returned as one drop
record of n beats, with n taken from Length, under the packet's received HopID, which
is its source HopID.

=====  ===============  ============================================  ==============
Cause  Name             Condition                                     Credits
=====  ===============  ============================================  ==============
0      HEC              header HEC mismatch                           none
1      parity           entry parity error                            n
2      disabled         enable = 0, or slot >= PATHS                  n
3      malformed        TLAST or TKEEP not as Length says             n
4      aggregate        aggregate count + n > aggregate budget        n
5      path budget      slot consumed + n > slot budget               n
6      source mismatch  slot busy with another source HopID           n
=====  ===============  ============================================  ==============

The header checks are made in the order 0, 1, 2, 4, 5, 6, and the first that fails
names the cause. Malformed is known only at the packet's TLAST, so a packet is counted
as malformed only when it passed every header check. Such a packet holds credits in
its slot, and these are released and returned as its drop record. A HEC failure
returns nothing, because the HopID cannot be trusted. Beats after beat n and before
TLAST are discarded.

a_rx_tready is 0 in these cases only:

- from the reset of domain A until A resumes (section 10.2)
- while A is the survivor of a reset of domain B (section 10.3)
- for one cycle for every ring access to the AB table, read or write
- while a drop FIFO of the direction holds 4 or more records (section 6.5)

6 Credits
=========

6.1 Unit and budget
-------------------

One credit is one beat of 16 bytes. The source core starts each enabled path with its
entry's budget and debits n for each packet that it sends on that HopID. The bridge
returns every debited credit exactly once, except for HEC drops and for the credits
held when the source domain itself is reset (section 10.2).

6.2 Per-path check
------------------

The bank accepts a packet when the slot's consumed count plus n does not exceed the
slot's budget. Check and update are made in one clk_a cycle. An accepted packet adds
n, and beats freed in the same cycle are subtracted in the same update, but the
compare uses the count before those freed beats. Two packets of one path in
consecutive cycles therefore see each other. A packet with n above the budget is
always dropped for the path budget.

6.3 Aggregate check
-------------------

Before the bank, the ingress compares the domain's aggregate count plus n with the
aggregate budget (A_AGG_BUDGET, 10 bits, reset value 512). A packet that passes adds
n to the count. The count falls by the count of every record that a bank sends to the
top, freed or dropped. Drops decided at the top (causes 0, 1, 2 and 4) never enter
the count.

A record is given back to the aggregate count when it enters the top's record
buffer, not when it leaves on a_crd. The credits of a packet that the bank drops
therefore return to the count seven clk_a cycles after they were added when the bank's
record path is free, and later when records are queued there (Gulch-IDB
implementation plan, section 5.5). The aggregate checks at the seven clk_a edges that
follow the addition still see the credits as held. A packet checked in that window
can be dropped for the aggregate although it would pass once the credits are given
back.

6.4 Slots
---------

A slot is busy while its consumed count or its pending count (freed or flushed credits
not yet sent as a record) is not zero, and idle otherwise. Note that a record can
still be on its way to the credit port when its slot reads idle, because it may wait
in the bank's record register, the top's record buffer or the output register. The
slot registers (source HopID, outgoing HopID, base, budget and tsync) are loaded from
the entry only when a packet arrives at an idle slot. While the slot is busy, its own
registers are used and the entry's values for these fields are ignored, so a rewritten
entry takes effect at the slot's next load. A packet whose source HopID differs from
the HopID of a busy slot is dropped as a source mismatch.

On every slot load the write position restarts at the region's base. The reader
follows at the start of the first packet after the load, so the first packet after a
load is stored and read from the new base even when the region was moved or shrunk.

The slot registers are held data for the reader of the other domain. A reset of
either domain leaves them, and only the clear of the flush handshake (section 10.4)
sets them to zero, because the surviving reader may still be sending a packet of the
slot.

6.5 Credit records
------------------

The credit port carries records of a source HopID and a count of 1 to 255 beats,
which stays at 128 or less while the source keeps to its credits. A
record carries either freed beats of one slot (all its pending credits at once), the
credits of one dropped packet, or the credits moved by a flush (section 10.3).
Records of one HopID can arrive in any number and order, and only their sum is
defined. Records of different HopIDs are in no fixed order.

Drop records have priority over freed records at every merge inside the bridge.
Freed credits wait in the pending count of their slot and are never lost. While drops
keep the credit port busy, freed credits of a slot accumulate and are returned in
fewer, larger records. The count of no record is lost or returned twice.

Drop records wait in drop FIFOs of 16 records, one in each bank side and one at the
top for each direction. The ingress lowers a_rx_tready while any AB drop FIFO holds 4
or more records, so a stream of dropped packets can be taken at less than one beat
per cycle. tready is 0 no later than 3 clk_a cycles after a FIFO reaches 4 records,
and the records still on their way then never fill a FIFO beyond its 16 entries
(Gulch-IDB implementation plan, section 5.7).

6.6 Credit return bound
-----------------------

With no contention, the freed credits of a beat return to the source within 2
destination cycles plus 8 source cycles of the bank's read of that beat. AB is
therefore bounded by 2 clk_b + 8 clk_a cycles and BA by 2 clk_a + 8 clk_b cycles.
No contention means one packet in flight in the direction, the destination ready and
no other record. The read comes before the beat leaves the egress, so at the ports
the bound is stated as follows. The record that covers a packet's last beat is on the
source's crd pins no later than 2 destination cycles plus 8 source cycles after that
beat's transfer on the destination's tx port.

6.7 Budget for full rate on one path
------------------------------------

One path alone carries a beat per clk_b cycle only when its budget covers the credit
round trip. The following table gives the budgets derived in the Gulch-IDB
implementation plan, section 5.4, for a source core that can send a beat on a credit
two cycles after the record appears on its crd pins.

=========  ========  ======================================  =========
Direction  One beat  n beats                                 17 beats
=========  ========  ======================================  =========
AB         22        21.45 + 1.909 (n - 1), rounded up       52
BA         23        22.45 + 1.909 (n - 1), rounded up       53
=========  ========  ======================================  =========

7 Egress
========

The egress of a direction lies in the destination domain (AB egress on b_tx). Each
bank passes its packets to a staging FIFO of 6 beats at the top, which is the round
trip of its push credits, so one bank alone can fill every cycle of b_tx. The egress
picks among the banks by packet in round-robin order, so changing banks costs no
cycle, and an output queue of 2 beats lies between the egress and the port. When
packets of several banks are ready at once, the banks take their turns in the order
0, 1, 2, 3, 0. After a reset of its own domain the egress starts as if bank 0 had
sent the last packet, so bank 1 has the first turn.
Within a bank the reader also picks among the slots by packet in round-robin order.
Packets of one path leave in the order they were accepted. The order between packets
of different paths is free.

On egress the HopID is replaced by the outgoing HopID held in the slot registers, the
HEC is regenerated over the new bytes 0 to 2, and TKEEP and TLAST are generated from
Length. PDF, SuppID, Length and the payload pass unchanged, apart from the timestamp
of time-sync packets (section 3.4).

8 Time offset
=============

A ring write to TIME_SNAP starts a snapshot. Domain A samples a_time into snap_a,
then domain B samples b_time into snap_b at the second to fourth rising clk_b edge
after the clk_a edge that samples a_time.
Domain B computes snap_b - snap_a (B minus A) for the AB egress, and domain A
computes snap_a - snap_b (A minus B) for the BA egress, both modulo 2^64. The offsets
include the sampling delay between the two samples. STATUS.busy is 1 from the write
until both offsets are held, and then STATUS.done is set. Each offset resets to 0 with
its own domain and can be read over the ring (section 9.3).

The egress takes the offset register at the cycle in which it adds the low half of a
packet's timestamp. A packet uses the old or the new offset whole, and a snapshot that
completes during a packet affects only later packets.

9 Register ring
===============

9.1 Frames
----------

The node forwards ring_in_valid, ring_in_first and ring_in_data to ring_out_valid,
ring_out_first and ring_out_data through one register stage, a latency of one clk_cfg
cycle. Words with valid = 0 are idle and carry no meaning. A frame is a command word
with first = 1 followed by exactly one data word, the next word with valid = 1. The
command word is laid out as in the following table.

==========  ==================================================
Bits        Meaning
==========  ==================================================
[31:24]     node ID, 0x1D for this node
[23]        1 for a write, 0 for a read
[22:16]     zero (ignored by the node)
[15:0]      register address
==========  ==================================================

Frames for other node IDs pass unchanged. The node forwards every word of its own
frames unchanged too, except the data word of a local read, which it replaces with
the register value.

9.2 Access and status
---------------------

Local registers are read and written within the frame. A remote register lies in
domain A or B and is reached through a handshake. A remote read passes its data word
unchanged and starts the access, and the result is read later from RDATA and RDATA_HI
once STATUS.done is 1. A write takes the data word, and a table write takes bits 38:32
from WDATA_HI as it stands when its data word arrives. The bits of STATUS are listed
in the following table.

=====  ========  ==================================================================
Bit    Name      Meaning
=====  ========  ==================================================================
0      busy      a remote access or time snapshot is in progress (read only)
1      done      the last remote access or snapshot has ended
2      error     an access was refused or failed
3      overrun   a remote command arrived while busy and was ignored
=====  ========  ==================================================================

Writing 1 to bits 1 to 3 clears them. A remote access ends with busy = 0 and done =
1, and a failed one also sets error. Local reads and writes are allowed while busy.
The following are refused and set error without starting an access: an undecoded
address, a write to a read-only register (local or remote), a read of TIME_SNAP, a
slot status address with a slot of PATHS or more, and a table write with a budget
above 128. A refusal sets error. Whether it also sets done is free. A refused local
access leaves the register unchanged, and a refused read passes its data word
unchanged. A remote access to a domain in reset fails with error. One whose data word
arrives less than 4 cycles of the domain's clock plus 3 clk_cfg cycles after the
domain's reset pin rises either fails with error or waits until the clear walk ends
and is then performed. A later one waits for the walk and is then performed. Only a
successful remote read changes RDATA and RDATA_HI.

9.3 Address map
---------------

The registers are listed in the following table. The remote registers of domain B lie
at the domain A address plus 0x4000. Unused bits read as 0. Here k is the bank (0 to
3), s the slot (0 to PATHS - 1) and h the HopID (0 to 2047). The status registers of
bank k therefore lie at 0x4900 + 32k to 0x4900 + 32k + PATHS - 1 and 0x4A00 + 32k to
0x4A00 + 32k + PATHS - 1, and the addresses with a slot of PATHS or more, up to 0x491F
+ 32k and 0x4A1F + 32k, are refused.

=================  =================  =============  ===========================================
Address            Domain B address   Access         Register
=================  =================  =============  ===========================================
0x0000                                local RO       ID, value 0x47494442
0x0001                                local RW1C     STATUS (section 9.2)
0x0002                                local RO       RDATA, remote read data [31:0]
0x0003                                local RO       RDATA_HI, [6:0] remote read data [38:32]
0x0004                                local RW       WDATA_HI, [6:0] table write bits [38:32]
0x0005                                remote WO      TIME_SNAP, a write starts a snapshot
0x4000 + h         0x8000 + h         remote RW      table entry h (AB in A, BA in B)
0x4800             0x8800             remote RW      aggregate budget, 10 bits, reset 512
0x4801             0x8801             remote RO      aggregate count, 10 bits
0x4810 + c         0x8810 + c         remote RO      drop counter of cause c (0 to 6), 16 bits, stops at 0xFFFF
0x4900 + 32k + s   0x8900 + 32k + s   remote RO      writer status, bit 0 idle
0x4A00 + 32k + s   0x8A00 + 32k + s   remote RO      reader status, bit 0 drained
0x4B00             0x8B00             remote RO      time offset [31:0]
0x4B01             0x8B01             remote RO      time offset [63:32]
=================  =================  =============  ===========================================

Domain A holds the AB writer status and the BA reader status, and its offset is A
minus B (used by the BA egress). Domain B holds the BA writer status, the AB reader
status and the offset B minus A. Writer idle is 1 when the slot's consumed and
pending counts are both zero. Reader drained is 1 when the slot has no unread packet
in the bank and no beat in the staging FIFO.

10 Resets
=========

10.1 Reset timing
-----------------

Each reset pin is asserted asynchronously and released synchronously in its own
domain. The clock of a domain must run while its reset is asserted, and the pin must
stay low for at least 3 cycles of that clock. The port handshakes (x_rx_tready,
x_tx_tvalid and x_crd_valid) are forced to 0 one cycle before the domain's logic
enters reset, so no transfer is accepted at the edge where the logic resets. The
following table counts rising edges of the domain's own clock, with edge 1 the first
edge after the pin changes. An output changed at edge k is seen by the core at edge
k + 1. A pin that changes within a setup time of an edge may be seen one edge later.

======================================================  ========================
Event                                                   Edge
======================================================  ========================
tready, tvalid and crd_valid set to 0 after pin falls   2
logic enters reset after pin falls                      3
logic leaves reset after pin rises                      4
tready held at 0 after pin rises, at least until        4 + 2048
tready at 1 after pin rises, no later than              4 + 2048 + 16
======================================================  ========================

No transfer takes place at edge 3 or later after the pin falls. A transfer at edge 2
or earlier may be lost, and the core that shares the reset discards it. The rise of
tready at 4 + 2048 + 16 holds when the other domain has finished its flush by then,
and a ring access to the table in that cycle delays it by one edge. In shift mode the
internal resets follow the pins directly.

10.2 Reset of one domain
------------------------

This section describes a reset of domain X alone, with Y the other domain. From edge
2 of section 10.1 until X resumes, x_rx_tready, x_tx_tvalid and x_crd_valid are 0. A
packet in progress on x_tx or x_rx is cut, and core X, reset with its domain, must
discard it.

The reset clears X's table by the walk, sets X's aggregate budget to 512 and its
aggregate count, drop counters and time offset to 0, and, through the handshake of
section 10.4, clears X's side of the banks and the egress. The bridge then holds no
credit of X's source paths, and core X restarts every path from its budget once the
table has been written again. The offset held in Y keeps its value, and a new snapshot
is needed after the reset.

X resumes at the first edge at which its side of the flush handshake (section 10.4)
has ended. x_rx_tready also waits for the clear walk, within the edges of section
10.1. x_tx can deliver packets from Y before X's walk ends.

10.3 Flush in the surviving domain
----------------------------------

Y sees X's reset through a synchronizer and stops using every value crossed from X
at once. Y then flushes in four steps.

1. y_rx_tready goes to 0 and stays 0 until Y resumes. A packet whose header Y's
   ingress had already taken is marked dropped. Its remaining beats are taken after Y
   resumes and discarded up to its TLAST. It is counted by no drop counter, and its
   credits are returned exactly once, in the flush's records or in a drop record
   (none after a HEC failure). New packets are stalled, not dropped.
2. The egress of Y completes the packet that it has started on y_tx, which is the
   packet whose first beat has been offered with y_tx_tvalid = 1. Every later packet
   of the XY direction, in the egress pipeline, the staging FIFOs or the banks, is
   discarded, and no credit is returned to X for it. When no packet has been started,
   no further beat is offered.
3. Every packet of the YX direction not yet delivered to X is discarded. Every
   consumed credit of Y's source paths moves to the pending count of its slot and is
   returned on y_crd as freed records under the slot's source HopID.
4. Once the started packet has left y_tx and every record of step 3 has been sent,
   Y clears its side of every crossing register and acknowledges.

y_rx_tready falls no later than 4 cycles of X plus 4 cycles of Y after the later of
rst_x_n seen low and Y's resume from the previous handshake. y_tx starts no packet
later than one cycle of Y after that bound. After step 4, y_tx_tvalid and y_crd_valid
stay 0 until Y resumes. The length of the flush depends on y_tx_tready in step 2 and
on the number of records in step 3, one per cycle at most. Y's ingress stays stalled
for as long as X is held in reset.

10.4 Flush handshake
--------------------

Each domain has a request flag, which is 1 from its reset until it has cleared its
side, and an acknowledge flag, which is 1 while it has finished a flush as survivor
and the peer's request is still 1. Each flag reaches the other domain through a
two-flop synchronizer. The handshake runs in four steps.

1. X's request rises when X enters reset.
2. Y finishes its flush and raises its acknowledge.
3. X, out of reset and seeing the acknowledge, clears its side and lowers its
   request.
4. Y sees the request fall, lowers its acknowledge and resumes. X resumes when it
   sees the acknowledge fall.

The following rules keep the flags from overtaking each other or the crossed counts.

- X raises its request only while it sees Y's acknowledge at 0. A reset of X that
  arrives while the acknowledge of the previous handshake is still seen at 1 waits
  for it to fall, because an old acknowledge would otherwise let X clear its side
  before Y has flushed.
- A reset does not clear a domain's acknowledge or its record of a finished flush.
  Only the fall of the peer's request does. A reset that arrives during the flush
  itself restarts the flush.
- A domain that sees the peer's request finishes its flush as survivor before it
  clears its own side for its own request (power-on and overlapping resets).
- A domain lowers its request, or raises its acknowledge, no earlier than two cycles
  after the clear of its side, so the other domain sees every crossed count at its
  cleared value before it sees the flag.

A second reset of X before the handshake ends restarts it, and Y repeats the flush,
which finds nothing left to return. A reset of Y during its own flush puts both
domains in reset, which is handled as at power-on. No credit is returned twice.

At power-on both domains are in reset, and the two domain resets must be low together:
neither pin may rise before its own clock has had 4 edges after the third edge of the
other clock in reset, because the acknowledge flags have no reset and are unknown only
at power-on. Later resets may overlap in any way. The handshake runs in both
directions, every crossing register is cleared and both tables are walked. Each
domain's ports stay quiet until both handshakes have ended, and the ingress also waits
for its walk.

10.5 Reset of clk_cfg
---------------------

The ring node forwards every word during its reset and after it, because its
forwarding registers have no reset. In reset it takes no access and replaces no data
word. The edges of section 10.1 apply to rst_cfg_n and clk_cfg: no word sampled at
edge 3 or later after the pin falls is taken, and decoding starts with the first word
with ring_in_first = 1 after edge 4 of the rise. STATUS bits 1 to 3, RDATA, RDATA_HI
and WDATA_HI reset to 0. A remote access in flight at the reset is either completed
whole in its domain or not performed, and a time snapshot updates both offsets or
neither. Its read result is discarded and it sets no STATUS bit. The node shows busy
until the domain's acknowledge of that access has fallen, and a remote command
received before then is ignored with overrun. The streams and credit ports are
unaffected.

11 Reconfiguration of a path
============================

A path is changed over the ring in this sequence:

1. Write the entry with enable = 0.
2. Wait until the writer status of the old slot reads idle (source domain).
3. Wait until the reader status of the old slot reads drained (destination domain).
4. Write the new entry, which may change the bank, slot, region, budget and outgoing
   HopID, with enable = 1.

By step 4 no credit of the path is held in a slot, but its last records can still be
in the bank's record register, the top's record buffer or the output register. The
source core therefore never sets a path's credits back to its budget. It keeps
counting the records that it receives, and when step 4 changes the budget it adds the
difference between the new and the old budget to the path's credits. The sequence
keeps the order of the path's packets when it moves to another bank.

A packet that arrives between steps 1 and 4 is dropped as disabled. When the
sequence is broken, these outcomes follow. A rewrite while the old slot is busy takes
effect only at the slot's next load. A packet of another source HopID at a busy slot
is dropped as a source mismatch with its credits returned. A path moved to another
bank before its reader drained can overtake its own earlier packets, and overlapping
regions can corrupt data.

12 Concurrent requests
======================

The following table gives the outcome wherever two requests can meet on one address
or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Ring table write and an ingress lookup in one cycle
     - They never meet, because the ring access takes an ingress cycle. A packet uses
       the old or the new entry whole. Every packet whose header is taken after
       STATUS.done of the write is read as 1 uses the new entry.
   * - Ring access and the clear walk
     - The access waits until the walk ends and is then performed, except that one
       within the window after the reset pin rises (section 9.2) may fail with error
       instead. A read returns the value after the walk.
   * - Ring access and a reset of its domain
     - An access that has not ended when its domain is reset ends with
       STATUS.error. A write may or may not reach the table, but the walk after the
       reset clears the table in either case.
   * - Remote command while busy
     - Ignored, STATUS.overrun is set. A command that would be refused and arrives
       while busy is not performed and sets error, overrun or both.
   * - Drop record and freed record at one merge
     - The drop record goes first. The freed credits stay pending (section 6.5).
   * - Records of several banks in one cycle
     - Drop records first, in free order among themselves. Freed records follow in
       round-robin order over the banks, so a bank waits for at most three other
       banks' freed records when no drop record is present.
   * - Packets ready in several banks or slots
     - Round robin by packet. Order between paths is free (section 7).
   * - Time snapshot during a packet
     - The packet uses one offset whole (section 8).
   * - Two packets of one slot back to back
     - The second is checked against the count updated by the first (section 6.2).
   * - Freed beats and a new packet at one slot in one cycle
     - The compare uses the count before the freed beats. The update adds n and
       subtracts them.
   * - Slot load and a pending credit
     - The slot stays busy until its pending credits are sent, so it loads no new
       entry before then. A packet of another source HopID meanwhile is dropped as a
       source mismatch. Every record carries the HopID that consumed its credits.
   * - Peer reset while the survivor receives a packet
     - The packet is marked dropped and its tail discarded after the survivor
       resumes. Its credits are returned once. New packets are stalled (section 10.3).
   * - Peer reset while the survivor sends a packet
     - The packet started on the survivor's tx port is completed, and the packets
       behind it are discarded (section 10.3).
   * - Reset of a domain while the peer's acknowledge of the last handshake is still
       seen
     - The new request waits until that acknowledge is seen low (section 10.4).
   * - Flood of dropped packets
     - Drop records take the credit port first. tready falls before a drop FIFO can
       overflow, and no record is lost (section 6.5).
   * - Aggregate give-back and a later check
     - The check sees the credits as held for seven clk_a cycles or more (section
       6.3).
   * - Reset of domain A or B during a time snapshot
     - The snapshot ends with STATUS.error. The reset domain's offset is 0 and the
       other offset may hold the old or the new value.
   * - Reset of clk_cfg during a remote access
     - The access is performed whole or not at all (section 10.5).
