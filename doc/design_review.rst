Design review
=============

The plan of release 1.0 was reviewed by readers who had only the requirements and the plan, in two
rounds. Each row gives the failing case, its severity, the fix in the specification or
the reason for none, and the bench run, script or flow run that covers it. Bench runs are
named by their plusargs (``test=NAME``) and run in ``make bench`` and in CI.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The platform's SRAM model ORs each write into the old word, so the second row set
       into a half reads back the OR of both.
     - Serious
     - Own model of the macro (overwrite, X on an edge without a read), used in every
       simulation and named in sign-off. The bank mux registers read data in the cycle
       after the read.
     - ``test=workload`` (each half is reused at least twice per partition)
   * - DR-02
     - With no step boundary, the first row set of step t+1 is updated with step t's
       lr_t.
     - Serious
     - The parameter set carries each partition's row-set count. A partition is armed for
       that count by ``step_arm``, and the sequencer holds a start while a step is in
       flight.
     - ``test=steps``
   * - DR-03
     - A reset of one domain alone makes a false commit, or leaves the sequencer waiting
       for ever.
     - Serious
     - Each crossing takes the other domain's reset as a synchronized level and detects no
       commit during it and for 4 cycles after. A lost or late broadcast ends the step
       with ``ERR_BROADCAST``.
     - ``test=ring_reset``, ``test=core_reset``
   * - DR-04
     - Outside ring traffic in every cycle leaves the head no slot, and the step
       deadlocks.
     - Serious
     - Outside words pass with a fixed latency of 12 cycles and keep their own slot. The
       head uses every slot that carries no outside word for the cluster, and the
       sequencer has a time bound.
     - ``test=ring_traffic``
   * - DR-05
     - Framing by counting alone glues the rest of row R onto the start of row S after a
       core reset.
     - Serious
     - A beat index on every beat, and row, operand and index checked on every beat. A
       malformed row set is aborted with a sticky error and never written back.
     - ``test=framing``, ``test=core_reset``
   * - DR-06
     - A slice held in reset shows ``fill{p}_ready`` high, and from a random start
       ``wb{p}_valid`` can be high with garbage.
     - Serious
     - Every handshake output of the cluster is ANDed with its raw reset port and stays low
       until the logic behind it has left reset.
     - ``test=random_start``
   * - DR-07
     - The top's planned 1.75% drop at 1.25 times power cannot hold with one source point
       per bump.
     - Serious
     - Split of 1.6% top and 0.8% partition at 1.0 times power, wide and dense M8 and M9,
       bumps alternating in both directions on their own net's straps.
     - Floorplan IR run ``c02-floorplan-ir`` at both levels, sign-off ``ir`` at each
       level, flat IR script (``make flat-ir``) at 1.25 times
   * - DR-08
     - SRAM power counted twice and logic undercounted.
     - Serious
     - The Liberty figure alone for the SRAMs, SRAM clocks gated by their enable, grid
       sized for 30 mW a partition.
     - Sign-off ``power`` on ``test=workload`` (14.0 mW a partition, ``p06``), flat IR
       script
   * - DR-09
     - A BF16 multiply with its input rounding is about 1.25 ns at SS.
     - Serious
     - Rounding of a sum folded into the adder's second cycle, two cycles for a multiply
       whose product feeds another multiply, latency 34 of 36.
     - Placed and routed timing of the partition at SS (``p02``, ``p06``), lane latency
       script (``make lane-latency``)
   * - DR-10
     - A row set's first beat matched its own new entry, a registered ready let beats of a
       matching row cross the port, and the entry was released at the slice.
     - Moderate
     - The cluster port is the ordering point. The waiting beat's row is compared in one
       cycle, the entry is taken after a clean compare and released on ``wb_taken``.
     - ``test=row_order`` with its ordering and one-cycle assertions
   * - DR-11
     - With epsilon inside the root the step for g = 1e-5 at t = 1 is ten times too small.
     - Moderate
     - eps_t = eps^2 (1 - beta2^t).
     - Model test against double-precision AdamW
   * - DR-12
     - v' = +inf or v' + eps_t = 0 gives a wrong finite value from the Newton step.
     - Moderate
     - The input is classified in the seed cycle and gives the IEEE result.
     - ``test=edge_values``, model tests, lane unit test
   * - DR-13
     - A zero seed locks the LFSR, and reseeding at every commit replays the stream.
     - Moderate
     - The LFSR never holds zero and is loaded only at a commit after a seed write.
     - ``test=seed``, model tests
   * - DR-14
     - A closed clock gate keeps a register's old valid bit through a synchronous reset.
     - Moderate
     - Every clock gate's enable includes its domain's reset.
     - ``test=random_start`` with ``wb{p}_ready`` low
   * - DR-15
     - A step with t = 0 gives lr_t = NaN for every weight.
     - Moderate
     - t = 0 and a beta outside (0, 1) are rejected with an error record.
     - ``test=commands``
   * - DR-16
     - A write-back buffer of two groups halves the throughput.
     - Moderate
     - At least 40 elements at one lane and 64 at two.
     - ``lane_row_cycles`` in ``test=workload``
   * - DR-17
     - The partition outline was too small for hold buffers and growth after scan.
     - Moderate
     - About 100 x 200 um, fixed at RTL freeze from the measured area.
     - Floorplan check (``make check-partition``) and targets script
   * - DR-18
     - beta2 = 0.999 rounds to 1.0 in BF16, and bias correction used unrounded betas.
     - Minor
     - Complements c1 and c2 in BF16, every multiply operand rounded to BF16, and the
       step unit uses beta = 1 - c as the lanes see it.
     - Model tests, step unit unit test
   * - DR-19
     - The latency budget stopped at the first beat of a group.
     - Minor
     - Latency is counted to the last result beat at the partition's write-back port.
     - Lane latency script (``make lane-latency``)
   * - DR-20
     - Slices and port buffers take about half of the top's estimate.
     - Minor
     - Count at the first synthesis and correct the plan if it is off.
     - First synthesis counts ``p01`` and ``c01``
   * - DR-21
     - M7 is vertical, so the spine trunk needs M6, and the strips' feed crossed a
       partition without buffers.
     - Minor
     - Trunk on M6, strips fed through the channels with repeaters, double-width clock
       nets.
     - Clock tree script over the flat cluster (``make clock-tree``), run ``c03``
   * - DR-22
     - ASAP7's scan flops have no asynchronous reset.
     - Minor
     - The reset synchronizers are non-scan asynchronous flops, the listed exception to
       full scan.
     - Scan chain check of the floorplan script and the scan shift script
       (``make scan-shift``)
   * - DR-23
     - Words at ``ring_in`` during a ring reset had no stated outcome.
     - Minor
     - They are dropped.
     - ``test=ring_reset``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - An aborted row set never finishes, so ``step_done`` never rises, and its tracker
       entry locks the row until reset.
     - Serious
     - An abort releases the tracker entry at once and counts the row set as finished. The
       completion record reports ``ERR_FILL`` with each partition's error bit.
     - ``test=framing``
   * - DR-25
     - A ring reset after the commit has passed some partitions leaves them armed, and they
       update rows of a step that was reported as failed.
     - Serious
     - The commit only loads the working registers. Partitions are armed by ``step_arm``
       from the sequencer, sent once the commit has returned to the head.
     - ``test=ring_reset``
   * - DR-26
     - One missing fill beat makes every later row set of the step abort, and the last
       stays open for ever. The next row's first beat was accepted without a tracker
       compare.
     - Serious
     - A beat of another row with beat index 0 is kept as the first beat of the next row
       set, and waits in the intake buffer until its row has passed the tracker compare.
     - ``test=framing``
   * - DR-27
     - A reset of one domain alone leaves the commit flag and the last-seen bit apart, so
       the release looks like a commit.
     - Serious
     - During either reset, and for 4 cycles after both are released, the last-seen bit
       is loaded from the synchronized flag and no change is detected.
     - ``test=core_reset``, ``test=ring_reset``

