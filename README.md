# Gulch-IDB

Gulch-IDB is the inter-domain bridge of a USB4 host router. It carries
tunneled USB4 transport packets between the router cores of two clock
domains, domain A on clk_a at 1.2 GHz and domain B on clk_b at 1.0 GHz, in
both directions at one 128-bit beat per cycle. Each direction checks the
header HEC, looks the HopID up in a 2048-entry path table, stores the packet
in one of four crossing banks, relabels it, corrects the timestamp of
time-sync packets and returns credits to the source core. A register ring
node on clk_cfg (200 MHz) configures it. The layout has two levels in ASAP7
on a yield-approved cell list: the top gulch_idb, a strip of 889.92 x 111.24
um, and the partition crossing_bank, placed four times, with 18 SRAM macros
in all.

Two outlines are built from one checkout: release 2.0's horizontal strip
(`make`, build/) and a vertical derivative for a slot between domain A's core
to the west and domain B's to the east (`make VARIANT=vertical`,
build/vertical), a top of 111.24 x 889.92 um with the partition turned to
66.96 x 131.76 um. Both carry release 2.2's RTL and bench and release 2.0's
clocks and port budgets.

![Routed top level of release 2.2: four banks in a row, path tables at the center, with the west mouth and the center enlarged](runs/gulch_idb_routed.png)

**Release 2.2, commit 2a1b210 (build and check files); records at the
README's commit.** Release 2.2 mends three faults of release 2.1's RTL (a
stale write position after a slot load that commits nothing, the banks'
PATHS not tied to the top's, and remote refusals that started an access),
adds a bench case for each that fails on the old RTL, and lays out both
outlines anew (run r25).

- Strip: `make signoff` from a fresh clone of 5af4328 gave SIGNOFF PASS at
  the bank (27 checks) and at the top (28 checks), with every goal of release
  2.0 that sign-off measures; flat timing passed (func +9.9 ps setup, +5.1 ps
  hold) and every own check passed but the listed counts proof (exit 2 on
  that alone). The later commits leave the strip's layout as it was: rebuilt
  from its bank's clock tree at 905cf54, its final DEF and GDS have the
  digests of the run, and 2a1b210 changes the pending list alone.
- Vertical derivative: `make VARIANT=vertical signoff` from a fresh clone of
  2a1b210 gave SIGNOFF PASS at the bank (27 checks) and at the top (28
  checks), with every goal of release 2.0 that sign-off measures; flat
  timing passed (func +10.1 ps setup, +6.3 ps hold). Every own check of its
  layout passed but the global route check, which finds 2 gcell edges one
  track over after the stage's repairs (listed in signoff/pending). Its
  bank's first run on the mended RTL failed on hold, clock slew and port
  skew, cured by giving the memories' clock pins tree cells of their own
  (905cf54).
- Under the release bars, in the working checkout at 7405a59 with the
  runs' figures in runs/signoff.csv: SIGNOFF PASS at both levels of both
  outlines (banks 29 checks, tops 30 checks, record 18 of 18 each).

The sign-off command is a tool the project needs; tools/ names the other tools
and the steps they run. The lock check is N/A in the fresh clones, which have
no ../shared beside them; `signoff lock` passes in the working checkout.
Release 2.1 (1cebf8c) and earlier releases stay rebuildable from their own
commits.

Phase times of the strip's `make signoff` (run r25, fresh clone of 5af4328,
15-core machine, layouts made before at 8 threads, sign-off runs at 4 jobs
beside the own checks):

| Phase | Start (UTC) | End | Minutes | Exit |
| --- | --- | --- | --- | --- |
| layouts | 09:25 | 09:26 | 0 | 0 |
| check-cells | 09:26 | 09:26 | 0 | 0 |
| views-check | 09:26 | 09:27 | 1 | 0 |
| scan-check | 09:27 | 09:27 | 0 | 0 |
| x-check | 09:27 | 09:27 | 0 | 0 |
| checks-bad | 09:27 | 09:28 | 1 | 0 |
| formal-mutant98 | 09:28 | 09:30 | 3 | 0 |
| formal-mutant98-bad | 09:30 | 09:32 | 2 | 0 |
| saturation-bench | 09:32 | 09:32 | 0 | 0 |
| saturation-bench-bad | 09:32 | 09:32 | 0 | 0 |
| saturation-bench-mutant | 09:32 | 09:33 | 0 | 0 |
| bench-paths | 09:33 | 09:33 | 0 | 0 |
| bench-faults-bad | 09:33 | 09:33 | 0 | 0 |
| cell-bars | 09:33 | 09:33 | 0 | 0 |
| cell-bars-bad | 09:33 | 09:33 | 0 | 0 |
| formal-mutant98-assumptions | 09:33 | 09:48 | 15 | 0 |
| formal-mutant98-assumptions-bad | 09:48 | 09:51 | 3 | 0 |
| formal-mutant98-assumptions-counts | 09:51 | 10:22 | 31 | 2 (listed) |
| signoff_crossing_bank | 09:26 | 09:48 | 23 | 0 |
| signoff_gulch_idb | 09:48 | 10:56 | 67 | 0 |
| flat-timing | 10:56 | 11:00 | 4 | 0 |

