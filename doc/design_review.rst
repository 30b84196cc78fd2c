=========================
Gulch-IDB design review
=========================

1 Findings
==========

The architecture plan was reviewed before design work by working concrete cases
through it: ordinary operation (O), limits, errors and mode changes (L), and the
budgets (B). A second review of the revised design worked six further cases (R).
The protocol models then checked the credit, order and flush protocol of one bank
and gave the findings M (Gulch-IDB protocol models, sections 2.2 and 4). Each finding
below was shown with a failing case, and the plan and the Gulch-IDB interface
specification were changed as the fix column says. A serious finding breaks
function, credits or a target. A minor one affects a margin or a statement of the
plan.

The last column names the run that covers each finding. Bench runs are runs of the
top-level testbench (workload, reset_a, reset_b, reset_cfg, single_beat, regions,
timesync, drops, reconfig, ring, fairness and flush), and every bench run also carries the
RTL's assertions. Models are named by their verifier (credit_messages,
check_pipeline) and a broken variant by its switch. Runs r01 to r13 are the
implementation run records, and every finding names the run that covers it.

2 Review of the plan
====================

The following table lists the findings of both reviews.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With one held header per bank, a bank could take an egress grant only every 4
       to 6 cycles. One path alternating 17-beat and 1-beat packets delivered 18 beats
       in 21 clk_b cycles (110 Gb/s), and 1-beat packets from four banks gave 0.8
       beats per cycle.
     - serious
     - A staging FIFO per bank at the top, as deep as the push round trip (6 beats),
       and the egress picks among the FIFO heads by packet.
     - bench runs workload and single_beat (one bank and four banks)
   * - O2
     - A 17-beat region wrapped its pointer from 16 to 0, two Gray bits at once. The
       writer could see 16 or 31 freed beats for one read, return 18 credits and let
       unread beats be overwritten.
     - serious
     - Free-running 8-bit beat and packet counts that step by one are crossed. The
       wrapped region offsets are separate registers.
     - bench run regions (a 17-beat region that wraps), with the bank's assertion
       that each crossed count changes one Gray bit per edge
   * - O3
     - One offset, B minus A, was added by both egresses, so every BA timestamp was
       wrong by twice the offset.
     - serious
     - The AB egress adds B minus A and the BA egress adds A minus B.
     - bench run timesync, both directions with a nonzero offset
   * - O4
     - A packet within its path budget but over the aggregate budget was discarded
       with its credits, and the path stalled for good.
     - serious
     - Every packet dropped after a good HEC returns n credits under its source
       HopID, and the aggregate count gives back every drop.
     - bench run drops, aggregate budget below the sum of path budgets with the
       destination stalled
   * - O5
     - Back-to-back 1-beat packets used the table port in every cycle, so a ring read
       never found a free cycle.
     - minor
     - Every ring access to a table takes one ingress cycle.
     - bench run single_beat, ring reads of both tables during back-to-back 1-beat
       packets
   * - O6
     - The per-path loop holds an 8-bit addition as well as the compare, which its
       budget left out.
     - minor
     - The budget states compare, 8-bit addition and select.
     - setup timing of crossing_bank after placement (run r05, estimate) and in
       the routed sign-off runs r12 and r13
   * - L1
     - A reset of one domain cleared only its own end of each count pair. The peer's
       synchronizer could capture a multi-bit change and return 226 credits for 10,
       or see packets that do not exist.
     - serious
     - Crossing registers are cleared only through the four-phase flush handshake,
       on both sides. Each side stops using crossed values when it sees the peer's
       reset flag.
     - model credit_messages, bench runs reset_a and reset_b in mid-traffic with
       exact credit checks
   * - L2
     - Rewriting the entry of a busy slot sent the new path's packets into the old
       region with the old outgoing HopID and returned credits to the old source
       HopID. Moving a path to another bank could reorder it.
     - serious
     - Reconfiguration sequence (disable, wait idle, rewrite), and a packet of
       another source HopID at a busy slot is dropped as a source mismatch.
     - bench run reconfig, with the sequence kept and broken
   * - L3
     - Drops after the HEC check (aggregate, malformed) kept their credits. Thirteen
       malformed 5-beat packets left the aggregate count above its budget, and every
       later packet was dropped.
     - serious
     - As O4.
     - bench run drops, thirteen malformed 5-beat packets followed by normal
       traffic
   * - L4
     - The egress grant loop of O1, found as a limit.
     - serious
     - As O1.
     - As O1.
   * - L5
     - A reset of clk_cfg alone lost the first word of an access, and the next data
       word was decoded as a command, which could write a table entry.
     - serious
     - The node forwards every word in reset too, takes no access in reset and
       decodes only from a word with ring_in_first = 1.
     - bench run reset_cfg, reset during a table write with the table and the
       forwarded words checked
   * - B1
     - Separate buses per bank put about 706 signals through the center's mouth,
       against 656 tracks in 18 um of M4 and M6.
     - serious
     - One write bus per side shared by the banks, and 22.14 um corridors (758
       tracks after the straps, 531 bus signals) in a strip of 889.92 x 111.24 um.
     - floorplan of run r05 (71% of the tracks, 1% over the target); global route
       of run r12 (517 nets cross the west mouth's north corridor, 322 of them on
       M4 and M6, 42% of their tracks) and detailed routing without violations
   * - B2
     - Eight register stages after the Gray register left no time for the
       synchronizer's sampling, arriving 49 ps late, and the BA bound was not stated.
     - serious
     - Seven source-side registers, the freed-count register included. The bound is
       2 destination plus 8 source cycles in each direction.
     - bench run single_beat, the bound in both directions, and the bank's
       assertion of its own part of the return
   * - B3
     - With one feed point per bump the top alone dropped about 2.7% at 1.6 W/mm2,
       over its 2% share.
     - serious
     - The 3% is shared as 2.5% top and 0.5% bank, and each bump feeds the straps
       under its whole pad.
     - sign-off IR analysis at both levels with the macro power estimates (runs
       r12 and r13)
   * - B4
     - The aggregate give-back was stated as three clk_a cycles after the take,
       shorter than the stage list gives.
     - minor
     - The window is derived from the stage list (seven clk_a cycles).
     - model check_pipeline and its variant EARLY_GIVEBACK. The bench test of the
       window is M7.
   * - B5
     - With 17-beat packets only seven paths of a bank and direction can hold a
       packet, and an 8-bit budget allows regions above 128 beats.
     - minor
     - Budgets of a bank and direction sum to 128 or less, and a ring write of a
       budget above 128 is refused. Seven full-size paths of the eight slots are
       accepted as a limit of the sizing.
     - bench run ring (a budget of 129 refused with STATUS.error), bench run
       workload (each bank and direction filled to 128 beats)
   * - R1
     - Region offsets survived a reconfiguration, so a path given a smaller region
       kept writing past its end into the neighbour's region.
     - serious
     - Region restart bit. A slot load restarts the write offset at the base, and the
       reader restarts at the first packet after the load.
     - bench run regions, region shrunk and moved with the neighbour's data checked
   * - R2
     - The asynchronous assertion of a reset reached synchronous reset logic at any
       point of the cycle, so registers kept through the reset could capture a
       partly changed value.
     - serious
     - Two plain flops after the reset synchronizer's capture, so every internal
       reset changes on a clock edge. The port handshakes fall one cycle before the
       logic's reset.
     - bench runs reset_a and reset_b (four-state simulation), with the port
       checks of the interface specification, section 10.1
   * - R3
     - A path moved to another bank after its writer went idle could overtake its own
       packet still in the old bank's staging FIFO.
     - serious
     - Reader drained status per slot, waited for in the reconfiguration sequence.
     - bench run reconfig, a path moved under traffic and while its last packet
       waits behind a stalled egress
   * - R4
     - Freed credits still waiting for arbitration when the slot reloaded were
       returned under the next path's source HopID.
     - serious
     - A slot is busy while its pending count is not zero, and loads only when idle.
     - bench run drops (a second HopID at a slot whose credits are pending), model
       variant OLD_BUSY
   * - R5
     - The flush did not define a packet that the surviving ingress was still
       receiving, so its credits and its remaining beats had no defined outcome.
     - serious
     - The packet is marked dropped and its tail discarded after the survivor
       resumes. The flush returns its credits once, and new packets are stalled.
     - bench runs reset_a and reset_b with the survivor mid-packet, model
       credit_messages
   * - R6
     - Drop records from the top and the banks could arrive faster than the credit
       port's one record per cycle and be lost.
     - serious
     - Drop records have priority at every merge and pass drop FIFOs of 16 records,
       and the ingress lowers tready while any holds 4 or more.
     - bench run drops, a flood of 1-beat drops with the destination stalled and
       every credit checked

