r15: make signoff from a clean clone of 08a6d83, and the 2.1 partition's tool row
==================================================================================

``r14`` ran ``make signoff`` to its end on a clean clone of c749f5b. Two later commits change
what the own checks print (3309ba0) and make ``make bad-case-self`` make its folder (315f2b5).
This run repeats ``make signoff`` on a clean clone of 08a6d83, which carries both, on the same
machine, with an empty build folder.

Layouts
-------

``make -j2 signoff SIGNOFF_JOBS=7`` started at 15:28:04 UTC on a clean clone of 08a6d83 and
built the four layouts in about 12 minutes. Their final DEFs and GDS are byte for byte those of
``r14`` (sha256, first 16 digits):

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

Sign-off and own checks
-----------------------

The partitions' sign-off runs ended at 17:20 and 17:23 UTC, the tops' at 19:36, beside each
other as ``make -j2`` runs them; the own checks of 1.2 and then of 2.2 followed. The run ended at
20:54:11 UTC with exit status 0, 5 h 26 min after its start, uninterrupted:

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
   * - ``opu_cluster-1ghz-fix``
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +5.2 ps
     - +8.5 ps
     - 134.6 mW
   * - ``opu_cluster-fix``
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +86.6 ps
     - +4.0 ps
     - 115.2 mW

``make fix-1.1-own-checks`` and ``make fix-own-checks`` passed, every bad case refused as
required, with the figures of ``r14``: lane latency 31 cycles, reset X 0 faults in 1,001,140
checks, scan 8 of 8 and 72 of 72 chains, hand-off SDCs 12 of 12 at 0.000 ps, flat timing +79.6
/ +7.0 ps (1.2) and +6.5 / +7.1 ps (2.2), clock skew 97.7 and 70.1 ps at SS, targets 7 of 7,
flat IR VDD 1.60% / VSS 1.20% (1.2) and 1.24% / 1.39% (2.2), spare count 297 with the copy of
296 refused. Set beside ``r14``'s, the excerpt's lines differ only in the start, end and
duration figures and in the wording of 3309ba0: a refusal that ended in a bare FAIL now ends in
``, fails``, a leading blank is gone, and the LEF pins cases no longer print the passing layer
rule. No line but the excerpt's heading holds FAIL. Excerpt: ``runs/excerpts/r15-clean-signoff.txt``.

Timing views, one corner a session
----------------------------------

Each timing view of a partition and of a top is written in a session of its own, with only
that corner's Liberty loaded (``flow/partition/timing_view.tcl``, ``flow/cluster/timing_view.tcl``,
one make rule a corner). In the 2.2 partition's views the clock-to-output of ``busy`` from
``core_clk`` at the smallest load and slew is 209.7 ps at FF, 255.5 ps at TT and 339.8 ps at
SS, so the fast view does not carry the slow delays. The top's hold is judged by sign-off on
these views and, flat, by the own checks' flat timing on both netlists (+7.1 ps in 2.2, +7.0
ps in 1.2, ``r14``).

The 2.1 partition's tool row
----------------------------

The frozen check of the 2.1 partition (``opu_partition-1ghz-metal``, an earlier grade outside
``make signoff``) was tried again. At the tag ``v2.1`` (cd312cc), in a work tree of its own,
``make partition-1ghz`` built the 2.0 partition (final DEF sha256 ``349130cff7957a7a``, GDS
``c086bae4f04b8c04``); its DEF and GDS were copied into the 2.1 folder as ``make metal`` does,
and ``signoff run signoff/opu_partition_1ghz_metal.toml --only lock,frozen`` (sign-off 1.6d)
stopped as before: ``error run: frozen.start is the final layout itself``. Its rows stay
pending with their ``tool:`` reason. The lock check read N/A in that work tree, which has no locked
limits beside it to compare; this try asked only the frozen check.

Not run or open
---------------

* The margins, mutants and bench weaknesses listed in the README are unchanged.