Release 1.1 change
------------------

The gradient guard of release 1.1 was reviewed before it was made, and the review gave four
findings. Its bench runs are those of the 1.1 bench, which make builds from the patched copy
of the sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-01
     - A guard on infinity and NaN alone misses finite gradients of 2^64 or more, whose
       square overflows and turns v into +inf one step later.
     - Serious
     - The guard takes every gradient with an exponent field of 191 or more as +0.
     - ``test=edge_values`` (guard sequence, two steps), model tests
       (``tests/model/test_guard.py``)
   * - EC-02
     - Sign-off's equivalence compares the final netlist with the synthesized one, which
       after a functional change must be the resynthesized RTL. A frozen start at the
       filled database fails placement, since the new cells displace fill.
     - Serious
     - Make synthesizes the patched copy, and the ECO configuration names that netlist.
       New registers take that synthesis's names. The frozen start is the routed database
       before fill.
     - Equivalence, gate simulation and frozen checks of the ECO configurations
       (``opu_partition-eco``, ``opu_cluster-eco``), run ``r04-release-1.1``
   * - EC-03
     - The new flops can break the scan rules. A synchronizer's first stage must not be a
       scan flop, the partition has exactly eight chains, and the top's chains are fixed.
     - Moderate
     - The new flops join existing chains of their clock domain under the 1.0 rules. The
       ECO stage traces the chains and logs the new lengths, which the scan shift check
       reads.
     - Scan shift through every chain of both levels (``make eco-own-checks``), crossings
       check of the ECO configurations, run ``r04-release-1.1``
   * - EC-04
     - The host can repeat a step with zeroed elements, which updates every other element
       twice, or wait for the flag to decide whether to skip a step, which it cannot read
       in time.
     - Moderate
     - The step is applied in full and must not be repeated. The flag belongs to the last
       ``step_arm`` and still reads after a rejected start. A host that skips steps checks
       its gradients before ``START``.
     - Interface document (Step protocol, Zeroed gradients), guard sequence of
       ``test=edge_values`` (flag read after the record, after a rejected start and after
       the next ``step_arm``)

