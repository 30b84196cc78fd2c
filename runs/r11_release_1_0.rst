=====================
r11  Release 1.0
=====================

Release 1.0 is commit 8d853b5. A fresh clone of it was built by ``make
signoff`` (run r10: layouts, hand-off views, the whole sign-off of both levels
and the project's own checks), and then each level went through
``signoff run signoff/NAME.toml --release`` on the same build, bank first.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS crossing_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gulch_idb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs judged the same layouts as run r10, so every figure equals
that run's; the record check compared them with runs/signoff.csv, which run
r10 wrote, and passed at both levels.

2 Targets
=========

The following table gives every target with its figure and the report line
behind it (run r11 unless stated).

=========================  ====================  ==================  ============================================
Target                     Limit                 Measured            Report line
=========================  ====================  ==================  ============================================
throughput A to B          at least 120 Gb/s     128.00 Gb/s         goals bench_ab_gbps 128 (at least 120)
throughput B to A          at least 120 Gb/s     127.97 Gb/s         goals bench_ba_gbps 127.97 (at least 120)
A side first burst         at least 139.4 Gb/s   140.81 Gb/s         goals bench_a_burst_gbps 140.81 (at least 139.4)
setup, top                 0                     +42.5 ps            slack setup/func/SS 0.042533 ns
setup, bank                0                     +14.6 ps            slack setup/func/SS 0.014559 ns
hold, top                  0                     +6.6 ps             slack hold/func/FF 0.006603 ns
hold, bank                 0                     +3.5 ps             slack hold/func/FF 0.003457 ns
shift mode, top            0                     +133.2 ps setup     slack setup/shift/SS 0.13318 ns
IR drop, top               2.5%                  2.13% (VSS)         ir drop/VSS 2.1309 % (at most 2.5)
IR drop, bank              0.5%                  0.39% (VSS)         ir drop/VSS 0.38671 % (at most 0.5)
outline, top               99,200 um2            98,994.7 um2        goals die_area_um2 98995 (at most 99200)
outline, bank              8,850 um2             8,822.6 um2         goals die_area_um2 8822.6 (at most 8850)
mutants, top               85%, 70% in control   100%, 95%           mutants control 95 % (at least 70), 19 of 20
mutants, bank              85%, 70% in control   96.7%, 100%         mutants all 96.667 % (at least 85), 29 of 30
coverage, both levels      90%                   100%, 100%          coverage lines 100 % (at least 90)
power, workload, TT        reported              208.26 mW           power total 208.3 mW on the run test=workload
DRC and LVS                clean                 pass                lvs opens 0 of 49477 nets open
=========================  ====================  ==================  ============================================

3 Cell use
==========

The following table gives the cell-use report of each routed netlist (run
r10), hold and ECO buffers included.

======================  ==============  ==============
Figure                  crossing_bank   gulch_idb
======================  ==============  ==============
standard cells          20,457          47,562
LVT (L)                 2,384           6,873
RVT (R)                 16,617          38,335
SLVT (SL)               1,456           2,354
SLVT share              7.1%            4.9%
hold buffers            2,062           2,673
ECO buffers             0               2
banned instances        0               0
======================  ==============  ==============

4 Views
=======

``make views`` built GDS (the top with the banks merged), LEF, Liberty at slow,
typical and fast (one corner a session), netlists with and without supplies,
one SPEF (the platform's extraction rules hold one corner) and the SDC of both
modes for each level, and ``make views-check`` read each back in a fresh
router session. Lines from the read-back logs:

.. code-block:: text

   VIEW LEF gulch_idb 889.92 x 111.24 um: 854 signal pins, power VDD on M9, ground VSS on M9, obstructions on ... M1 .. M9
   VIEW LEF crossing_bank 131.76 x 66.96 um: 726 signal pins, power VDD on M6, ground VSS on M6, obstructions on ... M1 .. M6
   VIEW LIBERTY gulch_idb_slow/gulch_idb: 854 pins
   VIEW NETLIST gulch_idb: 47568 instances linked at the fast corner
   VIEW SDC .../gulch_idb.func.sdc: clocks clk_a clk_b clk_cfg, setup WNS 37.9 ps, hold WNS 24.9 ps
   VIEW SDC .../gulch_idb.func.sdc: clocks clk_a clk_b clk_cfg, setup WNS 285.4 ps, hold WNS 6.6 ps
   VIEW SDC .../crossing_bank.func.sdc: clocks clk_a clk_b, setup WNS 14.3 ps, hold WNS 26.0 ps
   CLOCK TO OUTPUT PASS  fast view below slow view at 6 ports
   CLOCK TO OUTPUT PASS  fast view below slow view at 5 ports

5 Not run or not met
====================

- Flat timing in functional mode at SS fails by 65.9 ps on one scan link
  into bank 3 (run r10, section 8); the other flat runs pass.
- The GDS is not read back. The views model functional mode only.
- No crosstalk or electromigration analysis was made; sign-off judges
  neither.
- Mutant 98 of the top survives (run r10, section 4).
