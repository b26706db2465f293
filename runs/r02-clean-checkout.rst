r02: make signoff from a clean checkout
=======================================

A fresh clone of commit 4d7ecbf, with an empty build folder, ran
``make -j2 signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It built both levels from the RTL,
ran the sign-off command on each and then every script of ``own-checks``. It took 110 minutes
and ended with exit status 0.

The top in this run is still the one of ``c05`` (hold delay cells on the fill inputs); the
fill port branches of ``c07`` came later and are in the release run, ``r03-release-1.0``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - Cells
     - DRC
   * - partition
     - SIGNOFF PASS, 27 checks; die area 20,672 um2 against the goal of 20,673
     - +84.9 ps
     - +10.4 ps
     - 29,352 placed
     - 0 (47 of 231 windows)
   * - top
     - SIGNOFF PASS, 29 checks
     - +97.1 ps
     - +4.0 ps
     - 29,864 placed, 222,973 over both levels
     - 0 (396 of 1,980 windows)

Every figure that ``--record`` wrote equalled the committed ``runs/signoff.csv`` (from ``p06``
and ``c06``), so the file came out unchanged: the layouts rebuild exactly from the committed
scripts. The own scripts gave the same figures as on the layouts built in place: flat timing
setup +78.7 ps and hold +7.6 ps, clock tree 415.0 ps and 47.4 ps at SS, targets 7 of 7, flat
IR VDD 1.60% and VSS 1.30%, scan shift 8 of 8 and 72 of 72 chains, lane latency 31 cycles,
and the four-state reset check 3 of 3 runs; each bad case failed.

Not run. The partition's lock check read no locked limits in this clone (it stood N/A); the
top's passed. The clock tree script of this commit times SS only.
