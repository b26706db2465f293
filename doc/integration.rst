Integration notes
=================

``opu_cluster`` is placed on the base die as one hard block. It contains eight copies of the
hardened partition ``opu_partition`` (``u_part0`` to ``u_part7``) in two rows of four, with
the top logic in a spine between the rows and in a strip along the north and the south edge.
The products are release 1.2, with ``core_clk`` at 850 MHz (1.176 ns), and release 2.2, with
``core_clk`` at 1.0 GHz (1.0 ns), and both grades are signed off at SS, 0.63 V, 100 C.
``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. Ports, registers and
protocols are given in the interface document (Tupira-OPU interface), and the floorplan,
clocking and power plans in the specification (Tupira-OPU specification).

Every measured figure in these notes comes from the release run ``r03-release-1.0``, which
built both levels from a clean clone and ran sign-off and the project's own checks on them,
except the ECO and scan figures of release 1.1, which come from run ``e01-eco-1.1``. A figure
that names run ``r03-release-1.0`` is that of release 1.0. The layout and sign-off figures of
release 2.0 come from the record runs of run ``r06-release-2.0``, one uninterrupted
``make signoff`` from a clean checkout, whose release runs applied the release bars to the
same layouts. The figures of release 2.1 are those of its ECO run, and these notes mark
where they go. Releases 1.2 and 2.2 are laid out anew (see Releases 1.2 and 2.2), and no
figure in these notes is taken from their layouts.

Release 1.1
-----------

Release 1.1 adds the gradient guard to the partition's lane and the flag ``grad_zeroed`` in
bit 5 of the partition's STATUS register (Tupira-OPU interface, sections Zeroed gradients
and Partition registers). Ports, pins, outline, pipeline depth, lane latency, throughput,
the completion records and the whole top (netlist, placement and wires) are those of
release 1.0.

The release is an ECO on the frozen, routed 1.0 partition database before fill. The RTL
change and the change to the bench and reference model are kept as patches
(``eco/rtl.patch``, ``eco/bench.patch``), which make applies to a copy of the sources in the
build folder. The synthesis of that copy is the ECO's reference netlist. The ECO stage
(``flow/partition/eco.tcl``) adds 50 cells by netlist edits that find their objects by
query, 47 logic cells and these 3 flops (run ``e01-eco-1.1``):

* ``u_control.grad_zeroed_q``, a scan flop in a ``core_clk`` chain;
* ``u_param_regs.g_status[5].u_sync.stage0_q``, a plain flop, as is every synchronizer's
  first stage;
* ``u_param_regs.g_status[5].u_sync.stage1_q``, a scan flop in ``ring_clk`` chain 7.

No cell of the start database was moved. A metal-only ECO was not possible, because 1.0 has
no spare cells. Only the partition's GDS and views change, and the merged GDS of the cluster
is rebuilt with them.

The hand-off views of 1.1 come from the ECO layouts. ``make handoff`` builds 1.0, applies
the ECO and gathers the ECO folders' views into ``build/handoff/1.1/``, as described below.
``make handoff-1.0`` gathers the 1.0 layouts' views into ``build/handoff-1.0/``.

Release 2.0
-----------

Release 2.0 is the 1.0 GHz speed grade of release 1.1 (Tupira-OPU specification, section
Release 2.0 speed grade). Its function, ports, pins, outline, bump map and scan ports are
those of release 1.1, and at the cluster ports it is cycle-identical to 1.1 (Tupira-OPU
interface, section Speed grades), so a controller needs no knowledge of the grade. It is a
new base, built at both levels from synthesis, with spare cells at both levels. For an
integrator the grades differ as described below.

Timing views
~~~~~~~~~~~~

Each grade has its own views, written from its own layouts: the cluster's and the
partition's Liberty at SS, TT and FF, and their netlists, SPEF and constraints. A die must be
timed with the views and constraints of the grade that it carries. The 2.0 constraints keep
the budgets outside the cluster (470 ps, 650 ps and 4.0 ns), and every bound of one core
period becomes 1.0 ns, among them the 1.176 ns inside on the reset ports and on the scan
ports in ``func`` (see Port budgets). Sign-off's bound on the port registers' offset from
the mean is 5% of the period, so 50 ps in 2.0.

Power
~~~~~

Dynamic power rises with the clock, and the SLVT cells add leakage. The status queue's clock
now runs in every cycle in which a record waits, which adds a little more. The power figures
of 2.0, from the sign-off power of the record runs of ``r06-release-2.0`` on the activity of
``test=workload`` at TT, are 16.14 mW a partition (1.1: 13.98 mW) and 134.5 mW for the
cluster (1.1: 115.8 mW), with the SRAMs at their Liberty energy, an estimate. The figures
under Power and IR drop are those of release 1.0 at 850 MHz. The partition's grid has two
more M5 pairs in 2.0 (Tupira-OPU specification, section Power grid), and the IR shares are
those of 1.x.

Time-outs
~~~~~~~~~

Time-outs and waits counted in ``core_clk`` cycles are shorter in time at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``core_clk`` cycles
     - 850 MHz
     - 1.0 GHz
   * - Broadcast time-out from the end of the step unit's work (``ERR_BROADCAST``)
     - 4,096
     - 4.82 us
     - 4.10 us
   * - Minimum reset low time in ``core_clk`` cycles
     - 32
     - 37.6 ns
     - 32 ns
   * - Commit detection held off after both resets are released
     - 4
     - 4.71 ns
     - 4.0 ns

The minimum reset low time stays 80 ns (8 ``ring_clk`` cycles) at both grades, so the
start-up sequence under Resets holds for both. Figures in ``ring_clk`` cycles do not change.
The interface document gives every other figure in ``core_clk`` cycles at both grades.

Spare cells
~~~~~~~~~~~

Each level of 2.0 carries groups of spare cells for later fixes in metal (Tupira-OPU
specification, section Floorplan, Vt and spare cells), 297 cells in the partition and 242
in the top. The spare flops take a leaf of their neighbourhood's clock tree and are outside
every scan chain, with D, SI and SE held low. The hand-off lists the spare cells in
``spare_cells.csv`` in each level's folder of ``build/handoff/2.0/``. The list is written by
``scripts/spare_list.py`` from the level's final DEF, and the script fails if it finds
another count than 297 or 242.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``
     - Instance name, ``spare_gNN_KIND``
   * - ``kind``
     - ``inverter``, ``NAND2``, ``NOR2``, ``AOI22``, ``OAI22``, ``buffer``, ``scan flop`` or
       ``tie low``
   * - ``master``
     - Library cell
   * - ``x_um``, ``y_um``
     - Placed location from the DEF, in um in the level's own coordinates
   * - ``orientation``
     - Orientation from the DEF

