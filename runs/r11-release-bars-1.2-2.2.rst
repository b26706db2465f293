r11: releases 1.2 and 2.2, the mended code's mutants and the release bars
=========================================================================

Run ``r10`` left three mutant survivors at both tops in the mended code, and neither the
tops' release bars nor one uninterrupted ``make signoff`` from a clean checkout had been
run. This run answers the three.

Mutants of the mended code
--------------------------

The survivors at the tops (same numbers at 1.2 and 2.2) each lay in a partition that the tests
of the mended rules did not drive, since they ran in partition 0 only:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Instance
     - Change
   * - 97
     - ``u_part2.u_intake``
     - the quiet drop's ``dead_q && same_row`` inverted
   * - 102
     - ``u_part3.u_param_regs``
     - the held seed's clock gate enable inverted
   * - 105
     - ``u_part7.u_intake``
     - bit 0 of the quiet drop's write mask of ``expect_q`` inverted (operand 0's bit 0)

The bench now runs drain_commit, short_abort and commit_held in all eight partitions at
once, each with its own row and source, with every check made per partition (7de5c5b).
commit_held's broadcast carries a new seed, and a different ``SEED`` (and ``LR_T``) is written
to each partition right behind the commit while the copy waits for the drain. short_abort
gained a row cut after beat 0 of an operand that the aborted row set had not begun, whose
resend starts with that operand.

The top's mutant check on the ``r10`` build with that bench still left mutant 105: its mask
bit belongs to operand 0, and the cut-row case gave operand 0 only to partitions 0 and 4. In
dcbd809 the cut-row case runs four times, each partition cutting each operand once, and the
slow drain sends its beats one operand at a time in turn.

.. code-block:: text

   signoff run signoff/opu_cluster_1ghz_fix.toml --only mutants -j 3 (r10 build, bench of dcbd809)
   PASS  mutants      2 of 2 items passed
   signoff run signoff/opu_cluster_fix.toml --only mutants -j 2 (r10 build, bench of dcbd809)
   PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Mutant
     - 2.2 top, ``r10``
     - 2.2 top, ``r11``
     - 1.2 top, ``r11``
   * - 97
     - survived
     - caught (``test=framing``)
     - caught (``test=framing``)
   * - 102
     - survived
     - caught (``test=seed``)
     - caught (``test=seed``)
   * - 105
     - survived
     - caught (``test=framing``)
     - caught (``test=framing``)
   * - 90
     - survived
     - survived
     - survived

Each top drew 50 mutants; 49 were caught at both grades. Excerpts:
``runs/excerpts/r11-cluster-1ghz-fix-mutants.txt`` and ``runs/excerpts/r11-cluster-fix-mutants.txt``.

Scratch copies of the 2.2 RTL, each with one survivor in its one instance, failed the changed
tests with messages naming partition 2, 3 and 7; the same mutant 105 placed in each other
partition in turn failed and named that partition. These copies stay outside the repository.

The cost at 2.2: the ``framing`` run grows from 36,217 to 52,197 core cycles, the ``seed`` run
from 13,039 to 15,229 and the ``edge_values`` run (the step below) from 18,588 to 21,368; the
other nine runs are unchanged. The twelve runs and the five tests run alone took 26.3 s in the
simulator (``make bench-fix-releases``).

Mutant 90 (``u_part6.u_packer``, the element term of group 1 slot 7's clock gate enable stuck
at 1) also survived in ``r10``. It makes slot 7 load on every element of its group, not only on
the last, so it can show only if a group buffer took new elements while its old group still had
a beat to send. Reading the credit loop: a read needs a credit, a group's two credits return
one cycle after its last beat, and the lane takes 23 cycles from that credit to the first
element of the group that reuses the buffer. A scratch stress of partition 6's write-back
(sixteen ``wb_ready`` patterns, six seeds, the buffer full) loaded the mutant 5,376 times and
never while a beat was still to go; the shortest gap was 23 cycles, and a copy with one
credit more failed within 1,500 cycles. We take the mutant as one that no input can show; no
proof was run, and the sign-off counts it as a survivor.

