=====================
r13  Release 1.1
=====================

Release 1.1 is commit e0b5c64. A fresh clone of it was built by ``make
signoff`` (run r12: layouts, hand-off views, the whole sign-off of both levels
and the project's own checks, all passing), and then each level went through
``signoff run signoff/NAME.toml --release`` on the same build, bank first.
Release 1.0 (commit 8d853b5, run r11) missed one own check, flat timing in
functional mode at SS; run r12 records its cause and fix.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS crossing_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gulch_idb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs judged the same layouts as run r12, so every figure equals
that run's; the record check compared them with runs/signoff.csv, which run
r12 wrote, and passed at both levels.

2 Targets
=========

The following table gives every target with its figure and the report line
behind it (run r13 unless stated).

=========================  ====================  ==================  ============================================
Target                     Limit                 Measured            Report line
=========================  ====================  ==================  ============================================
throughput A to B          at least 120 Gb/s     128.00 Gb/s         goals bench_ab_gbps 128 (at least 120)
throughput B to A          at least 120 Gb/s     127.97 Gb/s         goals bench_ba_gbps 127.97 (at least 120)
A side first burst         at least 139.4 Gb/s   140.81 Gb/s         goals bench_a_burst_gbps 140.81 (at least 139.4)
setup, top                 0                     +36.8 ps            slack setup/func/SS 0.036812 ns
setup, bank                0                     +14.6 ps            slack setup/func/SS 0.014559 ns
hold, top                  0                     +8.1 ps             slack hold/func/FF 0.008078 ns
hold, bank                 0                     +3.5 ps             slack hold/func/FF 0.003457 ns
shift mode, top            0                     +124.5 ps setup     slack setup/shift/SS 0.12452 ns
IR drop, top               2.5%                  2.13% (VSS)         ir drop/VSS 2.1309 % (at most 2.5)
IR drop, bank              0.5%                  0.39% (VSS)         ir drop/VSS 0.38671 % (at most 0.5)
outline, top               99,200 um2            98,994.7 um2        goals die_area_um2 98995 (at most 99200)
outline, bank              8,850 um2             8,822.6 um2         goals die_area_um2 8822.6 (at most 8850)
mutants, top               85%, 70% in control   100%, 95%           mutants control 95 % (at least 70), 19 of 20
mutants, bank              85%, 70% in control   96.7%, 100%         mutants all 96.667 % (at least 85), 29 of 30
coverage, both levels      90%                   100%, 100%          coverage lines 100 % (at least 90)
power, workload, TT        reported              208.64 mW           power total 208.6 mW on the run test=workload
DRC and LVS                clean                 pass                lvs opens 0 of 50547 nets open
=========================  ====================  ==================  ============================================

3 Cell use
==========

The following table gives the cell-use report of each routed netlist (run
r12), hold and ECO buffers included.

======================  ==============  ==============
Figure                  crossing_bank   gulch_idb
======================  ==============  ==============
standard cells          20,457          48,632
LVT (L)                 2,384           6,375
RVT (R)                 16,617          39,283
SLVT (SL)               1,456           2,974
SLVT share              7.1%            6.1%
hold buffers            2,062           2,865
ECO buffers             0               4
banned instances        0               0
======================  ==============  ==============

4 Views
=======

``make views`` built GDS (the top with the banks merged), LEF, Liberty at slow,
typical and fast (one corner a session, from constraints without the driving
cell), netlists with and without supplies, one SPEF (the platform's extraction
rules hold one corner) and the SDC of both modes for each level, and ``make
views-check`` read each back in a fresh router session (run r12). Lines from
the read-back logs:

.. code-block:: text

   VIEW LEF gulch_idb 889.92 x 111.24 um: 854 signal pins, power VDD on M9, ground VSS on M9, obstructions on ... M1 .. M9
   VIEW LEF crossing_bank 131.76 x 66.96 um: 726 signal pins, power VDD on M6, ground VSS on M6, obstructions on ... M1 .. M6
   VIEW LIBERTY gulch_idb_slow/gulch_idb: 854 pins
   VIEW NETLIST gulch_idb: 48638 instances linked at the fast corner
   VIEW SDC .../gulch_idb.func.sdc: clocks clk_a clk_b clk_cfg, setup WNS 29.7 ps, hold WNS 28.4 ps
   VIEW SDC .../gulch_idb.func.sdc: clocks clk_a clk_b clk_cfg, setup WNS 279.1 ps, hold WNS 7.7 ps
   VIEW SDC .../crossing_bank.func.sdc: clocks clk_a clk_b, setup WNS 14.3 ps, hold WNS 26.0 ps
   CLOCK TO OUTPUT PASS  fast view below slow view at 6 ports
   CLOCK TO OUTPUT PASS  fast view below slow view at 5 ports

5 Not run or not met
====================

- The GDS is not read back. The views model functional mode only.
- No crosstalk or electromigration analysis was made; sign-off judges
  neither.
- Mutant 98 of the top survives (run r10, section 4).
- The top's global route leaves 13 edges one track over; detailed routing is
  clean (run r12, section 6).
- Placed cells are 117,174 against the about 101,000 of the requirements
  (run r12, section 5).