Hand-off
~~~~~~~~

``make handoff`` gathers both grades, each in its own folder: ``build/handoff/1.1/`` from the
1.1 ECO layouts and ``build/handoff/2.0/`` from the 2.0 layouts (see Hand-off views).
``make handoff-1.0`` still gathers release 1.0 into ``build/handoff-1.0/``.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make speed`` builds 2.0 at both levels. It applies ``speed/rtl.patch`` after the 1.1
patches to a copy of the sources in ``build/speed/src``, and runs the 1.x stages with the
2.0 constraints and these stage hooks, all of them new files.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Hook
     - Action
   * - Partition, floorplan
     - ``flow/partition/power_columns.tcl``
     - Builds the 1.x grid again with the M5 pairs at the SRAM columns' inner edges
   * - Partition, scan stitch
     - ``flow/partition/spares.tcl``
     - Places the spare groups right after the stitch
   * - Top, floorplan
     - ``flow/cluster/regions_spine.tcl``
     - Holds every named register outside the bus slices in the spine
   * - Top, placement
     - ``flow/cluster/spares.tcl``
     - Places the spare groups, then legalizes
   * - Top, clock tree
     - ``flow/cluster/port_branches.tcl``
     - Gives late write-back slices and every slice's valid and taken flops branches from
       the strip feed
   * - Top, clock tree
     - ``flow/cluster/scan_tails.tcl``
     - Takes the buffers off the tails of the top's scan chains before the reorder
   * - Top, detailed route
     - ``flow/cluster/eco_scan_ff.tcl``, ``eco_scan_ss.tcl``, ``eco_hold.tcl``
     - Times the routed top one corner a session, makes the LVT cells of near-critical paths
       SLVT, puts a delay cell before each register or output whose hold at FF is under the
       target, and routes the changed nets

The region assignment of 1.x lets a cell join a strip when its small nets touch that strip
alone, and counts the spine's named registers among such cells. In the 2.0 netlist two NOR
gates join ``u_wb_slice0.valid_q`` to the status queue's ``entry_valid[0]``, and 4,740 cells
of the status, command and step logic followed them into strip 0, which overflowed to 131%.
The spine hook keeps them out of the strip.

The top's scan outputs stand on the west edge. At 1.0 GHz placement repair strung 11
buffers on the tail of chain 70, deeper than the 8 that the link search after the clock
tree looks, so the clock-tree hook takes the tail buffers out before the reorder.

On the 2.0 strip trees, some six levels deep, the write-back registers came up to 71 ps
after the mean of the port registers, over the clocks check's bound of 5% of the period
(50 ps). The port branch hook hangs the clock gate of each write-back slice that is more than
25 ps late on a branch of its own from the strip feed, as the fill slices have, and gives
the valid and taken flops of every slice their own branch, delayed to the mean. Each move
pulls the mean earlier, and the partitions' ``fill_ready`` outputs count from it: making the
fill branches faster as well, or moving every write-back slice, left them 26 to 42 ps short
on the global routes. Run ``s02`` gives the steps.

The flow times both corners in one session and reads hold at the fill inputs about 20 ps
better than sign-off does at FF. The last misses are therefore closed by a scripted ECO on
the routed top, which times it as sign-off does, one corner a session on extracted wires.
It makes the LVT cells on paths within 5 ps of a setup miss at SS their SLVT twins, which
have the same footprint, and puts an HB1 to HB4 delay cell before each register or output
port whose hold at FF is under +10 ps, as long as its setup at SS keeps 4 ps. Every other
cell stays locked, and the changed nets are routed again. The counts are in the release
run's record.

The 1.x stages keep their inputs and stamps, so ``make cluster eco`` reruns no 1.x stage.

``make signoff-1ghz`` signs off both levels with the configurations ``opu_partition-1ghz``
(``signoff/opu_partition_1ghz.toml``) and ``opu_cluster-1ghz``
(``signoff/opu_cluster_1ghz.toml``), and then runs ``make speed-own-checks``, the project's
own checks on the 2.0 RTL and layouts. The goals are a period of at most 1.0 ns and a setup
and a hold slack of at least 0. We aim at +10 ps of hold at the partition and at 1.1's
+5.8 ps at the top, since the fill inputs of the top keep only about 14 ps of setup at
1.0 ns. Sign-off runs the locked 1.1 bench unchanged on the 2.0 sources at 1.0 ns.
``make signoff`` signs off 1.1 and then 2.0, one after the other.

Two runs stand beside sign-off as evidence. ``make ir-grid-1ghz`` checks the partition's
grid on its placement at the planned power of 2.0, and ``make bench-offgrid`` runs the
bench at 0.9935 ns, where the two clocks drift in phase as they do at 1.176 ns.

Partition budgets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets of 2.0 are derived from the flat arrivals at the partition
pins of the 1.1 top under the 2.0 constraints, at SS (``scripts/partition_budgets.tcl``). An
input's arrival is the latest at any copy's first load after the mean ``core_clk`` arrival
at the partitions' registers, 402.8 ps. For ``fill_ready`` the figure is the time before the
next mean edge by which the pin must settle.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Flat arrival or requirement
     - 1.x budget
     - 2.0 budget
   * - ``fill_peek_valid``, ``fill_peek_row``
     - 571.2 ps
     - 680 ps
     - 600 ps
   * - ``wb_ready``
     - 671.8 ps
     - 680 ps
     - 680 ps
   * - Fill slice inputs (``fill_valid``, ``fill_data``, ``fill_row``, ``fill_operand``,
       ``fill_beat``)
     - 62.7 ps
     - 350 ps
     - 350 ps
   * - ``wb_taken``
     - 227.3 ps
     - 350 ps
     - 350 ps
   * - ``step_arm``
     - 71.1 ps
     - 350 ps
     - 350 ps
   * - ``fill_ready`` (output)
     - must settle 589.4 ps before the next mean edge
     - 650 ps
     - 650 ps
   * - Other core outputs and scan
     -
     - 350 ps
     - 350 ps
   * - Ring ports
     -
     - 3,000 ps
     - 3,000 ps

