r12: releases 1.2 and 2.2 with the record and drain mends
==========================================================

Simulation of the 1.2 and 2.2 RTL at the cluster ports showed two faults that the mends of
``r10`` left, in both products (design review FX-06 and FX-07). This run mends both, adds their
tests, lays both products out again from synthesis and signs them off.

The mends
---------

``fix/rtl_record_drain.patch`` follows the release patch of each product:

* ``status_unit``: a record posted while the previous record's hand-over to the head was under
  way waited in ``send_pending``. A ring reset dropped ``rec_req`` but not the waiting send, so
  after the release the head took that record, and ``RECORD`` showed a record posted before
  the reset. The first record after a core reset waits behind the cleared record in the same
  way. The falling edge of the synchronized ring level now clears the waiting send (one flop,
  ``ring_level_q``). A record posted while the level is low still waits for the release, and a
  core reset still sends the cleared record once.
* ``fill_intake``: a drain that a beat of another row ended left ``port_count_q`` counting the
  beats that the short row set still owed. While the partition could open a row set,
  ``fill_ready_d`` then took its branch for a counted row set, which checks only the buffer's
  room, so the next row set's first beats were taken at the port as owed beats, with no row
  compare and no ``first_accept``. During a drain the port now takes only beats of the aborted
  row that it has seen waiting, whether or not the partition may open a row set, and a beat of
  another row clears the owed count, so the port compares it as a first beat. The drain in a
  partition that may open a row set therefore takes at most one beat every two cycles, as it
  already did in one that may not; the interface states the rule for both.

The tests
---------

Both tests were written from the interface and the issue's inputs by a helper that wrote no
RTL. They run inside the ``ring_reset`` and ``row_order`` runs, so that the bench keeps its
twelve runs, and alone by name.

* ``record_handover_reset``: two error records back to back, then a ring reset of 80 ns swept
  over 24 points from 0 to 1.5 ring cycles after the second record was valid; and the first
  record after a core release with the same sweep behind it. ``RECORD`` is read six ring
  cycles after the release and must be 0, and a later record must then show.
* ``short_row_order``: in all eight partitions at once, with a count of 3 and ``wb_ready``
  held low, row A whole, row B with one beat of its third operand missing, then A again;
  ``wb_ready`` rises 400 cycles later. No beat of the second A may be taken at the port before
  the first A's 384th write-back beat, the drained beats of B must each be taken after they
  were seen, and both row sets of A must be written back with the right data. A second round
  gives one beat of B a wrong index and leaves the rest of B out, with 8 idle cycles before the
  second A (a beat taken in the cycle after the error is a kept beat, which the interface
  lets the port take before the compare).

.. code-block:: text

   make bench-fix-releases bench-fix-before bench-fix-1.2-before
   2.2 RTL, 1.2 RTL:                        19 passed, 0 failed
   2.1 RTL, 1.1 RTL:                        12 passed, 7 failed (the seven tests that 2.2 adds)
   2.2 and 1.2 RTL without the new patch:   15 passed, 4 failed
     the 2.2 bench refused the 2.2 RTL before the mends in exactly their tests:
     record_handover_reset ring_reset row_order short_row_order

On the RTL without the patch, ``RECORD`` showed the stale record at 24 of 24 points in both
cases, and every partition took the second A's first beat while the first A's write-back was
held. With the ``status_unit`` half of the patch alone, only ``short_row_order`` failed, and
with the ``fill_intake`` half alone only ``record_handover_reset`` (scratch builds outside the
repository). With the patch left in, ``bench-fix-before`` refuses the RTL (``BENCH_FIX_LEFT_OUT=``).

Layout
------

Both products were laid out again from synthesis with their stages, hooks and constraints.
The 1.2 product closed at once. The first 2.2 top stopped at the detailed-route gate::

   Error: detail_route.tcl, 13 global routes miss timing: setup -15.2 ps at SS, hold 10.0 ps at FF

``fill1_ready`` to ``fill7_ready`` ran from each partition's pin at y = 437 um down to the
spine at y = 234 um and back to their ports at y = 445 um, through seven buffers and the gate
that ANDs each with ``core_rst_n``. The eight gates share one inverted ``core_rst_n`` net
(nine pins). The strip pass of ``flow/cluster/regions_spine.tcl`` had put the first gate into
strip 0, then the inverter with it, and the other seven gates then touched two sides and
stayed in the spine. A net that a reset port drives through buffers and inverters now ties no
cell, as a copy from the reset pipeline did before.

.. list-table::
   :header-rows: 1

   * - 2.2 top (flow figures)
     - Global routes, setup at SS
     - Routed, after the ECOs
   * - Gate in the spine
     - -15.6 ps (repair), -40.9 ps (first)
     - not routed
   * - Reset port nets tie no cell
     - +16.8 ps
     - setup +11.4 ps, hold +11.5 ps at FF

The ECO hooks of both tops all acted on the new layouts: at 2.2, 32 cells made SLVT, 497 hold
delay cells and 2 removal delay cells; at 1.2, 45 hold delay cells (28 taken back for want of
room) and 1 removal delay cell.

The 2.2 partition's worst setup endpoint is now the intake's ``fill_ready_q`` from
``fill_peek_row`` (+21.8 ps), with a lane multiplier at +22.3 ps, against +34.6 ps in ``r10``.

Sign-off
--------

