# Gulch-IDB

Gulch-IDB is the inter-domain bridge of a USB4 host router. It carries
tunneled USB4 transport packets between the router cores of two clock
domains, domain A on clk_a at 1.1 GHz and domain B on clk_b at 1.0 GHz, in
both directions at one 128-bit beat per cycle. Each direction checks the
header HEC, looks the HopID up in a 2048-entry path table, stores the packet
in one of four crossing banks, relabels it, corrects the timestamp of
time-sync packets and returns credits to the source core. A register ring
node on clk_cfg (200 MHz) configures it. The layout has two levels in ASAP7
on a yield-approved cell list: the top gulch_idb, a strip of 889.92 x 111.24
um, and the partition crossing_bank, placed four times, with 18 SRAM macros
in all.

![Routed top level of release 1.2: four banks in a row, path tables at the center, with the west mouth and the center enlarged](runs/gulch_idb_eco1_routed.png)

**Release 1.2, commit f512c55.** Release 1.2 is release 1.1 with one
functional ECO: the 14 drop counters stop at 0xFFFF instead of wrapping
(interface specification, sections 5 and 9.3). The ECO is a script stage on
the routed top of release 1.1, whose RTL, bench, constraints and layout
scripts stay as they were; its RTL and bench changes are patches in eco/.
A fresh clone of commit fb5fc32 was built by `make signoff`: both release
levels, the ECO and every own check (run r16). The bank, the release 1.1 top
and the ECO (configuration gulch_idb-eco1) each gave SIGNOFF PASS, the
rebuilt release matched the DEF and GDS digests of run r12, and then the bank
and the ECO gave SIGNOFF PASS under the release bars. Every own check passed
but the formal check of mutant 98, which stopped at copying its sources
through the linked build folder; commit f512c55 mends that step alone, and
the check then passed on the same build. The hand-off views of release 1.2
are the ECO'd top's and the bank's of release 1.1. Every figure below comes
from run r16 unless its row names another run. The sign-off command is a tool
the project needs; tools/ names the other tools and the steps they run.

Changes from release 1.1 (commit e0b5c64, runs r12 and r13):
- Drop counters saturate (ECO, run r15 and r16): 1,272 cells added, 1,020
  removed, no cell of the release moved or resized; the drops run of the
  patched bench drives one counter of each direction past 65,535 drops.
- Hand-off: the GDS of both levels is read back, shift-mode Liberty is built
  for both levels at three corners, and the routed report has a bar that a
  bad input fails.
- Mutant 98 of the top has a formal check (`make formal-mutant98`), proved
  under two assumptions on the flush protocol that are not proved.
- The plan gives the planned size as the 117,174 placed cells of run r12,
  with the parts of the difference to the synthesized 98,605.

## Targets and results

The table compares each target of the requirements with its measured figure.
Slack is sign-off's, at every mode and corner with the 5% derates and the
specification's uncertainty. The buffer macro has a typical-only view, so
figures through it are estimates.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Throughput A to B | at least 120 Gb/s | 128.00 Gb/s | r16 (bench workload) |
| Throughput B to A | at least 120 Gb/s | 127.97 Gb/s | r16 |
| A side first burst | at least 139.4 Gb/s | 140.81 Gb/s | r16 |
| Setup, clk_a 909 ps, clk_b 1000 ps, clk_cfg 5000 ps, SS with OCV | no violation | bank +14.6 ps, top +36.4 ps; flat +36.0 ps (func), +306.9 ps (shift) | r16 |
| Hold at SS and FF | no violation | bank +3.5 ps, top +7.5 ps; flat +7.4 ps | r16 |
| Scan shift mode at 100 MHz | timed, chains shift | shift mode signed off at both levels; 11 chains shift, longest 3,135 flops | r16 |
| Strip aspect ratio | 8:1 | 889.92 x 111.24 um, 8.0:1 | r16 |
| Outline | bank at most 8,850 um2, top at most 99,200 um2 | 8,822.6 um2, 98,994.7 um2 | r16 |
| Partition shape and utilization | about 2:1 at 53% | 129.60 x 64.80 um core, 53.1% placed | r05 |
| Channels between partitions | at most 12 um | 12.000 um | r16 |
| Layers | banks M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | r16 |
| Static IR drop | at most 3% (2.5% top, 0.5% bank) | bank 0.39%, top 2.13% (VSS) | r16 |
| Banned cells | none, ECO and hold buffers included | 0 in both routed netlists | r16 |
| SLVT share | at most 32% | 7.1% bank, 6.1% top (routed) | r16 |
| Size | about 101,000 cells, 18 SRAMs | 98,605 synthesized and 117,174 placed (18,211 x 4 + 44,330, r12); 130,712 routed (20,457 x 4 + 48,884); 18 SRAMs | r16 |
| DRC and LVS | clean | pass at both levels | r16 |
| Mutants | 85% of all, 70% in control | bank 29/30 and 20/20, top 30/30 and 19/20 | r16 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | r16 |
| Power, workload | reported | bank 43.00 mW, 208.65 mW for the whole bridge (TT), the banks' runs included | r16 |

