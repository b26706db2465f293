r04: release 1.1
================

Commands
--------

A fresh clone of commit d991896, with an empty build folder, ran

.. code-block:: text

   make -j2 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

It built the 1.0 partition and top from their RTL, made the patched sources, synthesized
them, ran the ECO stage on the routed 1.0 partition, made the partition's fill, GDS and views
and the top's GDS and views from them, ran the sign-off command with ``--record`` on
``opu_partition-eco`` and then ``opu_cluster-eco``, and then every script of
``eco-own-checks``. It took 94 minutes and ended with exit status 0. Its figures were
committed in ``runs/signoff.csv`` (commit ba7e27d), the clone was moved to that commit, and
the release bars were applied to the same layouts, without a rebuild:

.. code-block:: text

   make eco-sources
   signoff run signoff/opu_partition_eco.toml --release -j 6 --out build/signoff/release/opu_partition-eco
   signoff run signoff/opu_cluster_eco.toml --release -j 10 --out build/signoff/release/opu_cluster-eco

Between the two runs the 1.1 bench gained the checks of ``e02-eco-bench``, so the release
run's bench, coverage and mutants ran on the newer bench. The RTL patch and every layout
script are the same in both commits, and ``make eco-sources`` rewrote only the bench's files.

The flat timing and clock tree scripts of the first run read the 1.0 partition's SPEF with
the ECO's netlist, since their make variables named no SPEF. Commit 463cf01 passes each
level's SPEF, and ``make eco-own-checks`` ran again in the clone at that commit; its figures
are the ones below.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Release run
   * - partition (``opu_partition-eco``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, record 16 of 16 (28 minutes at 6 cores)
   * - top (``opu_cluster-eco``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, record 16 of 16 (40 minutes at 10 cores)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS at SS, TNS
     - +84.9 ps, 0 (1.0: +84.9 ps)
     - +67.5 ps, 0 (1.0: +67.5 ps)
   * - Hold WNS
     - +10.3 ps at FF (1.0: +10.4 ps)
     - +5.8 ps at FF (1.0: +5.8 ps)
   * - ECO against its start (frozen)
     - 50 cells added, 0 removed, 0 resized, 0 moved, 100 nets rerouted; ports, pins, pin
       order, outline, clock tree (three new sinks excepted) and placement kept
     - nothing added, moved or rerouted; ports, netlist, logic, clock tree, placement, pins,
       pin order and outline kept
   * - Router violations, DRC violations
     - 0, 0 (47 of 231 windows)
     - 0, 0 (396 of 1,980 windows)
   * - Clock latency (mean), skew, port registers from the mean
     - 193.8 ps, 14.1 ps, 9.4 ps
     - 348.4 ps, 72.7 ps, 41.3 ps
   * - Cells, area
     - 29,402 placed, die 20,672 um2, 53.2%
     - 23,815 placed, die 195,537 um2, 86.7%; 222,557 over both levels by synthesis
   * - Power on ``test=workload`` at TT
     - 13.98 mW (1.0: 13.97 mW)
     - 115.8 mW
   * - Static IR at 1.0 x
     - 0.66%
     - 0.54%, at the floorplan's 400 VDD and 372 VSS feed points
   * - Coverage, mutants
     - lines 98.9%, branches 98.7%; mutants 90% and 85%
     - lines 98.3%, branches 98.0%; mutants 100% and 95%

The ECO's goals passed at both levels: at the partition 50 cells added (at most 50), none
moved, 100 nets rerouted (at most 107), setup +84.9 ps (at least +74.9) and hold +10.3 ps (at
least +8.4); at the top nothing added, moved or rerouted, setup +67.5 ps (at least +57.5) and
hold +5.8 ps (at least +3.8). The top's ``levels`` check found the partition's run of the
same GDS and RTL passing.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the ECO
   * - lane latency, patched RTL
     - 31 cycles (at most 36)
   * - four-state reset, patched RTL
     - 3 of 3 runs, 849,940 checks, no fault
   * - scan shift
     - partition 8 of 8 chains, 7,038 flops; cluster 72 of 72 chains, 61,970 flops, lengths
       from the ECO stage's chain trace
   * - flat timing, both modes
     - setup +42.2 ps (func SS), hold +8.6 ps (func FF)
   * - clock tree, SS / TT / FF
     - ``core_clk`` 414.4 / 332.1 / 288.6 ps insertion, 75.5 / 57.4 / 51.4 ps skew over 59,452
       sinks; ``ring_clk`` 262.2 / 205.1 / 175.1 ps, 24.7 / 17.8 / 15.1 ps over 2,666
   * - targets
     - 7 of 7: utilization 53.2%, SLVT 3.0% / 2.3% / 3.0%, channels 10.1 um, layers
   * - flat IR at 1.25 x 115.8 mW
     - VDD 1.60%, VSS 1.30%; SRAMs 30.4% of the power, from the ECO runs' power tables
   * - LEF pins, hand-off
     - the cluster LEF in the port table's order and on its edges; 18 files gathered

Each bad case failed again on the ECO's inputs: the lane and reset cases, a broken chain at
each level, the uncertainty case of flat timing, the late clock port and the missing FF
Liberty, the damaged top of the targets, the flat IR's overload, and a LEF with a swapped
pair and one with a pin on the wrong edge.

Excerpts of the sign-off reports are in ``runs/excerpts/r04-*.txt``.

Not run or open
---------------

* The first release run of the top, started beside the partition's release run, the own
  checks and a CI run, was killed by the kernel for want of memory after 15 minutes (exit
  status 137, the sign-off command's Python at 10 GB). It was started again alone, and that
  run is the one above.
* DRC ran on the sampled windows of one draw at each level in the sign-off runs. Six further
  draws of the ECO partition (``signoff run --only drc --seed N`` for N = 2 to 7, each with
  its own output folder, evidence and not sign-off runs) passed, and with the default draw
  cover 124 of its 231 windows (``scripts/drc_windows.py``: 47, 82, 96, 108, then 124 after
  seed 7). The ECO's cells lie in the south part of the partition; whether every window
  that holds one was drawn was not checked. The top was drawn once, 396 of its 1,980
  windows.
* The release run was not made by ``make signoff`` itself, since the record has to be
  committed between the two runs.
* The first run's flat timing and clock tree figures (setup +41.7 ps, the same tree figures
  within 0.1 ps) came from the 1.0 partition SPEF, as said above.
