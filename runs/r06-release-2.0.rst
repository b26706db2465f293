r06: release 2.0, one uninterrupted make signoff
================================================

Commands
--------

A fresh clone of commit b667f18, on a machine with an empty ``/var/cache`` (so an empty build
folder), ran

.. code-block:: text

   make -j2 signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS_2.0=--record

It ended with status 0 after 160 minutes. In one make call it built the 1.0 partition and top,
the 1.1 ECO and release 2.0 at both levels from synthesis (the top with the routed clock ECO of
``s03``), signed off 1.1 with its record check, ran every own check of 1.1
(``eco-own-checks``), signed off both 2.0 levels with ``--record``, ran every own check of 2.0
(``speed-own-checks``), and gathered both hand-offs after the LEF pin check. This is the first
run of the whole target from a clean checkout that did not stop (``r05`` stopped twice).

The 2.0 record changed only at the top (commit 6149ef6); the partition's figures were the same
as in ``r05``. The clone was moved to that commit, which changes no layout input, and the
release bars were applied to the same layouts, without a rebuild:

.. code-block:: text

   signoff run signoff/opu_partition_1ghz.toml --release -j 4 --out build/signoff/release/opu_partition-1ghz
   signoff run signoff/opu_cluster_1ghz.toml --release -j 8 --out build/signoff/release/opu_cluster-1ghz

Both 1.1 levels were then run with ``--release`` in the same clone, on their 1.1 layouts from
the same make call, for the first time since ``r04``:

.. code-block:: text

   signoff run signoff/opu_partition_eco.toml --release -j 4 --out build/signoff/release/opu_partition-eco
   signoff run signoff/opu_cluster_eco.toml --release -j 8 --out build/signoff/release/opu_cluster-eco

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run in ``make signoff``
     - Release run
   * - 1.1 partition (``opu_partition-eco``)
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - SIGNOFF PASS, 30 checks, record 16 of 16 (at -j 4)
   * - 1.1 top (``opu_cluster-eco``)
     - SIGNOFF PASS, 31 checks, record 16 of 16
     - SIGNOFF PASS, 31 checks, record 16 of 16 (at -j 8)
   * - 2.0 partition (``opu_partition-1ghz``)
     - SIGNOFF PASS, 28 checks (record written)
     - SIGNOFF PASS, 29 checks, record 16 of 16 (at -j 4)
   * - 2.0 top (``opu_cluster-1ghz``)
     - SIGNOFF PASS, 29 checks (record written)
     - SIGNOFF PASS, 30 checks, record 16 of 16 (at -j 8, beside the 2.0 partition's and then
       the 1.1 partition's release run)

Figures of 2.0
--------------

From the record runs' reports, setup at SS and hold at the worst corner (FF), in ``func``
and ``shift``. The partition is the layout of ``r05`` rebuilt unchanged; the top carries the
clock ECO of ``s03``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Period
     - 1.000 ns (goal at most 1.0)
     - 1.000 ns
   * - Setup WNS at SS
     - +27.5 ps (as in ``r05``)
     - +12.3 ps, ``core_rst_n`` through a partition to ``fill7_ready`` (``r05``: +12.1 ps)
   * - Hold WNS
     - +8.4 ps at FF (as in ``r05``)
     - +5.3 ps at FF, ``fill7_data[39]`` to ``u_fill_slice7.part_data[39]`` (``r05``: +7.1 ps;
       aim +5.8 ps)
   * - Router violations, DRC violations
     - 0, 0 (47 of 231 windows)
     - 0, 0 (396 of 1,980 windows)
   * - Clock latency (mean at SS), skew, port registers from the mean
     - 185.4 ps, 16.5 ps, 8.7 ps (bound 50 ps)
     - 362.5 ps, 78.9 ps (``r05``: 107.2 ps), 42.1 ps (``r05``: 46.6 ps; bound 50 ps)
   * - Cells
     - 26,160 by synthesis, 31,327 placed
     - 17,585 by synthesis, 30,265 placed (``r05``: 30,308)
   * - Power on ``test=workload`` at TT
     - 16.14 mW
     - 134.5 mW (``r05``: 134.6 mW)
   * - Static IR at 1.0 x (worst rail)
     - 0.60%
     - 0.57%
   * - Coverage, mutants
     - lines 98.9%, branches 98.7%; mutants 90% and 100%
     - lines 98.3%, branches 97.8%; mutants 100% and 95%

The goals passed at both levels: period 1.0 (at most 1.0), setup and hold at least 0.

Own scripts
-----------

From ``make speed-own-checks`` inside the same make call, on the 2.0 RTL and layouts. Every
line of its log was read; ``runs/excerpts/r06-own-checks.txt`` keeps the verdict lines.

.. list-table::
   :header-rows: 1

   * - Script
     - Result on 2.0
   * - lane latency, 2.0 RTL
     - 31 cycles (at most 36); both bad cases refused
   * - four-state reset, 2.0 RTL
     - 3 of 3 runs, 1,001,140 checks, no fault, idle levels held from 200 cycles after
       release; bad case ``early`` refused (12 faults), bad case ``unknown_input`` refused
       (4,200 idle-level faults, 1,400 a run)
   * - scan shift
     - partition 8 of 8 chains, 7,038 flops; cluster 72 of 72 chains, 61,970 flops; a broken
       chain refused at each level. The spare flops are on no chain.
   * - flat timing, both modes, SS and FF
     - setup +5.3 ps (func SS, ``sts_ready`` to the status queue), hold +2.8 ps (func FF and
       shift FF, ``fill3_data[64]`` to its slice), 0 unconstrained endpoints in any session;
       600 ps of uncertainty refused, and the stock clock-gate arcs refused (65,291
       endpoints unconstrained in shift)
   * - clock tree, SS / TT / FF
     - ``core_clk`` insertion 428.9 / 350.5 / 310.2 ps (at most 600), skew 82.8 / 78.1 /
       79.5 ps over 59,639 sinks (at most 100); ``ring_clk`` 249.5 / 197.0 / 169.8 ps, skew
       24.7 / 18.4 / 16.9 ps. Latest ``core_clk`` sink at SS ``u_wb_slice2.wb_beat[5]``,
       earliest ``u_fill_slice5.part_data[94]``. Both bad cases refused.
   * - targets
     - 7 of 7: utilization 54.1%, SLVT 9.7% partition, 4.4% top, 9.1% cluster, channels
       10.1 um, layers; the damaged top refused
   * - flat IR at 1.25 x 134.5 mW, SRAM floor 2.35 mW
     - VDD 1.28%, VSS 1.45% (at most 3%); SRAMs 29.1% of the power; two bumps refused
   * - hand-off and LEF pins
     - the 2.0 cluster LEF in the port table's order and on its edges; 20 files gathered in
       ``build/handoff/2.0``, with ``spare_cells.csv`` of 242 and 297 cells; a swapped pair and
       a pin on the wrong edge refused

The 1.1 own checks (``eco-own-checks``) gave the figures of ``r04`` and ``r05`` again: flat
timing +42.2 / +8.6 ps, clock tree 414.4 ps and 75.5 ps, flat IR VDD 1.60%, VSS 1.30%, lane
latency 31, reset 0 faults, 72 of 72 chains, 7 of 7 targets, with every bad case refused.

Mutants of 2.0 against 1.1
--------------------------

The sign-off command drew the same mutants on the 1.1 and 2.0 sources (55 at the partition,
52 at the top) and gave the same verdict to each, read one by one from each run's
``mutants/mutants.csv``. The survivors are the same mutants in both: at the partition 2, 16
and 18 of the full draw (``bf16_mul.sv`` underflow compare, ``rsqrt_seed.sv`` exponent
constant, ``stochastic_round.sv`` NaN test), at the top 90 of the control draw (a write-back
slot's clock-gate enable in ``writeback_packer.sv``). Their reasons stand as written for 1.1
(``e02-eco-bench``).

CI
--

``.ci/run`` passed (status 0) on a clean clone of commit c2b9ef1, started with only the
system paths (``/usr/local/bin:/usr/bin:/bin``) and an empty HOME, in 14 min 38 s. Its first
try, on a clone of 1461c97, stopped at once: the python3 on those paths is the system's,
which refuses pip installs. Commit c2b9ef1 installs pytest and numpy only where they are
missing, from the distribution's packages where pip is refused. CI with the machine's usual
paths was not run again this stop.

Excerpts
--------

``runs/excerpts/r06-*.txt``: the four sign-off runs inside ``make signoff`` (1.1 and 2.0, both
levels), the 2.0 release runs, the 1.1 release runs, and the own checks.

Not run or open
---------------

* Top hold is +5.3 ps at FF, under the aim of +5.8 ps (the goal, at least 0, is met). The
  clock ECO of ``s03`` moved the reference register, and the hold ECO's threshold of +10 ps at
  FF was not raised; no further hold work was tried.
* The detailed-route gate of the flow (``flow/cluster/detail_route.tcl``) stops a run whose
  global-route setup misses by more than 1% of 1,176 ps, the 1.x period, also for 2.0, since
  the file is shared with 1.x and a change would alter 1.x stamps. For 2.0 the gate is 1.8 ps
  looser than 1% of its own period.
* The flat timing figures of earlier runs (``r03``, ``r04``, ``r05``) left the registers behind
  clock gates untimed in shift; their ``func`` figures stand.
* DRC ran on the sampled windows of one draw at each level. The SRAM is an abstract with its
  pins only, its timing view is typical only, and power comes from a simulation without cell
  delays.
