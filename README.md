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
66.96 x 131.76 um. Both have release 2.0's RTL, bench, clocks and port
budgets.

![Routed top level of release 2.0: four banks in a row, path tables at the center, with the west mouth and the center enlarged](runs/gulch_idb_routed.png)

**Release 2.1, commit eac5fe9; records at the README's commit.** Release
2.1 holds release 2.0's strip, unchanged, and the vertical derivative.

- Release 2.0, strip: its final DEF and GDS at both levels have the digests of
  a rebuild of e6ba2a1 at the same thread count, at every commit of the
  derivative's work (run r24, section 2). `make signoff` at e6ba2a1 gave
  SIGNOFF FAIL at the top on `levels` and `record`, since it started the top's
  run beside the bank's; the top's PASS of run r22 came from a repeat on the
  same build. From 190f162 on, the top's run starts once the bank's has
  passed, and `make signoff` from a fresh clone of 190f162 gave SIGNOFF PASS at
  both levels (28 and 29 checks) with every own check passing but the listed
  counts proof (exit 2 on that alone). A fresh clone of d44a560, with the
  outline's settings in the shared scripts, gave the same passes and figures
  (run r24, section 1).
- Vertical derivative: `make VARIANT=vertical signoff` from a fresh clone of
  23a8090 gave SIGNOFF PASS at the bank (28 checks) and at the top (29), with
  every goal of the release that sign-off measures, and flat timing passed
  (func +10.4 ps setup, +7.1 ps hold). Every own check of its layout passed
  but the views' bad-case check, whose stale-bank case drew the strip's
  outline; fixed at d7170f6 and eac5fe9 and passed on the same build. Under
  the release bars the bank gave SIGNOFF PASS (29 checks, record 18 of 18);
  the top gave SIGNOFF PASS (30 checks, record 18 of 18). The later commits change that case and comments only (run r24,
  section 3).

The sign-off command is a tool the project needs; tools/ names the other tools
and the steps they run. Release 1.3 (39484e8) and release 2.0 (7780acd) stay
rebuildable from their own commits.

Phase times of the derivative's `make signoff` (run r24, fresh clone of
23a8090, 15-core machine, layout at 8 threads, sign-off runs at 4 jobs beside
the own checks):

| Phase | Start (UTC) | End | Minutes | Exit |
| --- | --- | --- | --- | --- |
| layouts | 21:59 | 22:08 | 9 | 0 |
| check-cells | 22:08 | 22:08 | 0 | 0 |
| check-floorplan | 22:08 | 22:08 | 0 | 0 |
| check-floorplan-vertical-case | 22:08 | 22:08 | 0 | 0 |
| grt-overflow | 22:08 | 22:08 | 0 | 0 |
| grt-overflow-bad | 22:08 | 22:08 | 0 | 0 |
| views-check | 22:08 | 22:09 | 1 | 0 |
| scan-check | 22:09 | 22:09 | 0 | 0 |
| x-check | 22:09 | 22:09 | 0 | 0 |
| checks-bad | 22:09 | 22:10 | 1 | 2 (views' bad case; passed after the fix on the same build) |
| cell-bars | 22:10 | 22:10 | 0 | 0 |
| cell-bars-bad | 22:10 | 22:10 | 0 | 0 |
| signoff_crossing_bank | 22:08 | 22:31 | 23 | 0 |
| signoff_gulch_idb, held until release 2.0's top run had ended (22:33) | 22:31 | 23:36 | 66 | 0 |
| flat-timing | 23:36 | 23:40 | 4 | 0 |
| signoff_crossing_bank --release, beside the top's run | 22:31 | 22:53 | 22 | 0 |
| signoff_gulch_idb --release | 23:37 | 00:13 | 36 | 0 |

Phase times of release 2.0's `make signoff` (run r24, fresh clone of 190f162,
the same machine and settings):

