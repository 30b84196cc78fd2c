======================================================================
r25  Release 2.2: three RTL faults mended, both outlines laid out anew
======================================================================

Release 2.2 mends three faults of release 2.1's RTL (issue 28) and lays out
the strip and the vertical derivative again from the mended RTL. Every build
below is at 8 layout threads, with sign-off runs at 4 jobs, on the 15-core
machine.

1 Faults and mends
==================

Each mend has a bench case that fails on release 2.1's RTL and passes on the
mended RTL. ``make bench-faults-bad`` applies each mend reversed
(tests/cases/rtl_faults) to a copy of rtl/ and requires the case to fail with
the lines below.

=================  ==========================================  ==============================================
Fault              Mend                                        Case and its failure on release 2.1's RTL
=================  ==========================================  ==============================================
write position     a slot load restarts the slot's write       load_release (in the drops run):
                   position at the region's base               ``packet differs from serial 3 (Length
                   (bank_writer)                               113, ...)``, credits returned that were never
                                                               owed, bank_writer's consumed-count assertions
banks' PATHS       the banks take the build's PATHS from the   high_slots at PATHS 24 (``make bench-paths``):
                   package (GULCH_PATHS); another value of     ``HopID 0xe0 serial 1 ... never delivered``,
                   the top's parameter stops elaboration       59 credits owed, bank_writer's slot assertion
remote refusals    the ring node decodes each domain's         remote_refusal (in the ring run): ``write of
                   remote map and refuses undecoded and        0x4801: STATUS 0x1 right after its frame``,
                   read-only addresses at once (ring_node)     ``then a read of 0x4800: STATUS 0xe``
=================  ==========================================  ==============================================

The write position had a second way into the same stale state: a loaded
packet cut by a flush leaves no commit either. The other ends of a header
never load (budget and mismatch drops, a one-beat malformed packet), and a
clear resets the position with the rest of the slot. The load now restarts
the position whatever follows it, and load_release also cuts loaded packets by a
reset of the destination domain and sends the path's next packets after the
resume. Those flush cases pass on release 2.1's RTL as well, so they guard
the mend without having shown the fault.

The first form of the PATHS mend passed the top's parameter to each bank.
It broke the bank's sign-off run, whose mutant and netlist benches put a
netlist of the bank, which has no parameter, under the top's RTL (``Parameter
not found: 'PATHS'``). A hardened bank takes no value from its parent in any
case, so the build's value now lies in the package. Synthesis gives the same
netlists at both levels with either form, so the layouts did not change.

The sign-off command allows at most 12 bench runs, so load_release runs at
the end of the drops run and remote_refusal inside the ring run, each after a
new power-on; both also run alone by name. high_slots runs at PATHS 24 in
``make bench-paths``.

2 Layout
========

The mends change both levels' netlists (the bank's writer and the top's ring
node) in both outlines, so both outlines were laid out again from synthesis
with the committed flow rather than patched by an ECO. No ECO or metal
change of release 2.1 is left over: release 2.1 had none outside the flow's
own routed ECO stage.

The strip's first top run stopped at its final report: the extraction found
335 nets open (RCX-0577) and kept no parasitics. The routed ECO's second
recovery round had changed no cell, so it skipped the detailed route, but its
setup repair had taken back trials that left 333 nets without wires, and the
third round 2 more. Each round now counts the signal nets without wires and
routes when any is left (f87bd0d). The strip's top then routed the 333 nets
in its second round, and the derivative's top routed 1,107 such nets in its
third round; neither final report found an open net.

The derivative's bank failed its first sign-off run on the mended RTL (run
at 667593d): hold -1.3 ps at FF (scan_in[1] to u_ba_writer.b1_data[125]),
93 ps of clock slew at TT on that register's pin, and port skew at clk_a
(u_ab_writer.b0_data[55] 66 ps after the mean at SS, 14 port registers
over). Its registers lie far from the stacked memories, and the tree's post
step had hung both clk1 pins of u_ab_buffer on one clk_b leaf (37 and 20 um
from its registers) and both clk0 pins on the clk_a net above five
port-register leaves (70 fF in all). The derivative's bank now gives each
memory clock pin its own largest tree cell at the level of the leaf's
driver, placed at the pin (MEMORY_CLOCK_BUFFERS, 905cf54); its routed ECO
then starts at +11.9 ps setup and +6.0 ps hold, against +11.0 and -4.1 ps.
The strip keeps the former branch.

