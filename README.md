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

![Routed top level of release 2.0: four banks in a row, path tables at the center, with the west mouth and the center enlarged](runs/gulch_idb_routed.png)

**Release 2.0, commit 7780acd, clk_a at 833 ps (1.2 GHz); records at the
README's commit.** Release 2.0 is the faster speed grade: the function of
release 1.3 (its RTL unchanged, its bench held by the specification's lock)
closed with clk_a at 833 ps in functional mode, on the same outline. `make
signoff` ran at commit 7780acd in a fresh clone (run r22) and exited non-zero.
It failed on three items: the listed counts proof of mutant 98
(signoff/pending), flat timing, which started before the sign-off runs had
written the parasitics it reads (fixed in commit a344b19 and run afterwards
on the same build, see below), and the top's sign-off run, which the machine
stopped for want of memory while a second top run went beside it and which
was run again on the same build. A later rebuild of e6ba2a1 from a fresh
clone showed a fourth fault: `make signoff` at e6ba2a1 gives SIGNOFF FAIL at
the top on `levels` and `record`, since it starts the top's run beside the
bank's and the top's levels and power checks then find no passing bank run
on the same GDS; the top's PASS of run r22 comes from a repeat on the same
build after the bank's run had passed. The ordering is corrected in the
commit after e6ba2a1 (the top's run starts once the bank's has passed); a new
`make signoff` of release 2.0 from a clean checkout is under way. Both levels give SIGNOFF PASS on the whole run at 833 ps (the top's from its repeat on the same build), every goal of the release that sign-off measures among them, and both levels give SIGNOFF PASS under the release bars (bank 29 checks, top 30, the top's run after the repeat, from 16:23 to 17:06). Every figure below comes from run r22 unless its row names another run. The sign-off command is a tool
the project needs; tools/ names the other tools and the steps they run.
Release 1.3 (commit 39484e8, clk_a at 909 ps) stays rebuildable from its own
commit.

Phase times of run r22 (build/signoff/phases.txt, 15-core machine, layout at
8 threads, sign-off runs at 4 jobs beside the own checks):

| Phase | Start (UTC) | End | Minutes | Exit |
| --- | --- | --- | --- | --- |
| layouts | 14:55 | 15:05 | 10 | 0 |
| check-cells | 15:05 | 15:05 | 0 | 0 |
| views-check | 15:05 | 15:07 | 1 | 0 |
| flat-timing | 15:07 | 15:07 | 0 | 2 |
| scan-check | 15:07 | 15:07 | 0 | 0 |
| x-check | 15:07 | 15:07 | 0 | 0 |
| checks-bad | 15:07 | 15:08 | 1 | 0 |
| formal-mutant98 | 15:08 | 15:13 | 6 | 0 |
| signoff_gulch_idb | 15:05 | 15:15 | 10 | 137 |
| formal-mutant98-bad | 15:13 | 15:16 | 2 | 0 |
| saturation-bench | 15:16 | 15:16 | 0 | 0 |
| saturation-bench-bad | 15:16 | 15:16 | 0 | 0 |
| saturation-bench-mutant | 15:16 | 15:16 | 0 | 0 |
| cell-bars | 15:16 | 15:16 | 0 | 0 |
| cell-bars-bad | 15:16 | 15:16 | 0 | 0 |
| signoff_crossing_bank | 15:05 | 15:31 | 26 | 0 |
| formal-mutant98-assumptions | 15:16 | 15:32 | 16 | 0 |
| formal-mutant98-assumptions-bad | 15:32 | 15:35 | 3 | 0 |
| formal-mutant98-assumptions-counts | 15:35 | 16:06 | 31 | 2 |
| signoff_gulch_idb, repeated on the same build | 15:39 | 16:22 | 42 | 0 |
| signoff_crossing_bank --release, beside it | 15:39 | 16:22 | 42 | 0 |
| signoff_gulch_idb --release, after it | 16:23 | 17:06 | 43 | 0 |

Changes from release 1.3 (runs r21 and r22):
- clk_a moves from 909 to 833 ps in both levels' functional constraints; the
  crossing bounds follow it, and the bank's corridor gets 633 ps of each
  clk_a port path beside its 200 ps share. Goals: period_ns at most 0.833,
  cell area at most release 1.2's, the A side's first burst at least
  152.0 Gb/s at the bench's 833 ps, cell bars at release 1.2's counts.
- No RTL change: run r21 read every path class of both levels at 909 and
  833 ps, and none fails after the tree's repair (runs/r21_speed_grade_833.rst).
- The top's ECO repairs slew and load inside its recovery and repeats the
  repair after the recovery up to three times on new extraction (run r21 left
  one slew 2.4 ps over the limit; r22 needed three rounds).
- The bank's ECO, the hand-off SPEF of both levels and the timing behind both
  levels' Liberty views now come from OpenROAD's extraction with the
  platform's via resistance, and the bank's views carry setup and hold arcs on
  its scan inputs (integration notes, section 10).
- The cover of mutant 98's flush assumptions runs with the clocks at the
  release ratio and finishes in about 3.3 minutes (tests/formal/README.rst).
- `make signoff` runs both sign-off runs beside the own checks and writes
  each phase's times; `make path-classes` gives slack by path class.

## Targets and results

The table compares each target of the requirements with its measured figure
in run r22. Slack is sign-off's, at every mode and corner with the 5% derates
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

## What is closed and what is open

Closed: the specification and its review table, the protocol models, the RTL
of both levels (release 1.3's, unchanged) and the testbench (held by the
specification's lock), the approved cell list and the cell-use report,
constraints for both modes with clk_a at 833 ps, synthesis, the layout of
both levels to GDS with scan, clock trees, routing and the scripted ECO stage
with the top's recovery, the hand-off views of both levels (`make views`, read
back by `make views-check`, now on OpenROAD's extraction and with the bank's
scan arcs), the whole sign-off of both levels at 833 ps (SIGNOFF PASS, run
r22) with every goal of release 2.0 that sign-off measures, both levels under
the release bars (SIGNOFF PASS, 29 checks at the bank and 30 at the top), and the project's own checks on the same
layouts: flat timing of both levels together in both modes at SS and FF, scan
shift through all eleven chains, the four-state check on the RTL and the
netlists, cell use, the cell bars, the views' read-back with the GDS, the
saturation bench with its two bad cases, the formal check of mutant 98, and
the first of its flush assumptions with the cover of both (now about 3
minutes). The records are runs/r21_speed_grade_833.rst and
runs/r22_release_2_0.rst.

Open:
- `make signoff` at 7780acd exited non-zero: the counts proof below (listed),
  flat timing started before the sign-off runs had written its inputs (the
  ordering is fixed at a344b19; `make flat-timing` on the same build then
  passed: setup +9.6 ps, hold +7.1 ps), and the top's sign-off run lost to the memory limit (its
  repeat on the same build gave SIGNOFF PASS).