| Phase | Start (UTC) | End | Minutes | Exit |
| --- | --- | --- | --- | --- |
| layouts | 19:15 | 19:25 | 10 | 0 |
| check-cells | 19:25 | 19:25 | 0 | 0 |
| views-check | 19:25 | 19:26 | 1 | 0 |
| scan-check | 19:26 | 19:26 | 0 | 0 |
| x-check | 19:26 | 19:26 | 0 | 0 |
| checks-bad | 19:26 | 19:27 | 1 | 0 |
| formal-mutant98 | 19:27 | 19:29 | 3 | 0 |
| formal-mutant98-bad | 19:29 | 19:31 | 1 | 0 |
| saturation-bench | 19:31 | 19:31 | 0 | 0 |
| saturation-bench-bad | 19:31 | 19:31 | 0 | 0 |
| saturation-bench-mutant | 19:31 | 19:31 | 0 | 0 |
| cell-bars | 19:31 | 19:31 | 0 | 0 |
| cell-bars-bad | 19:31 | 19:31 | 0 | 0 |
| signoff_crossing_bank | 19:25 | 19:44 | 20 | 0 |
| formal-mutant98-assumptions | 19:31 | 19:45 | 14 | 0 |
| formal-mutant98-assumptions-bad | 19:45 | 19:47 | 3 | 0 |
| formal-mutant98-assumptions-counts | 19:47 | 20:19 | 31 | 2 |
| signoff_gulch_idb | 19:44 | 20:47 | 62 | 0 |
| flat-timing | 20:47 | 20:50 | 4 | 0 |

Changes in release 2.1 (runs r23 and r24):
- `make VARIANT=vertical` builds the derivative into build/vertical from the
  same scripts. Its settings lie in flow/vertical (outline, buffer
  arrangement, pin clusters and regions, corridor, M9 offsets) and its own
  scripts are the bank's pins and the top's floorplan; the strip's scripts
  take the differences from settings, so its layout is unchanged.
- Sign-off configurations of the derivative's levels
  (signoff/crossing_bank_vertical.toml, signoff/gulch_idb_vertical.toml)
  include the same locked limits and common settings as the strip's, with
  release 2.0's goals.
