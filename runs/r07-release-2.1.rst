r07: release 2.1 from a clean checkout
======================================

A clean clone of f1b0d67 with an empty build folder ran ``make -j2 signoff SIGNOFF_JOBS=7
SIGNOFF_FLAGS_2.1=--record``. It built 1.0, the 1.1 ECO, 2.0 and the 2.1 metal change from
committed files, signed off every grade, and ran the own checks of 2.0 and 2.1. It did not end
cleanly: the kernel killed the 1.1 top's sign-off for want of memory, and the make call
stopped with status 2 once its other job had ended. The steps that were left ran by hand in
the same clone (below). Every figure here comes from that clone.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Builds of 1.0, 1.1, 2.0 and 2.1 (``eco speed``, then ``metal``)
     - done in 8 minutes; the 2.1 top's final DEF and GDS are byte-identical to those of
       ``m01``
   * - ``opu_partition-1ghz`` (2.0, held to its record)
     - SIGNOFF PASS, 28 checks, record 16 of 16
   * - ``opu_partition-1ghz-metal --record``
     - SIGNOFF OPEN, 26 checks passed, frozen and goals open under their ``tool:`` rows
   * - ``opu_partition-eco`` (1.1, held to its record)
     - SIGNOFF PASS, 29 checks, record 16 of 16
   * - ``opu_cluster-1ghz`` (2.0, held to its record)
     - SIGNOFF PASS, 29 checks, record 16 of 16
   * - ``opu_cluster-1ghz-metal --record``
     - SIGNOFF PASS, 30 checks (lock among them)
   * - ``speed-own-checks`` (2.0) and ``metal-own-checks`` (2.1)
     - every check passed and every bad case was refused
   * - ``opu_cluster-eco`` (1.1)
     - killed by the kernel's out-of-memory handler while it ran (see below)
   * - By hand in the clone: ``opu_cluster-eco``, ``eco-own-checks``, ``metal-compare``
     - ``opu_cluster-eco`` SIGNOFF PASS, 31 checks with lock, record 16 of 16; every own check of 1.1 passed and each bad case was refused; ``metal-compare`` passed (clock figures equal to 2.0's, flat timing within 0.6 ps) and refused its bad case. 77 minutes; the make call itself had run 146 minutes

The record of both 2.1 levels was committed in fc00bc3. ``signoff run --release`` then ran on
the same layouts:

* ``opu_cluster-1ghz-metal --release``: SIGNOFF PASS, 31 checks, record 16 of 16.
* ``opu_partition-1ghz-metal --release``: SIGNOFF FAIL, 28 checks passed with lock and record 16 of 16, failed only frozen and goals, which a release run does not leave open

Lock. The clone had no lock reference folder beside it when the make call began, so the first four
sign-off runs (both 2.0 levels, the 2.1 partition and the 1.1 partition) read lock as N/A.
It was placed there at 01:59, and the later runs (the 2.1 top, both release runs and the 1.1
top) compared the lock and passed it, 43 files.

Out of memory
-------------

At 03:34 the machine held the own checks of 2.1 (with four flat-timing sessions of about
4.3 GB), the 1.1 top's sign-off, which had just begun, and the 2.1 top's release run, started
beside the make call to save time. Twenty minutes earlier the own checks of 2.0 and 2.1 had
run together with that release run and left 5.5 GB free. The kernel killed the largest
process, the 1.1 top's sign-off (9.4 GB). The release run was not part of the make call and
caused the shortage together with the own checks. ``make signoff`` now runs the grades' own checks one at a time after all
sign-off runs (c7c0884); that form has not yet run end to end.

2.1 figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (``r07``)
     - 2.0 (``r06``)
   * - Top setup at SS, hold at FF
     - +12.3 ps, +5.3 ps
     - +12.3 ps, +5.3 ps
   * - Partition setup at SS, hold at FF
     - +27.5 ps, +8.4 ps
     - +27.5 ps, +8.4 ps
   * - Top frozen: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 9
     -
   * - Port registers from the mean
     - 42.1 ps
     - 42.1 ps
   * - Power at TT
     - 134.5 mW
     - 134.5 mW
   * - Flat timing, setup (func SS), hold (func FF)
     - +4.7 ps, +2.8 ps
     - +5.3 ps, +2.8 ps
   * - Clock tree, ``core_clk`` insertion and skew at SS
     - 428.9 ps, 82.8 ps
     - 428.9 ps, 82.8 ps
   * - Flat IR, VDD and VSS
     - 1.28%, 1.45%
     - 1.28%, 1.45%
   * - Hand-off SDC check, 12 files
     - 0.000 ps largest difference
     - 0.000 ps (2.0's new hand-off)

Excerpts: ``runs/excerpts/r07-*.txt``, rendered from the runs' reports.

What was not done
-----------------

* The make call did not run without a stop, so this is not one uninterrupted ``make
  signoff``.
* DRC ran on the sampled windows of one draw at each level; the 2.1 draw covered all 7
  windows that hold an edit. No further seeds were run.
