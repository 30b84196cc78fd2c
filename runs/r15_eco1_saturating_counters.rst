=======================================
r15  First ECO: saturating drop counters
=======================================

The 14 drop counters (causes 0 to 6, both directions) stop at 0xFFFF instead of
wrapping, as the interface specification states from release 1.2 on. The change
comes as an ECO on release 1.1: the released RTL, bench, constraints and layout
scripts stay as they are, and the RTL and bench changes are patches in eco/eco1
that make applies to a copy under build/eco1/src. This record covers the runs
that built the ECO stage on a copy of the release's build (the layouts of run
r14); run r16 repeats it from a clean checkout.

1 The change and its bench
==========================

The RTL patch adds one term to each counter's enable in the credit return
unit, the counter being below 0xFFFF. The bench patch caps the reference
model's counters at 0xFFFF and adds a phase at the end of the drops run, since
the bench may hold no more than its twelve runs. The phase resets both domains,
drives single-beat HEC drops on A to B and drops of the disabled cause (which
return credits) on B to A at one a cycle, and reads the two counters over the
ring at 0xFFFE, at 0xFFFF, at 0xFFFF again after 16 more drops, at 0 after each
domain's own reset (the other direction still at 0xFFFF) and at 3 after three
more drops. The drops run takes 140 us of simulated time and 3.7 s in the
sign-off's simulator.

The following table gives the runs of the patched bench.

=====================================  =================  ============================================
Run                                    RTL                Result
=====================================  =================  ============================================
all twelve runs, sign-off bench        patched copy       17 of 17 items passed
drops (``make eco-bench-bad``)         release 1.1        fails, as it must: 5 errors, the first
                                                          "past saturation: dir 0 drop counter 0
                                                          (0x4810) reads 0x000f, expected 0xffff"
drops (``make eco-bench-mutant``)      causes 1 to 6      fails at the B to A counter only
                                       wrap again
=====================================  =================  ============================================

Only two of the 14 counters are taken to their limit (A to B HEC, B to A
disabled). The two share nothing but their enable's form with the other
twelve, which every run still counts below the limit; a fault in the limit of
one of the other twelve alone would pass.

2 Cones
=======

The patched RTL is synthesized with the release's script and settings
(``make synth-eco1``): 31,643 cells against the release's 31,615, registers
unchanged at 11,902. scripts/eco_cone.py lists the cone of each changed
register's D input in the new netlist, down to register and macro outputs,
ports and kept cells (the reset bypass gates), and the same cones in the
release's netlist.

==================================================  ========
Figure                                              Count
==================================================  ========
changed registers (drop-counter bits)                    224
cells of their cones, patched netlist                  1,259
nets that the cones read from the rest                   508
cells of the same cones, release netlist               1,351
==================================================  ========

Release 1.1 has no spare cells, so the change cannot be made in metal alone:
the new cones are new cells, placed in free sites of the routed top (52%
utilization), and the gates that drive nothing afterwards are removed.

3 The ECO stage
===============

The stage (flow/eco1/eco.tcl, ``make eco1``) reads the release's routed top
database, brings in the cones under new names (prefix eco1\_), connects each
changed register's D pin to its cone, removes every gate whose outputs then
reach nothing, and places each new cell at the mean place of the cells that
it connects to, legalised with every cell of the release held in place. The
touched nets lose their wires and are routed again, globally and in detail.
Filling, the final reports and the GDS follow as in the release's flow.

The first pass left the new cones as synthesis built them. The router's timer
read setup at -233.4 ps on drop_counter[109] of domain A: the path ran from
u_side_a.u_credit.last_bank[0], whose output now drove 16 loads at a slew of
182 ps, through 20 cones gates of the smallest sizes. The release's own cone
had been sized by the layout's repair, and that sizing left with it.

