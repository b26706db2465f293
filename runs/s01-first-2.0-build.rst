s01: first build of release 2.0
===============================

Release 2.0 is the 1.1 function at ``core_clk`` 1,000 ps. Its first build ran the 1.x
stages of both levels from synthesis with the 2.0 constraints, the partition's column straps
and spare cells, and the top's spare cells. The top's RTL was still that of 1.1, since the
speed patch came later, and the partition's RTL is the same in both.

Partition
---------

Synthesis at 1,000 ps gave 26,099 cells, 7,047 of them flops, with 11.0% SLVT
(``synth/vt_share.txt``), against 25,968 cells at 1,176 ps in ``p01``. On the placement the
worst setup at SS was -129.7 ps (1.1: +65.4 ps) with a TNS of -9.6 ns, before any timing
repair:

.. code-block:: text

   u_intake.fill_ready_q$_SDFF_PP0_/D        942.50 1072.23 -129.73 (VIOLATED)
   u_control.to_finish_q[22]$_SDFF_PP0_/D    942.52 1056.47 -113.95 (VIOLATED)
   g_lane[0].u_lane.s5_v1[30]$_SDFF_PP0_/D   941.12 1030.77  -89.65 (VIOLATED)

The repair after the clock tree closed every endpoint but one, the row compare from
``fill_peek_row`` into ``fill_ready_q`` (-45.7 ps after the tree, -41.4 ps on the global
routes). That path starts at the port's 680 ps budget of 1.x. Flat timing of the 1.1 top
under the 2.0 constraints (``scripts/partition_budgets.tcl``) puts the latest arrival at the
partitions' ``fill_peek`` pins 571.2 ps after the mean clock arrival, so the budget became
600 ps, and ``wb_ready`` kept 680 ps (671.8 ps flat). The partition then routed with no
violation at +26.1 ps setup and +8.9 ps hold in the flow's final report.

The first spare cells had no clock: the spare script skipped pins whose LEF type is CLOCK,
and sign-off's structure and constrained checks failed on 27 undriven flop clocks (probe
``probe_p2b``). The script now connects CLK first and stops if a spare flop is left without a
clock.

A sign-off run of the partition without the function, DRC and LVS checks (``probe_p2c``, not
a sign-off run) then passed 19 of 19 checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``r04``)
     - 2.0 probe
   * - Setup at SS
     - +84.9 ps at 1,176 ps
     - +28.4 ps at 1,000 ps
   * - Hold
     - +10.3 ps
     - +8.2 ps
   * - Power
     - 13.98 mW
     - 16.14 mW
   * - Static IR
     - 0.66%
     - 0.60%
   * - Utilization
     - 53.2%
     - 54.1%

Top
---

With the 1.1 top RTL, the 2.0 top placed at +31.9 ps (ideal clocks) and routed with no
violation. Two 1.x scripts met the 2.0 netlists for the first time:

* The post-tree removal of scan link buffers started from every scan flop's QN, and the
  spare flops had none (``invalid command name "NULL"``). Each spare flop's QN now has a net.
* The reorder found no scan flop within eight buffers of ``scan_out[70]``: placement repair
  had strung 11 buffers on that chain's 418 um tail to the west edge (9 in 1.1). The tail
  hook (``flow/cluster/scan_tails.tcl``) takes those buffers out after the tree.

A sign-off probe of that top (``probe_c2``) passed structure and crossings with the spare
cells, and failed hold at FF by 5.3 ps on ``wb6_ready``. The speed patch and the top's
closure follow in ``s02``.
