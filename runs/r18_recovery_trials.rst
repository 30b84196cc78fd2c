=================================
r18  Area and power recovery trials
=================================

The trials ran the whole layout of both levels from the release 1.2 RTL, each
in a build folder of its own under /var/cache, at 8 layout threads. The
baseline (b) is the release 1.2 flow at this job's first commit. Each trial
kept the changes of the one it names as its start unless the table says it
took one back. ``make stage-cells`` counted the cells, ``make added-cells``
(then a probe of the same script) gave the causes, and ``signoff run --only
slack,clocks,electrical`` (power too for the top of e7) judged the trials
that were candidates. The flow is deterministic at a fixed thread count, but
a small change to the bank's views or to one repair step moves the top by up
to 120 um2 and 700 cells, as e7, e8 and e9 show.

1 Trials
========

The following table gives what each trial changed.

=====  =====  ====================================================================
Trial  Start  Change
=====  =====  ====================================================================
e1     b      router estimates from the extraction rules; port buffers BUFx2 RVT;
              bank hold aim 15 to 8 ps with the routed ECO mending every end under
              8 ps; buffer memories' write clock one tree level up
e2     e1     timing-driven placement keeps none of its buffers (both levels)
e3     e2     top: placement keeps its second repair pass only (overflow 0.18)
e4     e2     input port registers one tree level up (both levels)
e5     e2     hold repair on global routes only, and power recovery after setup
              repair behind the tree
e6     e2     e4 and e5 taken back; the bank's port buffers back to the flow's;
              top: long wires get BUFx4 or larger at most 150 um apart
e7     e6     bank: BUFx2 RVT port buffers again, with its scan inputs timed in
              functional terms
e8     e7     bank hold aim 8 to 6 ps, placed and routed
e9     e8     top setup aim 10 to 4 ps
e10    e8     e9 taken back; the repeater hook applies the approved list first, and
              the top is placed again against e8's bank views
=====  =====  ====================================================================

2 Figures
=========

The following table gives the cell area of each level (LEF footprint, fill and
taps left out), its hold cells, the top's repeaters and the totals over four
banks and the top. Placed is the count after placement repair, routed the
final count.

=====  ========  ======  =========  ======  ======  =========  =========
Trial  Bank um2  Bank    Top um2    Top     Top     Placed     Routed
                 hold               hold    rep.
=====  ========  ======  =========  ======  ======  =========  =========
b      3,360.0   2,062   8,054.6    3,370   12,056  116,990    129,633
e1     3,299.9   1,390   8,066.2    3,099   11,843  117,701    126,642
e2     3,290.2   1,428   8,080.8    2,880   10,346  111,533    124,557
e3     3,290.2   1,428   8,012.2    3,869   11,719  116,385    126,722
e4     3,314.5   1,510   8,030.6    3,128   10,149  111,592    125,705
e5     3,290.8   1,455   8,257.5    3,165   10,022  111,259    124,538
e6     3,308.5   1,385   7,950.6    2,843   10,889  110,712    126,146
e7     3,284.0   1,428   8,010.7    3,131   10,927  110,692    125,303
e8     3,266.4   1,206   8,010.7    3,131   10,927  110,692    124,419
e9     3,266.4   1,206   8,134.9    3,603   10,646  110,645    124,715
e10    3,266.4   1,206   7,954.0    3,075   10,635  110,391    124,011
goal   3,280                7,800                     110,000    121,000
=====  ========  ======  =========  ======  ======  =========  =========

The tops of e6 to e9 hold cells off the approved list. The repeater hook of
e6 runs before the placement step applies the list, so its repair sized logic
into cells below unit drive; the first start of the release build (run r19)
showed 192 of them in its routed top (INVxp67, NOR2xp33, AOI21xp5) in the
cell-use report. Their top figures are not those of a legal layout and serve
only to compare the trials. e10 applies the list in the hook and routes the
top with none. e8 also reused e7's top: its floorplan came out the same, and
the top's later stages did not list the bank's views among their inputs, so
e8's bank views did not place the top again. Both are mended.

3 What each change did
======================

Hold in the bank. The aim of 15 ps padded every end under it. At 8 ps with
the routed ECO mending on extracted wires, the bank's hold cells fell from
2,062 to 1,390 (e1), and at 6 ps to 1,206 (e8). The write clock of the buffer
memories one tree level up took the din0 cells from 663 to about 300, since
those inputs need 50 ps of hold and the write paths have most of the cycle.
Sign-off read the bank of e7 at +11.0 ps setup and +8.0 ps hold, and that of
e8 at +11.4 ps and +6.5 ps.

Port buffers. BUFx2 RVT in place of BUFx3 SLVT saves 0.015 um2 a port. On the
bank of e2 sign-off failed shift-mode setup at scan_in[0] by 8.4 ps: the scan
inputs keep 200 ps of the 10 ns period in shift mode, and the functional
constraints cut their setup, so no repair saw the slower buffer. e6 took the
change back at the bank, and e7 brought it again with the scan inputs timed in
functional terms behind the tree, as the scan outputs already were; e7's bank
passed both modes.

Repeaters. The extraction rules (e1) changed the estimate but not the count
(11,592 timing repeaters at placement against 10,971). With timing-driven
placement keeping none of its buffers (e2), the placed top fell from 44,146 to
40,057 cells, and the repair behind the tree then added 6,465 of the 10,971
back. The first setup repair behind the tree starts at -993 ps on the AB write
bus into bank 0, whose each bit is one net from the center to all four banks,
and rebuilds it with 8,309 buffers while it takes out 4,346. Keeping only the
second placement pass (e3) changed nothing. BUFx4 or larger at most 150 um
apart (e6) placed 39,216 cells and gave the top's smallest area, 7,950.6 um2,
but setup repair still rebuffered the write bus.

Input port registers one level up (e4). The input ports' hold cells fell by
a fifth at both levels, but the hold moved to the registers' own outputs:
internal and scan-link hold cells rose by 590 at the top and 190 in a bank,
so the totals rose. Taken back.

Hold on global routes only, with power recovery (e5). The hold cells came out
as many, and recovery made cells slower that setup repair on global routes then
sized up again: the top's area rose to 8,257.5 um2. Taken back; the stock
flow's own power recovery (recover_power_helper) also stops with several
corners, as it reports power without naming one.

Setup aim of 4 ps at the top (e9). The top's area rose to 8,134.9 um2 and its
hold cells to 3,603: the aim moves the repair, not the result. Taken back.

The approved list in the hook (e10) also left the tree step sizing the clock
gates up less (595.8 um2 against 637.6), and the top came to 7,954.0 um2.

4 Verdict
=========

The release takes e10: the bank meets its goal with 3,266.4 um2, and the top
(7,954.0 um2, 110,391 placed and 124,011 routed cells) misses its area and
both cell bars. Sign-off read e7's top at +41.5 ps setup and +8.3 ps hold and
36.16 mW of its own power, so the top's remaining area is not bought by a
slack that it lacks. Run r19 gives the release's figures. What stands in the way is the shared write bus, whose
repeaters the setup repair rebuilds, the input ports' hold (about four cells
a bit at the top), and the clock gates that the tree step sizes up (150 um2).