.. code-block:: text

   u_side_a.u_credit.last_bank[0]$_SDFFE_PP0P_/QN (SDFHx1)   16 loads  181.9 ps slew  652.8 ps
   eco1__34569_/Y (INVx1_ASAP7_75t_R)                          9 loads  112.6 ps slew  755.0 ps
   ...
   u_side_a.u_credit.drop_counter[109]$_SDFFE_PP0P_/D                              1535.4 ps
   slack (VIOLATED)                                                                -233.4 ps

The stage therefore repairs setup after the global route, on the new cells
only: every cell of the release is marked do-not-touch. The repair's defaults
rebuilt 48 cones of logic and moved two cells of the release (_36888_ and
_37348_, by one and five sites); the stage now keeps the logic's form and
uses the router's option that moves no cell and leaves the clock tree alone
(tools/pnr_eco.tcl), and puts any cell of the release back in its place before
the new cells are legalised. A hold repair on the estimated wires added 129
buffers at scan inputs of the release that met hold after routing, so hold is
left to the routed timing, which met it. The stage stops on any cell of the
release that moved or changed its size.

The following table gives the change, as the stage and the sign-off command's
frozen check count it.

==========================================  ==========  ==========
Figure                                      Stage       Sign-off
==========================================  ==========  ==========
cells added (cones and 14 repair buffers)   1,272       1,272
cells removed                               1,020       1,020
cells of the release resized                0           0
cells of the release moved                  0           0
new cells resized by the repair             592
nets rerouted                               1,982       3,052
==========================================  ==========  ==========

The removed cells are 999 gates of the release's synthesis and 21 that its
layout repair had added (12 rebuffer, 9 remap). The stage's net count is the
nets whose wires it removed; the frozen check also counts the nets whose
wires the detailed router moved aside. Detailed routing ended with no
violation.

The following table gives setup and hold on the touched paths, at the D
inputs of the 224 changed registers, and over the whole design, from the
router's timer on extracted wires in the stage.

======================================  ==========  ==========
Slack (ps)                              Release     ECO
======================================  ==========  ==========
setup at the changed registers          +147.1      +42.4
hold at the changed registers           +37.9       +49.1
setup, whole top                        +29.7       +28.9
hold, whole top                         +8.7        +8.7
======================================  ==========  ==========

4 Frozen check
==============

signoff/gulch_idb_eco1.toml keeps the top's ports, pin shapes, pin order,
outline, clock tree and placement from the release's final DEF. The 1,020
removed cells are listed as exceptions in signoff/gulch_idb_eco1.removed.toml,
which scripts/eco_frozen_except.py writes from the stage's list, with the
reason that nothing reads them once the counters take their new cones. The
ceilings on the change are derived from the cones in the configuration:
1,322 cells added (the cones and 5% for repair), 1,351 removed (the release's
cones), 3,430 nets rerouted (1.1 times the new cones' nets, the nets that they
read and the release cones' nets) and no cell of the release resized.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 1020 changes

5 Sign-off on the copied build
==============================

The whole sign-off run of the ECO configuration on this build (two jobs, 98
minutes) passed 29 checks and failed two that the copy could not meet: levels,
because the copy held no sign-off run of the bank, and record, because the run
was made without ``--record`` and runs/signoff.csv had no row for the ECO. Run
r16 has both. Its figures were setup +36.4 ps and hold +7.5 ps (release +36.8
and +8.1 ps), every goal met, mutants at the bars with one survivor, the same
writer mutant as in release 1.1 (section 6 of run r16), and DRC and LVS clean.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 180 s
   PASS  frozen       7 of 7 items passed, 249 s
   PASS  slack        42 of 42 items passed, 1339 s
   PASS  mutants      2 of 2 items passed, 5421 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail crossing_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gulch_idb-eco1: run once with --record, and commit it

The own checks on the ECO'd top passed on the same build: scan shift through
all eleven chains (longest 3,135 flops), the four-state check of the final
netlist (108,281 output samples known), and flat timing with the bank of
release 1.1 (func SS setup +36.0 ps, func FF hold +7.4 ps, shift SS +306.9 ps,
shift FF hold +12.0 ps). The top's abstract written from the ECO's layout is
byte for byte that of release 1.1.
