Integration notes
=================

These notes are for the chip team that places ``opu_cluster`` on the base die. The ports,
registers and protocols are in the interface document. The architecture, floorplan and
budgets are in the specification.

Hand-off views
--------------

``make partition`` and the top's flow write the views of each level into
``build/NAME/views/`` and the layout into ``build/NAME/final/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``final/opu_cluster.gds``
     - Cells, partitions and SRAM abstracts merged. The SRAM has no layout in the
       platform, so its cell holds the pins and labels of its LEF.
   * - Abstract
     - ``views/opu_cluster.lef``
     - Pins in the order of the interface document's port table. Power pins on M9.
   * - Timing
     - ``views/opu_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Each written in a session with one corner loaded, from constraints without a
       driving cell on the inputs.
   * - Netlist
     - ``views/opu_cluster.v``
     - With scan chains stitched
   * - Parasitics
     - ``views/opu_cluster.spef``
     - ASAP7 has one set of extraction rules, so one SPEF serves every corner.
   * - Constraints
     - ``constraints/opu_cluster.sdc``, ``constraints/opu_cluster_shift.sdc``
     - ``func`` and ``shift``

Placement on the die
--------------------

* The cluster is about 441 x 447 um. Its west edge carries the command, status, ring,
  clock, reset and scan pins. The north edge carries the fill and write-back buses of
  ``u_part0`` to ``u_part3``, the south edge those of ``u_part4`` to ``u_part7``, each
  directly over its partition, so the channel interfaces should abut those edges.
* Signals use M1 to M7 inside the cluster. M8 and M9 carry power only.
* Bumps at 50 um pitch, VDD and VSS alternating in both directions, land on the cluster's
  M9 straps. The feed points used for the IR analysis are in
  ``signoff/opu_cluster.sources.toml``.

Clocks and resets
-----------------

* ``core_clk`` (850 MHz) enters at the west end of the spine, and the cluster's insertion
  delay from the port to any flop is at most 600 ps at SS. The channel interface logic
  should be balanced to it.
* ``ring_clk`` (100 MHz) is asynchronous to ``core_clk``.
* Both resets assert asynchronously and are released synchronously inside the cluster.
  Hold each low for at least 80 ns. They may be released in any order.
* In scan shift, ``test_mode`` and ``scan_en`` are high, both clocks run at 100 MHz and
  both resets are held high.

Port budgets
------------

Budgets outside the cluster are counted from the mean clock arrival at the cluster's
registers: 470 ps on the fill and write-back ports, 650 ps on the command and status ports
and 4.0 ns on the ring ports. Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a
10 fF load.

Scan
----

The cluster has 72 chains. Bits 8p to 8p+7 of ``scan_in`` and ``scan_out`` are the chains of
``u_part{p}``, seven on ``core_clk`` and one on ``ring_clk``. Bits 64 to 71 are the top's own
chains, 64 to 70 on ``core_clk`` and 71 on ``ring_clk``. The flops of the scan chains are
ASAP7 scan flops with an inverting output, so a chain inverts the data once for each flop.
A partition's core_clk chains hold 971 or 972 flops and its ring_clk chain 234. The top's
chains hold 705 or 706 flops, and its ring_clk chain 725.
The reset synchronizers and the first stages of the clock domain synchronizers are not on
any chain.

Power
-----

The sign-off power of one partition on the sustained workload (all lanes busy on dense
random gradients) is 14.0 mW, and that of the cluster 115.8 mW (runs ``p06`` and ``c06``),
with the SRAMs at their Liberty energy, which is an estimate since the macros are
uncharacterized. The grid was sized for 30 mW a partition
and 260 mW for the cluster.
