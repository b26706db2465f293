r10: releases 1.2 and 2.2, sign-off with --record
================================================

The four levels of the two products were signed off with ``--record`` on the development
build, whose layouts came from the committed layout inputs of 5c5e68a (``make fix
fix-1.1``; the closure that led to them is in ``f01-layout-1.2-2.2``). Partitions first, two
runs side by side at ``-j 7``, then the tops. The four records were committed afterwards in
``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/opu_partition_1ghz_fix.toml -j 7 --record --out build/signoff/opu_partition-1ghz-fix
   signoff run signoff/opu_partition_fix.toml -j 7 --record --out build/signoff/opu_partition-fix
   signoff run signoff/opu_cluster_1ghz_fix.toml -j 4 --record --out build/signoff/opu_cluster-1ghz-fix
   signoff run signoff/opu_cluster_fix.toml -j 4 --record --out build/signoff/opu_cluster-fix

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Power at TT
   * - ``opu_partition-1ghz-fix`` (2.2)
     - SIGNOFF PASS, 28 checks
     - +34.6 ps
     - +6.5 ps
     - 16.30 mW
   * - ``opu_partition-fix`` (1.2)
     - SIGNOFF PASS, 28 checks
     - +69.8 ps
     - +8.5 ps
     - 13.93 mW
   * - ``opu_cluster-1ghz-fix`` (2.2)
     - SIGNOFF PASS, 29 checks
     - +18.9 ps
     - +7.0 ps
     - 135.4 mW
   * - ``opu_cluster-fix`` (1.2)
     - SIGNOFF PASS, 29 checks
     - +60.0 ps
     - +6.4 ps
     - 115.5 mW

Release bars
------------

After the records were committed (bb7c246), both partitions ran with ``--release`` on the same
layouts: ``opu_partition-1ghz-fix`` and ``opu_partition-fix`` SIGNOFF PASS, 29 checks each,
record 16 of 16. The tops' release runs, about an hour each, were not run.

Not applicable at each level: frozen (both products are new layouts), rebuilt, faults,
record (the first run of each name, whose ``--record`` wrote its figures) and antenna; levels
at the partitions.

Earlier tries
-------------

* The first partition runs, started before the bench kept its twelve runs, failed design
  alone: ``fail bench/runs: 17 runs (at most 12)``. The tests of the mended rules now follow
  the runs whose subject they share, and both partitions passed.
* The first run of the 2.2 top passed 28 checks and stopped at routing::

     ERROR routing      5 of 6 items passed
             error rules: openroad exited with -9

  The kernel had run out of memory: the routing check's tiles ran at ``-j 7`` beside the 1.2
  top's run, a flat timing check of four sessions and a hand-off (kernel log: ``Out of memory:
  Killed process ... (openroad.bin) ... anon-rss:8954848kB``). Its figures: setup +18.9 ps,
  hold +7.0 ps, 135.4 mW. The run was made again at ``-j 4``, with the own checks stopped
  until its routing check had passed; it gave the same figures.
* The first run of the 1.2 top was killed in the same minute (kernel log: ``Killed process
  ... (python3) ... anon-rss:8533052kB``), after its LVS check, and left no report. It was made
  again at ``-j 4``.

Mutants
-------

The 2.2 top's mutants passed, with three survivors in the mended code among its own: the
``quiet`` condition of ``fill_intake`` (``u_part2``), the held seed's clock gate enable of
``param_regs`` (``u_part3``) and the expected-index update of a continuing drain beat
(``u_part7``). Each lies in a partition that the tests of the mended rules do not use, since
they run their cases in partition 0; at the partition level the same mutants are drawn in the
module and are caught. Better tests, with the cases in every partition at once, are open.

Excerpts: ``runs/excerpts/r10-*.txt``.

Own checks
----------

``make fix-own-checks`` and ``make fix-1.1-own-checks`` on the same layouts, after the sign-off
runs whose power flat IR reads; every check passed and every bad case was refused.

.. list-table::
   :header-rows: 1

   * - Check
     - 2.2
     - 1.2
   * - Lane latency
     - 31 cycles
     - 31 cycles
   * - Four-state reset
     - 0 faults in 1,001,140 checks
     - 0 faults in 1,001,140 checks
   * - Scan shift
     - 8 of 8 and 72 of 72 chains, 63,442 flops
     - 8 of 8 and 72 of 72 chains, 63,442 flops
   * - Hand-off SDCs
     - 12 of 12, 0.000 ps
     - 12 of 12, 0.000 ps
   * - Flat timing
     - setup +16.9 ps, hold +8.0 ps
     - setup +56.2 ps, hold +7.9 ps
   * - Clock tree, ``core_clk`` at SS
     - insertion 410.6 ps, skew 65.8 ps
     - insertion 434.3 ps, skew 99.6 ps
   * - Targets
     - 7 of 7 (utilization 54.7%, SLVT 5.3%)
     - 7 of 7 (utilization 53.6%, SLVT 3.8%)
   * - Flat IR at 1.25 x
     - VDD 1.42%, VSS 1.38% of 135.4 mW
     - VDD 1.24%, VSS 1.28% of 115.5 mW

The first own checks of 2.2 were stopped by hand before their flat timing, to keep memory for
the second run of the 2.2 top, and ran again whole afterwards.
