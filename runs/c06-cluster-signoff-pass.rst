c06: whole sign-off of the top, SIGNOFF PASS
============================================

The whole sign-off command ran on the top of ``c05`` (commit 960684c), with the partition of
``p06`` as a hardened block, in one run with ``--record``. Every check passed:

.. code-block:: text

   PASS  size, structure, design, equiv, rtl, bench, placement, crossings, coverage, gatesim,
         grid, parasitics, electrical, macros, corners, power, lvs, ir, routing, mutants,
         exceptions, clocks, constrained, sdc, drc, levels, goals
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 3218 s
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
   SIGNOFF PASS opu_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The full list is in ``excerpts/c06-cluster-signoff-pass.txt``, and the figures are in
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, worst mode and corner
     - +97.1 ps
   * - Hold WNS, worst mode and corner
     - +4.0 ps
   * - Clock latency and skew of the top's registers (SS)
     - 373.7 ps, 43.6 ps
   * - Port registers from the mean arrival
     - 25.5 ps at most
   * - Cells placed at the top
     - 29,864
   * - Cells over both levels (sign-off's count)
     - 222,973
   * - Workload power, cluster
     - 115.8 mW
   * - Run time on 10 cores
     - 54 minutes, with drc running for 44 of them beside the other checks

The project's own scripts ran on the same layouts:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - setup +78.7 ps (``func`` SS), hold +7.6 ps (``func`` FF), both modes
   * - ``make clock-tree``
     - insertion 415.0 ps, skew 47.4 ps over 59,444 sinks
   * - ``make targets``
     - SLVT 2.9% of 264,744 instances, channels 10.1 um, partition utilization 53.2%
   * - ``make flat-ir``
     - VDD 1.60%, VSS 1.30% at 1.25 times 115.8 mW

Not judged here. Sign-off times the top by the partition's views; flat timing over both
levels is the project's own script. DRC ran on a fifth of the die's windows. A second draw
(``signoff run --only drc --seed 2``, which is no sign-off run) also passed on 396 windows,
with 361,824 markers in the 16 rules that stock blocks break too. The SRAM is drawn as an abstract with
its pins only. One mutant survives, since it can never change an output (a clock-gate
enable of a write-back slot).