At both partitions three mutants survived, in ``r10`` and in the clean checkout's runs below.
The third, in ``stochastic_round`` (``u_round_m``, the NaN test's fraction term stuck at 1),
rounds an infinite new first moment as NaN. With c1 in (0, 1] as the step unit gives it, no
stored m makes the new m infinite (an infinite m gives infinity minus infinity, NaN), so
3364bad adds an edge-value step in which a ring write sets C1 to -1 in every partition just
before the broadcast's commit; a stored m of infinity or near the BF16 maximum then gives an
infinite m. A scratch copy of the 2.2 RTL with the mutant failed ``edge_values`` on m (seen
7fc0, expected 7f80).

The other two are in ``bf16_mul``, the high exponent's
underflow compare with bit 7 stuck at 1, and in ``rsqrt_seed`` the half value's flush at
exponent 1 turned into a compare with 0. Each can only turn a flushed zero into a subnormal of
the same sign: the first when the product's exponent is exactly 0, the second when the sum
``s`` has exponent 1. (``s`` has exponent 0 only when it is zero, since the adder flushes
sums below 2^-126, and a zero takes the special result.) Their only consumers, ``fp32_add`` for the product and
``bf16_mul_round`` for the half value, read a subnormal operand as zero of its sign. By this
reading neither can reach an output; no proof was run.

Release bars at the tops
------------------------

On the ``r10`` development build, with the bench of 7dcebc0, both tops passed ``--release``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Power
   * - ``opu_cluster-1ghz-fix``
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +18.9 ps
     - +7.0 ps
     - 135.4 mW
   * - ``opu_cluster-fix``
     - SIGNOFF PASS, 30 checks, record 16 of 16
     - +60.0 ps
     - +6.4 ps
     - 115.5 mW

Excerpts: ``runs/excerpts/r11-cluster-1ghz-fix-release-dev.txt`` and
``runs/excerpts/r11-cluster-fix-release-dev.txt``.

Clean checkout
--------------

``make -j2 signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS_1.2=--release SIGNOFF_FLAGS_2.2=--release``
ran from a fresh clone of 7de5c5b with an empty build folder. The tops' release runs on the
development build were in their last forty minutes at its start.

* Both products built from synthesis in about 17 minutes (``make fix fix-1.1`` side by
  side). The final DEF and GDS of all four levels are byte for byte those of the ``r10``
  development build (SHA-256 compared).
* ``opu_partition-1ghz-fix`` and ``opu_partition-fix``: SIGNOFF PASS with ``--release``, 29
  checks each, record 16 of 16, setup +34.6 and +69.8 ps, hold +6.5 and +8.5 ps, 16.30 and
  13.93 mW, the same figures as ``r10``. Their bench is that of 7de5c5b.
* ``opu_cluster-1ghz-fix`` and ``opu_cluster-fix``: at the last look before the session
  landed, each release run had passed 25 checks and failed none (lock, size, structure,
  design, LVS, RTL, crossings, equivalence, parasitics, electrical, corners, slack,
  placement, clocks, constraints, exceptions, SDC, grid, macros, power, IR, routing, bench,
  coverage, gate-level simulation). Mutants, DRC, levels, goals and record had not finished.
  The run stops with the session, so the own checks never started.

The partitions' runs took about 140 minutes each at ``-j 4``, against about 30 at ``-j 7`` in
``r10``: the checks of the function group compile the cluster bench and its netlists in
Verilator, each compile a single process of 10 to 20 minutes, and the runs of this record and
CI shared the machine.

Excerpts: ``runs/excerpts/r11-partition-1ghz-fix-release.txt`` and
``runs/excerpts/r11-partition-fix-release.txt``.

Tool row tried again
--------------------

The frozen check of the 2.1 partition (``opu_partition-1ghz-metal``, an earlier grade outside
``make signoff``) was run again with sign-off 1.6d on the 2.0 partition's final DEF and GDS, and
stopped as before: ``error run: frozen.start is the final layout itself``. Its rows stay
pending with their ``tool:`` reason.

Not run
-------

* The clean checkout's ``make signoff`` did not reach its own checks. The own checks of
  ``r10`` ran on the same layouts.
* With the bench of 3364bad, the last: the gate-level simulations at all four levels, the
  sign-off bench checks at the tops and at the 1.2 partition, the tops' mutants (run with the
  bench of dcbd809, which lacks only the edge-value step), and the partitions' mutants (a run
  of the 2.2 partition with ``--only bench,mutants`` was started and did not finish). CI
  runs the bench, coverage and mutants of both 2.2 levels; ``make bench-fix-releases`` runs the
  bench on the RTL of all four releases in the simulator. The 2.2 partition's sign-off bench
  check with the bench of 3364bad passed, 16 of 16 items (``--only bench,mutants``; its
  mutants did not finish).
* No proof was run for the three mutants taken as unobservable (90 at the tops, 2 and 16 at the
  partitions).
* Bench weaknesses seen while writing the tests: commit_held and the edge-value step rely on
  the head placing its broadcast words in the ring gaps that the bench leaves (a move of that
  timing fails them, it does not pass them silently); short_abort's branch for a
  ``param_error`` after the cut is never taken on the 1.2 and 2.2 RTL.