3 Findings of the protocol models
=================================

The following table lists the model findings. M1 to M7 set rules of the design, and
M8 and M9 confirm rules that it already had. Each names the broken variant or the
decision of the Gulch-IDB protocol models that shows it, and the bench test made from
its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A reset that came while the acknowledge of the last handshake was still seen
       let the domain clear its side before the survivor flushed, and a phantom
       packet appeared (EAGER_REQ).
     - serious
     - A domain raises its request only while it sees the peer's acknowledge at 0.
     - model credit_messages. Bench run flush, B reset again a few cycles after
       its own clear while A may still show its acknowledge.
   * - M2
     - The message model failed while a reset cleared the survivor's acknowledge
       and its finished-flush state (decision 2).
     - serious
     - A reset leaves the acknowledge and the finished-flush state, and only the
       fall of the peer's request clears them.
     - model credit_messages. Bench run flush, A reset after its survivor flush,
       before and after B's release.
   * - M3
     - The message model failed while a domain that saw the peer's request could
       clear its side for its own request before its survivor flush ended, at
       power-on and with overlapping resets (decision 3).
     - serious
     - The survivor flush ends before the domain clears its side for its own
       request.
     - model credit_messages. Bench run flush, both resets with B released first
       and reset again while A is still in reset.
   * - M4
     - A flag that crossed ahead of a cleared count let the peer see freed beats
       above consumed (FAST_REQ).
     - serious
     - The request falls, or the acknowledge rises, no earlier than two cycles after
       that side's clear.
     - model credit_messages. Bench run flush, a three-cycle reset of A with beat
       counts moving, after which nothing may leave until new traffic.
   * - M5
     - The message model failed while a reset cleared the slot registers, which the
       surviving reader may still use for a packet of the slot (decision 5).
     - serious
     - Slot registers are held through a reset and cleared only by the flush.
     - model credit_messages. Bench runs reset_a and reset_b hold an egress
       mid-packet at the reset, and the flush run resets A while b_tx sends a
       packet with a second packet of the slot buffered.
   * - M6
     - A source core that set a path back to its budget at re-enable counted the
       records still in flight twice (RESTORE).
     - serious
     - The source core never restores a path's credits and counts returned records
       only. The reconfiguration sequence says so.
     - model credit_messages. Bench run reconfig, a packet on a disabled path and
       the path enabled again in the next ring access.
   * - M7
     - A give-back before the record reached the top's buffer returned credits the
       bank still held (EARLY_GIVEBACK).
     - serious
     - The aggregate gives back a record when it enters the top's record buffer.
     - model check_pipeline. Bench run drops, the aggregate count read after
       bursts around the aggregate budget.
   * - M8
     - A check that used the consumed count before the previous packet's update let
       a back-to-back packet overrun the budget (STALE_CONSUMED).
     - serious
     - Check and update of one slot in one cycle, with the previous header
       forwarded.
     - model check_pipeline. Bench run drops, a packet directly behind another of
       its path that fills the budget, the source overdrawing by one beat.
   * - M9
     - Freed beats that arrived in an accept cycle were lost, and the path never came
       back to full credit (LOSE_FREED).
     - serious
     - The update adds n and subtracts the freed beats of the same cycle.
     - model check_pipeline. Bench run single_beat, one path kept busy with
       1-beat packets ends at full credit.

