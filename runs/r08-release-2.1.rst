r08: release 2.1 from a clean checkout, one make call
=====================================================

A clean clone of cc99c2f with an empty build folder, and the lock reference in place beside
it before the start, ran ``make -j2 signoff SIGNOFF_JOBS=7`` on the chip machine (15 cores,
47 GB). Nothing else heavy ran beside the make call until its sign-off runs were done. The
call built 1.0, the 1.1 ECO, 2.0 and the 2.1 metal change from committed files, signed off
1.1, 2.0 and 2.1 at both levels (two runs at a time), ran the own checks of 1.1, 2.0 and 2.1
one grade at a time, and compared 2.1's clock and flat timing figures with 2.0's. It did not end cleanly: after 222 minutes, in its last step (the own checks of 2.1, while
the 2.1 hand-off was copied), the disk filled and the call ended with status 2. Two DRC draws
with other seeds had been started beside it once its sign-off runs were done, and the clone
of ``r07`` was still on the disk; together they took the space. The 2.1 own checks and the
comparison with 2.0 then ran again in the same clone (``make -j1 metal-own-checks`` and
``make metal-compare``, 49 minutes, status 0).

The 2.1 record had been committed from ``r07`` (fc00bc3), so every run of this call was held
to a record: 1.1's, 2.0's and 2.1's.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Builds of 1.0, 1.1, 2.0 and 2.1 (``eco speed``, then ``metal``)
     - done; every final DEF and GDS of 1.0, 1.1, 2.0 and 2.1 is byte-identical to the
       development build's (where ``m01`` ran), and the six compared with ``r07``'s clone are too
   * - ``opu_partition-1ghz`` (2.0)
     - SIGNOFF PASS, 29 checks with lock, record 16 of 16
   * - ``opu_partition-1ghz-metal`` (2.1)
     - SIGNOFF OPEN, 28 checks passed with lock and record 16 of 16; frozen and the five
       goals it measures open under their ``tool:`` rows
   * - ``opu_partition-eco`` (1.1)
     - SIGNOFF PASS, 30 checks, record 16 of 16
   * - ``opu_cluster-1ghz`` (2.0)
     - SIGNOFF OPEN, 29 checks passed; levels open (below)
   * - ``opu_cluster-1ghz-metal`` (2.1)
     - SIGNOFF OPEN, 30 checks passed, frozen 16 of 16, record 16 of 16; levels open (below)
   * - ``opu_cluster-eco`` (1.1)
     - SIGNOFF PASS, 31 checks, record 16 of 16
   * - ``eco-own-checks``, ``speed-own-checks``, ``metal-own-checks``, ``metal-compare``
     - 1.1 and 2.0 in the make call: every check passed and every bad case was refused. 2.1: the
make call's run passed every check up to the hand-off copy, where it stopped (disk full); the run again in the clone passed
every check and refused every bad case, and ``metal-compare`` passed (clock figures equal to
2.0's, flat timing within 0.6 ps) and refused its bad case

The levels check of both 1.0 GHz tops
--------------------------------------

A top's levels check needs a sign-off run of each hardened block that judged the same GDS and
RTL and says PASS. Without a report named in the top's ``[[macro]]``, sign-off takes the
newest such run under ``build/signoff``. The 2.0 and 2.1 partitions are one layout, so two
runs qualify: in ``r07`` the 2.0 partition's run ended 5 s after the 2.1 partition's and both
tops read it (PASS); in this run the 2.1 partition's ended 22 s later, and both tops read its
OPEN verdict, which comes only from its frozen check's ``tool:`` row. Both tops were
therefore SIGNOFF OPEN on levels alone, with every other check passed.

Commit 30aef0f names the 2.0 partition's report in both tops' ``[[macro]]``: the 2.1 top's
partition is the 2.0 partition, whose own sign-off judged that GDS and RTL and passed. The
2.1 top's make target now also waits for that run. The commit changes two sign-off
configurations and one make prerequisite and no layout input. In the same clone, pulled to
30aef0f, on the layouts of the make call:

* ``opu_cluster-1ghz`` (2.0, held to its record) again: SIGNOFF PASS, 30 checks with lock
  and levels, record 16 of 16.
* ``opu_cluster-1ghz-metal --release``: SIGNOFF PASS, 31 checks, lock 43 files, frozen 16 of
  16 (0 cells added, removed, moved or resized, 9 nets rerouted), goals 9 of 9, record 16 of
  16.
* ``opu_partition-1ghz-metal --release``: SIGNOFF FAIL, 28 checks passed with lock and record
  16 of 16, failed only frozen and goals, which a release run does not leave open.

The 2.1 partition's frozen check was also tried again with sign-off 1.6d before the run,
with the 2.0 partition's DEF as start (the same message: the check compares the two DEFs'
hashes) and with the 2.0 partition's database as start (refused: its schema, 0.139, is newer
than the one sign-off reads, 0.129). ``make metal-partition-same`` stands in, as before.

2.1 figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (``r08``)
     - 2.0 (``r08``)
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
   * - Port registers from the mean, top
     - 42.1 ps
     - 42.1 ps
   * - Flat timing, setup (func SS), hold (func FF)
     - +4.7 ps, +2.8 ps
     - +5.3 ps, +2.8 ps (``r06``; the 2.0 own checks of ``r08`` gave the same)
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
     - 0.000 ps
   * - Partition unchanged (``make metal-partition-same``)
     - DEF and GDS equal to 2.0's
     -

Excerpts: ``runs/excerpts/r08-*.txt``; those of the sign-off runs are rendered from the runs' reports by
``scripts/report_excerpt.py``; ``-make`` marks the tops' runs inside the make call.

DRC draws with other seeds
--------------------------

Beside the make call, after its sign-off runs, ``signoff run
signoff/opu_cluster_1ghz_metal.toml --only drc --seed 2`` and ``--seed 3`` (3 cores each, 66
and 63 minutes) drew 396 of the top's 1,980 windows each, with no violation. They are
evidence, not sign-off runs. Each draw, like the sign-off run's, held all 7 windows that
contain an edit (``make metal-drc-windows METAL_DRC_RUNS=...``; listing in
``runs/excerpts/r08-own-checks-2.1.txt``). These two draws and the old clone filled the disk
(above).

What was not done
-----------------

* The two tops' runs that pass levels ran after the make call, in its clone, on its layouts,
  after a configuration change; the make call's own runs of those tops are OPEN on levels.
* The 2.1 partition stays SIGNOFF OPEN, and its release run fails, on the frozen check that
  sign-off will not run on an unchanged layout.