The ``fill_peek`` path, from the port to the row compare and ``fill_ready_q``, missed by
41 ps with the 680 ps budget at 1.0 ns and closes with 600 ps. ``wb_ready`` keeps its
680 ps, just above the flat arrival, because the write-back slice keeps its single entry
and the path is closed by layout and sizing (Tupira-OPU specification, section RTL for
speed). Each budget holds only while the 2.0 top reaches the partition pins no later than
the 1.1 top did. The flat timing of ``make speed-own-checks`` times these paths through
both levels at SS and FF.

Release 2.1
-----------

Release 2.1 is a metal-only revision of 2.0. It reports ``ERR_PARAM`` ahead of
``ERR_FILL`` when a step has both, and the head's ``CONFIG`` register gains a revision field
in bits [11:8] (Tupira-OPU specification, section Release 2.1 step record). Clocks,
constraints, time-outs, ports, pins, outline, bump map and scan ports are those of 2.0, and
at the cluster ports every accept cycle, latency and record timing is that of 2.0. Release
2.0 stays buildable as the start of 2.1, and release 1.1 is unchanged by it.

Physical change
~~~~~~~~~~~~~~~

Release 2.1 is an ECO on the final 2.0 top database (routed, its ECO stages done, filled),
made in metal only. The base layers, placement, clock tree, scan chains, pins, pin order,
outline and bump map are those of 2.0, and the partition is the 2.0 partition, not touched.
A 2.0 wafer held before metal could therefore take the 2.1 change.

The new logic is mapped onto existing gates and the nearest spare cells of the top, which lie
by the command, step, status and ring-head logic at the spine's west end. No cell is added,
removed, moved or resized. The spare gates used lose their dont_touch for the edit and keep
it after, their inputs leave the group's tie net for logic nets, and a constant 1 is made by
a spare inverter from the tie net. The spare cells used, the edited nets and their layers
are listed in the change list of the hand-off (figures in the run record of the 2.1 ECO).

The step-code edit is made at the sequencer's gates that form the record's code bits, before
the record enters the status queue. The queue's data multiplexers and every ``sts_ready``
net stay as in 2.0, because ``sts_ready`` into the queue is the worst setup path of the 2.0
flat timing (+5.3 ps in ``func`` at SS, run ``r06-release-2.0``). Only the nets whose pins
change are routed, on the lowest layers that reach them, and every other net keeps its
wiring. This keeps the ``core_clk`` trunk and the tree wires at the spine's west end in
place, and with them the skew and the port budgets' reference register.

The ECO is signed off against the 2.0 figures of run ``r06-release-2.0`` with these goals.

.. list-table::
   :header-rows: 1

   * - Item
     - 2.0
     - Goal of 2.1
   * - Cells added, removed, moved or resized
     -
     - 0
   * - Nets rerouted
     -
     - At most the ECO's own list
   * - Frozen
     -
     - Base layers, placement, clock tree, pins, pin order and outline of the top, all of
       the partition, every layer above the highest one that the ECO routes on
   * - Period
     - 1.000 ns
     - At most 1.0 ns
   * - Setup at SS, top
     - +12.3 ps
     - At least +11.3 ps
   * - Hold, top
     - +5.3 ps at FF
     - At least +4.3 ps
   * - Setup at SS and hold, partition
     - +27.5 ps and +8.4 ps at FF
     - At least +26.5 ps and +7.4 ps
   * - ``core_clk`` latest insertion and skew at SS, flat
     - 428.9 ps and 82.8 ps
     - Those of 2.0
   * - Flat timing, setup and hold
     - +5.3 ps and +2.8 ps
     - Within 1 ps of 2.0's

The 2.1 figures against these goals are those of its sign-off (figures in the run record of
the 2.1 ECO). The GDS of the top changes in the metal and via layers up to the highest one
that the ECO routes on, and the top's netlist, SPEF, timing views and abstract are written
again from the ECO layout. The partition's views are those of 2.0. A die that carries 2.1
must be timed with the 2.1 top's views and the 2.0 partition's.

Build and sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.1 sources are made in ``build/metal/src`` by applying ``metal/rtl.patch`` after the
1.1 and speed patches. ``make synth-metal`` synthesizes the 2.1 top with the settings and
partition views of 2.0. That netlist is the ECO's reference and is never placed. The ECO
stage compares the fan-in cones of the changed registers with the 2.0 netlist to find the
gates whose function changes, edits them on the 2.0 database by query, routes the changed
nets and streams the GDS again.

``make signoff`` rebuilds 1.0, 1.1, 2.0 and 2.1 from a clean checkout, signs off 1.1 and 2.0
against their records, then signs off 2.1, and runs the project's own checks on each
product's layouts.

