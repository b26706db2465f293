e02: the 1.1 bench against its surviving mutants
================================================

The mutation check of the ECO partition's first whole sign-off run (``opu_partition-eco``,
in the working tree before the release run) passed, at 85% or more of each draw, and left
six mutants alive. The top's run left one, the clock-gate enable of a write-back slot that
1.0 already listed and that cannot change an output.

The release run of ``r04-release-1.1``, with the checks below, caught the three mutants of
the control draw (90, 102 and 104 there). The three of the draw over all modules (2, 16 and
18) survive it, as the argument below expects.

The sign-off mutation check left six mutants alive on the 1.1 bench. We added checks for three of them, and the bench now fails on each of those three. For two we give the argument that no port of the partition can tell the mutant from the design. The sixth can only show through a parameter path that the bench cannot reach, so it stays open. The RTL was not changed. The bench still has its 12 runs, and it refers to no signal inside ``dut``.

Checks added
------------

- ``steps`` now checks the latency of the first row set at every partition that has one in the first step (partitions 0, 1, 3, 4, 6 and 7). Each of these partitions is idle and its write-back is never stalled. The first write-back beat must come exactly ``FILL_TO_WB_CYCLES`` = 34 cycles after the 256th fill beat was taken. Two new per-job cycle stamps, ``job_last_accept`` and ``job_first_wb``, are set in ``fill_accepted()`` and ``wb_beat_taken()``. The value 34 was measured on the 1.1 RTL and is the same at all six partitions. We did not derive it from the spec, because the intake part of the path is not given there.
- ``row_order`` gives partition 2 a third row set (row c3) while its write-back is held. Both staging halves are then full, so the first beat of c3 must still be waiting 40 cycles after the 256th beat of c2 was taken.
- ``stalls`` gives partition 5 three row sets behind a 50 % random ``wb_ready``. The write-back of the first row set is held once 368 of its beats were taken (``wb_hold_index`` = ``WB_BEATS`` - 16). The port has then taken 368 beats, the bus slice holds one and the packer's output register holds another, so exactly 123 groups have left the packer. 10 + 2 x 123 = 256 read credits cover exactly the reads of the first row set. The second row set therefore waits for credit with its half full while the third row set opens in the freed half. The hold is released 20 cycles after the third row set's first beat is accepted. The existing row tag check on every write-back beat does the rest.

Results
-------

Each mutant was applied by hand to a copy of the RTL in a scratch folder outside the project (with ``tb/`` and ``sim/`` beside it), and the whole bench was built and run there. Mutants 1 and 3 sit in one instance each (``u_mul_c1_g``, ``u_round_m``), so those copies hold a mutated module ``bf16_mul_mut`` or ``stochastic_round_mut`` that only that instance uses. The other four edits apply to every instance of their module.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run that catches it
     - Scratch result (12 runs)
     - First bench error
   * - 1. ``bf16_mul.sv:49``, ``exponent_high[7]`` stuck at 1 (``u_mul_c1_g``)
     - no test: equivalent, see below
     - 12 passed
     - none
   * - 2. ``rsqrt_seed.sv:76``, compares with 8'd0 (``u_seed.half``)
     - no test: equivalent, see below
     - 12 passed
     - none
   * - 3. ``stochastic_round.sv:11``, fraction test stuck at 1 (``u_round_m``)
     - no test: open, see below
     - 12 passed
     - none
   * - 4. ``fill_intake.sv:241``, ``fill_half_q`` stuck at 1 (``g_half[1].u_cg_row``)
     - ``stalls``
     - 11 passed, ``stalls`` failed
     - "partition 5 write-back beat 0 tagged row a00003 operand 0 beat 0, expected row a00002 operand 0 beat 0"
   * - 5. ``writeback_packer.sv:191``, ``bypass`` stuck at 0
     - ``steps``
     - 11 passed, ``steps`` failed
     - "partition 0: first write-back beat 35 cycles after the 256th fill beat, expected 34"
   * - 6. ``fill_intake.sv:356``, ``head_valid`` stuck at 0
     - ``row_order``
     - 10 passed, ``row_order`` and ``framing`` failed
     - "partition 2 accepted the first beat of row c3 in cycle 1432 with both staging halves full"


With mutant 6, ``framing`` also stops, but only at the RTL's own ``a_open_first`` assertion ("row set opened from the buffer while a first beat was taken at the port"). Since the mutation check reported the mutant as surviving, we do not count on that assertion. The ``row_order`` failure is a bench error on the fill port alone. None of the three failing runs hits an RTL assertion.

Why mutants 4, 5 and 6 show at the ports
----------------------------------------

- Mutant 4 loads ``half_row[1]`` whenever any row set opens. The read sequencer takes a half's row at ``set_start``, which is the first read of that half. The row of half 1 is overwritten only if a row set opens in half 0 after half 1 was filled and before its first read. Without a stall, the first read of half 1 comes 4 cycles after the last read of half 0, while the earliest open in the freed half 0 comes 6 cycles after it. The read therefore always wins unless it is held back for want of credit, and that is the case the new ``stalls`` step sets up.
- Mutant 5 never sends a group's weight beat straight from the lane outputs, so it is sent one cycle later from the group buffer. The data are the same, and the throughput too (``workload`` still gives 1,024). Only the latency shows.
- Mutant 6 lets the port take the first beat of the next row set while the intake buffer still holds beats of the previous one. At that time ``fill_half_q`` still points at the half being filled, which is not yet marked full. The first beat is then taken even when the other half is full.