4 Review of the vertical derivative
===================================

The floorplan of the vertical derivative (Gulch-IDB architecture plan, section 12)
was reviewed before its layout by working concrete cases through it with the
figures of the design. The cases read the derivative's settings and scripts, the
ASAP7 technology LEF and track setup, the LEF views of both memories, the bank's
abstract and the floorplan and placement DEFs of both levels of run r23, which was
in progress, with release 2.0's floorplans for comparison. The DEFs of run r23 were
built with a band gap of 4.0 um between the buffer pairs, the plan's value, where the
committed settings give 10.8 um (V1). The floorplan check was run on those DEFs. No
layout stage, sign-off check or timing run was made for the review, so the cases on
routing, timing and IR drop are estimates that the named checks decide.

A serious finding breaks a target or leaves the derivative without a check. A minor
one affects a margin, a statement of the plan or a comment. Cases that pass are
listed where they came close or differ from the strip, and the fix column says
"none needed". The last column names the check that covers each case, and run r23
is the derivative's layout run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The derivative's bank settings place the BA pair 10.8 um above the AB pair,
       and section 12.2 places it 4.0 um above, so that the two 2 um keep-outs meet.
       The committed gap leaves 6.8 um of rows (25 rows across the 64.80 um core)
       between the pairs, ends the bands at 55.08 um and leaves 11.8 um to the pin
       clusters instead of 18.6 um. By the plan's account of run r23, rows between
       the pairs (21.6 um there) drew the read side's output logic between them and
       cost the outputs up to 15 ps.
     - serious
     - BUFFER_BAND_GAP of the derivative's bank settings becomes 4.0 um and its
       comment follows section 12.2 (band end 48.28 um, clusters 18.6 um clear).
       The plan stays as it is. Done in the settings; the bank of run r23's
       later layouts routes with no overflow.
     - floorplan check (check_floorplan, derivative's settings), run r23 class
       table (bank outputs)
   * - V2
     - The floorplan check holds the strip's targets whatever the outline. On the
       placed DEFs of run r23 it fails with 1,088 findings at the bank and 858 at
       the top, all from those targets. It expects pins on the north, south and west
       edges, banks 2 and 3 as FN instead of FS, buffer read pins in the strip's
       halves, and channels along x, which gives -66.960 um between banks in one
       column. The derivative therefore has no floorplan
       check, and its early steps would stop at this one.
     - serious
     - The floorplan check takes its targets from the outline's settings, with pin
       edges west, east and south, clusters at the north end of the bank's edges,
       banks R0 and MX, channels along y and scan pins on the bank's south edge.
       A bad case of the derivative's own shows it failing.
     - floorplan check (check_floorplan, derivative's settings) and its bad case
   * - V3
     - Section 12.3 gave 96 pins on the south edge. The top has 94 there, clk_cfg,
       rst_cfg_n, 68 ring pins and 24 scan pins, 1.16 um to a pin over the 109.08 um
       of the core's width. The placed pins stand 1.006 um apart on M5.
     - minor
     - Plan corrected in section 12.3 to 94 pins, 1.16 um to a pin.
     - floorplan check (check_floorplan, derivative's settings)
   * - V4
     - Section 12.4 gave the longest bus as about 340 um. From the middle of the
       center (442.8 um) to the far end of bank 0's cluster (68.0 um) and of bank 3's
       (817.5 um) it is 374.8 um, about the same as on the strip (378 um). It still
       takes three stages of 125 um under the 150 um spacing. A stage on M5 and M7
       is no slower than on M4 and M6 (the platform's RC products, 3.31 and 1.84
       against 3.85 and 2.09 ohm fF per square micron). M3, which takes the share
       of the mouth that M2 took on the strip, has 5.59, above M4 but below M2's
       8.53.
     - minor
     - Plan corrected in section 12.4 to about 375 um. No change to the repeaters or
       the margins of section 6.4.
     - run r23 class table (write bus to the banks, bank outputs), sign-off slack
   * - V5
     - Bank 0 stands 1.104 um above the south die edge, with its six scan pins on
       its south edge, and 58 of the 94 south-edge pins lie within its width
       (22.18 to 89.14 um). All 64 wires leave sideways in that margin, on about 23
       M4 and 17 M6 tracks, under a bank that obstructs M1 to M6. The strip had the
       same case on its west edge (57 of 94 pins beside bank 0, bank 0's scan pins
       facing the edge), and it routed clean in run r22.
     - serious
     - Run r23's first global route of the top showed the case failing: the wires
       of those pins ran along the 1.1 um margin and 15 gcell edges there ended
       over capacity. The ring, scan and clk_cfg pins now keep to the south end of
       the west corridor (0.21 um to a pin), and the plan says so.
     - run r23 global route, sign-off routing
   * - V6
     - The 380 domain A pins were placed from 322.6 to 538.8 um, and the AB table
       stands 1.1 um from the west die edge from 359.5 to 526.1 um, so 148 of the
       pins face its back. Its obstruction covers M1 to M4 and the pins are on M4,
       so each needs a via stack to M6 inside the 1.1 um margin and crosses the
       table on M6, where the tables' own M6 straps take about a quarter of the
       tracks (about 1,900 remain over 166.6 um). On the strip the pins were on M5
       and crossed the table on their own layer. 112 domain B pins face the BA
       table's back in the same way.
     - minor
     - None needed if routing is clean. Otherwise the pin regions leave out the
       tables' span (168 um remain, 0.44 um to a pin).
     - sign-off routing, run r23
   * - V7
     - M9 now runs along the strip. VDD's padded straps lie at 30.4 to 38.4 and 80.4
       to 88.4 um, and VSS's at 5.4 to 13.4 and 55.4 to 63.4 um. A fifth VSS strap at
       106.38 um gets no pad, since its pad would reach past the die edge. The east
       edge then lies 47.9 um from the nearest padded VSS strap and the west edge
       30.4 um from VDD's, along M8, where the strip's M8 ran at most about 22 um
       between bundles. The pad count, 36 a rail, is the strip's, and the top had
       0.30% left under its 2.5% in run r22.
     - minor
     - The derivative's M9 pattern is centred across the width (VDD bundles at
       about 17 and 67 um, VDD at 42 and 92 um in run r24's layout), which gives
       every bundle a pad and brings the farthest point within about 41 um of
       each rail.
     - sign-off ir
   * - V8
     - The bank pitch of 140.40 um is 26 supply pitches, 2,925 M4 pitches and 520
       rows, so bank 1 keeps bank 0's phase exactly. Banks 2 and 3 move 4.374 um
       south and snap 6 nm north, and their VDD rows then lie 18 nm below the M8
       straps' centre lines. The method takes bank 0's row before bank 0 snaps and
       each snap is 0 to 47 nm, so it bounds the offset at 48 nm. The plan's 24 nm
       holds for this abstract (18 nm), not by the method. A 1.6 um strap over a
       0.288 um row allows 656 nm.
     - minor
     - None needed. The strap holds any offset the method can give.
     - grid_align at the floorplan
   * - V9
     - Section 12.4 counts about 10 scan wires at the center's south mouth. With all
       eleven chains' ports on the south edge and the segments' flops in the
       center, each bank chain crosses the mouth twice (banks 0 and 1 with the link
       from their segment, banks 2 and 3 with the scan output coming back), so the
       banks add 16, the top's three chains 6 and scan_en and scan_mode 2. About 24
       scan wires put the mouth at 555 of 741 tracks, 75% against the 70% target.
       This count is reasoned from the chain order, not measured.
     - minor
     - The plan's count of the south mouth takes about 24 scan wires. No change to
       the corridors, since the bus count, not scan, sets them.
     - run r23 global route (nets across the south mouth)
   * - V10
     - The 8.64 um channels hold no rows, since the 6 um row halo above and below
       each bank leaves none. Only the scan pins of banks 1 and 2 face them, six
       wires each, 20 to 33 um from the corridors on about 180 M4 tracks.
       Bank 3's scan pins face the 4.37 um above it, which also holds no rows, and
       leave it sideways in the same way. The requirement's 12 um is met.
     - minor
     - None needed.
     - floorplan check (check_floorplan, derivative's settings), sign-off routing
   * - V11
     - A bank cluster gives 0.177 um to a pin (3.7 M4 tracks) against the strip
       bank's 0.180 um. The placer packed the 360 pins of each side into 49.4 um
       (west) and 52.7 um (east) of the 63.88 um, two tracks apart at the closest.
       The top's A and B edges give 0.88 um to a pin on M4, and every pin layer
       runs across its edge.
     - minor
     - None needed. Passes, with less room than on the strip.
     - sign-off routing, run r23
   * - V12
     - The derivative's top settings give 3,292 rows in the core and a center of
       about 338 um. The core holds 3,288 rows of 0.27 um ((889.92 - 2.16) / 0.27),
       and the center is 339.05 um high in run r23's floorplan.
     - minor
     - The comment in the derivative's top settings gives 3,288 rows and 339 um.
       Done.
     - none, a comment
   * - V13
     - The outlines meet the goals by the strip's margins, the top 98,994.7 um2
       against 99,200 and the bank 8,822.6 um2 against 8,850. By one count for both
       outlines, the center keeps about 29,000 um2 of rows after the tables and their
       halos (28,750 on the strip), and the corridors beside the banks and channels
       about 20,750 um2 (21,000 on the strip). The margins of section 6.4 stand on
       that basis and on V4.
     - minor
     - None needed.
     - sign-off outline check, run r23 class table