Hand-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` gathers the views of 2.1 in a folder of its own beside those of 1.1 and 2.0.
Its spare-cell list marks the spares that 2.1 uses, and a change list gives the edited cells,
nets and layers.

Every hand-off SDC must load in a timing tool that has only the hand-off files and the kit's
libraries. The project's constraints find the port budgets' reference register at run time,
at each corner the register nearest the mean clock arrival, and the register differs between
corners. One register does not serve two corners. The flow's own report of the 1.0 top,
which times SS and FF in one session with one reference register, reads hold -3.1 ps at FF
(run ``c07-fill-port-branches``), where the sign-off of that top, one corner a session, reads
+5.8 ps (run ``r03-release-1.0``). The 2.1 hand-off therefore gets one SDC for each mode and
corner, with that corner's reference register written in by name (Design review, section
Release 2.1 change, finding MR-05). A check in ``make handoff`` loads each of them with only
the hand-off files and compares its port slacks with those of the project's constraints on
the same layout and corner. The registers written in and the slack comparison are given
with the ECO (figures in the run record of the 2.1 ECO).

Releases 1.2 and 2.2
--------------------

Release 1.2 is release 1.1, and release 2.2 is release 2.1, with four rules changed as the
interface gives them: the drain of an aborted row set with the busy bit of STATUS, the
broadcast's values under a core reset, ``RECORD`` after a ring reset, and the capture of a
committed parameter set (Tupira-OPU interface, section Releases 1.1, 2.0 and 2.1). Codes,
record format, record precedence, ``CONFIG`` fields, latencies and accept cycles are those
of 1.1 and 2.1, and so are the clocks and time-outs. The changes lie in the partition and
in the top, and each product is laid out anew at both levels from synthesis, with the stages
and constraints of its grade. At the top, the strip and spine taps of ``core_clk`` stand 23 ps
(1.2) and 15 ps (2.2) after the partitions' mean arrival, so the mean that the port budgets
count from lies later in the tree than in 1.1 and 2.1. The hand-off's SDCs name each corner's
reference register, and the channel interface logic should be balanced to it as before.

Hosts on mixed releases
~~~~~~~~~~~~~~~~~~~~~~~

A system can carry parts of 1.1, 1.2, 2.0, 2.1 and 2.2 side by side. They behave alike at
the ports except in two ways. Releases 2.1 and 2.2 report ``ERR_PARAM`` ahead of
``ERR_FILL`` when a step has both a framing error and a partition armed without a committed
parameter set (Tupira-OPU interface, section Release 2.1). Releases 1.1, 2.0 and 2.1 keep
the earlier rules of the four that 1.2 and 2.2 change (Tupira-OPU interface, section
Releases 1.1, 2.0 and 2.1). A host that serves every release must do the following:

* Read the head's ``CONFIG`` (node 8, address 0x00) and take bits [11:8] as the revision.
  It reads 0 on 1.1, 1.2 and 2.0, where those bits were always 0, and 1 on 2.1 and 2.2. It
  gives the record rule only, and does not tell 1.2 from 1.1 or 2.2 from 2.1.
* Apply the host rule after ``ERR_FILL`` on every release, 2.1 and 2.2 included. After a
  record with ``ERR_FILL`` it reads STATUS bit 4 (``param_error``) of each partition before
  it resends anything. On 1.1, 1.2 and 2.0 this is the only way to find a partition that did
  nothing behind an ``ERR_FILL`` record, and on 2.1 and 2.2 it costs eight ring reads and
  keeps one host procedure.
* Accept an ``ERR_PARAM`` record with nonzero fill error bits from a part whose revision
  reads 1.
* Rely on STATUS bit 1 during a drain, on the partition registers after a core reset in a
  broadcast and on ``RECORD`` after a ring reset, as the interface gives them, only on a
  part that the system knows to be 1.2 or 2.2.

Hand-off views
--------------

``make handoff`` gathers the views of every grade, each from its own final layouts, into a
folder of its own: ``build/handoff/1.1/`` from the ECO partition and the 1.0 top,
``build/handoff/2.0/`` from the 2.0 layouts and ``build/handoff/2.1/`` from the 2.1 top and
the 2.0 partition. Each holds one folder a level, the timing table of the cluster's views
(``view_timing.rst``) and a manifest of SHA-256 hashes. The level folders of 2.0 and 2.1
also hold the list of spare cells (``spare_cells.csv``), in which 2.1 marks the spares it
uses, and the 2.1 top's folder holds the change list of the metal revision
(``changes.csv``: the edited pins, and the nets routed again with their layers before and
after).

The project's own constraints find the port budgets' reference register at run time, with a
helper that only the sign-off installation has. The hand-off therefore holds one SDC for each
level, mode and corner (``opu_cluster_func_SS.sdc`` to ``opu_partition_shift_FF.sdc``), each
with that corner's register written in by name. ``make handoff`` writes them from a timing
session of the project's constraints at each corner, loads each in a session that reads only
the hand-off folder and the kit's libraries, and requires its port slacks to equal the
project's within 0.1 ps. Read the SDC of the corner that is being timed: with another corner's
register the fill inputs' hold at FF read -7.9 ps in 1.1, where its own reads +6.1 ps (the
check's bad case, with the SS register in the FF file).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``opu_cluster.gds``
     - Cells and partitions merged. The SRAM has no layout in the platform, so its cell
       holds only the pins and labels of its LEF.
   * - Abstract
     - ``opu_cluster.lef``
     - Pins in the order of the interface document's port table. Supply pins on M9.
       Every layer from M1 to M9 is blocked over the whole outline.
   * - Timing
     - ``opu_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Each written in a session with one corner loaded, from the constraints without a
       driving cell on the inputs
   * - Netlist
     - ``opu_cluster.v``
     - With the scan chains stitched
   * - Parasitics
     - ``opu_cluster.spef``
     - ASAP7 has one set of extraction rules, so one SPEF serves every corner.
   * - Constraints
     - ``opu_cluster_func_SS.sdc`` and the other five of each mode and corner
     - Modes ``func`` and ``shift`` at SS, TT and FF, each standing alone

The partition's folder holds the same views of ``opu_partition``, for a team that times
the cluster flat.

Outline and orientation
-----------------------

The cluster is built for placement in R0, with its bus edges to the north and south and its
control edge to the west. The north row of partitions is placed R0 and the south row MX, so
that every partition's bus pins face the cluster edge and its control pins face the spine.
The bump plan below is given for R0.

.. list-table:: Outline (run ``r03-release-1.0``)
   :header-rows: 1

   * - Item
     - Value
   * - Die, the LEF outline
     - 439.182 x 445.230 um (195,537 um2)
   * - Core, the rows
     - 439.182 x 444.690 um, one row (0.270 um) inside the die at the north and south edges
   * - Partition outline
     - 102.222 x 202.230 um
   * - Partition origins
     - x = 0, 112.320, 224.640 and 336.960 um in both rows, y = 234.630 um in the north row
       and 8.370 um in the south row
   * - Channels between partitions
     - Six, each 10.098 um wide
   * - Edge strips, spine
     - 8.100 um, 24.030 um high

The die, channel, strip and spine sizes are those that the floorplan log prints, the core and
partition sizes those of the sign-off reports, and the channel widths those of the targets
check.

Pins
----

Each fill and write-back port stands on the cluster edge straight above or below the
partition pin of the same name, on the same M5 track, so the channel interface logic of
partition p should sit at the edge over ``u_part{p}``. The west pins lie within the height of
the spine, and stay off the stretches where the grid's M4 and M6 straps reach the west edge.
The LEF check of the run found every pin in the order of the interface document's port
table, on the edge and layer that the floorplan gives.

.. list-table:: Pins (run ``r03-release-1.0``, LEF check)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
   * - North
     - ``fill{p}_*`` and ``wb{p}_*`` for p = 0 to 3
     - M5
     - 1,812
   * - South
     - ``fill{p}_*`` and ``wb{p}_*`` for p = 4 to 7
     - M5
     - 1,812
   * - West
     - ``cmd_*``, ``sts_*``, ``ring_*``, ``core_clk``, ``ring_clk``, ``core_rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4 (195) and M6 (149)
     - 344
   * - Whole outline
     - ``VDD`` (84 straps), ``VSS`` (85 straps)
     - M9
     - 2

Layers and keep-outs
--------------------

The abstract blocks every layer from M1 to M9 over the whole outline, so the die routes
nothing across the cluster. On the final layouts the top's signal wires use M1 to M7 and its
special wires M1 to M9, and the partition's signal wires and special wires use M1 to M6
(run ``r03-release-1.0``, targets check).

.. list-table::
   :header-rows: 1

   * - Layer
     - Inside the cluster
     - Over the cluster, for the die
   * - M1 to M6
     - Signals of the top and the partitions, rails and supply straps
     - Blocked
   * - M7
     - Signals of the top, vertical supply straps that meet the partitions' M6 straps
     - Blocked
   * - M8
     - Horizontal supply straps only, 1.6 um wide, VDD and VSS alternating
     - Blocked
   * - M9
     - Vertical supply straps only, 1.6 um wide at 5.2 um pitch for each net, with left
       edges from x = 2.8 to 434.4 um on VDD and from x = 0.2 to 437.0 um on VSS, each from
       y = 0.261 to 444.969 um. These straps are the LEF's supply pins.
     - Bumps of the plan below only
   * - Threshold-voltage implant layers
     - LVT and SLVT cells
     - Blocked over the outline

Bumps and the die's M9 grid
---------------------------

The bump plan is part of the cluster's floorplan. Bumps stand at 50 um pitch in both
directions, centred on the die, and VDD and VSS alternate in both directions, with VDD at the
south-west bump. Each 16 um pad lands on the cluster's own M9 straps of its net below it, and
the grid is fed at the crossings of the net's M9 and M8 straps under each pad.

.. list-table:: Bumps (run ``r03-release-1.0``, floorplan)
   :header-rows: 1

   * - Item
     - Value
   * - Array
     - 9 x 9 bumps, 41 VDD and 40 VSS
   * - First bump (VDD), from the cluster's origin
     - x = 19.591 um, y = 22.615 um
   * - Pitch, pad
     - 50 um, 16 um
   * - Feed points under the pads
     - 400 on VDD, 372 on VSS

The die must meet the cluster as follows:

* The die's bump array is registered to the cluster's origin, with a bump of the same net on
  every position of the plan.
* The die's M8 and M9 grids stop at the cluster's outline. The cluster takes its supply
  through its bumps only, and its IR figures rest on that.

Note that the sign-off IR check feeds the top's grid at the points of
``signoff/opu_cluster.sources.toml``, which holds 384 VDD and 372 VSS points. That table does
not match the feed points that this run's floorplan wrote (400 VDD and 372 VSS, with some
positions moved), so the sign-off top IR figure below was computed on feed points that do not
all lie under this layout's pads. The flat IR run takes the bumps of this floorplan. The table
now holds the floorplan's points, and ``signoff run --only ir`` on the same layouts with it
gives 0.54% on VDD and 0.51% on VSS (at most 1.6%), a check and not a sign-off run.

Clocks
------

``core_clk`` enters at the west end of the spine. The top's tree runs from the spine centre
to the eight partition clock pins and to the edge strips, and each partition builds its own
tree from its pin. ``ring_clk`` has a small tree of its own. The insertion below is taken
from the cluster port to every flop and SRAM clock pin of the flat cluster, as the late
arrival with the constraints' 5% derate. Skew is the spread between the earliest and the
latest sink.

.. list-table:: Flat clock trees (run ``r03-release-1.0``, clock tree check)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion, latest
     - Mean
     - Skew
   * - ``core_clk``
     - SS
     - 59,444
     - 414.4 ps
     - 400.3 ps
     - 75.5 ps
   * - ``core_clk``
     - TT
     - 59,444
     - 332.1 ps
     - 315.3 ps
     - 57.4 ps
   * - ``core_clk``
     - FF
     - 59,444
     - 288.6 ps
     - 270.0 ps
     - 51.4 ps
   * - ``ring_clk``
     - SS
     - 2,650
     - 262.1 ps
     - 253.7 ps
     - 24.7 ps
   * - ``ring_clk``
     - TT
     - 2,650
     - 205.1 ps
     - 197.9 ps
     - 17.8 ps
   * - ``ring_clk``
     - FF
     - 2,650
     - 175.1 ps
     - 168.4 ps
     - 15.0 ps

The limits are 600 ps of insertion and 100 ps of skew at every corner. Within the flat tree
the partitions' flops span 16.9 ps at SS each, and the top's own registers span 75.5 ps,
from the fill port registers (earliest, 338.9 ps at SS) to the reset pipeline (latest,
414.4 ps at SS). At TT and FF the latest sink is a write-back port register.

The channel interface logic should be balanced to the mean arrival that the constraints use,
since the port budgets count from it. Sign-off measures that mean over the top's 5,694 clock
pins, where each partition counts by its clock pin, midway between early and late arrival.
It gives 348.4 ps at SS, 279.8 ps at TT and 242.9 ps at FF for ``core_clk``, and 239.4 ps,
187.7 ps and 160.1 ps for ``ring_clk`` (run ``r03-release-1.0``, sign-off clocks check).

Port budgets
------------

The budgets outside the cluster are counted from the clock arrival at the register that the
constraints choose as nearest the mean arrival of the port's clock, at each corner. A budget
of 470 ps on an input therefore allows 470 ps from a launching register clocked at the mean
arrival to the cluster port. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver, and
every output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, max
     - Outside, min
   * - Fill in
     - ``fill{p}_valid``, ``_data``, ``_row``, ``_operand``, ``_beat``
     - ``core_clk``
     - 470 ps
     - 0
   * - Fill ready out
     - ``fill{p}_ready``
     - ``core_clk``
     - 470 ps
     - 0
   * - Write-back out
     - ``wb{p}_valid``, ``_data``, ``_row``, ``_operand``, ``_beat``
     - ``core_clk``
     - 470 ps
     - 0
   * - Write-back ready in
     - ``wb{p}_ready``
     - ``core_clk``
     - 470 ps
     - 0
   * - Command
     - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - ``core_clk``
     - 650 ps
     - 0
   * - Status
     - ``sts_valid``, ``sts_data`` out, ``sts_ready`` in
     - ``core_clk``
     - 650 ps
     - 0
   * - Ring
     - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 4.0 ns
     - 0
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - 1.176 ns inside, from the ideal clock edge
     - no hold check
   * - Scan in ``func``
     - ``scan_in``, ``scan_out``
     - held still
     - 1.176 ns inside
     - 0
   * - Every port in ``shift``
     -
     - its own clock
     - 4.0 ns
     - 0

The reset ports are bounded from the clock's ideal edge, not from the mean, because the bound
ignores clock latency. ``core_rst_n`` also reaches the handshake outputs directly through the
gates that hold them low in reset, and ``ring_rst_n`` is bounded only into its synchronizer.

The fill port registers are clocked ahead of the mean on branches of their own, taken from
each strip's feed in the channel. This gives the fill inputs hold margin against the
clock derates that a port path does not get back. Sign-off checks every port register's
offset from the mean against 58.8 ps (5% of the period).

.. list-table:: Port registers against the mean, ``core_clk`` in ``func`` (run ``r03-release-1.0``, sign-off clocks check)
   :header-rows: 1

   * - Corner
     - Mean arrival
     - Worst offset
     - Register
   * - SS
     - 348.4 ps
     - +41.2 ps
     - ``u_wb_slice0.valid_q``
   * - TT
     - 279.8 ps
     - +33.1 ps
     - ``u_wb_slice0.valid_q``
   * - FF
     - 242.9 ps
     - +29.4 ps
     - ``u_wb_slice1.wb_data[78]``

None of the 3,796 port registers is over the bound at any corner. The check names only the
worst register, which is a write-back port register late of the mean at every corner, so it
gives no figure for the fill registers' lead. The flat clock tree above shows the lead, with a
fill port register as the earliest ``core_clk`` sink at SS, TT and FF.

Timing views against flat timing
--------------------------------

The cluster's timing views give each port's setup and hold, or its clock to output, against
the edge at the clock port. Flat timing times the same ports with the partitions' netlists
inside the top, against budgets that count from the mean reference register. To set the two
side by side, ``make port-groups`` times every port group flat in ``func``, one corner a
session, and states its figures as a view counts them. For an input, setup is the period
less the setup uncertainty, the worst slack and the data arrival at the port, and hold is
the arrival at the port less the slack and the hold uncertainty. For an output, clock to
output is the data arrival at the port. The view figures are those of ``view_timing.rst``.

.. list-table:: Timing views against flat timing, in ps against the edge at the clock port (run ``r03-release-1.0``)
   :header-rows: 1

   * - Group
     - Figure
     - SS, view
     - SS, flat
     - FF, view
     - FF, flat
   * - Fill in
     - setup
     - 101.0
     - 93.6
     - 14.3
     - 11.8
   * -
     - hold
     - 262.9
     - 266.6
     - 206.9
     - 209.1
   * - Fill ready out
     - clock to output, max
     - 613.2
     - 647.2
     - 385.0
     - 405.3
   * -
     - clock to output, min
     - 562.4
     - 536.6
     - 352.2
     - 335.8
   * - Write-back out
     - clock to output, max
     - 585.9
     - 619.9
     - 375.8
     - 397.3
   * -
     - clock to output, min
     - 466.7
     - 446.6
     - 309.2
     - 295.9
   * - Write-back ready in
     - setup
     - 162.0
     - 161.6
     - 35.1
     - 35.2
   * -
     - hold
     - 245.3
     - 249.4
     - 198.4
     - 200.4
   * - Command in
     - setup
     - 51.9
     - 49.1
     - -4.2
     - -5.4
   * -
     - hold
     - 268.6
     - 272.5
     - 193.9
     - 196.1
   * - Command ready out
     - clock to output, max
     - 561.1
     - 593.8
     - 337.3
     - 356.9
   * -
     - clock to output, min
     - 511.0
     - 488.7
     - 316.4
     - 302.9
   * - Status out
     - clock to output, max
     - 550.5
     - 582.5
     - 334.2
     - 353.5
   * -
     - clock to output, min
     - 467.0
     - 447.1
     - 293.9
     - 281.6
   * - Status ready in
     - setup
     - 31.3
     - 24.2
     - -15.7
     - -19.8
   * -
     - hold
     - 262.4
     - 266.5
     - 186.5
     - 188.9
   * - Ring in
     - setup
     - -45.2
     - -46.6
     - -54.9
     - -55.9
   * -
     - hold
     - 160.8
     - 164.4
     - 121.9
     - 124.0
   * - Ring out
     - clock to output, max
     - 420.7
     - 446.4
     - 247.9
     - 263.0
   * -
     - clock to output, min
     - 353.3
     - 339.3
     - 216.8
     - 208.2

The inputs agree within 5 ps, except the setup of the fill inputs and of ``sts_ready``.
The outputs differ by 14 to 34 ps at SS and 9 to 22 ps at FF. We found these reasons:

* The views' clock-to-output arcs carry no OCV derate, while flat timing takes every cell
  and net from the clock port to the output 5% late or 5% early, as the constraints set.
  The input checks of the views do carry it, since they agree with flat timing.
* Flat timing drives the clock ports with the constraints' ``BUFx4_ASAP7_75t_L``, which
  adds 5.1 ps late and 3.7 ps early to ``core_clk`` at SS (3.1 ps and 2.3 ps at FF). The
  views are written without drivers and count from an ideal edge at the clock pin. This
  makes flat hold 2 to 4 ps larger and flat setup up to 3 ps smaller.
* With the derate applied to the views' clock-to-output figures and the clock driver added,
  every output agrees with flat timing within 2 ps.
* The worst fill input path runs unregistered through the top into a partition
  (``fill6_row[20]`` to the row compare behind ``fill_peek_row``). The view takes the part
  inside the partition from the partition's own timing view, and flat timing from its
  netlist and SPEF. That accounts for about 6 ps of the 7.4 ps at SS.
* ``sts_ready`` stays about 5 ps beyond the clock driver at SS and 3 ps at FF. Its paths
  stay in the top, and we have not traced this further. The views are written by the
  router's timer and flat timing by OpenSTA.

A team that times the cluster with these views should therefore derate the clock-to-output
arcs itself and include the clock port's own driver.

The raw flat figures count from the mean reference instead. The constraints choose the
register nearest the mean of every flop of the flat cluster, at SS a lane flop in
``u_part4`` (late 400.2 ps, early 345.1 ps) and at FF a packer flop in ``u_part7`` (late
270.7 ps, early 233.5 ps). An input's data therefore arrives at the port 870.2 ps after the
edge at SS for a 470 ps budget, and an output's arrival is its flat clock to output above.
Sign-off, with the partitions as views, chooses a register of the top, so these slacks
differ from its own (command in at SS, for example, 41.7 ps flat and 67.5 ps at sign-off).

.. list-table:: Flat slack against the port budgets, in ps (run ``r03-release-1.0``, ``make port-groups``)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Fill in
     - 177.2
     - 70.5
     - 388.4
     - 16.4
   * - Fill ready out
     - 424.0
     - 183.5
     - 536.4
     - 94.3
   * - Write-back out
     - 451.3
     - 93.4
     - 544.4
     - 54.4
   * - Write-back ready in
     - 109.2
     - 87.7
     - 365.1
     - 25.2
   * - Command in
     - 41.7
     - 64.6
     - 225.6
     - 29.4
   * - Command ready out
     - 297.4
     - 135.6
     - 404.8
     - 61.4
   * - Status out
     - 308.7
     - 93.9
     - 408.2
     - 40.0
   * - Status ready in
     - 66.6
     - 70.7
     - 240.1
     - 36.6
   * - Ring in
     - 5,757.7
     - 45.8
     - 5,852.3
     - 14.0
   * - Ring out
     - 5,772.6
     - 113.1
     - 5,870.7
     - 54.2

Resets
------

Both resets are active low, assert asynchronously at the cluster port and are released
synchronously inside the cluster by a two-stage synchronizer. The synchronized resets then
pass two pipeline stages to each partition, where they act synchronously. The rules below
are those of the interface document (Tupira-OPU interface, sections Clocks, resets and
modes, Reset of one domain alone, and Parameter set and commit). The specification derives
the length (Tupira-OPU specification, section Reset).

.. list-table::
   :header-rows: 1

   * - Case
     - Minimum low time
     - What the cluster does
   * - ``core_rst_n`` alone
     - 80 ns (8 ``ring_clk`` cycles) and 32 ``core_clk`` cycles, whichever is longer
     - Clears the command sequencer, step unit, status unit, bus slices and every
       partition's fill, staging, lane, write-back, row tracker and working parameter
       registers. Row sets in flight are lost and a step in progress ends without a
       record. The ring runs on, and the shadow parameter registers keep their values.
   * - ``ring_rst_n`` alone
     - The same
     - Clears the ring head, every ring node and the shadow parameter registers. Words
       in flight, words at ``ring_in`` during the reset and in the first 4 ``ring_clk``
       cycles after the release are dropped. A broadcast in progress is lost and its step
       ends with ``ERR_BROADCAST``, and no partition is armed by it.
   * - Both
     - The same, for each
     - Either may be asserted and released first, at any time. No reset, of either domain
       or both in any order, produces a commit or an arm.

Both clocks must run while a reset is held, since the length is counted in their cycles and
each domain's reset level reaches the other through a two-flop synchronizer. While
``core_rst_n`` is low, ``fill{p}_ready``, ``wb{p}_valid``, ``cmd_ready`` and ``sts_valid`` are
low, and while ``ring_rst_n`` is low, ``ring_out_valid`` is low. These outputs are gated by
the raw reset ports, so they fall with the assertion and need no clock. After a release they
stay low until the logic behind them has left reset, and a transfer offered in the first
cycle after a release is taken once the ready rises.

A start-up sequence that meets these rules is:

1. Start both clocks and assert both resets, in either order.
2. Hold both low for at least 80 ns, then release them in either order.
3. Send no ring word for 4 ``ring_clk`` cycles after the ring release, and send commands
   once ``cmd_ready`` is high.

The four-state reset check releases both resets together at 80 ns, then each one 80 ns
before the other. It finds every handshake output at 0 while its domain is in reset, and no
unknown bit on the handshake outputs or ``scan_out`` after the releases (run
``r03-release-1.0``: 3 of 3 runs, 849,940 checks, 0 faults). From run
``s03-clock-spread-2.0`` it also requires the core outputs' idle levels from 200 core cycles
after both releases, with no traffic given: ``cmd_ready`` high, ``fill{p}_ready``,
``wb{p}_valid`` and ``sts_valid`` low (1.0 and 2.0 RTL: 3 of 3 runs, 1,001,140 checks,
0 faults).

Power and IR drop
-----------------

The peak power is that of the sustained workload (``test=workload``, all lanes busy on
dense random gradients) in mode ``func`` at TT, with the activity of that simulation. Each
partition counts in the cluster with the power of its own sign-off run.

.. list-table:: Power on ``test=workload`` at TT (run ``r03-release-1.0``, sign-off power of both levels)
   :header-rows: 1

   * - Part
     - Total
     - SRAMs
     - Clock tree
     - Registers
     - Other logic
   * - One partition
     - 13.97 mW
     - 4.41 mW
     - 2.08 mW
     - 4.45 mW
     - 3.03 mW
   * - Eight partitions
     - 111.79 mW
     - 35.25 mW
     - 16.66 mW
     - 35.64 mW
     - 24.24 mW
   * - Top
     - 4.01 mW
     -
     - 1.61 mW
     - 1.65 mW
     - 0.75 mW
   * - Cluster
     - 115.79 mW
     - 35.25 mW
     - 18.27 mW
     - 37.29 mW
     - 24.99 mW

The SRAMs take 30.4% of the cluster's power in the flat IR run, which takes them at their
Liberty energy (0.55 mW a macro at the workload's access rate of 0.18 a cycle), above the
floor of 2.0 mW per access per cycle. The grid was sized for 30 mW a partition and about
260 mW for the cluster, about twice the figure above.

The flat IR run merges the top with eight copies of the partition, feeds it at the 41 VDD
and 40 VSS bumps of the floorplan and draws 1.25 times the power above (144.7 mW). It is a
static analysis. The limit is 3% of 0.63 V (18.9 mV) per rail.

.. list-table:: Static IR drop at 1.25 times the peak power (run ``r03-release-1.0``, flat IR check)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst in the top
     - Worst place
   * - VDD
     - 10.10 mV (1.60%)
     - 5.20 mV
     - ``u_part2``, at (245.6, 311.0) um
   * - VSS
     - 8.17 mV (1.30%)
     - 4.65 mV
     - ``u_part3``, at (357.1, 292.4) um

The maps are written by ``make flat-ir`` to ``build/levels/flat_ir/ir_VDD.png`` and
``ir_VSS.png``; reduced copies of this run's maps are ``runs/images/flat_ir_VDD.png`` and
``flat_ir_VSS.png``. On both rails the drop is highest in the logic column of each partition,
between the two SRAM columns. The top (spine, strips and channels) stays at or below 5.2 mV
on VDD and 4.7 mV on VSS. The SRAM columns are drawn grey, since no supply pin of the cells lies
there.

Sign-off judges each level alone at 1.0 times its own power against its share of the budget.

.. list-table:: Static IR drop per level at 1.0 times the power (run ``r03-release-1.0``, sign-off IR check)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - Top, fed at the sign-off feed points
     - 3.71 mV (0.53%)
     - 3.58 mV (0.51%)
     - 1.6%
   * - Partition, fed at its M6 pins
     - 4.63 mV (0.66%)
     - 4.06 mV (0.58%)
     - 0.8%

Scan
----

The cluster has 72 chains. Bits 8p to 8p+7 of ``scan_in`` and ``scan_out`` are the chains of
``u_part{p}``, and bits 64 to 71 are the top's own. Every flop is a scan flop except the
reset synchronizers and the first stages of the clock domain synchronizers. A chain keeps to
one clock. The scan flops of the kit have an inverting output, so a chain inverts the data
once for each flop.

.. list-table:: Chains (run ``e01-eco-1.1``, chain trace of the ECO stage and scan shift check)
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock
     - Flops a chain
   * - 8p to 8p+6
     - ``u_part{p}`` chains 0 to 6
     - ``core_clk``
     - 971 (chain 0) or 972
   * - 8p+7
     - ``u_part{p}`` chain 7
     - ``ring_clk``
     - 235
   * - 64 to 70
     - Top chains
     - ``core_clk``
     - 705 or 706
   * - 71
     - Top chain
     - ``ring_clk``
     - 725

In shift, ``test_mode`` and ``scan_en`` are high and both clocks run at 100 MHz, and every
port has 4.0 ns outside, counted from the mean arrival of its chain's clock. ``test_mode``
also bypasses the reset synchronizers, so the reset ports reach the reset pipelines directly.
Hold both resets high while the chains shift, since the partition is timed in shift with its
resets held inactive. In ``func``, ``scan_en`` and ``test_mode`` must be low, and the scan
ports are held still.

In release 1.1 one ``core_clk`` chain of each partition gained the flag flop and chain 7
gained the flag's second synchronizer stage, so each partition has two scan flops more than
in 1.0. The top's chains are unchanged, and no chain runs through a synchronizer's first
stage.

The scan shift check of ``make eco-own-checks`` flushed every chain of both levels, with
``scan_en`` and ``test_mode`` high and both clocks on one 100 MHz clock, and found each
chain's length equal to the length that the ECO stage logged (run ``e01-eco-1.1``: 72 of 72
chains, 61,970 flops shifted, against 61,954 in release 1.0).

Estimates and checks not run
----------------------------

These figures rest on estimates or abstracts:

* The SRAM (``fakeram_256x64``) has a typical timing view only. Every corner takes it with a
  derate of 10% either way on its arcs, and sign-off calls every path that touches it an
  estimate.
* The SRAM has no layout in the platform. Its GDS cell holds only the pins and labels of its
  LEF, so DRC and the traced LVS stop at its pins.
* The power comes from a simulation of ``test=workload`` without cell delays, so glitch power
  is left out. The SRAMs are taken at their Liberty energy, which is an estimate since the
  macros are uncharacterized, so the power and the IR drops are estimates as well.
* The top is signed off with the partitions as their Liberty views. The flat timing run times
  the partitions' netlists inside the top at SS and FF and found a worst setup slack of
  41.7 ps (``func``, SS) and a worst hold slack of 8.6 ps (``func``, FF) (run
  ``r03-release-1.0``).
* The timing views leave out path exceptions given with ``-through`` or ``-to``, so they can
  be tighter than the constraints.
* ASAP7 has one set of extraction rules, which serves the slow and the fast corner alike.

These checks were sampled or not run in full:

* DRC ran on sampled windows of each die, drawn by a seed: 47 of the partition's 231 windows
  and 396 of the top's 1,980 (run ``r03-release-1.0``). Markers in the rules that the kit's
  stock blocks also break are counted but not judged (14,200 in 13 rules at the partition,
  355,297 in 16 rules at the top).
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no
  device was extracted. The partition is not traced inside at the top.
* The kit has no antenna rules, so the antenna check does not apply.
* The sign-off IR check of the top used the committed feed point table, which does not match
  this run's floorplan (see Bumps and the die's M9 grid).
* The flat timing run of ``r03-release-1.0`` and ``r04-release-1.1`` timed mode ``shift``
  only in part: OpenSTA passes no clock edge through the ASAP7 clock gate's conditional arc
  once ``scan_en`` holds its SE at 1, so every register behind a clock gate was untimed in
  ``shift`` (65,291 endpoints), unseen by the check. From run ``s03-clock-spread-2.0`` the
  check reads the gates' arcs without their condition and fails on any unconstrained
  endpoint; on the layouts of 1.0 and 1.1 it then gave the same worst figures as above.

The other notes of the sign-off reports of ``r03-release-1.0`` are these.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Note
   * - Equivalence, RTL
     - both
     - Compared only with ``scan_en`` and ``test_mode`` at 0. The scan outputs are not
       compared.
   * - RTL
     - partition
     - Not a full proof: 149 of 21,954 compare points rest on 20,000 random cycles.
   * - Crossings
     - top
     - Crossings inside the partition are not seen at the top (the partition's own run
       checks them). Mode ``shift`` was not searched. ``core_rst_n``,
       ``u_core_rst_pipe.rst_out_n`` and ``scan_in`` are listed with a reason and not
       verified.
   * - Crossings
     - both
     - Structure only. Gray coding, pulse widths and the data's stability are left to the
       bench.
   * - Crossings
     - partition
     - ``part_id`` is listed as static and not verified.
   * - Constraints
     - partition
     - ``part_id`` is timed by its maximum delay alone, with no port budget.
   * - Routing
     - both
     - Nets with a non-default rule were held to the LEF's spacing, not to that rule's.
   * - Macros
     - top
     - The SRAM is not placed at this level, so its views were not compared there.
   * - Electrical
     - both
     - Neither Liberty nor the constraints limit fanout.
   * - IR
     - both
     - Static, with ideal supplies at the feed points (top) or the M6 pins (partition).
   * - Mutants
     - both
     - Mutants that change only an SRAM's idle pins, unused reads, word order or scan mode
       were set aside by rule and redrawn (10 at the top, 23 and 94 at the partition).
       Survivors: one control mutant at the top, two mutants and three control mutants at
       the partition.