Mutant 1 is equivalent
----------------------

- Forcing bit 7 changes ``exponent_high <= 0`` only where ``exponent_high`` is exactly 0. A negative value keeps bit 9, and a positive value stays positive. ``exponent_high`` = 0 means that the exponent fields of c1 and g add up to 126 and that the significand product is 2 or more.
- In that case the design packs ``{sign, 31'd0}``, and the mutant packs ``{sign, 8'h00, significand[14:0], 8'd0}``. Both have the same sign and an exponent field of 0.
- ``c1_g`` goes only through ``s3_c1_g`` to operand ``b`` of ``u_add_m1``. ``fp32_add`` reads ``b`` through ``b[31]``, ``b[30:23]``, ``b[22:0]`` under an exponent of 255 (infinity and NaN), and the significand, which it forces to 0 for an exponent of 0. Every one of these is the same for the two encodings, so ``m1`` is the same for every ``m_partial``.

We added no test.

Mutant 2 is equivalent
----------------------

- The mutant changes ``h`` only for exponent fields 1 and 0 of s.
- For exponent 1, the design gives ``{s[15], 15'd0}`` and the mutant gives ``{s[15], 8'd0, s[6:0]}``. ``u_mul_p2`` treats any operand with an exponent field of 0 as zero and gives ``{s[15] ^ p1[15], 15'd0}`` for both, so p2 is the same.
- For exponent 0, s comes from ``sum_bf16`` of ``u_add_s``. Every branch of ``fp32_add`` that gives an exponent field of 0 returns ``{sign, 31'd0}``, and the BF16 rounding of such a sum does not increment. So s is 0x0000 or 0x8000. Both set ``special``, and stage 13 takes ``special_r`` for that element, which discards ``r_newton``, the only user of p2. Every register on the p2, q and r path is reloaded by each element, so nothing is carried to a later one.

We added no test.

Mutant 3 is open
----------------

The mutant turns an m1 of plus or minus infinity into 0x7FC0. We found no input that reaches that value with the parameters that a START gives.

- A START with beta1 outside (0, 1) is rejected with ``ERR_BETA``, so c1 = bf16(1 - beta1) lies in (0, 1].
- Every gradient that the lane takes is below 2^64 in magnitude. The guard replaces the others by +0.
- For a finite m, (1 - c1) m has a magnitude of at most the magnitude of m, and rounding keeps it so. Adding c1 g then stays far below the FP32 maximum. For an infinite m, m - c1 m is NaN. A NaN m gives a NaN.

In 1.0 the mutant was reachable through g = infinity, which the 1.1 guard now removes. The partition's c1 is, however, also a ring-writable shadow register (``REG_C1``). A c1 of -1 or 2, copied at a commit, would give m1 = infinity for m = 0x7F7F. A step only runs on a set that was committed after its own broadcast, and placing a ring write of c1 between that broadcast and the arm is a timing race that the bench cannot aim. We did not try it, and we list the mutant as open, not as equivalent.

Runs on the 1.1 RTL
-------------------

.. code-block:: text

   PASS test=workload                                                  0.66 s  FIGURE lane_row_cycles 1024
   PASS test=steps                                                     0.71 s
   PASS test=core_reset                                                0.77 s
   PASS test=ring_reset                                                3.85 s
   PASS test=random_start,verilator+rand+reset+2,verilator+seed+7      0.61 s
   PASS test=ring_traffic                                              0.91 s
   PASS test=framing                                                   1.03 s
   PASS test=row_order                                                 1.93 s
   PASS test=edge_values                                               1.65 s
   PASS test=commands                                                  0.54 s
   PASS test=seed                                                      0.86 s
   PASS test=stalls                                                    0.89 s
   12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``steps``
     - 19 row sets, no latency check
     - 19 row sets, 6 latency checks, 7,720 core cycles
   * - ``row_order``
     - 87 row sets
     - 88 row sets, 16,365 core cycles
   * - ``stalls``
     - 13 row sets
     - 16 row sets, 9,169 core cycles


``bench.patch`` was regenerated from ``pristine/`` and ``src/``. It applies with ``patch -p1 --dry-run`` to a fresh copy of ``pristine/``, and after applying it ``tb/``, ``model/`` and ``tests/`` equal ``src/``. The mutant copies were run with the bench before its last edit, which only changed the comment on partition 2's row sets in ``row_order``. The model and its tests were not changed in this round, and pytest was not run again.

Not checked
-----------

- The value 34 in ``steps`` is a measurement. A deliberate change to the intake or read timing will need it updated.
- The ``stalls`` setup depends on the write-back buffer of five groups (``LANES`` = 1) and on the single register of the bus slice. At two lanes the hold index would differ, and the bench has no two-lane build.
- The argument for mutant 3 covers only parameters from a START.