The partitions' figures were first written to ``runs/signoff.csv`` by runs with ``--only
bench,size,placement,routing,power,slack,clocks,sdc,constrained,exceptions --record``, then
each partition ran every check with ``--release``. The tops ran every check with ``--record`` at
``-j 4`` beside each other. Each top's run was started before its partition's run had ended
but read that run's report only after it had ended.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power
   * - ``opu_partition-1ghz-fix``
     - SIGNOFF PASS with ``--release``, 29 checks, record 16 of 16
     - +21.8 ps
     - +6.8 ps
     - 16.20 mW
   * - ``opu_partition-fix``
     - SIGNOFF PASS with ``--release``, 29 checks, record 16 of 16
     - +81.5 ps
     - +11.7 ps
     - 13.89 mW
   * - ``opu_cluster-1ghz-fix``
     - not finished: 21 checks passed, none failed, when the session landed
     - +5.2 ps (``cmd_data[5]`` into the command register)
     - +8.5 ps
     - not finished
   * - ``opu_cluster-fix``
     - SIGNOFF PASS with ``--record``, 29 checks
     - +82.5 ps
     - +5.9 ps
     - 115.2 mW

Both partitions' mutant checks leave the two survivors argued unobservable in ``r11`` (2 in
``bf16_mul`` and 16 in ``rsqrt_seed``); the third of ``r11``, in ``stochastic_round``, is now
caught. Excerpts: ``runs/excerpts/r12-partition-1ghz-fix-release.txt`` and
``runs/excerpts/r12-partition-fix-release.txt``.

The first attempt at the 2.2 partition's release run was killed by the kernel's OOM killer
three minutes in, with four ``--only`` runs and the 1.2 partition's run beside it; it ran again
alone after those. The first ``--only`` runs of the tops failed their power check, which
reads each partition's sign-off report, since the partitions' release runs had emptied those
folders; they were stopped, and the tops' figures come from their whole runs.

Every sign-off run here spent most of its time in single-process Verilator compiles of the
bench and netlists (10 to 25 minutes each): the partitions' release runs took 2 h 6 min (1.2)
and 1 h 57 min (2.2) at ``-j 5``, and the tops' runs 3 h 37 min (1.2) and more than 2 h 35 min (2.2, unfinished) at ``-j 4``.

Own checks
----------

Lane latency, four-state reset, scan shift at both levels and the hand-off SDCs ran first,
then flat timing, the clock tree, the targets and the LEF pin and spare checks, each with its
bad cases refused. All passed but the 1.2 clock tree::

   core_clk  SS      60925      454.2    100.1    412.6  FAIL
   latest core_clk SS 454.2 ps at u_wb_slice1.valid_q$_DFFE_PP_/CLK
   earliest core_clk SS 354.1 ps at u_fill_slice7.part_data[68]$_DFF_P_/CLK
   FAIL clock tree: 1 of 6 clock and corner rows failed or were not timed (limits 600 ps insertion, 100 ps skew)

The 1.2 top's skew at SS was 99.6 ps in ``r10``; the new layout puts it 0.1 ps over the limit,
with the write-back slices latest and the fill slices earliest, as before. A development
build of the 1.2 top with the strip and spine taps 23 ps after the partitions' mean in place
of 25 (``CLUSTER_TAP_LAG=23``, ``build/opu_cluster_fix_lag23``, not committed) reads 97.7 /
73.8 / 63.0 ps at SS / TT / FF in the same check, with the flow's hold at FF +7.1 ps against
+7.8 ps. That change needs a new sign-off of the 1.2 top, which did not fit in this run.

Flat IR reads the tops' sign-off power, so it ran for 1.2 only, after the 1.2 top's run:
VDD 1.60%, VSS 1.20% of 0.63 V at 1.25 times the power (limit 3%), its bad case refused.

.. code-block:: text

   make flat-timing clock-tree targets (r12, 2.2)
   PASS flat timing: worst setup 6.5 ps (func SS), worst hold 7.1 ps (shift FF)
   PASS clock tree: core_clk, ring_clk at SS, TT, FF, insertion at most 419.9 ps (limit 600), skew at most 70.1 ps (limit 100)
   PASS targets: 7 of 7 pass
   make flat-timing targets (r12, 1.2)
   PASS flat timing: worst setup 79.6 ps (func SS), worst hold 7.9 ps (func FF)
   PASS targets: 7 of 7 pass

CI
--

``.ci/run`` passed on a clean clone of 7798a0a with an empty HOME and the system paths only,
in 68 min 22 s, beside the sign-off runs.

Not run or open
---------------

* The 2.2 top's sign-off run: at landing it had passed lock, size, structure, design,
  equivalence, crossings, LVS, placement, RTL, parasitics, electrical, slack, corners, grid,
  power, clocks, exceptions, constraints, SDC, bench and coverage, and failed none; gate-level
  simulation, mutants, DRC, routing, macros, IR, levels, goals and record had not finished. Its
  slack figures above come from its slack check's reports.
* The release bars of both tops were not run on the ``r12`` layouts.
* The 1.2 top's skew at SS, 100.1 ps against 100 ps.
* Flat IR of 2.2.
* No uninterrupted ``make signoff`` from a clean checkout was run; the runs above were started
  by hand in the order that ``make signoff`` gives.
* The tool row of the 2.1 partition's frozen check was not tried again: sign-off is still
  1.6d, on which it failed in ``r11``.
* Test weaknesses of the new tests: ``record_handover_reset`` shows the hazard only through the
  stale record (24 of 24 points on the RTL without the patch); the ring and core clock phases
  drift between points and are not set; its second case posts the record at one fixed time
  after the core release. ``short_row_order`` times only the first beat of the second A, with no
  upper bound on its wait; its second round needs the 8 idle cycles and so does not test a kept
  beat; its drain-rate check skips the first five beats after the abort.