## What is closed and what is open

Closed: the specification and its review table, the protocol models, the RTL
of both levels (frozen at commit 8731af9, held by the specification's lock),
the testbench (twelve runs), the approved cell list and the cell-use report,
constraints for both modes, synthesis, the layout of both levels to GDS with
scan, clock trees, routing and a scripted ECO stage, the first functional
ECO with its own sign-off configuration, the hand-off views of both levels
(`make views`, `make eco1-views`, read back by `make views-check`), the whole
sign-off of crossing_bank, gulch_idb and gulch_idb-eco1 (SIGNOFF PASS, run
r16), and the project's own checks on the same layouts: flat timing of both
levels together in both modes at SS and FF, scan shift through all eleven
chains, the four-state check on the RTL, the synthesized and the final
netlists (scan outputs included), cell use, the views' read-back with the GDS,
the rebuilt release against its digests and the ECO's saturation cases on the
release RTL and a mutant. Nothing is pending. The records are
runs/r14_release_1_1_rebuilt.rst, runs/r15_eco1_saturating_counters.rst and
runs/r16_release_1_2.rst.

Open:
- The top's global route leaves 13 edges one track over the adjusted
  capacity, beside the tables' pin edges, where the M5 straps' via stacks take
  M4 tracks; detailed routing is clean (runs/gulch_idb_congestion.png, run
  r12; the ECO reroutes only its own nets).
- Placed cells are 117,174 against the about 101,000 of the requirements; the
  plan now takes the placed figure as the planned size and gives its parts
  (mostly repeaters along the strip).

Known weaknesses:
- The saturation case takes two of the 14 counters to their limit (A to B
  HEC, B to A disabled); a fault in the limit of one of the other twelve alone
  would pass the bench.
- Mutant 98 (99 in the ECO's numbering, a writer's seen count during the late
  flush) survives the bench. The formal check proves the writer's outputs
  equal with and without it only under two assumptions on the flush protocol,
  which are argued from the reset control and not proved; without them the
  writer alone does differ.
- No crosstalk analysis was made; the router's noise cures over the banks are
  off, since no limit asks for them.
- The scan links into the banks get no timing repair for the functional
  period, since the bank's view has no setup arc on its scan inputs; flat
  timing reads +36.0 ps on the worst of them, the worst path of that run.
- The bench's first-choice case stops a clock outside reset, which the
  specification does not address.
- The hand-off GDS of both levels carries the placement blockages on layer
  31/0, outside the platform's layer map; the read-back allows that layer.
- The stamps that decide what make redoes are keyed by absolute path, so a
  build folder used from another checkout path rebuilds every level.

## Build and test

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, OpenROAD-flow-scripts with its asap7 platform in
`$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools, which tools/README.rst names with their versions and steps.

The test command is `bash .ci/run`. It runs `make ci`: the cell-list checks,
the bench with coverage and mutants at both levels, the first ECO's bench on
its patched copy (lock, design and bench), synthesis, the bank through global
placement with the floorplan and early sign-off checks of both levels, and
equivalence of the placed bank netlist. It ends with a passed and failed
count. On commit 6b95b90, in a fresh clone with an empty HOME, it passed 7
steps in 13 minutes while a sign-off run of four jobs shared the machine.

`make signoff` rebuilds both levels from the committed files to GDS, runs
the whole sign-off of each level (bank first) and the project's own checks,
then builds the first ECO on the release's routed top, its views and its
sign-off run with the bank's views, and its own checks. It fails when any of
them fails. Run r16 took 2 hours 21 minutes (layout at 8 threads, each
sign-off run at 4 jobs) on a 15-core machine, 71 minutes of it for the
release levels (run r14). `make signoff SIGNOFF_FLAGS=--release` applies the
release bars. A stage is redone when the content of one of its inputs
changes, not its date.

Other targets: `make lib`, `make synth`, `make place`, `make flow-bank-final`,
`make bank-views`, `make flow-top-final`, `make cell-use`, `make
stage-cells`, `make routed-pictures`, `make routed-reports`, `make views`,
`make views-check`, `make flat-timing`, `make scan-check`, `make x-check`,
`make checks-bad`, `make model` (the protocol models, outside CI), `make
bench`; for the ECO `make eco1-src`, `make synth-eco1`, `make eco1`, `make
eco1-views`, `make eco1-checks`, `make eco-bench-bad`, `make eco-bench-mutant`
and `make eco1-signoff`; `make release-check`, `make formal-mutant98`.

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
| eco/ | patches of the first ECO, its changed registers, the digests of release 1.1 |
| signoff/ | sign-off configurations, the specification's limits, the ECO's frozen exceptions |
| doc/ | specification, implementation plan, review table, integration notes |
| runs/ | run list and records |
| tests/cases/ | bad inputs of the project's own checks |
| tests/formal/ | formal check of mutant 98 |
