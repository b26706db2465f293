r09: release 2.1 from a clean checkout, one uninterrupted make call
===================================================================

A clean clone of cd312cc (the commit tagged ``v2.1``) with an empty build folder, and the
lock reference in place beside it before the start, ran ``make -j2 signoff SIGNOFF_JOBS=7``
on the chip machine (15 cores, 47 GB, 91 GB of free disk at the start). The older clone of
``r08`` was deleted first, and nothing else heavy ran beside the call until its last 14
minutes, when the release runs started (below). The call built 1.0,
the 1.1 ECO, 2.0 and the 2.1 metal change from committed files, signed off 1.1, 2.0 and 2.1
at both levels (two runs at a time), ran the own checks of 1.1, 2.0 and 2.1 one grade at a
time, and compared 2.1's clock and flat timing figures with 2.0's. It ended with status 0
after 16,011 s (4 h 27 min). Its build folder took 40 GB.

Every run of the call was held to its grade's committed record (1.1's, 2.0's and the 2.1
record of ``r07``).

What ran
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Builds of 1.0, 1.1, 2.0 and 2.1 (``eco speed``, then ``metal``)
     - done; all 16 final DEF and GDS files of 1.0, 1.1, 2.0 and 2.1 at both levels are
       byte-identical to the development build's (where ``m01`` ran), as in ``r07`` and
       ``r08``
   * - ``opu_partition-1ghz`` (2.0)
     - SIGNOFF PASS, 29 checks with lock, record 16 of 16
   * - ``opu_partition-1ghz-metal`` (2.1)
     - SIGNOFF OPEN, 28 checks passed with lock and record 16 of 16; frozen and the five
       goals it measures open under their ``tool:`` rows
   * - ``opu_partition-eco`` (1.1)
     - SIGNOFF PASS, 30 checks, record 16 of 16
   * - ``opu_cluster-1ghz`` (2.0)
     - SIGNOFF PASS, 30 checks with lock and levels (reading the 2.0 partition's run, as
       named since 30aef0f), record 16 of 16
   * - ``opu_cluster-1ghz-metal`` (2.1)
     - SIGNOFF PASS, 31 checks, frozen 16 of 16 (0 cells added, removed, moved or resized,
       9 nets rerouted), goals 9 of 9, record 16 of 16
   * - ``opu_cluster-eco`` (1.1)
     - SIGNOFF PASS, 31 checks, record 16 of 16
   * - ``eco-own-checks``, ``speed-own-checks``, ``metal-own-checks``, ``metal-compare``
     - 1.1, 2.0 and 2.1: every check passed and every bad case was refused; ``metal-compare``
       passed (clock figures equal to 2.0's, flat timing within 0.6 ps) and refused its bad
       case

Release runs
------------

The release runs of both 2.1 levels ran in the same clone on the make call's layouts. They
were started at 14:28 UTC, 14 minutes before the call ended, while its last step (the 2.1
own checks, one timing session at a time) ran; all six sign-off runs of the call had ended
by then. The call's own script would have started the same two runs after it; it was
stopped once the call had written its status, before they got far.

* ``opu_cluster-1ghz-metal --release`` (``-j 6``, 53 minutes): SIGNOFF PASS, 31 checks, lock 43
  files, frozen 16 of 16 (0 cells added, removed, moved or resized, 9 nets rerouted), goals 9
  of 9, levels reading the 2.0 partition's run, record 16 of 16.
* ``opu_partition-1ghz-metal --release`` (``-j 6``, 22 minutes): SIGNOFF FAIL, 28 checks passed
  with lock (43 files) and record 16 of 16; failed only frozen and goals, which a release run
  does not leave open (``tool:`` rows).

The 2.1 partition's frozen check was tried once more before the make call, with
sign-off 1.6d (installed 2026-12-24, the same as in ``r08``) and the 2.0 partition's DEF as
start: the same stop, "frozen.start is the final layout itself". ``make
metal-partition-same`` stands in, and passed in the call.

Timing views
------------

The sign-off notes now say that a block's timing views must be written one corner a
session, and from constraints without a driving cell on the inputs. Both
``flow/partition/timing_view.tcl`` and ``flow/cluster/timing_view.tcl`` were read again:
each loads one corner's libraries only, runs once for each corner, and sets
``sdc_ideal_inputs``, under which the constraints leave out ``set_driving_cell``. Nothing
changed.

2.1 figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (``r09``)
     - 2.0 (``r09``)
   * - Top setup at SS, hold at FF
     - +12.3 ps, +5.3 ps
     - +12.3 ps, +5.3 ps
   * - Partition setup at SS, hold at FF
     - +27.5 ps, +8.4 ps
     - +27.5 ps, +8.4 ps
   * - Top frozen: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 9
     -
   * - Power at TT, cluster
     - 134.5 mW
     - 134.5 mW
   * - Flat timing, setup (func SS), hold (func FF)
     - +4.7 ps, +2.8 ps
     - +5.3 ps, +2.8 ps
   * - Clock tree, ``core_clk`` insertion and skew at SS / TT / FF
     - 428.9 / 350.5 / 310.2 ps, skew 82.8 / 78.1 / 79.5 ps
     - the same
   * - Flat IR, VDD and VSS
     - 1.28%, 1.45%
     - 1.28%, 1.45%
   * - Lane latency; reset check; scan shift
     - 31 cycles; 0 faults in 1,001,140 checks; 72 of 72 chains, 61,970 flops
     - the same
   * - Hand-off SDC check, 12 files
     - 0.000 ps largest difference; both bad cases refused
     - 0.000 ps (1.1: 0.000 ps)
   * - Partition unchanged (``make metal-partition-same``)
     - DEF and GDS equal to 2.0's
     -
   * - DRC windows of the edits
     - the sign-off draw: 396 of 1,980 windows, 7 of the 7 edit windows among them
     -

1.1 in the same call: partition setup +84.9 ps and hold +10.3 ps, top setup +67.5 ps and hold
+5.8 ps, 115.8 mW, flat timing +42.2 and +8.6 ps.

Excerpts: ``runs/excerpts/r09-*.txt``; those of the sign-off runs are rendered from the
runs' reports by ``scripts/report_excerpt.py``, and ``r09-own-checks.txt`` holds the own
checks' lines of every grade from the make output with the 2.1 figures files.

What was not done
-----------------

* The 2.1 partition stays SIGNOFF OPEN, and its release run fails, on the frozen check that
  sign-off will not run on an unchanged layout.
* The release runs started 14 minutes before the call ended, beside its last own checks,
  rather than after it.
* No DRC draw with another seed was made in this run; those of ``r08`` stand as evidence.