Phase times of the derivative's `make signoff` (run r25, fresh clone of
2a1b210, the same machine and settings; the strip's runs had ended):

| Phase | Start (UTC) | End | Minutes | Exit |
| --- | --- | --- | --- | --- |
| layouts | 11:00 | 11:01 | 0 | 0 |
| check-cells | 11:01 | 11:01 | 0 | 0 |
| check-floorplan | 11:01 | 11:01 | 0 | 0 |
| check-floorplan-vertical-case | 11:01 | 11:01 | 0 | 0 |
| grt-overflow | 11:01 | 11:01 | 0 | 2 (listed) |
| grt-overflow-bad | 11:01 | 11:01 | 0 | 0 |
| views-check | 11:01 | 11:02 | 1 | 0 |
| scan-check | 11:02 | 11:02 | 0 | 0 |
| x-check | 11:02 | 11:02 | 0 | 0 |
| checks-bad | 11:02 | 11:03 | 1 | 0 |
| cell-bars | 11:03 | 11:03 | 0 | 0 |
| cell-bars-bad | 11:03 | 11:03 | 0 | 0 |
| signoff_crossing_bank | 11:01 | 11:23 | 23 | 0 |
| signoff_gulch_idb | 11:23 | 12:34 | 71 | 0 |
| flat-timing | 12:34 | 12:39 | 4 | 0 |

Changes in release 2.2 (run r25):
- The bank's writer restarts a slot's write position at every slot load.
  The banks take the build's PATHS (macro GULCH_PATHS, package BUILD_PATHS,
  8 by default), and gulch_idb stops at elaboration when its parameter PATHS
  differs. The ring node refuses undecoded remote addresses and writes to
  read-only remote registers without starting an access.
- The bench runs load_release at the end of its drops run and remote_refusal
  in its ring run, each after a new power-on, and high_slots puts paths on
  every slot from 8 up. `make bench-paths` runs the bench at PATHS 24, and
  `make bench-faults-bad` puts each fault back into a copy of rtl/ and
  requires its case to fail; both run in CI and in `make signoff`.
- The routed ECO routes every net that a repair left without wires; the
  strip's top had ended with 335 open nets (run r25, section 2).
- The derivative's bank gives each buffer memory clock pin a tree cell of its
  own (MEMORY_CLOCK_BUFFERS); hung on the far register leaves, the pins had
  failed its sign-off on hold, clock slew and port skew.
- The interface specification, the plan and the integration notes correct
  the n-beat full-rate budgets (21.45 + 1.909 (n - 1) beats for AB, 22.45 +
  1.909 (n - 1) for BA), the aggregate give-back window (seven clk_a cycles)
  and the outcome of packets sent with too few credits, and state thirteen
  outcomes that they had left open.

## Targets and results, strip

