s02: closure of the 2.0 top
===========================

With the speed patch in, the 2.0 top was closed in five steps. Each ran from synthesis or
from the stage that changed, and each was judged by the flow's one-corner port report
(``make port-report-cluster``) and a sign-off probe of the timing and clock checks (not a
sign-off run). Setup is at SS and hold at FF, in ps.

Strip overflow
--------------

The first placement with the patched top stopped in strip 0 at 131% utilization. The 1.x
region assignment lets a cell join a strip when its small nets touch that strip alone, and
counts the spine's named registers among such cells. Two NOR gates join
``u_wb_slice0.valid_q`` to the status queue's ``entry_valid[0]``, and 4,740 cells of the
status, command and step logic followed them into strip 0. The floorplan hook
``flow/cluster/regions_spine.tcl`` holds every named register outside the bus slices in the
spine and counts it as a side of its own: 10,875 cells in the strips and 6,711 in the spine,
against 10,928 and 6,727 in 1.1.

Hold at the fill inputs
-----------------------

The routed top then met setup, but sign-off found 859 endpoints under 0 ps of hold at FF,
the worst -10.5 ps, all behind the fill inputs (``probe_c2b``), where the flow had read
+12.4 ps. The flow's stage times both corners in one session on estimated wires. Timed one
corner at a time, the same database read -1.0 ps after the tree, -0.7 ps on the global routes
and -9.3 ps on extracted wires. Two things were changed:

* The tree's balancing loop aims each fill slice's registers 55 ps ahead of the strip flops
  and only delays early taps. In 2.0 the fill registers came 17 to 53 ps late at SS, because
  the builder put a buffer of fanout one under each fill slice's clock gate. The clock-tree
  hook ``flow/cluster/port_branches.tcl`` takes those buffers out and makes each fill branch
  buffer a BUFx16f, which brought the fill registers 14 to 18 ps earlier.
* A scripted ECO on the routed top (``eco_scan_ff.tcl``, ``eco_scan_ss.tcl``,
  ``eco_hold.tcl``) times it one corner a session on extracted wires and puts an HB delay
  cell before the D pin of each register under the hold target, where its setup keeps 4 ps.
  Every other cell is locked, and the changed nets are routed again.

A one-corner hook that collapsed every buffer of fanout one in the top's trees, tried
between these, moved setup of the ``fill_ready`` outputs to -20.2 ps and was dropped.

Port registers against their mean
---------------------------------

With hold closed, sign-off's clocks check failed: the write-back registers of strip 5 came
66.6 ps after the mean of the 3,796 port registers, over the bound of 5% of the period
(50 ps), on strip trees of six levels (``probe_c2c``). Moving every write-back slice's clock
gate onto a branch from the strip feed, as the fill slices have, pulled the mean early, and
the partitions' ``fill_ready`` outputs, which count from it, missed setup by 26 ps on the
global routes. The hook then moved only the clock gates of slices more than 30 ps after the
bus slice registers' mean (strips 4, 5 and 6, 48.7, 70.5 and 31.3 ps late), and gave every
slice's valid and taken flops a branch of their own. Alone on a branch those two flops came
100 ps before the mean (``probe_c2d``), so delay buffers were put before their branch until
they are within 10 ps of it.

The ECO's first target, +4 ps in its own sessions, gave -0.27 ps at sign-off on two fill
inputs of slice 5, whose reference register differs from the ECO session's. The target is
now +10 ps, with the delay cells' values measured on the routed top (HB1 11 ps at FF, not the
13 ps from the library alone), and HB4 for the registers that need more than 25 ps.

Last step: fill branches as built, SLVT in the ECO
--------------------------------------------------

On that build the partitions' ``fill_ready`` outputs still came 26 to 42 ps short on the
global routes, since the faster fill branches of the second step had pulled the port
registers' mean early, and ``fill_ready`` counts from it. In the last build the clock-tree
hook leaves the fill branches as the tree builder made them and moves only the write-back
slices more than 25 ps after the mean. The routed ECO also makes the LVT cells of paths within
5 ps of a setup miss at SS their SLVT twins (same footprint) and pads the output ports' hold.
The spare cells now join the rails in the stage that places them, since the placement gate
had found 594 loose supply pins. This is the layout that the release run signs off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Port skew
     - ECO cells
   * - Patched top, no ECO (``probe_c2b``)
     - met
     - -10.5 (859 endpoints)
     - not reached
     -
   * - Fill branches, ECO at +4 ps (``probe_c2c``)
     - met
     - -3.4 (16 endpoints, partition to write-back slice)
     - 66.6 ps at SS
     - 1,170
   * - Write-back branches, ECO at +7 ps (``probe_c2d``)
     - met
     - -0.27 (2 endpoints)
     - 100.7 ps at SS (valid flops early)
     - 1,668
   * - Valid flops delayed, ECO at +10 ps (flow port report)
     - +6.9
     - +9.0
     - fill -33.6 to +24.8, write-back -1.9 to +33.4 ps at SS
     - 1,829
   * - Fill branches as built, write-back slices over 25 ps moved, SLVT swaps (flow port
       report)
     - +8.7
     - +9.9
     - clocks check passed (``probe_c2f``)
     - 411 delay cells, 9 SLVT swaps
   * - The same layout, sign-off timing and clock checks only (``probe_c2f``)
     - +12.1
     - +7.1
     - passed
     -

The record run of ``r05-release-2.0`` gives the sign-off figures of the last step: setup
+12.1 ps and hold +7.1 ps, the same as ``probe_c2f``.