- The floorplan check takes its targets from one file per outline, with a bad
  case of the derivative's DEF against the strip's targets; `make
  grt-overflow` holds the derivative's global route to no overflow; `make
  layout-digests` gives the digests of both levels' layouts.
- `make signoff` starts a level's sign-off run only after the bank's whole run
  has passed on the same GDS; the derivative's runs the checks of its layout
  (its RTL checks are the strip's).
- CI also takes the derivative's bank through global placement with its
  floorplan and early sign-off checks.
- The plan's section 12 derives the derivative's floorplan, and the design
  review's section 4 lists its review (findings V1 to V13).
- The router's lower slack on the strip's top comes from about 9% more wire
  capacitance in its extraction, not from vias read as shorts (run r22,
  section 3.1).

## Targets and results, release 2.0 strip

The table compares each target of the requirements with its measured figure
in run r22 (the strip's layout of release 2.1 is the same, run r24). Slack is sign-off's, at every mode and corner with the 5% derates
and the specification's uncertainty. The buffer macro has a typical-only view,
so figures through it are estimates.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Throughput A to B | at least 120 Gb/s | 128.00 Gb/s | r22 (bench workload, clk_a 833 ps) |
| Throughput B to A | at least 120 Gb/s | 128.13 Gb/s | r22 |
| A side first burst | at least 152.0 Gb/s (release 2.0) | 153.66 Gb/s | r22 |
| Setup, clk_a 833 ps, clk_b 1000 ps, clk_cfg 5000 ps, SS with OCV | no violation | bank +11.7 ps, top +10.2 ps; flat +9.6 ps (func), +211.5 ps (shift) | r22 |
| Hold at SS and FF | no violation | bank +8.3 ps, top +7.1 ps; flat +7.1 ps | r22 |
| Scan shift mode at 100 MHz | timed, chains shift | shift mode signed off at both levels; 11 chains shift, longest 3,135 flops | r22 |
| Strip aspect ratio | 8:1 | 889.92 x 111.24 um, 8.0:1 | r22 |
| Outline | bank at most 8,850 um2, top at most 99,200 um2 | 8,822.6 um2, 98,994.7 um2 | r22 |
| Partition shape and utilization | about 2:1 at 53% | 129.60 x 64.80 um core, 53.1% placed | r05 |
| Channels between partitions | at most 12 um | 12.000 um | r22 |
| Layers | banks M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | r22 |
| Static IR drop | at most 3% (2.5% top, 0.5% bank) | bank 0.40%, top 2.20% | r22 |
| Banned cells | none, hold buffers included | 0 in both routed netlists | r22 |
| SLVT share | at most 32% | 3.3% bank, 0.5% top (routed) | r22 |
| Size | about 101,000 cells, 18 SRAMs | 110,557 placed (17,919 x 4 + 38,881), 124,424 routed (19,560 x 4 + 46,184); 18 SRAMs | r22 |
| DRC and LVS | clean | pass at both levels | r22 |
| Mutants | 85% of all, 70% in control | bank 29/30 and 20/20, top 30/30 and 19/20 | r22 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | r22 |
| Power, workload | reported | bank 44.34 mW, top level 36.20 mW, 213.55 mW for the whole bridge (TT, clk_a 833 ps) | r22 |

The goals of release 2.0 stand in the sign-off configurations (period, cell
area, the A side's burst) and in the project's cell report (`make
cell-bars`). The following table gives them beside release 1.3.

| Goal | Release 1.2 (r16) | Release 1.3 (r20) | Goal of release 2.0 | Release 2.0 (r22) |
| --- | --- | --- | --- | --- |
| clk_a period, functional mode | 909 ps | 909 ps | at most 833 ps | 833 ps, met |
| gulch_idb cell_area_um2 | 8,406.7 | 7,787.8 | at most 8,406.7 | 7,831.8, met |
| crossing_bank cell_area_um2 | 3,360.0 | 3,266.4 | at most 3,360.0 | 3,284.8, met |
| placed cells, four banks and the top | 117,426 | 110,391 | at most 117,426 | 110,557, met |
| routed cells, four banks and the top | 130,712 | 124,006 | at most 130,712 | 124,424, met |
| A side first burst | 140.81 Gb/s | 140.81 Gb/s | at least 152.0 Gb/s | 153.66 Gb/s, met |
| power_mw, the bridge, workload, TT | 208.65 | 206.58 | reported | 213.55 at 833 ps |

Worst setup slack by path class on the routed databases at the slow corner,
from `make path-classes` on the router's extraction (runs r21 and r22; the
909 ps column is release 1.3's commit rebuilt at 4 layout threads). Sign-off's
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
clk_cfg pins at the south end of the west corridor (run r23). The following
table compares each target with its figure in run r24.

| Target | Requirement | Vertical derivative | Run |
| --- | --- | --- | --- |
| Top outline | 1:8, at most 99,200 um2 | 111.24 x 889.92 um, 98,994.7 um2 | r24 |
| Partition | about 1:2 at 53%, at most 8,850 um2 | 66.96 x 131.76 um die, 64.80 x 129.60 um core, 8,822.6 um2 | r24 |
| Pin sides | A west, B east, ring, scan and clk_cfg south | floorplan check passes at both levels | r24 |
| Channels between partitions | at most 12 um | 8.640 um (banks 0-1), 8.640 um (banks 2-3) | r24 |
| Layers | banks M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | r24 |
| Setup, clk_a 833 ps, SS with OCV | no violation | bank +22.2 ps, top +10.9 ps; flat +10.4 ps (func), +167.5 ps (shift) | r24 |
| Hold at SS and FF | no violation | bank +5.7 ps, top +8.9 ps; flat +7.1 ps | r24 |
| Static IR drop | 2.5% top, 0.5% bank | top 0.94%, bank 0.41% | r24 |
| Cell area | top at most 8,406.7, bank at most 3,360.0 um2 | 7,898.7 and 3,265.9 um2 | r24 |
| Placed and routed cells | at most 117,426 and 130,712 | 111,279 and 124,777 | r24 |
| Throughput | 120 Gb/s each way, A burst at least 152.0 Gb/s | 128.00, 128.13, 153.66 Gb/s | r24 |
| Global route before detailed routing | no overflow at either level | bank none; top none by the project's count, one edge at 29 of 29 tracks by the router's (r23) | r23, r24 |
| Approved list and SLVT share | 0 banned, at most 32% | 0 banned; bank 7.4%, top 0.4% | r24 |
| Scan | every chain shifts | 11 chains, longest 3,135 flops | r24 |
| DRC and LVS | clean | pass at both levels | r24 |

Release 2.0 beside the derivative (run r24, section 4, which also gives the
slack by path class of both levels):

| Figure | Release 2.0, strip | Vertical derivative |
| --- | --- | --- |
| Setup, bank / top | +11.7 / +10.2 ps | +22.2 / +10.9 ps |
| Hold, bank / top | +8.3 / +7.1 ps | +5.7 / +8.9 ps |
| Flat, func setup / hold | +9.6 / +7.1 ps | +10.4 / +7.1 ps |
| Flat, shift setup / hold | +211.5 / +10.2 ps | +167.5 / +7.1 ps |
| Cell area, bank / top | 3,284.8 / 7,831.8 um2 | 3,265.9 / 7,898.7 um2 |
| Placed cells, banks and top | 110,557 | 111,279 |
| Routed cells, banks and top | 124,424 | 124,777 |
| Power, workload, TT, the bridge / a bank | 213.55 / 44.34 mW | 214.70 / 44.50 mW |
| Static IR drop, top / bank | 2.20% / 0.40% | 0.94% / 0.41% |
| SLVT share, bank / top | 3.3% / 0.5% | 7.4% / 0.4% |
| Global route of the top, edges over (first / final) | 49 / 45 | 0 / 0 by the project's count (the router: 1 at 29 of 29 tracks) |
| Bank global route | no overflow | no overflow |
| Repeaters on the buses to the banks | 7,675 | 8,243 |
| Worst routed class, top (write bus to the banks) | +10.5 ps | +11.1 ps |
| Worst routed class, bank (inputs to registers) | +10.3 ps | +23.5 ps |

## What is closed and what is open

Closed, release 2.0 strip: the specification and its review table, the
protocol models, the RTL of both levels (release 1.3's, unchanged) and the
testbench (held by the specification's lock), the approved cell list and the
cell-use report, constraints for both modes with clk_a at 833 ps, synthesis,
the layout of both levels to GDS with scan, clock trees, routing and the
scripted ECO stage with the top's recovery, the hand-off views of both levels,
the whole sign-off of both levels at 833 ps (SIGNOFF PASS, runs r22 and r24)
with every goal of release 2.0 that sign-off measures, both levels under the
release bars (SIGNOFF PASS, run r22), and the project's own checks on the same
layouts: flat timing of both levels together in both modes at SS and FF, scan
shift through all eleven chains, the four-state check on the RTL and the
netlists, cell use, the cell bars, the views' read-back with the GDS, the
saturation bench with its two bad cases, the formal check of mutant 98, and
the first of its flush assumptions with the cover of both. Its layout at
release 2.1 has the digests of e6ba2a1's (run r24, section 2).

Closed, vertical derivative: the plan of its floorplan and its review, the
layout of both levels to GDS from the same scripts with the derivative's
settings, the hand-off views of both levels from its layouts, its whole
sign-off at both levels (SIGNOFF PASS, run r24) with every goal of release 2.0
that sign-off measures, both levels under the release bars (SIGNOFF PASS, 29
checks at the bank and 30 at the top), and the own checks
of its layout: the floorplan check with its bad case, the global route
check with its bad case, flat timing in both modes at SS and FF, scan shift
through all eleven chains, the four-state check on its netlists, cell use,
the cell bars and the views' read-back with the GDS. Its RTL checks are the
strip's.

Open:
- The second flush assumption of the mutant 98 miter (the peer's counts are
  zero at the end of every late flush) holds to 100 steps from power-on only;
  its unbounded run stops at its 30-minute limit
  (`make formal-mutant98-assumptions-counts` fails, listed in signoff/pending).
  It is the same RTL check for both outlines.
- Sign-off takes one list of open items. The specification's lock holds
  tb/pending with a single row for a change under way, and a project may drop
  that list and keep its own in signoff/pending (`signoff lock` passes).

Known weaknesses:
- The derivative's design review ran beside its first layouts rather than
  before them (run r23), and its routing, timing and IR cases were estimates
  until the layout decided them.
- After the global route's repairs the router counts one gcell edge of the
  derivative's top over its adjusted capacity (29 tracks used of 29, by the AB
  table's pin edge), where the project's whole-track count finds none and
  `make grt-overflow` passes (run r23).
- Release 2.0's `make signoff` of d44a560 was stopped at 21:28 by a command
  meant for another build; its last own checks were run afterwards on the same
  build (run r24, section 1). The complete run of 190f162, with the same
  layout, stands beside it.
- The recovery spends the top's setup slack down to the 10 ps margin, and at
  833 ps the reroute after it cost the write bus up to 80 ps; three repair
  rounds were needed to win it back (run r22). The top signs off at +10.2 ps
  setup, and several top classes lie within a few ps of zero on the router's
  own extraction (the class table above). That extraction reads about 9% more
  wire capacitance than sign-off's, for a reason not found, and the routed
  class table still reads it by default (run r22, section 3.1).
- The flush cover now runs with the clocks at the release ratio; it no longer
  searches every clock relation (tests/formal/README.rst).
- The bank's hold aim on placement and global routes stays at 6 ps, lowered
  from 15 ps in release 1.3 (run r18).
- The saturation bench forces the drop inputs of the credit return units and
  runs on RTL only.
- No crosstalk analysis was made; the router's noise cures over the banks are
  off, since no limit asks for them.
- The layout is deterministic at a fixed thread count, but small changes to
  the bank's views move the top by up to about 2% of area before its recovery.

## Build and test

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, OpenROAD-flow-scripts with its asap7 platform in
`$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools, which tools/README.rst names with their versions and steps.

