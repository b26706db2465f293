r03: release 1.0
================

Commands
--------

A fresh clone of commit 6fdf220, with an empty build folder, ran

.. code-block:: text

   make -j2 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

It built both levels from the RTL, ran the sign-off command on each with ``--record``, then
every script of ``own-checks`` and ``make handoff``. It took 121 minutes and ended with exit
status 0. Its figures were committed in ``runs/signoff.csv`` (commit 865f098), the clone was
moved to that commit, whose layout scripts equal those of 6fdf220, and the release bars were
applied to the same layouts, without a rebuild:

.. code-block:: text

   signoff run signoff/opu_partition.toml --release -j 3 --out build/signoff/release/opu_partition
   signoff run signoff/opu_cluster.toml --release -j 12 --out build/signoff/release/opu_cluster

The release run compares its figures with the record, which a run with ``--record`` cannot
do, so the two runs are needed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Release run
   * - partition
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, record 16 of 16 (88 minutes at 3 cores)
   * - top
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, record 16 of 16 (52 minutes at 12 cores)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Stage reached
     - GDS and views
     - GDS with the partitions merged, views
   * - Setup WNS at SS, TNS
     - +84.9 ps, 0
     - +67.5 ps, 0
   * - Hold WNS
     - +10.4 ps
     - +5.8 ps (``fill0_data[128]`` at FF)
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - DRC violations
     - 0 (47 of 231 windows)
     - 0 (396 of 1,980 windows)
   * - Clock latency (mean), skew, port registers from the mean
     - 193.7 ps, 14.1 ps, 9.4 ps
     - 348.4 ps, 72.7 ps, 41.2 ps
   * - Cells, area
     - 29,352 placed, die 20,672 um2, 53.2%
     - 23,815 placed, die 195,537 um2, 86.7%; 222,973 over both levels
   * - Power on ``test=workload`` at TT
     - 13.97 mW
     - 115.8 mW (111.8 mW in the partitions)
   * - Static IR at 1.0 x
     - 0.66%
     - 0.53%

Against the committed record of ``p06`` and ``c06``, the partition's figures are unchanged.
The top's changed with the fill port branches of ``c07``: setup +97.1 to +67.5 ps, hold +4.0
to +5.8 ps, cell area 4,039 to 3,653 um2, wire 224.6 to 192.7 mm, power 115.83 to 115.79 mW.
The clean run's figures stand, and the README gives them.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - lane latency
     - 31 cycles (at most 36)
   * - four-state reset
     - 3 of 3 runs, 849,940 checks, no fault
   * - scan shift
     - partition 8 of 8 chains, 7,036 flops; cluster 72 of 72 chains, 61,954 flops
   * - flat timing, both modes
     - setup +41.7 ps (func SS), hold +8.6 ps (func FF)
   * - clock tree, SS / TT / FF
     - ``core_clk`` 414.4 / 332.1 / 288.6 ps insertion, 75.5 / 57.4 / 51.4 ps skew over 59,444
       sinks; ``ring_clk`` 262.1 / 205.1 / 175.1 ps, 24.7 / 17.8 / 15.0 ps over 2,650
   * - targets
     - 7 of 7: utilization 53.2%, SLVT 3.0% / 2.3% / 3.0%, channels 10.1 um, layers
   * - flat IR at 1.25 x 115.8 mW
     - VDD 1.60%, VSS 1.30%; SRAMs 30.4% of the power, none under the 2.0 mW-per-access floor
   * - LEF pins
     - 3,968 signal pins in the port table's order and on their edges, supply on M9 alone

Each bad case failed: the late clock port and the missing FF Liberty, a broken chain at each
level, missing and damaged chain logs, the uncertainty case of flat timing, the damaged top of
the targets, the flat IR's overload, the lane and reset cases, and a LEF with a swapped pair
and one with a pin on the wrong edge. ``make handoff`` gathered 18 files with their hashes.

Excerpts of the sign-off reports are in ``runs/excerpts/r03-*.txt``; the layout picture of
the top is ``runs/images/cluster_route.png``, that of the partition ``partition_route.png``
(its layout is the one of ``p06``).

Not run or open
---------------

* Top hold is under the aim of +10 ps (``c07``).
* The top's ir check of both runs fed the grid at the committed feed point table, which came
  from an earlier floorplan (384 VDD points, some off the pads), not at the 400 VDD and 372 VSS
  points of this floorplan. With the table regenerated, ``signoff run --only ir`` on the same
  layouts passed at 0.54% on VDD and 0.51% on VSS (at most 1.6%); that run is a check, not a
  sign-off run, and the release run was not repeated.
* DRC ran on the sampled windows of one draw at each level in this run. Further draws of the
  partition's layout (``signoff run --only drc --seed N``, seeds 2 to 4, each with its own
  output folder, evidence and not sign-off runs) found no violation, and with the default draw
  cover 108 of its 231 windows (``scripts/drc_windows.py``; 47, 82, 96 and 108 after each
  draw). Every window was not reached: each draw of 47 takes about 13 minutes at 4 cores and
  repeats earlier windows more and more. The top's release layout was drawn once, 396 of its
  1,980 windows.
* The release run was not made by ``make signoff`` itself, since the record has to be
  committed between the two runs.
