=============================
r14  Release 1.1 rebuilt
=============================

A fresh clone of commit b4799b8 (release 1.1, commit e0b5c64, with its
records) was built by ``make signoff`` with the defaults, LAYOUT_THREADS = 8
for the layout and SIGNOFF_JOBS = 4 for each sign-off run, on a 15-core machine
that ran other work of up to 8 threads beside it. The run took 4,250 s (71
minutes) from the first synthesis to the last own check, and its largest
process held 11.8 GB. The README had said about 90 minutes on 8 cores; it now
states this measured time.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS crossing_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gulch_idb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check of ``make signoff`` passed (make's exit status 0). The lock
was not applicable because the clone stood where the specification's lock
could not be found; run r16 compares it.

2 Same layouts as run r12
=========================

The rebuilt top's final DEF is byte for byte the one of run r12. The GDS files
differ in the dates that the stream-out writes into the library and structure
headers, so they are compared by a digest that sets those dates to zero
(scripts/gds_digest.py). The following table gives the digests, which
eco/release_1_1.digests keeps and ``make release-check`` compares.

=================  ====================================================================  =========
File               SHA-256                                                               r12 = r14
=================  ====================================================================  =========
top final DEF      b4ac94d2e0e05a38bb84e36d648c39f3ddd8bec99d4863e7024ba02e0e6fe31a      yes
top GDS            cb4b10fec798d886f6b50c0168d4b7407721a9c1a361bc20d32c9c2d82c7d14d      yes
bank GDS           ca52ebc8c01983e628191eced87ad289c06a46f9113b3bf13259e9210b7939f7      yes
=================  ====================================================================  =========

The bank's final DEF of this run also equals the one that the same flow wrote
at four threads. The sign-off figures equal those of run r12: top setup
+36.8 ps and hold +8.1 ps, bank +14.6 ps and +3.5 ps, IR drop 2.13% and
0.39%, 208.64 mW, 48,632 and 20,457 placed cells.

3 Found on the way
==================

The content stamps of make are keyed by the absolute path of each input
under build/. A build folder that is used from another checkout path
therefore has no stamps for its own layout files and rebuilds every level.
That happened once in this session, on a copy of the r12 build, and replaced
its bank layout before the run was stopped; the r12 top DEF and both GDS
files had been kept and are the reference above. Work on a copied build now
names the finished layout files to make as already built (``make -o``).