The derivative's top global route after the stage's repairs ends with 6
gcell edges one track over at 667593d and 2 at 905cf54, beside the banks'
corners and the AB table in the west corridor, where run r23 had brought it
to none. Its first route has none and the detailed route ends clean. ``make
VARIANT=vertical grt-overflow`` fails and stands in signoff/pending.

The following table compares release 2.1 (run r24) with release 2.2. Slack,
area, power and IR drop are sign-off's; cells are the cell bars'.

=============================================  ======================  ======================  ======================  ======================
Figure                                         Strip 2.1               Strip 2.2               Vertical 2.1            Vertical 2.2
=============================================  ======================  ======================  ======================  ======================
setup, bank / top                              +11.7 / +10.2 ps        +14.4 / +9.9 ps         +22.2 / +10.9 ps        +12.2 / +10.2 ps
hold, bank / top                               +8.3 / +7.1 ps          +6.2 / +5.1 ps          +5.7 / +8.9 ps          +6.8 / +6.3 ps
flat, func setup / hold                        +9.6 / +7.1 ps          +9.9 / +5.1 ps          +10.4 / +7.1 ps         +10.1 / +6.3 ps
flat, shift setup / hold                       +211.5 / +10.2 ps       +129.6 / +5.5 ps        +167.5 / +7.1 ps        +154.8 / +7.7 ps
cell area, bank / top                          3,284.8 / 7,831.8 um2   3,281.9 / 7,811.4 um2   3,265.9 / 7,898.7 um2   3,272.4 / 7,930.7 um2
placed cells, four banks and the top           110,557                 110,594                 111,279                 111,630
routed cells, four banks and the top           124,424                 123,276                 124,777                 125,445
power, workload at TT, the bridge / a bank     213.55 / 44.34 mW       213.74 / 44.39 mW       214.70 / 44.50 mW       214.73 / 44.54 mW
static IR drop, top / bank                     2.20% / 0.40%           2.20% / 0.40%           0.94% / 0.41%           0.94% / 0.46%
SLVT share, bank / top                         3.3% / 0.5%             4.3% / 0.4%             7.4% / 0.4%             5.7% / 0.3%
top global route, edges over, first / final    49 / 45                 36 / 28                 0 / 0                   0 / 2
mutants, all / control, bank                   29/30, 20/20            29/30, 20/20            (the strip's)           (the strip's)
mutants, all / control, top                    30/30, 19/20            30/30, 19/20            (the strip's)           (the strip's)
=============================================  ======================  ======================  ======================  ======================

3 Sign-off
==========

``make signoff`` from a fresh clone of 5af4328 (strip), on the build folder
that the layouts above were made in. The clone has no ../shared beside it,
so sign-off's lock check had nothing to compare (N/A); ``signoff lock``
passes in the working checkout.

====================================  ===========  ======  =====  ====================================
Phase                                 Start (UTC)  End     Exit   Note
====================================  ===========  ======  =====  ====================================
layouts                               09:25        09:26   0      made before, at 8 threads
check-cells                           09:26        09:26   0
views-check                           09:26        09:27   0
scan-check                            09:27        09:27   0      11 chains shift
x-check                               09:27        09:27   0
checks-bad                            09:27        09:28   0
formal-mutant98                       09:28        09:30   0
formal-mutant98-bad                   09:30        09:32   0
saturation-bench                      09:32        09:32   0
saturation-bench-bad                  09:32        09:32   0
saturation-bench-mutant               09:32        09:33   0
bench-paths                           09:33        09:33   0      PATHS 24
bench-faults-bad                      09:33        09:33   0      all three faults caught
cell-bars                             09:33        09:33   0
cell-bars-bad                         09:33        09:33   0
formal-mutant98-assumptions           09:33        09:48   0
formal-mutant98-assumptions-bad       09:48        09:51   0
formal-mutant98-assumptions-counts    09:51        10:22   2      listed in signoff/pending
signoff_crossing_bank                 09:26        09:48   0      SIGNOFF PASS, 27 checks
signoff_gulch_idb                     09:48        10:56   0      SIGNOFF PASS, 28 checks
flat-timing                           10:56        11:00   0      func +9.9 / +5.1 ps
====================================  ===========  ======  =====  ====================================

The target exited 2, on the listed counts proof alone.

``make VARIANT=vertical signoff`` from a fresh clone of 2a1b210, with the
derivative's layouts made before at 8 threads:

====================================  ===========  ======  =====  ====================================
Phase                                 Start (UTC)  End     Exit   Note
====================================  ===========  ======  =====  ====================================
layouts                               11:00        11:01   0      made before, at 8 threads
check-cells                           11:01        11:01   0
check-floorplan                       11:01        11:01   0      both levels against their targets
check-floorplan-vertical-case         11:01        11:01   0      bad cases fail as expected
grt-overflow                          11:01        11:01   2      2 edges one track over, listed
grt-overflow-bad                      11:01        11:01   0
views-check                           11:01        11:02   0
scan-check                            11:02        11:02   0      11 chains shift
x-check                               11:02        11:02   0
checks-bad                            11:02        11:03   0
cell-bars                             11:03        11:03   0
cell-bars-bad                         11:03        11:03   0
signoff_crossing_bank                 11:01        11:23   0      SIGNOFF PASS, 27 checks
signoff_gulch_idb                     11:23        12:34   0      SIGNOFF PASS, 28 checks
flat-timing                           12:34        12:39   0      func +10.1 / +6.3 ps
====================================  ===========  ======  =====  ====================================

The target exited 2, on the listed global route check alone.

Flat timing of both levels together:

=========  ===========================  ===========================
Run        Strip, setup / hold WNS      Vertical, setup / hold WNS
=========  ===========================  ===========================
func SS    +9.9 / +18.4 ps              +10.1 / +22.3 ps
func FF    +210.9 / +5.1 ps             +230.7 / +6.3 ps
shift SS   +129.6 / +18.4 ps            +154.8 / +26.4 ps
shift FF   +501.7 / +5.5 ps             +515.1 / +7.7 ps
=========  ===========================  ===========================

Under the release bars, in the working checkout with runs/signoff.csv of the
runs above (7405a59, whose later commits change records alone):

=============  ================  ==============================  ================
Outline        Level             Verdict                         Time (UTC)
=============  ================  ==============================  ================
strip          crossing_bank     SIGNOFF PASS, 29, record 18/18  11:25 to 11:49
vertical       crossing_bank     SIGNOFF PASS, 29, record 18/18  12:12 to 12:32
strip          gulch_idb         SIGNOFF PASS, 30, record 18/18  12:41 to 13:15
vertical       gulch_idb         SIGNOFF PASS, 30, record 18/18  13:19 to 13:52
=============  ================  ==============================  ================

The banks ran at 4 jobs, each beside a top's whole run; the tops at 8 jobs,
one after the other.

``make layout-digests`` on the strip's build gave the same digests before
and after the commits that follow 5af4328 (the derivative's clock cells and
the pending list), which rebuilt the bank from its clock tree on:

.. code-block:: text

   2a3436792a867169d3ffba2029eba6db700e12bd582ff6a9d1ebddc60ca4c268  def  bank/final.def
   9dac8885d4c763edd14b7cb0e30c3e2f65e19f9c676015273e7807264109cfc3  def  top/final.def
   1bed3f39560850d11afa4447abfff768a7f24975bb29f9670592b9aa308cede2  gds  bank/final.gds
   6000274d8693c76eae3e7026d7c84924c72dd03a49d4e156f62d8f26e0657423  gds  top/final.gds

CI (``bash .ci/run``) passed 8 of 8 steps on 2a1b210 in a fresh clone with an
empty environment and HOME, in 13.6 minutes.

4 Mutants
=========

Both levels drew the counts of release 2.0: 29 of 30 and 20 of 20 at the
bank, 30 of 30 and 19 of 20 at the top. The bank's survivor, number 10,
holds off the clear of a writer's slot source HopID; the cleared slot is
idle, and the next packet loads the register before anything reads it, so
no port shows the difference (argued, not proved). The top's survivor,
number 99, is the writer's seen count during the late flush, mutant 98 of
the formal checks under a new number.

The domains' register access still answers undecoded and read-only
addresses with an error, but the ring node now refuses them first, so those
answers cannot be reached from the ports and a mutant there cannot be
caught. The draw placed none there.

5 Not run and weak
==================

- The flush cases of load_release pass on release 2.1's RTL as well.
- Only high_slots, load_release, remote_refusal and ring were run at PATHS
  24. The runs whose layouts assume 8 slots a bank (regions, fairness,
  workload) and the reset runs were not tried there. No layout was made at
  another PATHS.
- The path-class tables of runs r22 and r24 were not made again.
- The derivative's top keeps 2 gcell edges one track over after the global
  route's repairs (listed).
