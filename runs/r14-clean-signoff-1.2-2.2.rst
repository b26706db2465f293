r14: make signoff from a clean clone, and the own checks' inputs and bad cases
==============================================================================

A ``make signoff`` of 4bd43ba from a clean checkout exited with 2 in ``fix-1.1-own-checks``:
flat timing found no ``build/opu_partition/views/opu_partition.lef``. Its output also held
FAIL lines from the own checks' bad cases, which read as failures of the run. This run, on a
new machine with an empty build folder, mends both and runs ``make signoff`` again from a
clean clone.

The partition's views in the levels checks
-------------------------------------------

Flat timing (``scripts/flat_timing.sh``) and the flat clock tree (``scripts/clock_tree.sh``)
turn the top's DEF into a netlist by reading it with the partition's LEF and SS Liberty, and
the targets check (``scripts/targets.py``) takes the partition's size from its LEF. All three
named the 1.0 partition's views, ``build/opu_partition/views``, whatever partition they were
given. ``make signoff`` no longer builds 1.0, so on a clean checkout the file was missing. In
``r12`` and ``r13`` the 1.0 layout had been built in the same tree, and the 1.2 and 2.2 checks
read the top's DEF with the 1.0 partition's abstract and SS view.

From 0e117c6 the three scripts take ``--partition-lef`` and ``--partition-lib`` and, where
these are not given, use ``views/`` of the partition build that holds ``--partition``;
``scripts/levels.mk`` passes them from the partition netlist's folder, so every grade reads
its own partition. A missing view now stops the check before any session, as a missing input.

With their own views, the figures of the 1.2 and 2.2 checks are those of ``r12`` and ``r13``
(below): the partition's outline and pins are the same in 1.0, 1.2 and 2.2, and the export
writes the same netlist.

The bad cases' lines
--------------------

Every FAIL line in the reported output but the flat timing error came from a bad case that
the check must refuse, and that it did refuse:

.. list-table::
   :header-rows: 1

   * - Reported line
     - Bad case
     - The check on the design (this run)
   * - ``FAIL lane latency 31, limit 30 cycles``
     - ``tests/cases/lane_latency_tight.args``: the limit set to 30 cycles
     - ``PASS lane latency 31 <= 36 cycles``
   * - ``FAIL reset X check: 3 of 3 runs failed, 974841 checks, 12 faults``
     - ``tests/cases/reset_x_early.args``: both resets released at 20 ns
     - ``PASS reset X check: 3 of 3 runs, 1001140 checks, 0 faults``
   * - ``chain 6 on core_clk length none: scan_out never followed scan_in ... FAIL``
     - the partition's DEF with one flop's scan input left open
     - ``PASS scan shift: 8 of 8 chains, 7194 flops shifted``
   * - ``FAIL hand-off SDC check: 1 of 1 SDCs timed in build/handoff_sdc/1.2/bad_register``
     - the FF SDC counting from the SS and TT reference registers
     - ``PASS hand-off SDC check: 12 of 12 SDCs ... 0.000 ps``

From c749f5b each bad case runs under ``scripts/bad_case.sh``, with its output in its own log.
It prints one line, ``bad case NAME: refused as required: ...``, with the check's line of
refusal less its verdict word. A bad case now holds only where the check exits non-zero and its
log has the line of the refusal that the case was made for. Before, lane latency, reset X, scan
shift, flat timing's uncertainty case and the clock tree's late port took any non-zero exit as a
refusal, a crash or a missing file included. ``make bad-case-self``, in ``make ci``, checks the
runner: it takes a refusal, and fails on a check that passes, crashes or refuses for another
reason. A stand-in runner that takes every case was seen to fail it.

Layouts
-------