- The second flush assumption of the mutant 98 miter (the peer's counts are
  zero at the end of every late flush) holds to 100 steps from power-on only;
  its unbounded run stops at its 30-minute limit
  (`make formal-mutant98-assumptions-counts` fails, listed in signoff/pending).
- Sign-off takes one list of open items. The specification's lock holds
  tb/pending with a single row for a change under way, and a project may drop
  that list and keep its own in signoff/pending (`signoff lock` passes).

Known weaknesses:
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
- Mutant 98 survives the bench; its formal check stands on the two domain
  resets overlapping at power-on, which the specification does not state
  (integration notes, section 3).
- No crosstalk analysis was made; the router's noise cures over the banks are
  off, since no limit asks for them.
- The bench's first-choice case stops a clock outside reset, which the
  specification does not address.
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
levels, and equivalence of the placed bank netlist. It ends with a passed and
failed count. On commit 7780acd, in a fresh clone with an empty HOME, it
passed 6 of 6 steps in 22 minutes while release 2.0's layout and sign-off runs
shared the machine.

`make signoff` rebuilds both levels from the committed files to GDS, runs
the whole sign-off run of each level in the background beside the project's
own checks, the top's only after the bank's has passed on the same GDS, then
flat timing on both runs' results, and fails when any of them fails. build/signoff/phases.txt gives each phase's times. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Two top-level sign-off
runs at once need more than the machine's 47 GB: run r22 lost one to the
kernel's memory limit. A stage is redone when the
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
| flow/ | floorplan, pins, grid, scan, placement, clock tree, ECO and report scripts of both levels |
| scripts/ | cell list, memory views, cell use, floorplan check, pictures, CI |
| tools/ | set-up of the team's synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, implementation plan, review table, integration notes |
| runs/ | run list and records |
| tests/cases/ | bad inputs of the project's own checks |
| tests/saturation/ | directed bench of the 14 drop counters |
| tests/formal/ | formal check of mutant 98 and its flush assumptions |
