r05: release 2.0
================

Commands
--------

A fresh clone of commit d8db435, with an empty build folder, ran

.. code-block:: text

   make -j2 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS_2.0=--record

It built the 1.0 partition and top, the 1.1 ECO and release 2.0 at both levels from
synthesis, and signed off 1.1: SIGNOFF PASS at ``opu_partition-eco`` (30 checks) and
``opu_cluster-eco`` (31 checks), each with its record check comparing against 1.1's committed
figures (16 of 16). It then stopped in ``eco-own-checks`` at a syntax error of the flat IR
script (a ``global`` statement after the name's first use, from the SRAM floor option added
for 2.0), 74 minutes after the start. Commit cbe0f60 fixed that script. The clone was moved
to that commit; it changed no layout script, constraint or source, and no stage ran again.
The rest then ran by hand in the same clone:

.. code-block:: text

   make eco-own-checks
   make signoff-1ghz SIGNOFF_JOBS=12 SIGNOFF_FLAGS_2.0=--record
   make -i speed-own-checks

``make signoff-1ghz`` signed off both 2.0 levels with ``--record`` and then stopped in
``speed-own-checks`` at the reset check's bad case ``unknown_input``, which the check passed
on the 2.0 RTL (see Not run or open). ``make -i speed-own-checks`` then ran every own check
of 2.0, ignoring the exit status, and each line of its log was read.

So one uninterrupted ``make signoff`` from a clean checkout has not been run: it would stop at
the same bad case.

The record figures were committed (commits 55cb793 and 4afdf0a), the clone was moved to
each, and the release bars were applied to the same layouts, without a rebuild:

.. code-block:: text

   signoff run signoff/opu_partition_1ghz.toml --release -j 4 --out build/signoff/release/opu_partition-1ghz
   signoff run signoff/opu_cluster_1ghz.toml --release -j 6 --out build/signoff/release/opu_cluster-1ghz

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Release run
   * - 1.1 partition (``opu_partition-eco``)
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - not run again (``r04``)
   * - 1.1 top (``opu_cluster-eco``)
     - SIGNOFF PASS, 31 checks, record 16 of 16
     - not run again (``r04``)
   * - 2.0 partition (``opu_partition-1ghz``)
     - SIGNOFF PASS, 28 checks (record written)
     - SIGNOFF PASS, 29 checks, record 16 of 16 (at -j 4, beside the top's release run)
   * - 2.0 top (``opu_cluster-1ghz``)
     - SIGNOFF PASS, 29 checks (record written)
     - SIGNOFF PASS, 30 checks, record 16 of 16 (at -j 6)

Figures of 2.0
--------------

From the record runs' reports, setup at SS and hold at the worst corner (FF), in ``func``
and ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Period
     - 1.000 ns (goal at most 1.0)
     - 1.000 ns
   * - Setup WNS at SS
     - +27.5 ps, ``wb_ready`` to ``u_packer.complete_q[3]`` (1.1: +84.9 ps at 1.176 ns)
     - +12.1 ps, ``sts_ready`` to the status queue (1.1: +67.5 ps)
   * - Hold WNS
     - +8.4 ps at FF, sequencer to SRAM address (1.1: +10.3 ps)
     - +7.1 ps at FF, ``u_part6/wb_data[12]`` to the write-back slice (1.1: +5.8 ps)
   * - Router violations, DRC violations
     - 0, 0 (47 of 231 windows)
     - 0, 0 (396 of 1,980 windows)
   * - Clock latency (mean), skew, port registers from the mean
     - 185.4 ps, 16.5 ps, 8.7 ps (bound 50 ps)
     - 362.7 ps, 107.2 ps (the top's own pins, partition clock pins included), 46.6 ps at SS
       (bound 50 ps)
   * - Cells, area
     - 26,160 by synthesis, 31,327 placed, die 20,672 um2, 54.1%
     - 17,585 by synthesis, 30,308 placed, die 195,537 um2; 225,423 logic cells over both
       levels
   * - Power on ``test=workload`` at TT
     - 16.14 mW (1.1: 13.98 mW)
     - 134.6 mW (1.1: 115.8 mW)
   * - Static IR at 1.0 x
     - VDD 0.45%, VSS 0.60% (1.1: 0.66%)
     - VDD 0.53%, VSS 0.57%
   * - Coverage, mutants
     - lines 98.9%, branches 98.7%; mutants 90% and 100%
     - lines 98.3%, branches 97.8%; mutants 100% and 95%

The goals passed at both levels: period 1.0 (at most 1.0), setup and hold at least 0. The
top's ``levels`` check found the partition's 2.0 run passing.

Own scripts
-----------

From ``make -i speed-own-checks`` in the clone, on the 2.0 RTL and layouts.

.. list-table::
   :header-rows: 1

   * - Script
     - Result on 2.0
   * - lane latency, 2.0 RTL
     - 31 cycles (at most 36); both bad cases refused
   * - four-state reset, 2.0 RTL
     - 3 of 3 runs, 849,940 checks, no fault; bad case ``early`` refused (12 faults), bad
       case ``unknown_input`` **not refused** (0 faults)
   * - scan shift
     - partition 8 of 8 chains, 7,038 flops; cluster 72 of 72 chains, 61,970 flops; a broken
       chain refused at each level. The 27 spare flops of a partition and the 22 of the top
       are on no chain.
   * - flat timing, both modes, SS and FF
     - setup +4.8 ps (func SS, ``sts_ready`` to the status queue), hold +3.3 ps (func FF,
       ``fill3_data[27]`` to its slice) and +2.5 ps (shift FF)
   * - clock tree, SS / TT / FF
     - **failed at SS**: ``core_clk`` skew 111.7 ps over 59,639 sinks, over the 100 ps limit
       (96.0 and 89.8 ps at TT and FF); insertion 445.4 / 362.3 / 319.0 ps (at most 600);
       ``ring_clk`` 249.5 / 197.0 / 169.8 ps, skew 24.7 / 18.4 / 16.9 ps
   * - targets
     - 7 of 7: utilization 54.1%, SLVT 9.7% partition, 4.4% top, 9.1% cluster, channels
       10.1 um, layers
   * - flat IR at 1.25 x 134.6 mW, SRAM floor 2.35 mW
     - VDD 1.28%, VSS 1.45% (at most 3%); SRAMs 29.1% of the power, none raised to the floor
   * - hand-off and LEF pins
     - the 2.0 cluster LEF in the port table's order and on its edges; 20 files gathered in
       ``build/handoff/2.0``, with ``spare_cells.csv`` of 242 and 297 cells; a swapped pair and
       a pin on the wrong edge refused

The clock tree's spread lies in the top's own 4,967 flops (333.7 to 445.4 ps at SS); each
partition's flops lie within 381.4 to 402.5 ps. The latest sink is a spare flop of the top,
``spare_g20_flop`` (445.4 ps), whose clock comes from its neighbourhood's leaf, and the
earliest is ``u_fill_slice5.part_valid`` (333.7 ps), one of the valid and taken flops that
the clock-tree hook puts on a branch of their own, delayed towards a mean of the top's own
registers (sign-off reads the top's mean latency as 362.7 ps), not towards the flat mean of
all sinks (391.4 ps). Both are 2.0 changes. Sign-off's clocks
check passed, since it bounds the port registers' offset from their mean (46.6 ps of
50 ps) and the tree's slew, not the skew over all flops. No fix was tried in this run.

Every other bad case failed on the 2.0 inputs: the two lane cases, a broken chain at each
level, the uncertainty case of flat timing, the late clock port and the missing FF Liberty of
the clock tree, the damaged top of the targets and the flat IR's overload.

Excerpts of the sign-off reports are in ``runs/excerpts/r05-*.txt``.

Not run or open
---------------

* The reset check's bad case ``unknown_input`` (``cmd_valid`` left X after the resets) is
  not caught on the 2.0 RTL: every run passed with 0 faults, where the 1.1 RTL gave 9,053.
  In 1.1 ``cmd_ready`` depended on the command port through logic, so the X reached an
  output. In 2.0 ``cmd_ready`` comes from registered state, and the likely cause is that the
  simulator takes an X condition of an ``if`` as false, so the X reaches no register or
  output; this was not traced. The check's own bad case therefore fails on 2.0, and it stays
  in as a listed miss. The check needs a stronger probe of an unknown input (for example a
  comparison of two runs with the input at 0 and at 1).
* The release runs were started on the same layouts as soon as each level's record was
  committed: the partition's at commit 55cb793 and the top's at 4afdf0a. The first release run
  of the partition, started beside the top's record run and ``eco-own-checks``, was stopped by
  a memory watch when less than 7 GB were left, and started again once ``eco-own-checks``
  had ended; the run above is the second. 1.1 was not run with ``--release`` again.
* DRC ran on the sampled windows of one draw at each level. The SRAM is an abstract with its
  pins only, its timing view is typical only, and power comes from a simulation without cell
  delays.
