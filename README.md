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

![Routed top level: four banks in a row, path tables at the center, with the west mouth and the center enlarged](runs/gulch_idb_routed.png)

**Release 1.1, commit e0b5c64.** Both levels were rebuilt by `make signoff`
from a fresh clone of commit e0b5c64 and went through the whole run of the
sign-off command `signoff`, bank first: both gave SIGNOFF PASS, and every one
of the project's own checks passed on the same layouts (run r12). Then both
levels gave SIGNOFF PASS under the release bars (`signoff run --release`, run
r13). The RTL is that of the freeze at commit 8731af9. Every figure below
comes from run r12 on that commit unless its row names another run. Release
1.0 (commit 8d853b5, runs r10 and r11) missed one own check, flat timing in
functional mode, which run r12 records and closes. The sign-off command is a
tool the project needs; tools/ names the other tools and the steps they run.

## Targets and results

The table compares each target of the requirements with its measured figure.
Slack is sign-off's, at every mode and corner with the 5% derates and the
specification's uncertainty. The buffer macro has a typical-only view, so
figures through it are estimates.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| Throughput A to B | at least 120 Gb/s | 128.00 Gb/s | r12 (bench workload) |
| Throughput B to A | at least 120 Gb/s | 127.97 Gb/s | r12 |
| A side first burst | at least 139.4 Gb/s | 140.81 Gb/s | r12 |
| Setup, clk_a 909 ps, clk_b 1000 ps, clk_cfg 5000 ps, SS with OCV | no violation | bank +14.6 ps, top +36.8 ps; flat +36.0 ps (func), +308.3 ps (shift) | r12 |
| Hold at SS and FF | no violation | bank +3.5 ps, top +8.1 ps; flat +7.5 ps | r12 |
| Scan shift mode at 100 MHz | timed, chains shift | shift mode signed off at both levels; 11 chains shift, longest 3,135 flops | r12 |
| Strip aspect ratio | 8:1 | 889.92 x 111.24 um, 8.0:1 | r12 |
| Outline | bank at most 8,850 um2, top at most 99,200 um2 | 8,822.6 um2, 98,994.7 um2 | r12 |
| Partition shape and utilization | about 2:1 at 53% | 129.60 x 64.80 um core, 53.1% placed | r05 |
| Channels between partitions | at most 12 um | 12.000 um | r12 |
| Layers | banks M1-M6, top M1-M7, M8-M9 power | routing check passes at both levels | r12 |
| Static IR drop | at most 3% (2.5% top, 0.5% bank) | bank 0.39%, top 1.96% (VDD) and 2.13% (VSS) | r12 |
| Banned cells | none, ECO and hold buffers included | 0 in both routed netlists | r12 |
| SLVT share | at most 32% | 7.1% bank, 6.1% top (routed) | r12 |
| Size | about 101,000 cells, 18 SRAMs | 98,605 synthesized; 117,174 placed (18,211 x 4 + 44,330); 130,460 routed; 18 SRAMs | r12 |
| DRC and LVS | clean | pass at both levels | r12 |
| Mutants | 85% of all, 70% in control | bank 29/30 and 20/20, top 30/30 and 19/20 | r12 |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | r12 |
| Power, workload | reported | bank 43.00 mW, 208.64 mW for the whole bridge (TT), the banks' runs included | r12 |

## What is closed and what is open

Closed: the specification and its review table, the protocol models, the RTL
of both levels (frozen at commit 8731af9), the testbench (twelve runs), the
approved cell list and the cell-use report, constraints for both modes,
synthesis, the layout of both levels to GDS with scan, clock trees, routing
and a scripted ECO stage, the hand-off views of both levels (`make views`,
read back by `make views-check`), the whole sign-off of crossing_bank and of
gulch_idb (SIGNOFF PASS, runs r12 and r13), and the project's own checks on
the same layouts: flat timing of both levels together in both modes at SS and
FF, scan shift through all eleven chains, the four-state check on the RTL,
the synthesized and the final netlists (scan outputs included), cell use and
the views' read-back. Nothing is pending. Run r10 records the closure work
(chain ends, cells by stage, balanced chains, routing, pictures) and run r12
the scan links into the banks and the flat timing fix
(runs/r10_closure.rst, runs/r12_scan_links_flat_timing.rst).

Open:
- The top's global route leaves 13 edges one track over the adjusted
  capacity, beside the tables' pin edges, where the M5 straps' via stacks take
  M4 tracks; detailed routing is clean (runs/gulch_idb_congestion.png).
- Placed cells are 117,174 against the about 101,000 of the requirements,
  which the plan counted at synthesis.

Known weaknesses: mutant 98 of the top (a writer's seen count during the late
flush) survives; a shadow copy in all bench runs never differed where it is
read, but no proof was made. No crosstalk analysis was made; the router's
noise cures over the banks are off, since no limit asks for them. The scan
links into the banks get no timing repair for the functional period, since
the bank's view has no setup arc on its scan inputs; flat timing reads
+36.0 ps on the worst of them, the worst path of that run. The bench's
first-choice case stops a clock outside reset, which the specification does
not address. The routed report of utilization, skew and insertion delay has
no bar and has not been run on a bad input.

## Build and test

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, OpenROAD-flow-scripts with its asap7 platform in
`$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools, which tools/README.rst names with their versions and steps.

The test command is `bash .ci/run`. It runs `make ci`: the cell-list checks,
the bench with coverage and mutants at both levels, synthesis, the bank
through global placement with the floorplan and early sign-off checks of both
levels, and equivalence of the placed bank netlist. It ends with a passed and
failed count.

`make signoff` rebuilds both levels from the committed files to GDS, runs the
whole sign-off of each level (bank first), the hand-off views and the
project's own checks, and fails when any of them fails. It takes about 90
minutes on 8 cores. `make signoff SIGNOFF_FLAGS=--release` applies the
release bars. A stage
is redone when the content of one of its inputs changes, not its date.

Other targets: `make lib`, `make synth`, `make place`, `make flow-bank-final`,
`make bank-views`, `make flow-top-final`, `make cell-use`, `make
stage-cells`, `make routed-pictures`, `make routed-reports`, `make views`,
`make views-check`, `make flat-timing`, `make scan-check`, `make x-check`,
`make checks-bad`, `make model` (the protocol models, outside CI), `make
bench`.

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
| signoff/ | sign-off configurations, the specification's limits, open items |
| doc/ | specification, implementation plan, review table, integration notes |
| runs/ | run list and records |
| tests/cases/ | bad inputs of the project's own checks |
