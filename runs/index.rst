==================
Gulch-IDB run list
==================

Each row is one run that decided something. The run name is the one the
documents cite. Slack figures are at the slow corner with the 5% derates and
the specification's uncertainty; before the clock tree, clocks are ideal and
parasitics are the placer's estimate, so they are estimates. Hold is at the
fast corner. An empty cell means that the run did not reach that stage.
The r07 layout figures were read on estimated wires, because the ECO stage
then timed without the extraction (run r08). From r08 on, slack is
sign-off's at every corner and mode, and overflow is the number of tracks
over the global router's adjusted capacity.

======  ==================  ===============  ===========  ========  ========  ========  ====  ===========================
Run     Stage reached       Level            WNS (ps)     TNS (ns)  Hold      Overflow  DRC   Area (um2), cells
======  ==================  ===============  ===========  ========  ========  ========  ====  ===========================
r01     synthesis           crossing_bank    -14 (est.)                                       5,527, 27,276 (PATHS 16)
r01     synthesis           gulch_idb        +44 (est.)                                       51,163, 46,742
r02     detailed placement  crossing_bank    -56          -0.365    -3.4                      6,235 placed, PATHS 16
r02     detailed placement  gulch_idb        -488         -1.548                              shift paths timed in func
r03     synthesis           gulch_idb        +3 (est.)                                        49,236, 31,515
r04     synthesis           crossing_bank                                                     4,003, 16,527 (PATHS 8)
r05     detailed placement  crossing_bank    +39                                              4,587, 55% of core
r05     detailed placement  gulch_idb        +29                                              49,511, 51% of core
r06     bench, mutants      gulch_idb                                                         23 of 30 mutants caught
r07     routed, ECO         crossing_bank    +19 (est.)             -11.5                     sign-off run not complete
r07     routed              gulch_idb        +97 (est.)             +5.3                      2,201 banned cells
r08     sign-off            crossing_bank    +8.2         0.000     +3.4      2         0     3,353 logic, 20,407
r08     sign-off            gulch_idb        +50.0        0.000     +7.5      65        0     9,696 logic, 65,662
r09     bench, coverage     both                                                              coverage 100% at both levels
r10     sign-off            crossing_bank    +14.6        0.000     +3.5      0         0     3,360 logic, 20,457
r10     sign-off            gulch_idb        +42.5        0.000     +6.6      15        0     8,482 logic, 47,562
r11     release 1.0         both             as r10                                           release bars at both levels
r12     sign-off            crossing_bank    +14.6        0.000     +3.5      0         0     3,360 logic, 20,457 (as r10)
r12     sign-off            gulch_idb        +36.8        0.000     +8.1      13        0     8,388 logic, 48,632
r13     release 1.1         both             as r12                                           release bars at both levels
r14     sign-off            both             as r12                                           release 1.1 rebuilt, same DEF and GDS
r15     sign-off, ECO       gulch_idb-eco1   +36.4        0.000     +7.5                0     1,272 cells added, 1,020 removed
r16     sign-off            crossing_bank    +14.6        0.000     +3.5      0         0     as r12, release bars
r16     sign-off            gulch_idb        +36.8        0.000     +8.1      13        0     as r12, same DEF and GDS
r16     release 1.2         gulch_idb-eco1   +36.4        0.000     +7.5                0     8,407 logic, 48,884, release bars
r17     classes of cells    both             as r16                                           32,358 layout cells by cause
r18     routed, trials      crossing_bank    +11.4        0.000     +6.5                      3,266 logic, 19,388 (e8)
r18     routed, trials      gulch_idb        +41.5        0.000     +8.3                      8,011 logic, 46,867 (e7, e8)
r19     sign-off            crossing_bank    +11.4        0.000     +6.5      0         0     3,266 logic, 19,388, release bars
r19     release 1.3         gulch_idb        +57.0        0.000     +7.5      42        0     7,954 logic, 46,459, goals missed
r20     routed, trials      gulch_idb        +11.7        0.000     +7.2      42        0     7,788 logic, recovery on the routed top (e11c)
r20     sign-off            crossing_bank    +11.4        0.000     +6.5      0         0     3,266 logic, 19,388 (as r19), release bars
r20     release 1.3         gulch_idb        +11.7        0.000     +7.2      42        0     7,788 logic, 46,454, goals met
r25     sign-off            crossing_bank    +14.4        0.000     +6.2      9         0     3,282 logic, 19,381, release bars
r25     release 2.2         gulch_idb        +9.9         0.000     +5.1      28        0     7,811 logic, 45,752, strip
r25     sign-off            crossing_bank    +12.2        0.000     +6.8      1         0     3,272 logic, 19,495, vertical
r25     release 2.2         gulch_idb        +10.2        0.000     +6.3      2         0     7,931 logic, 47,465, vertical
======  ==================  ===============  ===========  ========  ========  ========  ====  ===========================

The records below give cause, fix and figures for each run.

.. toctree::

   r01_first_synthesis
   r02_first_placement
   r03_top_size
   r04_paths_choice
   r05_placement_paths8
   r06_bench_and_mutants
   r07_first_full_pass
   r08_signoff_both_levels
   r09_top_coverage
   r10_closure
   r11_release_1_0
   r12_scan_links_flat_timing
   r13_release_1_1
   r14_release_1_1_rebuilt
   r15_eco1_saturating_counters
   r16_release_1_2
   r17_added_cells_release_1_2
   r18_recovery_trials
   r19_release_1_3
   r20_recovery_release_1_3
   r21_speed_grade_833
   r22_release_2_0
   r23_vertical_floorplan
   r24_release_2_1
   r25_release_2_2