``make -j2 fix fix-1.1`` in the development tree (4bd43ba with the changes above, which touch
no layout input) built the four layouts in 15 minutes. The clean clone of c749f5b built them
again inside ``make signoff``. The final DEFs and GDS of both builds are byte for byte the same
(sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - GDS
   * - 1.2 partition
     - ``bd85941ea76c24f1``
     - ``2a0e2c8c6ba8391f``
   * - 1.2 top
     - ``35167ff4084566ec``
     - ``5f5d8c372d7f1994``
   * - 2.2 partition
     - ``a5f1e2a82c8070d9``
     - ``54fed46e65ca033f``
   * - 2.2 top
     - ``cc22d7496890dea3``
     - ``7ad34dc84e6ebccd``

Sign-off in the clean clone
---------------------------

``make -j2 signoff SIGNOFF_JOBS=7`` ran on a clean clone of c749f5b from 05:25 UTC, with no
sign-off flags. Both partitions passed, each in about 1 h 55 min beside the other:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
   * - ``opu_partition-1ghz-fix``
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - +21.8 ps
     - +6.8 ps
     - 16.20 mW
   * - ``opu_partition-fix``
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - +81.5 ps
     - +11.7 ps
     - 13.89 mW

The tops then passed, each in about 2 h 30 min beside the other (07:32 and 07:36 to 10:05
UTC): ``opu_cluster-1ghz-fix`` SIGNOFF PASS, 30 checks, setup +5.2 ps, hold +8.5 ps, 134.6 mW;
``opu_cluster-fix`` SIGNOFF PASS, 30 checks, setup +86.6 ps, hold +4.0 ps, 115.2 mW. These
figures are those of ``r12`` and ``r13``. No check failed in any of the four runs.

``make fix-1.1-own-checks`` then passed in the clone, every bad case refused (flat timing +79.6
ps setup, +7.0 ps hold; skew 97.7 ps at SS; targets 7 of 7; flat IR VDD 1.60%, VSS 1.20%), and
so did ``make fix-own-checks`` (flat timing +6.5 ps setup, +7.1 ps hold; skew 70.1 ps at SS;
targets 7 of 7; flat IR VDD 1.24%, VSS 1.39%; spare count 297 with the copy of 296 refused).
The run went on after 08a6d83 had landed (10:56 UTC), and ended at 11:31:59 UTC with exit
status 0: ``make signoff`` from a clean checkout ran to its end, uninterrupted, in 6 h 06 min,
from 05:25:31 UTC. Excerpt, from the run's start to its
end: ``runs/excerpts/r14-clean-signoff.txt``.

Own checks
----------

In the development tree, on the same layouts, every own check of both grades ran with the
mended scripts, and passed, each bad case refused as required. Flat IR took the clean clone's
sign-off power (``--signoff`` pointed at its folder). The figures are those of ``r12`` and
``r13``:

* 1.2: lane latency 31 cycles; reset X 0 faults in 1,001,140 checks; scan 8 of 8 and 72 of 72
  chains; hand-off SDCs 12 of 12 at 0.000 ps; flat timing +79.6 / +7.0 ps; clock skew 97.7 ps
  at SS; targets 7 of 7; flat IR VDD 1.60%, VSS 1.20%.
* 2.2: the same lane, reset, scan and hand-off figures; flat timing +6.5 ps (func SS) / +7.1
  ps (shift FF); clock skew 70.1 ps at SS; targets 7 of 7; flat IR VDD 1.24%, VSS 1.39%;
  spare count 297 with the copy of 296 refused.

Excerpt: ``runs/excerpts/r14-flat-ir.txt``.

CI
--

``.ci/run`` on a clean clone of c749f5b stopped at once: ``make bad-case-self`` wrote into
``build/checks`` before any step had made it. From 315f2b5 the target makes its folder first.
``.ci/run`` then passed on a clean clone of 315f2b5, with an empty HOME and the system paths
only, in 89 min beside the clean sign-off (07:02 to 08:31 UTC): the runner's check passed,
``19 passed, 0 failed`` on the 2.2 and 1.2 RTL, ``12 passed, 7 failed`` on the 2.1 and 1.1 RTL,
and ``15 passed, 4 failed`` on the RTL before the record and drain mends.

Not run or open
---------------

* This ``make signoff`` ran on c749f5b. The later commits 3309ba0 (the refusal line's wording)
  and 315f2b5 (``make bad-case-self`` makes its folder) change own checks' output and CI;
  ``r15-clean-signoff-08a6d83`` ran ``make signoff`` on a clean clone that carries them.
* The margins, mutants and bench weaknesses listed in the README are unchanged.
* The 2.1 partition's ``tool:`` rows were not tried again in this run (see ``r15``).
