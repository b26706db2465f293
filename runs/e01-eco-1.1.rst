e01: the gradient guard as an ECO on the 1.0 partition
=======================================================

Release 1.1 takes a gradient element with a BF16 exponent field of 191 or more as +0 and
reports it in STATUS[5] (``grad_zeroed``), as the specification and the interface document
describe. The change was made on the frozen release 1.0 databases. The 1.0 RTL and bench stay
as they are, the change is two patches in ``eco/``, and ``make eco`` applies them to a copy in
``build/eco/src``, synthesizes the patched copy and edits the routed 1.0 partition.

A metal-only ECO was not possible, since release 1.0 placed no spare cells. The ECO therefore
places new cells in the gaps of the routed rows, ahead of fill.

Plan
----

The patched synthesis has 7,047 registers against 7,044 in 1.0 (``registers.tsv`` of both
netlists). Its three new registers keep their synthesis names:

* ``u_control.grad_zeroed_q``, the flag, a scan flop in a ``core_clk`` chain,
* ``u_param_regs.g_status[5].u_sync.stage0_q``, a plain flop, as every synchronizer's first
  stage in 1.0,
* ``u_param_regs.g_status[5].u_sync.stage1_q``, a scan flop in the ``ring_clk`` chain.

Every other register keeps its name, and the next-state function changes for 21 of them:
``s1_g[15:0]`` of the lane and the squarer's ``nan_q``, ``inf_q`` and ``zero_q``, and the ring
node's ``u_ring_node.out_data[5]``, which takes STATUS[5] on a read. From that the plan is:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - What they do
   * - Guard
     - 4
     - ``g[14] & (g[13] | &g[12:7])`` from the D nets of ``s1_g[14:7]``, and its inverse
   * - Stage 1 and squarer
     - 19
     - an AND2 on each ``s1_g`` D pin, AND2 on ``nan_q`` and ``inf_q``, OR2 on ``zero_q``
   * - Flag
     - 9
     - the flop, the set term (``valid_q[1]``'s D and the guard), hold, step_arm clear, reset,
       and three delay buffers (below)
   * - Synchronizer
     - 6
     - two flops, each behind the ring reset, and an inverter after each
   * - Ring read
     - 12
     - decode of a STATUS read to this node from the ring input ports, ANDed with the
       synchronized flag and the core-level bit, ORed into ``out_data[5]``'s D
   * - Total
     - 50
     -

The bound on the routing follows from it: 50 new nets (one output each) and 47 start nets
that gain a load, 97 in all, plus the nets that the router moves aside where a new cell's
pins need room. The sign-off configuration bounds that at 10 more (107), no start cell may
move, and no more than 50 cells may be added.

ECO stage
---------

``flow/partition/eco.tcl`` reads the routed 1.0 partition before fill
(``build/opu_partition/detail_route.odb``). It finds every object by query: registers by
their RTL names in the start database, the new registers' names in the patched netlist, and
port nets behind their input buffers. Each new cell starts at the centre of the pins that it
connects to, and is legalized with every start cell locked. The nets with a new pin lose their
wires and are routed again incrementally. The chains are then traced from each scan input to
its output.

The first try missed hold at FF by 7.3 ps on the flag's D pin. The path runs from the
``core_rst_n`` port, which has no minimum input delay, through the reset's hold buffer and the
flag's AND gate. Two BUFx2 ahead of D gave +10.5 ps, just below the 1.0 worst, and three gave
+20.3 ps, which is kept.

.. code-block:: text

   ECO new registers in the patched synthesis: u_param_regs.g_status[5].u_sync.stage1_q,
       u_param_regs.g_status[5].u_sync.stage0_q, u_control.grad_zeroed_q
   ECO cells added 50, start cells moved 0
   ECO nets rerouted 97, router violations 0, wiring faults 0
   Router violations after fill: 0

.. list-table:: The flow's own figures, one session with SS and FF, extracted
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at FF
     - Cells
     - Chains
   * - 1.0 routed (``detail_route``)
     - +74.0 ps
     - +11.5 ps
     - 29,352
     - 971, 972, 972, 971, 972, 972, 972, 234
   * - ECO routed
     - +74.0 ps
     - +11.8 ps
     - 29,402
     - 971, 972, 972, 972, 972, 972, 972, 235

The flag joined chain 3 ahead of ``u_control.armed_q``, on the same clock leaf, and the second
synchronizer stage joined chain 7 ahead of ``g_status[4]``'s. The partition's timing views
moved by at most 1.6 ps (hold at SS, 31.7 to 30.1 ps), and the FF view's hold stayed at
10.7 ps.

.. image:: images/eco_cells.png
   :alt: The ECO's 50 cells, marked red, on the routed partition
   :width: 300

The new cells lie along the lane and the control and ring logic at the south end. The
picture comes from ``make picture-eco``.

Top
---

The top keeps its 1.0 database: netlist, placement, clock tree and wires. ``make eco``
merges its GDS again with the ECO partition's, and writes its timing views again from the ECO
partition's views. Its abstract came out byte-identical to 1.0's.

What was not done
-----------------

* No spare cells were added for a later metal-only ECO.
* The ECO's hold buffers were sized by hand from the first try. No repair step ran, so that
  no start cell would be resized.
