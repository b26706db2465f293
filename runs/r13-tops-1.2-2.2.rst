r13: the tops of 1.2 and 2.2 signed off, and the 1.2 top's skew
=================================================================

``r12`` left two items of the record and drain mends open at the tops: the 2.2 top's sign-off
run had not finished, and the 1.2 top's ``core_clk`` skew at SS was 100.1 ps against its limit
of 100 ps. This run moves the 1.2 top's strip and spine taps, signs both tops off again, and
runs the own checks that read the tops.

The 1.2 top's taps
------------------

``flow/fix.mk`` now sets ``CLUSTER_TAP_LAG=23`` for the 1.2 top in place of 25 (e1a902f). The
strip and spine taps then stand 23 ps after the partitions' mean. The write-back slices stay the
latest sinks and the fill slices the earliest, 2 ps closer together. ``make cluster-1.2`` redid
the top from the clock tree on; its final DEF and GDS are byte for byte those of the
development build of ``r12`` with the same lag (``build/opu_cluster_fix_lag23``). The
partitions and the 2.2 top are those of ``r12``.

.. list-table::
   :header-rows: 1

   * - 1.2 top
     - Skew at SS / TT / FF (own clock tree check)
     - Sign-off hold at FF
     - Sign-off setup at SS
   * - Lag 25 ps (``r12``)
     - 100.1 / 76.0 / 65.3 ps
     - +5.9 ps
     - +82.5 ps
   * - Lag 23 ps (``r13``)
     - 97.7 / 73.8 / 63.0 ps
     - +4.0 ps
     - +86.6 ps

The earlier taps cost 1.9 ps of hold at the fill inputs: the worst hold endpoint at FF is now
``fill4_data[213]`` into ``u_fill_slice4.part_data[213]``, an input that the port budgets time
against the reference register. It stays above zero, under the aim of +10 ps.

Sign-off
--------

Each top's figures were written to ``runs/signoff.csv`` by a run with ``--only
bench,size,placement,routing,power,slack,clocks,sdc,constrained,exceptions --record``
(``build/signoff_record``; both SIGNOFF PARTIAL with 10 checks passed). Each top then ran every
check with ``--release`` at ``-j 7``, beside the other. The release bar compares the figures
with the record, and sign-off refuses ``--release`` and ``--record`` in one run. A first pair of
whole ``--record`` runs was stopped after about 33 minutes, with 14 (2.2) and 12 (1.2) checks
passed and none failed, for this order, which needs one whole run a top instead of two.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Port registers from the mean
     - Power at TT
   * - ``opu_cluster-1ghz-fix``
     - SIGNOFF PASS with ``--release``, 30 checks, record 16 of 16
     - +5.2 ps
     - +8.5 ps
     - 30.5 ps (limit 50)
     - 134.6 mW
   * - ``opu_cluster-fix``
     - SIGNOFF PASS with ``--release``, 30 checks, record 16 of 16
     - +86.6 ps
     - +4.0 ps
     - 53.1 ps (limit 58.8)
     - 115.2 mW

Both release runs took 2 h 19 min (8,330 and 8,150 s to their last check). At each top the
router left no violation, the DRC deck found none on its 396 sampled windows of 1,980, and the
mutant check left one survivor, number 90, the write-back packer's slot clock gate enable in
``u_part6`` that survived in ``r11``, argued there unobservable from the credit loop without
a proof; no better test for it was written in this run.

The partitions keep their ``r12`` release runs (``opu_partition-1ghz-fix`` and
``opu_partition-fix``, SIGNOFF PASS with ``--release``), which the tops' power and levels
checks read.

Excerpts: ``runs/excerpts/r13-cluster-1ghz-fix-release.txt`` and
``runs/excerpts/r13-cluster-fix-release.txt``.

Own checks
----------

``make -k fix-1.1-own-checks`` ran on the new 1.2 top beside the first sign-off runs. Every
check passed and every bad case was refused:

.. code-block:: text

   PASS lane latency 31 <= 36 cycles
   PASS reset X check: 3 of 3 runs, 1001140 checks, 0 faults
   PASS scan shift: 8 of 8 chains, 7194 flops shifted
   PASS scan shift: 72 of 72 chains, 63443 flops shifted
   PASS hand-off SDC check: 12 of 12 SDCs timed in build/handoff/1.2, largest port slack difference 0.000 ps
   PASS flat timing: worst setup 79.6 ps (func SS), worst hold 7.0 ps (func FF)
   PASS clock tree: core_clk, ring_clk at SS, TT, FF, insertion at most 452.6 ps (limit 600), skew at most 97.7 ps (limit 100)
   PASS targets: 7 of 7 pass