The guard sequence gives the gradients 0x5F80, 0x7F7F, +inf, -inf, NaNs with several
fractions and 0x5F7F (not guarded). They are placed at the first and the last element of a
row set, in both staging halves, in consecutive row sets and at two partitions at once,
over two steps. Every element written back is checked against the patched reference model,
and STATUS bit 5 is read over the ring before, during and after the step. Six broken copies
of the RTL each fail the run: threshold 192, threshold 190, guard removed, guard on the
squarer only, flag not cleared at ``step_arm``, and flag never set. A flag set without a
valid element cannot be told apart, because the staging RAM feeds zeros into the lane
between elements.

Release 2.0 change
------------------

The plan of the 1.0 GHz speed grade was reviewed before it was built, with the released 1.1
design and its figures worked through the shorter period. The review gave five findings and
a minor point. The layout and sign-off figures of the runs named below come from the record
runs of ``r06-release-2.0``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-01
     - The top's worst 1.1 path, ``cmd_data[62]`` to ``u_cmd_sequencer.cmd_ready`` at
       +67.5 ps with 1,176 ps, falls to about -108 ps at 1,000 ps, since the 650 ps outside
       stay. ``sts_ready`` into the record queue fails alike.
     - Serious
     - Cycle-neutral RTL (``speed/rtl.patch``). The next credit and ``cmd_ready`` are
       computed from registered state for each case, and the accepted command's class and
       ``rec_pop`` only select at the flops. The queue's next state is built for both values
       of ``sts_ready``, which alone selects, and the queue's clock gate no longer sees
       ``sts_ready``.
     - Setup of the 2.0 top at SS in its sign-off run (``opu_cluster-1ghz``). The locked 1.1
       bench on the 2.0 RTL at 1.176 ns and 1.0 ns, with port traces identical to 1.1 in
       every core cycle, and the equivalence of the 2.0 top netlist with the 1.1 top RTL.
   * - SG-02
     - Flat at 1,176 ps, ``wb_ready`` through the write-back slice has +109.2 ps and the
       worst fill input into the row compare +177.2 ps, about -67 ps and +1 ps at
       1,000 ps. The partition's own input budgets fail both.
     - Serious
     - The second entry in each write-back slice was not made. It moves the packer's beats
       and group credit against 1.1 when the port stalls (``test=row_order``, partition 0,
       from cycle 1204), and the equivalence check against 1.1 fails at
       ``u_part0.wb_ready``, while the bench still passed. A cycle-neutral form needs a
       change in when the packer returns group credit. Both paths are closed by layout and
       sizing instead, with the partition's budgets taken from the flat arrivals:
       ``wb_ready`` 680 ps (671.8 ps flat) and ``fill_peek`` 600 ps (571.2 ps flat, where
       680 ps left the path 41 ps short).
     - Flat timing at SS and FF in both modes (``make speed-own-checks``, levels). The
       partition's port budgets in its sign-off run (``opu_partition-1ghz``).
   * - SG-03
     - The 1.1 worst IR points (VDD 0.661% at 19.2, 76.4 um, and VSS at
       ``u_staging.element_q[175]``) lie east of the west SRAM column, where the rails
       between the halo at 18.3 um and the first centre strap at 28.1 um are fed from one
       side. At 1.0 GHz that is about 0.78% of the 0.8% share before SLVT leakage.
     - Moderate
     - A core M5 pair at the inner edge of each SRAM column, added by the floorplan hook
       ``flow/partition/power_columns.tcl``. At the planned 36 mW the grid on the placement
       gives 0.77% on VDD and 0.90% on VSS, against 0.84% and 0.95% for the 1.1 grid.
     - The partition's sign-off ``ir`` check and the flat IR at 1.25 times the 2.0 power.
       The grid check on the placement (``make ir-grid-1ghz``).
   * - SG-04
     - ``make signoff`` must rebuild every level, ECOs included, and the plan signed off
       only the newest grade. A shared constraint file edited for 2.0 would change every
       1.x stamp and rebuild 1.x unchecked.
     - Moderate
     - ``make signoff`` rebuilds 1.0, the 1.1 ECO and 2.0, and signs off 1.1 and then 2.0,
       one after the other. The constraints, hooks and sign-off configurations of 2.0 are
       new files, and the hooks are empty by default, so the 1.x files stay byte-identical
       and ``make cluster eco`` reruns no 1.x stage.
     - The clean-checkout ``make signoff``, with the 1.1 record check passing unchanged.
   * - SG-05
     - The plan aimed at +10 ps of hold at the top. The fill inputs' setup, over 190 ps at
       1,176 ps, drops to about 14 ps at 1,000 ps, less than one more delay cell costs at
       SS, and the fill registers' clock lead is capped by the clocks check.
     - Moderate
     - Hold of at least 0 as the goal at both levels. The aims are +10 ps at the partition
       and 1.1's +5.8 ps at the top. The routed top gets a scripted hold ECO that times it
       one corner a session, as sign-off does, and puts delay cells where hold at FF is
       under +10 ps and setup keeps 4 ps; the late write-back registers get clock branches
       of their own so that every port register stays within 50 ps of the mean.
     - Hold of the 2.0 top at FF in its sign-off run (``opu_cluster-1ghz``) and its port
       report.
   * - Minor
     - At 1,000 ps the ring clock is exactly ten core periods, so the bench's two clocks
       keep one phase relation instead of drifting as they do at 1,176 ps.
     - Minor
     - Sign-off runs the locked bench at 1.0 ns. The same 12 runs at 0.9935 ns, off that
       grid, let the phases drift, as evidence beside sign-off.
     - ``make bench-offgrid``: 12 of 12 runs passed, ``lane_row_cycles`` 1,024. Not a
       sign-off run.