The table compares each target of the requirements with its measured figure
in run r25, release 2.2's layout. Slack is sign-off's, at every mode and
corner with the 5% derates and the specification's uncertainty. The buffer macro has a typical-only view,
so figures through it are estimates.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Throughput A to B | at least 120 Gb/s | 128.00 Gb/s | r25 (bench workload, clk_a 833 ps) |
| Throughput B to A | at least 120 Gb/s | 128.13 Gb/s | r25 |
| A side first burst | at least 152.0 Gb/s (release 2.0) | 153.66 Gb/s | r25 |
| Setup, clk_a 833 ps, clk_b 1000 ps, clk_cfg 5000 ps, SS with OCV | no violation | bank +14.4 ps, top +9.9 ps; flat +9.9 ps (func), +129.6 ps (shift) | r25 |
| Hold at SS and FF | no violation | bank +6.2 ps, top +5.1 ps; flat +5.1 ps (func), +5.5 ps (shift) | r25 |
| Scan shift mode at 100 MHz | timed, chains shift | shift mode signed off at both levels; 11 chains shift | r25 |
| Strip aspect ratio | 8:1 | 889.92 x 111.24 um, 8.0:1 | r25 |
| Outline | bank at most 8,850 um2, top at most 99,200 um2 | 8,822.6 um2, 98,994.7 um2 | r25 |
| Partition shape and utilization | about 2:1 at 53% | 129.60 x 64.80 um core, 53.1% placed | r05 |
| Channels between partitions | at most 12 um | 12.000 um | r25 |
| Layers | banks M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | r25 |
| Static IR drop | at most 3% (2.5% top, 0.5% bank) | bank 0.40%, top 2.20% | r25 |
| Banned cells | none, hold buffers included | 0 in both routed netlists | r25 |
| SLVT share | at most 32% | 4.3% bank, 0.4% top (routed) | r25 |
| Size | about 101,000 cells, 18 SRAMs | 110,594 placed (17,995 x 4 + 38,614), 123,276 routed (19,381 x 4 + 45,752); 18 SRAMs | r25 |
| DRC and LVS | clean | pass at both levels | r25 |
| Mutants | 85% of all, 70% in control | bank 29/30 and 20/20, top 30/30 and 19/20 | r25 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | r25 |
| Power, workload | reported | bank 44.39 mW, top level 36.19 mW, 213.74 mW for the whole bridge (TT, clk_a 833 ps) | r25 |