The test command is `bash .ci/run`. It runs `make ci`: the cell-list checks,
the bench with coverage and mutants at both levels, synthesis, the bank
through global placement with the floorplan and early sign-off checks of both
levels, equivalence of the placed bank netlist, and beside them the vertical
derivative's bank through global placement with its floorplan and early
sign-off checks (`make VARIANT=vertical ci-place-bank`). The derivative's top,
its floorplan check's bad case and its global route check run in its `make
signoff`. CI ends with a passed and failed count. On commit d7170f6, in a
fresh clone with an empty HOME, it passed 7 of 7 steps in 12.6 minutes.

`make signoff` rebuilds both levels from the committed files to GDS, runs
the whole sign-off run of each level in the background beside the project's
own checks, the top's only after the bank's has passed on the same GDS, then
flat timing on both runs' results, and fails when any of them fails. build/signoff/phases.txt gives each phase's times. `make signoff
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
`make checks-bad`, `make saturation-bench`, `make formal-mutant98`, `make
formal-mutant98-assumptions`, `make model` (the protocol models, outside CI)
and `make bench`.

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
| tests/cases/ | bad inputs of the project's own checks |
| tests/saturation/ | directed bench of the 14 drop counters |
| tests/formal/ | formal check of mutant 98 and its flush assumptions |