The review's other minor point, that time-outs counted in core cycles shorten at 1.0 GHz, is
answered in the documents. The interface document and the integration notes give each such
figure at both grades.

Release 2.1 change
------------------

The plan of release 2.1, a metal-only fix of the step record on the final 2.0 top, was
reviewed before it was built. The review gave five findings and a minor point. The figures of
the runs named below come from ``m01-metal-eco-2.1`` and ``m02-metal-signoff-2.1``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-01
     - The locked bench holds the 2.0 rule: its record check treats ``ERR_PARAM`` with fill
       bits as a fault, its parameter probe stops at the first ``ERR_PARAM``, so the
       "parameter error only" row may never be reached, and the top's unit bench expects
       ``ERR_FILL`` for both errors.
     - Serious
     - The 2.1 bench patch (``metal/bench.patch``) changes the record check, steers the
       probe on code and bits together, adds a step with the parameter error in partition 1
       and framing errors in partitions 2 and 6 (south row), reads ``RECORD`` and the
       revision, logs the rows each run reached, and changes the unit bench.
     - ``make bench-metal`` on the 2.1 RTL and ``make bench-metal-gate`` on the 2.1
       netlist: 12 of 12 runs each, every row reached (neither 43, framing only 7, parameter
       only 1, both 2 on the RTL). Sign-off bench of ``opu_cluster-1ghz-metal``, 16 of 16.
       ``bench-metal-bad``: the 2.1 RTL with the 2.0 step code fails the framing run.
   * - MR-02
     - 1.1 and 2.0 keep ``ERR_FILL`` first and no register tells the revision, so a host
       written for 2.1 misses a partition that did nothing on an older part.
     - Moderate
     - The interface states a host rule for every grade (after ``ERR_FILL``, read each
       partition's ``param_error`` before resending), and ``CONFIG`` [11:8] reads the
       revision, 1 in 2.1, made in the same metal change.
     - ``make bench-metal-releases``: revision 1 and the new rule on the 2.1 RTL, revision
       0 and the old rule on the 2.0 and 1.1 RTL (12 of 12 each), and the 2.1
       expectations refused on the 2.0 RTL. The interface, section Release 2.1.
   * - MR-03
     - The changed record bit lands in the status queue, whose ``sts_ready`` multiplexers
       form the top's worst flat path (+5.3 ps). An edit there could spend that margin.
     - Serious
     - The edit is made at the sequencer's step-code gate ``_27157_``, ahead of the queue.
       No queue multiplexer or ``sts_ready`` net changes. The goals hold setup and hold
       within 1 ps of 2.0's (top at least +11.3 and +4.3 ps).
     - ``opu_cluster-1ghz-metal``: setup +12.3 ps, hold +5.3 ps, as in 2.0. ``make
       metal-paths``: ``sts_ready`` into the queue +11.9 ps before and after. ``make
       metal-compare``: flat timing against 2.0.
   * - MR-04
     - Incremental routing on a routed database moves neighbours and the ``core_clk``
       trunk at the spine's west end, which would shift skew and the port budgets'
       reference register and break a frozen layer.
     - Serious
     - Only the ECO's nine nets are routed, in a session where every other net is fixed
       metal, and a splice check compares every other net's wiring with the start. The
       frozen check keeps base layers, placement, clock tree, pins and V4 up, and caps the
       rerouted nets at the ECO's nine.
     - ``opu_cluster-1ghz-metal`` frozen, 16 of 16 (0 cells added, removed, moved or
       resized, 9 nets rerouted); clock skew 78.9 ps at sign-off as in 2.0; ``make
       metal-compare``; ``make metal-bad`` refuses a moved held net.
   * - MR-05
     - The port budgets' reference register differs by corner, so a hand-off SDC with one
       register written in reads the ports several ps off at another corner.
     - Moderate
     - Every grade's hand-off gets one SDC for each level, mode and corner with that
       corner's register by name, and no file of the sign-off installation.
     - ``make handoff``: 12 of 12 SDCs for each of 1.1, 2.0 and 2.1, largest port-slack
       difference 0.000 ps; the copy that sources the helper and the copy with the SS
       register at FF (10.1 ps off on 2.1) are refused.
   * - Minor
     - Spare gates and tie nets carry dont_touch, which the edit must lift and restore. The
       head's ``RECORD`` register shows the changed code too.
     - Minor
     - The edit is made on the DEF, and the 2.1 database marks every spare gate, tie and
       tie net dont_touch again. The bench reads ``RECORD`` after every probe step.
     - ``flow/cluster/metal_final.tcl`` (220 spare cells marked); the 2.1 bench.


Releases 1.2 and 2.2
--------------------

The faults below were found in releases 1.1 and 2.1 by simulation at the cluster ports and by
a reading of the partition's parameter capture. Releases 1.2 and 2.2 mend each of them, and the
2.2 bench covers each with a test that fails on the 1.1 and 2.1 RTL (``make bench-fix-bad``,
``make bench-fix-1.1-bad``). FX-06 and FX-07 were found later, by simulation of the 1.2 and
2.2 RTL with the first five mends, and their tests also fail on that RTL (``make
bench-fix-before``, ``make bench-fix-1.2-before``). The mended tests run inside the named runs
of 1.2 and 2.2, since sign-off takes at most twelve runs, and alone by their own names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FX-01
     - A row set aborted at its ninth beat drains one beat every 40 cycles. STATUS reads busy
       0 during the drain, the next ``START`` commits and arms, and a later operand's beat 0
       of the aborted row set opens a row set that is written back (2.1), or the next step
       never ends (1.1).
     - Serious
     - STATUS busy and the commit's idle include the drain. A beat that continues the aborted
       row set is dropped without a framing error, and the aborted row stays marked until a
       row set opens. The busy port toward the sequencer leaves the drain out, so the step
       record does not wait for it.
     - ``test=drain_commit`` (in ``test=framing``), in all eight partitions at once
   * - FX-02
     - A row set one beat short is aborted. The resend of its row in the next step gives its
       first beat to the aborted row set's count, opens at a later operand and never closes,
       and no further command is accepted.
     - Serious
     - The drain also ends at a beat of another row at the port, and at a beat with index 0
       of an operand that the aborted row set had begun, which starts the row again and waits
       in the intake until an arm lets it open.
     - ``test=short_abort`` (in ``test=framing``), in all eight partitions at once, also with
       a row cut after beat 0 of an operand it had not begun
   * - FX-03
     - A core reset while the head places the broadcast's words clears their sources, and every
       partition's shadow registers take zeros or a mix of bits.
     - Serious
     - The broadcast's values, counts, seed and seed mark are copies that no reset clears,
       loaded when the step unit's result is taken.
     - ``test=broadcast_core_reset`` (in ``test=core_reset``); the top's crossing check with
       the new reason
   * - FX-04
     - A ring reset within 1.5 ring cycles of a record leaves the status unit's request
       standing, and ``RECORD`` shows the old record after the release.
     - Moderate
     - The request of a record sent before a ring reset is dropped while the ring domain is in
       reset. A record posted during the reset still waits for the release.
     - ``test=record_ring_reset`` (in ``test=ring_reset``)
   * - FX-05
     - A commit that reaches a busy partition is copied when busy falls. The shadow registers,
       which ring writes may change at any time, are then sampled with no qualifier, and the
       seed tag reaches a clock gate enable unsynchronized.
     - Serious
     - Each change of the synchronized commit flag samples the shadows and the seed tag into a
       held set within four core cycles of the commit's ring edge; the held set is copied into
       the working registers once the partition is idle.
     - ``test=commit_held`` (in ``test=seed``), in all eight partitions at once, with late
       ``LR_T`` and ``SEED`` writes; the partition's crossing check with the new reason
   * - FX-06
     - A record posted while the previous record's hand-over to the head is under way waits
       in the status unit. A ring reset then drops the request but not the waiting send, so
       ``RECORD`` shows that record after the release. The first record after a core reset
       waits behind the cleared record's hand-over in the same way.
     - Moderate
     - The falling edge of the synchronized ring level clears the waiting send. A record
       posted while that level is low still waits for the release, and a core reset still
       sends the cleared record once.
     - ``test=record_handover_reset`` (in ``test=ring_reset``), 24 points in each of its two
       cases
   * - FX-07
     - A drain ended by a beat of another row leaves the count of beats that the aborted row
       set owes. While the partition may open a row set, the next row set's first beats are
       then taken at the port as owed beats, without the row compare, ahead of an earlier row
       set of the same row whose write-back is held. The head compares them from the intake
       buffer, so staging stays right, but the port breaks its ordering rule.
     - Moderate
     - During a drain the port takes only beats of the aborted row that it has seen waiting,
       also while the partition may open a row set, and a beat of another row clears the owed
       count, so it waits for the compare.
     - ``test=short_row_order`` (in ``test=row_order``), in all eight partitions at once, with
       a row set one beat short and one with a wrong beat index

The review's last point, that ``make signoff`` grows to about four hours, is answered by
running two sign-off runs side by side under ``make -j2``. In ``r07`` the grades' own checks
also ran side by side, and with a release run started beside them the memory ran out and the
1.1 top's sign-off was killed; the own checks now run one grade at a time. In ``r08``, with the own
checks one grade at a time, ``make signoff`` ran 222 minutes up to its last step, where the
disk filled: two DRC draws started beside it and an old clone took the space, and the last
step ran again by hand. In ``r09``, with 91 GB of free disk and nothing heavy beside it before its last 14 minutes, ``make signoff`` ran to
its end in 4 h 27 min with status 0.
