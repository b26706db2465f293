m02: first sign-off of both 2.1 levels
======================================

The 2.1 layouts of ``m01`` (the 2.0 build of ``r06`` with ``make metal`` run on it, with the
scripts of commit 52641e3) were signed off at both levels with ``--record``, one run each, to try the new
configurations before the clean-checkout run. The record rows of these runs were not
committed; the release run ``r07`` records 2.1 again from a clean checkout.

Top
---

``signoff run signoff/opu_cluster_1ghz_metal.toml -j 12 --record``: SIGNOFF PASS, 30 checks,
31 minutes. Every figure of the 2.0 top's sign-off came out the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (``r06``)
     - 2.1 (``m02``)
   * - Setup at SS
     - +12.3 ps
     - +12.3 ps
   * - Hold at FF
     - +5.3 ps
     - +5.3 ps
   * - Port registers from the mean
     - 42.1 ps
     - 42.1 ps
   * - Clock skew (sign-off clocks check)
     - 78.9 ps
     - 78.9 ps
   * - Power at TT
     - 134.5 mW
     - 134.5 mW
   * - Static IR
     - 0.57%
     - 0.57%
   * - Wire length
     - 218,403 um
     - 218,451 um
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 9 (goal at most 9)

The frozen check passed 16 of 16 items: base layers, placement, clock tree, pins, pin order,
outline, and V4 to M9 with 0 changes. ``equiv`` proved the 2.1 netlist against the 2.1
synthesis (6 of 6 items) and ``rtl`` against the 2.1 RTL. DRC ran on 396 of the 1,980
windows with 0 violations. The bench ran 16 of 16 items; the mutants passed with the same
survivor as 2.0 (number 90, a clock-gate enable of a write-back slot). No drawn mutant
touched the changed step code, so the precedence mutant is the bench's own bad case
(``make bench-metal-bad``: the 2.1 RTL with the 2.0 step code fails the framing run).

Partition
---------

The first run stopped the frozen check with "frozen.start is the final layout itself": the
start named the 2.0 partition's final DEF, and the 2.1 partition is that same layout. A copy
in a folder of its own gave the same error, so the check compares content. Since the
partition cannot change in a metal-only top revision, its frozen check and the five goals
that only it measures stay open under ``tool:`` rows in ``signoff/pending``, and ``make
metal-partition-same`` (the 2.1 partition's DEF and GDS equal to 2.0's byte for byte, and a
copy with one moved cell refused) stands in.

``signoff run signoff/opu_partition_1ghz_metal.toml -j 12 --record``: SIGNOFF OPEN, 27
checks passed, frozen and goals open. Setup +27.5 ps, hold +8.4 ps, 16.14 mW, IR 0.60%, DRC
0 on 47 of 231 windows, as in 2.0. A partition that is open cannot pass ``--release``, so the
2.1 partition's release bar stays open for the same tool reason.

Own checks
----------

``make metal-own-checks`` then ran on the same layouts (47 minutes), and ``make
metal-compare`` compared the clock and flat timing figures with those of 2.0 (``r06``). Every
check passed and every bad case was refused: lane latency 31 cycles, the reset check
1,001,140 checks with 0 faults, scan shift 8 of 8 and 72 of 72 chains (61,970 flops), flat IR
VDD 1.28% and VSS 1.45%, the targets 7 of 7, the hand-off SDC check 12 of 12 (0.000 ps), the
ECO's and the partition copy's bad cases, and the DRC windows of the edits.

The clock tree figures are equal to 2.0's at every corner: ``core_clk`` insertion 428.9 /
350.5 / 310.2 ps and skew 82.8 / 78.1 / 79.5 ps at SS / TT / FF over 59,639 sinks, ``ring_clk``
249.5 / 197.0 / 169.8 ps and 24.7 / 18.4 / 16.9 ps.

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - 2.0
     - 2.1
     - Change
   * - ``func`` SS setup (``sts_ready`` into the status queue)
     - +5.3
     - +4.7
     - -0.6
   * - ``func`` SS hold
     - +15.9
     - +15.3
     - -0.6
   * - ``func`` SS boundary setup
     - +21.4
     - +20.8
     - -0.6
   * - ``func`` FF setup, hold
     - +121.5, +2.8
     - +121.5, +2.8
     - 0
   * - ``shift`` SS hold
     - +15.9
     - +15.3
     - -0.6
   * - every other figure of both modes, and 0 unconstrained endpoints
     - unchanged
     - unchanged
     - 0

The three ``func`` SS figures that moved all start at input ports and moved by the same
0.6 ps, while the one-corner sessions of ``make metal-paths`` read ``sts_ready`` into the
queue at +11.9 ps before and after. The likely cause is the flat check's reference register
for the input budgets, which sits nearest the mean clock arrival and can change with a small
change of one clock net's extracted coupling; this was not traced. Every figure stays within
the 1 ps allowed.

The DRC windows of the edits: the ECO's wires and cells lie in 7 of the 1,980 windows, all 7
of which the sign-off draw of ``opu_cluster-1ghz-metal`` covered.