Its flat IR in that call passed, but on the planned power: the 1.2 top's sign-off folder had
just been emptied by the new run, and the check took the planned 30 mW a partition and 260 mW
for the cluster without failing (``power: 261.6 mW from ESTIMATE``). That figure is not used.
The check now fails where the named runs' power tables are missing, unless ``--estimate`` is
given for a floorplan, and a second bad case with an empty sign-off folder must fail (7102a98).

Flat IR then ran on each grade after its top's release run, with the runs' power:

.. code-block:: text

   scripts/flat_ir.py with the 1.2 inputs (make flat-ir flat-ir-bad, r13)
   power: 115.2 mW from the workload's sign-off power (opu_partition-fix, opu_cluster-fix), analysed at 1.25 times, 144.0 mW
   SRAMs: 64 macros, 0 raised to the floor, 35.2 mW of 115.2 mW, 30.6% of the analysed power
   PASS flat IR: VDD 1.60%, VSS 1.20% (at most 3% of 0.63 V, at 1.25 times the power, SRAMs 30.6% of it)
   FAIL flat IR: VDD 149.37%, VSS 96.35% (bad case: two bumps, planned power)
   FAIL flat IR: no sign-off power table at ... (bad case: empty sign-off folder)

   scripts/flat_ir.py with the 2.2 inputs (make flat-ir flat-ir-bad, r13)
   power: 134.6 mW from the workload's sign-off power (opu_partition-1ghz-fix, opu_cluster-1ghz-fix), analysed at 1.25 times, 168.2 mW
   SRAMs: 64 macros, 0 raised to the floor, 39.2 mW of 134.6 mW, 29.1% of the analysed power
   PASS flat IR: VDD 1.24%, VSS 1.39% (at most 3% of 0.63 V, at 1.25 times the power, SRAMs 29.1% of it)
   FAIL flat IR: VDD 150.16%, VSS 97.14% (bad case: two bumps, planned power)
   FAIL flat IR: no sign-off power table at ... (bad case: empty sign-off folder)

The 2.2 figures were VDD 1.28%, VSS 1.45% on the 2.1 layouts (``r09``).

The 2.2 own checks other than flat IR stand from ``r12``: the 2.2 layouts did not change.

The bench's test list on a clean checkout
-----------------------------------------

The bench's runs on the 1.2 and 2.2 RTL take their test list from the 2.2 bench and the 2.1
bench: the listed runs, then each test that 2.2 adds and no run lists. ``make bench-fix`` and
``bench-fix-1.2`` did not make the 2.1 sources first, so on a clean checkout, where nothing had
made them yet, the 2.1 bench was missing when the list was read: ``grad_guard``, which both
benches know and which runs inside a listed run, was then taken as new and ran alone as well
(CI on 7102a98: ``20 passed, 0 failed`` on the 2.2 and 1.2 RTL, against 19 in the development
tree). Both targets now make the 2.1 sources first, and a missing 2.1 bench fails the run
(9aaec97; with ``BENCH_FIX_OLD_TB`` pointed at a missing file, ``make bench-fix`` stops with
``FAIL: ... is missing, so the bench's test list is unknown``). In the development tree
``make bench-fix bench-fix-1.2`` then read 19 passed, 0 failed on each.

CI
--

``.ci/run`` passed on a clean clone of 7102a98 with an empty HOME and the system paths only, in
77 min 28 s, beside the tops' release runs, and again on a clean clone of 913835d, which carries
the bench's fix above, in 73 min 4 s: ``19 passed, 0 failed`` on the 2.2 and 1.2 RTL, ``12
passed, 7 failed`` on the 2.1 and 1.1 RTL, and ``15 passed, 4 failed`` on the RTL before the
record and drain mends.

Tool row tried again
--------------------

The frozen check of the 2.1 partition (``opu_partition-1ghz-metal``) was run again with
sign-off 1.6d (``--only lock,frozen``, on copies of the 2.0 partition's final DEF and GDS) and
stopped as before: ``error run: frozen.start is the final layout itself``. Its rows stay
pending with their ``tool:`` reason.

Not run or open
---------------

* No uninterrupted ``make signoff`` from a clean checkout was run on these layouts.
* Thin margins: 2.2 top setup +5.2 ps at SS (``cmd_data[5]`` into the command register), 2.2
  flat setup +6.5 ps, 2.2 partition hold +6.8 ps and 1.2 top hold +4.0 ps, the last two under
  their aim of +10 ps.