The goals of release 2.0 stand in the sign-off configurations (period, cell
area, the A side's burst) and in the project's cell report (`make
cell-bars`). The following table gives them beside release 1.3.

| Goal | Release 1.2 (r16) | Release 1.3 (r20) | Goal of release 2.0 | Release 2.0 (r22) | Release 2.2 (r25) |
| --- | --- | --- | --- | --- | --- |
| clk_a period, functional mode | 909 ps | 909 ps | at most 833 ps | 833 ps, met | 833 ps, met |
| gulch_idb cell_area_um2 | 8,406.7 | 7,787.8 | at most 8,406.7 | 7,831.8, met | 7,811.4, met |
| crossing_bank cell_area_um2 | 3,360.0 | 3,266.4 | at most 3,360.0 | 3,284.8, met | 3,281.9, met |
| placed cells, four banks and the top | 117,426 | 110,391 | at most 117,426 | 110,557, met | 110,594, met |
| routed cells, four banks and the top | 130,712 | 124,006 | at most 130,712 | 124,424, met | 123,276, met |
| A side first burst | 140.81 Gb/s | 140.81 Gb/s | at least 152.0 Gb/s | 153.66 Gb/s, met | 153.66 Gb/s, met |
| power_mw, the bridge, workload, TT | 208.65 | 206.58 | reported | 213.55 at 833 ps | 213.74 at 833 ps |

Worst setup slack by path class on the routed databases at the slow corner,
from `make path-classes` on the router's extraction (runs r21 and r22; the
909 ps column is release 1.3's commit rebuilt at 4 layout threads). The table
was not made again for release 2.2's layout. Sign-off's
slack, on its own extraction, is the signed figure. The router's extraction
of the same final database counts the vias as sign-off's does, but reads
about 9% more wire capacitance over the top, and most top classes read lower
on it. Egress reads +10.3 ps on sign-off's extraction (run r22, section 3.1).

| Level | Class | Release 1.3 design at 909 ps | Release 2.0 at 833 ps |
| --- | --- | --- | --- |
| crossing_bank | buffer macro read | 45.6 ps | 24.8 ps |
| crossing_bank | inputs to registers | 15.6 ps | 10.2 ps |
| crossing_bank | registers to outputs | 22.7 ps | 15.5 ps |
| crossing_bank | writer | 27.4 ps | 19.4 ps |
| crossing_bank | reader | 40.9 ps | 23.8 ps |
| crossing_bank | credit records | 97.8 ps | 75.5 ps |
| crossing_bank | pointer synchronizers | 258.6 ps | 291.5 ps |
| crossing_bank | other | 194.1 ps | 133.0 ps |
| gulch_idb | write bus to the banks | 21.6 ps | 6.7 ps |
| gulch_idb | controls to the banks | 12.2 ps | 14.1 ps |
| gulch_idb | bank outputs | 80.9 ps | 24.8 ps |
| gulch_idb | path-table read | 394.9 ps | 285.2 ps |
| gulch_idb | input ports | 23.8 ps | 7.3 ps |
| gulch_idb | output ports | 185.3 ps | 132.1 ps |
| gulch_idb | ingress | 36.5 ps | 2.2 ps |
| gulch_idb | credit aggregate | 9.1 ps | 2.8 ps |
| gulch_idb | credit return | 6.6 ps | 5.3 ps |
| gulch_idb | egress | 0.5 ps | -0.0 ps (one end below zero on this extraction, +10.3 ps on sign-off's) |
| gulch_idb | register access | 107.4 ps | 70.6 ps |
| gulch_idb | reset control | 130.3 ps | 61.3 ps |
| gulch_idb | path table | 108.2 ps | 51.2 ps |
| gulch_idb | time offset | 5.1 ps | 4.6 ps |
| gulch_idb | register ring | 453.2 ps | 415.7 ps |
| gulch_idb | other | 51.6 ps | 42.9 ps |

## Vertical derivative

![Routed top level of the vertical derivative: banks in one column, the path tables beside the corridors at the center, and the center enlarged](runs/gulch_idb_vertical_routed.png)

The derivative's floorplan is derived in the plan's section 12 and was
reviewed in the design review's section 4. The bank keeps its core of 64.80 x
129.60 um with its two pairs of buffer memories stacked across it at the south
end and its pin clusters on the west (clk_a) and east (clk_b) edges. The top
places the banks in one column with 8.64 um channels, banks 2 and 3 mirrored
north to south, the path tables beside the corridors at the center, domain A's
pins on the west edge, domain B's on the east edge, and the ring, scan and
clk_cfg pins at the south end of the west corridor (run r23). Its bank gives
each buffer memory clock pin a tree cell of its own (run r25). The following
table compares each target with its figure in run r25.

| Target | Requirement | Vertical derivative | Run |
| --- | --- | --- | --- |
| Top outline | 1:8, at most 99,200 um2 | 111.24 x 889.92 um, 98,994.7 um2 | r25 |
| Partition | about 1:2 at 53%, at most 8,850 um2 | 66.96 x 131.76 um die, 64.80 x 129.60 um core, 8,822.6 um2 | r25 |
| Pin sides | A west, B east, ring, scan and clk_cfg south | floorplan check passes at both levels | r25 |
| Channels between partitions | at most 12 um | 8.640 um (banks 0-1), 8.640 um (banks 2-3) | r25 |
| Layers | banks M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | r25 |
| Setup, clk_a 833 ps, SS with OCV | no violation | bank +12.2 ps, top +10.2 ps; flat +10.1 ps (func), +154.8 ps (shift) | r25 |
| Hold at SS and FF | no violation | bank +6.8 ps, top +6.3 ps; flat +6.3 ps (func), +7.7 ps (shift) | r25 |
| Static IR drop | 2.5% top, 0.5% bank | top 0.94%, bank 0.46% | r25 |
| Cell area | top at most 8,406.7, bank at most 3,360.0 um2 | 7,930.7 and 3,272.4 um2 | r25 |
| Placed and routed cells | at most 117,426 and 130,712 | 111,630 and 125,445 | r25 |
| Throughput | 120 Gb/s each way, A burst at least 152.0 Gb/s | 128.00, 128.13, 153.66 Gb/s | r25 |
| Global route before detailed routing | no overflow at either level | bank: the router counts 1 edge over its adjusted capacity and none short of tracks; top none at the first route, 2 edges one track over after its repairs (listed) | r25 |
| Approved list and SLVT share | 0 banned, at most 32% | 0 banned; bank 5.7%, top 0.3% | r25 |
| Scan | every chain shifts | 11 chains, longest 3,135 flops | r25 |
| DRC and LVS | clean | pass at both levels | r25 |

The two outlines of release 2.2 (run r25, section 2, which also gives
release 2.1's figures):

| Figure | Strip | Vertical derivative |
| --- | --- | --- |
| Setup, bank / top | +14.4 / +9.9 ps | +12.2 / +10.2 ps |
| Hold, bank / top | +6.2 / +5.1 ps | +6.8 / +6.3 ps |
| Flat, func setup / hold | +9.9 / +5.1 ps | +10.1 / +6.3 ps |
| Flat, shift setup / hold | +129.6 / +5.5 ps | +154.8 / +7.7 ps |
| Cell area, bank / top | 3,281.9 / 7,811.4 um2 | 3,272.4 / 7,930.7 um2 |
| Placed cells, banks and top | 110,594 | 111,630 |
| Routed cells, banks and top | 123,276 | 125,445 |
| Power, workload, TT, the bridge / a bank | 213.74 / 44.39 mW | 214.73 / 44.54 mW |
| Static IR drop, top / bank | 2.20% / 0.40% | 0.94% / 0.46% |
| SLVT share, bank / top | 4.3% / 0.4% | 5.7% / 0.3% |
| Global route of the top, edges over (first / final) | 36 / 28 | 0 / 2 |
| Bank global route, router's count | 9 edges over the adjusted capacity by 1 track each, none short of tracks | 1 edge over by 1 track, none short of tracks |

## What is closed and what is open

Closed, strip (release 2.2): the specification and its review table, the
protocol models, the RTL of both levels with the three mends of release 2.2,
the testbench with its cases for them, the approved cell list and the
cell-use report, constraints for both modes with clk_a at 833 ps, synthesis,
the layout of both levels to GDS with scan, clock trees, routing and the
scripted ECO stage with the top's recovery, the hand-off views of both
levels, the whole sign-off of both levels at 833 ps (SIGNOFF PASS, run r25)
with every goal of release 2.0 that sign-off measures, both levels under the
release bars (SIGNOFF PASS, run r25), and the
project's own checks on the same layouts: flat timing of both levels
together in both modes at SS and FF, scan shift through all eleven chains,
the four-state check on the RTL and the netlists, cell use, the cell bars,
the views' read-back with the GDS, the saturation bench with its two bad
cases, the bench at PATHS 24 and the three restored faults, the formal check
of mutant 98, and the first of its flush assumptions with the cover of both.

Closed, vertical derivative (release 2.2): the plan of its floorplan and its
review, the layout of both levels to GDS from the same scripts with the
derivative's settings, the hand-off views of both levels, its whole sign-off
at both levels (SIGNOFF PASS, run r25) with every goal of release 2.0 that
sign-off measures, both levels under the release bars (SIGNOFF PASS), and
the own checks of its layout but the global route check: the floorplan check
with its bad case, the global route check's bad cases, flat timing in both
modes at SS and FF, scan shift through all eleven chains, the four-state
check on its netlists, cell use, the cell bars and the views' read-back with
the GDS. Its RTL checks are the strip's.

Open:
- The second flush assumption of the mutant 98 miter (the peer's counts are
  zero at the end of every late flush) holds to 100 steps from power-on only;
  its unbounded run stops at its 30-minute limit
  (`make formal-mutant98-assumptions-counts` fails, listed in signoff/pending).
  It is the same RTL check for both outlines.
- The derivative's top global route ends with 2 gcell edges one track over
  capacity after the stage's repairs, beside the AB table in the west
  corridor (`make VARIANT=vertical grt-overflow` fails, listed in
  signoff/pending). Its first route has none, and the detailed route ends
  with no violation (run r25, section 2).

Known weaknesses:
- The cases of load_release that cut a loaded packet by a flush pass on
  release 2.1's RTL as well, so they guard the mend without having shown the
  fault. high_slots shows the PATHS fault only at PATHS 24 (`make
  bench-paths`); the sign-off bench runs at PATHS 8.
- Of the bench's runs only high_slots, load_release, remote_refusal and ring
  were run at PATHS 24. The others lay out 8 slots a bank (regions, fairness,
  workload) and were not tried there. No layout was made at another PATHS: a
  build at GULCH_PATHS other than 8 hardens its banks anew.
- The ring node now refuses every address that the domains' register access
  decodes as undecoded or read-only, so that decode's error answers can no
  longer be reached from the ports. The logic stays as a second line; a
  mutant there cannot be caught.
- The bank's surviving mutant of this draw (number 10, the clear of a
  writer's slot source HopID held off) leaves a value that every later
  packet overwrites at its slot load before it is read; no proof was run.
  The top's survivor, number 99, is the writer's seen count during the late
  flush, mutant 98 of the formal checks under a new number.
- The derivative's design review ran beside its first layouts rather than
  before them (run r23), and its routing, timing and IR cases were estimates
  until the layout decided them.
- The recovery spends the top's setup slack down to the 10 ps margin, and
  several top classes lie within a few ps of zero on the router's own
  extraction (run r22). That extraction reads about 9% more wire capacitance
  than sign-off's, for a reason not found.
- The flush cover runs with the clocks at the release ratio; it does not
  search every clock relation (tests/formal/README.rst).
- The bank's hold aim on placement and global routes stays at 6 ps, lowered
  from 15 ps in release 1.3 (run r18).
- The saturation bench forces the drop inputs of the credit return units and
  runs on RTL only.
- No crosstalk analysis was made; the router's noise cures over the banks are
  off, since no limit asks for them.
- The layout is deterministic at a fixed thread count, but small changes to
  the netlist move a level's layout as a whole; release 2.2's mends, a few
  cells each, moved the derivative's bank clock tree into sign-off failures
  that a flow change then cured (run r25, section 2).

## Build and test

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, OpenROAD-flow-scripts with its asap7 platform in
`$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools, which tools/README.rst names with their versions and steps.

The test command is `bash .ci/run`. It runs `make ci`: the cell-list checks,
the bench at PATHS 24 and on the restored faults, the bench with coverage and
mutants at both levels, synthesis, the bank
through global placement with the floorplan and early sign-off checks of both
levels, equivalence of the placed bank netlist, and beside them the vertical
derivative's bank through global placement with its floorplan and early
sign-off checks (`make VARIANT=vertical ci-place-bank`). The derivative's top,
its floorplan check's bad case and its global route check run in its `make
signoff`. CI ends with a passed and failed count. On commit 2a1b210, in a
fresh clone with an empty environment and HOME, it passed 8 of 8 steps in
13.6 minutes.

`make signoff` rebuilds both levels from the committed files to GDS, runs
the whole sign-off run of each level in the background beside the project's
own checks, the top's only after the bank's has passed on the same GDS, then
flat timing on both runs' results, and fails when any of them fails.
build/signoff/phases.txt gives each phase's times. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. `make VARIANT=vertical
signoff` does the same for the derivative in build/vertical, with its
layout's own checks (floorplan, global route overflow, views, scan,
four-state, cell bars and flat timing); its RTL checks are the strip's. Two
top-level sign-off runs at once need more than the machine's 47 GB (run r22
lost one to the kernel's memory limit), so the two outlines' runs go one
after the other. `make layout-digests` writes the digests of both levels'
final DEF and GDS. A stage is redone when the
content of one of its inputs changes, not its date; the stamps are keyed by
paths relative to the project or the build folder, so a checkout elsewhere
that uses the same build folder redoes only what changed.

Other targets: `make lib`, `make synth`, `make place`, `make flow-bank-final`,
`make bank-views`, `make flow-top-final`, `make cell-use`, `make
stage-cells`, `make added-cells` (the layout's cells by cause), `make
cell-bars`, `make routed-pictures`, `make routed-reports`, `make views`,
`make views-check`, `make flat-timing`, `make scan-check`, `make x-check`,
`make checks-bad`, `make saturation-bench`, `make bench-paths`, `make
bench-faults-bad`, `make formal-mutant98`, `make
formal-mutant98-assumptions`, `make layout-digests`, `make grt-overflow`,
`make model` (the protocol models, outside CI) and `make bench`.

runs/signoff.csv holds the figures that the sign-off command writes with
`--record`; it is generated and committed as written.

`build/` holds every result and is never committed; a link to a folder under
/var/cache keeps long results across sessions.

## Contents

| Folder | Content |
| --- | --- |
| rtl/ | RTL: common wrappers, the crossing bank, the top |
| macros/ | simulation models of both memories |
| tb/ | the top-level testbench and its reference model |
| designs/ | design descriptions of both levels for sign-off |
| model/ | Murphi models of the credit protocol and the check pipeline |
| constraints/ | SDC of both levels in func and shift modes |
| flow/ | floorplan, pins, grid, scan, placement, clock tree, ECO and report scripts of both levels; flow/vertical holds the derivative's settings and its own floorplan and pin scripts |
| scripts/ | cell list, memory views, cell use, floorplan check, pictures, CI |
| tools/ | set-up of the team's synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, implementation plan, review table, integration notes |
| runs/ | run list and records |
| tests/cases/ | bad inputs of the project's own checks, with the three mends of release 2.2 reversed (rtl_faults) |
| tests/saturation/ | directed bench of the 14 drop counters |
| tests/formal/ | formal check of mutant 98 and its flush assumptions |
