Tupira-OPU specification
========================

Tupira-OPU is the AdamW update cluster on the base die of an HBM4 training stack. Eight
copies of one hardened partition (``opu_partition``, instances ``u_part0`` to
``u_part7``) sit under a shared top (``opu_cluster``). Each partition serves four of the
stack's 32 channels. It takes DRAM row bursts of weight, gradient and both moments,
stages them in SRAM, runs them through its update lane and streams the new weight and
moments back. The top decodes commands from the die's PIM controller, derives the
bias-corrected learning rate, carries the parameter set to the partitions over the
register ring and reports completion. This document describes the two products, release
1.2 at 850 MHz (1.176 ns) and release 2.2 at 1.0 GHz (1.0 ns), and the releases they are
built on. Release 1.1 adds a guard against overflowed gradients to the lane and a flag for
it to the partition's status. Release 2.0 is a second speed grade of the same function
(section Release 2.0 speed grade), and release 2.1 is a metal-only revision of 2.0 (section
Release 2.1 step record). Releases 1.2 and 2.2 are 1.1 and 2.1 with four rules of the
partition and the top changed (section Releases 1.2 and 2.2).

Every release is built in ASAP7 and closed at SS, 0.63 V, 100 C. What is seen at the ports
and registers, including the exact arithmetic, is in the interface document. This document
gives the architecture, the floorplan, the clocking and power plans, and the derivation of
the main sizes and margins.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top level
     - ``opu_cluster``, about 15,000 instances and eight partitions
   * - Partition
     - ``opu_partition``, about 26,000 instances and eight SRAMs, ``LANES`` = 1
   * - ``core_clk``
     - 850 MHz (releases 1.1 and 1.2) or 1.0 GHz (releases 2.0, 2.1 and 2.2), setup
       uncertainty 35 ps, hold 8 ps
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 100 MHz, ``scan_en`` and ``test_mode`` high
   * - SRAM
     - ``fakeram_256x64`` of the ASAP7 platform behind ``sram_256x64``, 16.72 x 42.0 um

The platform's simulation model of ``fakeram_256x64`` ORs each write into the old word.
The project has its own model of the macro (overwrite on write, X on a clock edge without
a chip enable), which every simulation uses and which is named as the macro's model in
sign-off. Since the wrapper gates the SRAM clock with its chip enable, the read data holds
between reads, and the bank mux registers it in exactly the cycle after the read.

Partition
---------

Data flows from the fill port through the intake and the staging SRAMs into the lane, and
out through the write-back packer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``update_lane``
     - AdamW pipeline, one element a cycle, BF16 multiplies and FP32 adds, gradient guard
   * - ``stochastic_round``
     - FP32 to BF16 with 16 random bits below the BF16 LSB
   * - ``lane_lfsr``
     - 64-bit LFSR, 48 fresh bits per element
   * - ``staging_ram``
     - Eight ``sram_256x64`` in two ping-pong halves of four, and the bank mux
   * - ``fill_intake``
     - Intake buffer, framing checks, abort, the kept beat and the drain of an aborted row
       set
   * - ``row_tracker``
     - Eight row entries, one-cycle compare, ordering at the cluster port
   * - ``read_sequencer``
     - One read cycle every four elements, no bubble between halves
   * - ``writeback_packer``
     - Buffer of 40 elements, three 128-bit beats per group of eight
   * - ``ring_node``, ``param_regs``
     - Register ring node, shadow, held and working parameter registers, commit crossing
   * - ``part_control``
     - Arming, finished count, ``step_done``, ``busy``, ``fill_error``, ``param_error``,
       ``grad_zeroed``

Staging layout
~~~~~~~~~~~~~~

One half holds one row set, that is 4 x 1,024 BF16 elements or 1,024 words of 64 bits in
four SRAMs of 256 words. Elements are grouped by four into words. Group j of operand o is
stored in SRAM (o + j) mod 4 of its half, at address 4 (j div 4) + o. A 256-bit fill beat
of operand o carries groups 4b to 4b + 3, which land in four different SRAMs at the same
address 4b + o, so a beat is written in one cycle. A lane read of group j reads operand o
from SRAM (o + j) mod 4, again four different SRAMs, and the bank mux rotates the four
words back into operand order.

At one lane the read sequencer issues one read every four cycles, so each SRAM of the
half being read is busy a quarter of the time. The other half is filled at up to one beat
a cycle. A 1,024-element row set takes 1,024 cycles in the lane and at least 256 cycles
to fill, so the fill side keeps ahead whenever the channels deliver a beat in at least a
quarter of the cycles.

Lane pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

An FP32 add takes two cycles, and the BF16 rounding of its result is folded into the
second. A BF16 multiply takes one cycle when its product goes straight into an FP32 add
(the product of two 8-bit significands is exact in FP32), and two cycles when the product
is rounded for another multiply. The seed table and the Newton step cannot be pipelined
away, since each Newton operation needs the previous one's result.

Two choices shorten the Newton step against the plan's budget of 8 cycles. The seed table
stores the BF16 square of each seed beside it, so y0 x y0 is looked up instead of
multiplied (its exponent is 253 - e, and it flushes to zero for e of 253 or more, which
equals bf16(mul(y0, y0)) for every positive normal s). The lookup is short, so it shares a
cycle with the first cycle of h x p1.

.. list-table::
   :header-rows: 1

   * - Lane stages
     - Step
   * - 1
     - c1 m and c2 v, gradient guard
   * - 2, 3
     - m - c1 m and v - c2 v; g^2 rounded, then c1 g and c2 g^2
   * - 4, 5
     - Moment sums m1 and v1
   * - 6, 7
     - s = bf16(v1 + eps_t)
   * - 8, 9
     - Seed table, class of s, p2 = bf16(h x p1)
   * - 10, 11
     - q = bf16(1.5 - p2)
   * - 12, 13
     - r = bf16(y0 x q), or the result of the class
   * - 14, 15
     - mr = bf16(bf16(m1) x r), and d w
   * - 16
     - lr mr
   * - 17, 18
     - Weight sum w1
   * - 19
     - Stochastic rounding

.. list-table::
   :header-rows: 1

   * - Step
     - Plan
     - Design
   * - SRAM read and bank mux register
     - 2
     - 2
   * - Lane
     - 22
     - 19
   * - Wait for the eighth element, output register, third beat of the group
     - 10
     - 10
   * - Total, against the limit of 36
     - 34
     - 31

The latency is counted from the clock edge that performs the SRAM read of an element to
the first cycle in which the last result beat of its group (the second moment) is valid at
the partition's write-back port, with ``wb_ready`` high. At two lanes the packing wait is
6 cycles.

Gradient guard
~~~~~~~~~~~~~~

Mixed-precision training with dynamic loss scaling can deliver a gradient that has
overflowed. The lane therefore takes a gradient element as +0 before any use when its BF16
exponent field (bits 14:7) is 191 or more, that is a magnitude of 2^64 or more, infinity or
NaN. The finite range is guarded as well because g^2 overflows there and poisons the second
moment one step later. For example g = 0x5F80 with v = 0 and c2 near 0.001 gives
v' = +inf. The largest gradient that passes unchanged is 0x5F7F (exponent field 190).

A guarded element is updated exactly as the lane arithmetic gives for g = +0. Its moments
decay, and its weight takes the decay and the step of the decayed moments. A non-finite w,
m or v is not guarded and behaves as in release 1.0.

The guard is decoded from the gradient as it enters the lane. The first stage's gradient
register (``s1_g``) takes +0, and the squarer's stage register takes the class zero with its
NaN and infinity flags cleared, so g^2 = +0. The multipliers' operands and the other
stage-1 data paths are unchanged, so the pipeline depth, the lane latency of 31 cycles and
the throughput are those of release 1.0.

Each guarded element that the lane takes sets ``grad_zeroed`` in ``part_control``. The flag
is held until the next ``step_arm`` and cleared by ``core_rst_n``. It reaches STATUS bit 5
on ``ring_clk`` through a two-flop synchronizer, like the other status bits. A set and a
clear cannot meet, since ``step_arm`` follows the last write-back of the step. The
assertion ``a_guard_arm`` in ``part_control`` fails any simulation in which they do.

Write-back buffer
~~~~~~~~~~~~~~~~~

The lane has no stall. The read sequencer issues a read only when the write-back buffer
has room for every element in flight. From the read to the write into the buffer takes
21 cycles at one lane (2 for the read and the bank mux, 19 in the lane), so up to 21
elements are in flight. The packer holds two groups of eight while it sends their beats.
A buffer of 40 elements (five groups) therefore keeps the sequencer issuing every cycle
while ``wb_ready`` is high, with room for a lane of up to 24 cycles. At two lanes it holds 64 elements.

Row tracker
~~~~~~~~~~~

At most three row sets are in flight in a partition: one filling, one in the other half,
and one whose last elements are still in the lane or the write-back buffer. The tracker
has eight entries, so it never fills. Its compare is eight 24-bit equality tests and an OR
(about six gate levels), made in one cycle on the row that waits at the cluster port.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's ports are timed against the top's registers and the cluster ports that
reach it. Budgets outside the partition are counted from the mean clock arrival, like the
cluster's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Reason
   * - Fill data and tags, ``wb_taken``, ``step_arm``, both resets
     - 350 ps in
     - Launched by a top register near the partition pin
   * - ``fill_peek_valid``, ``fill_peek_row``
     - 680 ps in
     - 470 ps outside the cluster and about 210 ps of top wiring. About 460 ps are left for
       the one-cycle row compare.
   * - ``wb_ready``
     - 650 ps in
     - The cluster port through the slice's OR gate
   * - ``fill_ready``
     - 650 ps out
     - Through the top's AND gate to the cluster port, which has 470 ps outside
   * - Write-back data and tags, ``step_done``, ``busy``, ``fill_error``, ``param_error``
     - 350 ps out
     - Captured by a top register near the partition pin
   * - Ring ports
     - 3.0 ns
     - On ``ring_clk``
   * - Every port in ``shift``
     - 4.0 ns
     - Scan shift at 100 MHz

``part_id`` is tied at the top and bounded by a maximum delay of one period only.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cmd_sequencer``
     - Commands, staging copies, range checks, step control, ``step_arm``, completion
   * - ``step_unit``
     - lr_t, eps_t, c1, c2 and d with an iterative multiplier, divider and square root
   * - ``ring_head``
     - Fixed-latency pass of outside words, the internal loop, the broadcast
   * - ``status_unit``
     - Queue of four completion records
   * - ``bus_slice`` (16)
     - One register slice on each fill and each write-back bus, in the edge strips
   * - ``reset_sync`` (2)
     - Asynchronous assertion, synchronous release, bypassed by ``test_mode``

The step sequence is: set commands, start, step unit, broadcast of the parameter set and
the commit over the ring, return of the commit to the head, ``step_arm`` to all
partitions, and one completion record once every partition's row sets are finished.
A partition is armed only by ``step_arm``, never by the commit itself, so a broadcast
that is lost to a ring reset or a timeout changes no weight.

Clocking
--------

Clock tree budget
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment, at SS
     - Budget
   * - Cluster port to partition clock pin
     - 300 ps
   * - Partition pin to flop or SRAM
     - 230 ps
   * - Margin
     - 70 ps
   * - Insertion delay, cluster port to any flop
     - 600 ps at most
   * - Skew over all ``core_clk`` flops of the cluster
     - 100 ps at most

``core_clk`` enters at the west end of the spine. The top's tree runs from the spine
centre to the eight partition clock pins and to the edge strips, with equal wire to every
partition pin. The trunk along the spine is on M6, and the vertical runs on M7. The strips
are fed through the channels between partitions, where the repeaters stand, and each
strip has its own balanced branch. Clock nets of the top use double width and spacing.
Each partition builds its own tree from its pin, with the SRAM clock pins on the register
tree. Top flops are balanced to the mean arrival at partition flops. ``ring_clk`` has its
own small tree.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing between ``core_clk`` and ``ring_clk`` is one of these:

* a toggle flag through ``sync_2ff`` (commit, broadcast request and return), with the
  data it qualifies held stable from before the toggle until after it is sampled. The
  broadcast's values are the sequencer's copies, which hold across a core reset. Each
  partition samples its shadow registers into a held set within a few ``core_clk`` cycles
  of the commit's ring edge, before the next ring word can reach its node;
* a quasi-static level through ``sync_2ff`` (status bits, ``grad_zeroed`` among them, the
  other domain's reset);
* the reset ports through ``reset_sync``.

Each is bounded in the constraints by a maximum delay of one ``core_clk`` period, with
hold checks removed, so that the qualified data settles before its flag is seen.

Reset
~~~~~

Both resets assert asynchronously at the cluster port and are released synchronously by
``reset_sync``. The synchronized resets are pipelined by two register stages to each
partition, where they act synchronously, because ASAP7's scan flops have no asynchronous
reset. The minimum reset length of 8 ``ring_clk`` cycles (80 ns) covers the two
synchronizer stages, the two pipeline stages and the two-flop crossing of each reset
level into the other domain at the slower clock, with margin. Every handshake output of
the cluster is ANDed with its raw reset port.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a tall rectangle near 1:2. The SRAMs take 8 x 702 um2 = 5,618 um2. We
estimate about 4,800 um2 of cells after scan, repair and hold buffering. At 53%
utilization (cells and macros over the core) the core is (5,618 + 4,800) / 0.53 =
19,700 um2, so about 100 x 200 um. The outline is fixed at RTL freeze from the measured
area.

* Four SRAMs stand in a column along the west edge, mirrored so that their pins face
  east, and four along the east edge facing west. Each column holds two SRAMs of each
  half, so a read or a fill uses both sides. Four SRAMs of 42 um take 168 um of the
  200 um height.
* The logic fills the centre column, 100 - 2 x 16.72 - halos, about 60 um wide. Fill
  intake and write-back packing sit at the north end, the lane in the middle between the
  SRAM pins, and the ring node and control at the south end.
* Fill and write-back pins are on the north edge on M5 (about 480 pins on 100 um).
  Clock, resets, ring, control and scan pins are on the south edge near the middle.
* Partitions route on M1 to M6.

Cluster
~~~~~~~

The cluster is two rows of four partitions with the top in a centre spine. With 10 um
channels the width is 4 x 100 + 3 x 10 = 430 um. The height is two partitions, the spine
and two edge strips, 2 x 200 + 24 + 2 x 8 = 440 um.

* North row partitions are placed R0 and south row partitions MX, so that every
  partition's bus pins face the cluster edge and its control pins face the spine.
* Channels between partitions are 10 um, under the 12 um limit. They hold no functional
  logic, only routing, power, fill and the repeaters of the clock and reset.
* The spine holds the sequencer, step unit, ring head, status, reset synchronizers and
  the clock root, and reaches the west edge, which carries ``cmd_*``, ``sts_*``,
  ``ring_*``, the clocks, the resets and scan.
* An 8 um edge strip along the north and the south edge holds the bus slices, each above
  the pins of its partition, with the cluster's bus ports directly over them.
* The top routes on M1 to M7. M8 and M9 carry power only.

Power
-----

Grid
~~~~

Bumps at 50 um pitch cover the cluster, VDD and VSS alternating in both directions, and
land on M9. Each bump joins the M9 straps of its own net under its pad. The top grid is
M9 vertical, M8 horizontal and M7 vertical straps, and M7 meets the partitions' M6
straps. M8 and M9 carry nothing else, so their straps are wide and dense. Each partition
has M1 and M2 rails, M5 vertical straps and M6 horizontal straps, with M6 as its pins.
The M5 straps are denser over the SRAM columns and sparser over the centre, where the
lane-to-SRAM and fill buses run. The SRAMs' M4 supply pins are joined from M5.

IR budget
~~~~~~~~~

The target is 3% static drop per rail at 1.25 times the peak-workload power, flat from
the bumps through the partition grids. The drops of the two levels add, so the budget is
shared: at 1.0 times the power the top may take 1.6% and each partition 0.8%, since
1.25 x (1.6% + 0.8%) = 3%. Sign-off judges each level at 1.0 times its workload power
against its share, and the flat run at 1.25 times against 3%.

Power estimate
~~~~~~~~~~~~~~

The SRAM Liberty view charges 2.69 pJ for each clocked cycle, 2.29 mW per macro at
850 MHz. This is above the requirements' 2.0 mW per macro at one access per cycle, so the
Liberty figure stands. It is an estimate, since the macros are uncharacterized. We size
the grid for 30 mW a partition, about 260 mW for the cluster or 1.4 W/mm2, until the
workload run gives the sign-off figure.

Test
----

Every flop is a scan flop except the first stages of the synchronizers and the reset
synchronizers. Chains keep to one clock domain, and no chain ends on a synchronizer's
first stage. Each partition has eight chains, seven on ``core_clk`` and one on
``ring_clk``, of at most 2,000 flops each. The top has eight chains of its own, and the
partitions' chains go straight to the cluster's scan ports (72 chains). Clock gates are
ICG cells behind ``clock_gate``, with the test enable on ``scan_en``, and every gate's
enable includes its domain's reset so that a synchronous reset reaches the registers
behind it.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Partition instances
     - about 26,000 (requirements), 30,000 expected with the write-back buffer
   * - Top instances
     - about 15,000, of which about 3,600 flops in the bus slices and 3,800 port buffers
   * - Cluster
     - about 223,000 instances and 64 SRAMs
   * - Partition outline
     - about 100 x 200 um at 53%
   * - Cluster outline
     - about 430 x 440 um
   * - Throughput
     - one element per lane per cycle, ``lane_row_cycles`` = 1,024
   * - Lane latency
     - 34 of 36 cycles planned, 31 in the design
   * - Row-order match
     - one cycle
   * - Static IR at 1.0 times peak power
     - top 1.6%, partition 0.8%
   * - Vt mix
     - SLVT at most 32% of instances, LVT otherwise

Changes from release 1.0
------------------------

Release 1.0 had no gradient guard. A gradient element of infinity or NaN turned that
element's m, v and w into NaN, which stayed in the optimizer state for every later step
without any sign to the host. A finite gradient of 2^64 or more did the same one step later,
through the overflow of g^2. STATUS bit 5 read 0.

Ports, pins, pipeline depth, lane latency, throughput, the completion records and the whole
top are unchanged. Release 1.1 is built as an ECO on the routed 1.0 partition, as described
in the integration notes (Tupira-OPU integration notes, section Release 1.1).

Release 2.0 speed grade
-----------------------

Release 2.0 is a second speed grade of release 1.1. It has the 1.1 function, gradient guard
and ``grad_zeroed`` included, with ``core_clk`` at 1.0 GHz (1,000 ps) at SS, 0.63 V, 100 C.
It is a new base, built at both levels from synthesis, and it places spare cells so that a
later fix can be made in metal alone. At the cluster ports 2.0 is cycle-identical to 1.1,
with the same accept cycles, latencies and record timing (Tupira-OPU interface, section
Speed grades).

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1
     - 2.0
   * - ``core_clk``, ``func``, at SS 0.63 V 100 C
     - 1,176 ps
     - 1,000 ps
   * - Uncertainty, setup and hold
     - 35 ps, 8 ps
     - 35 ps, 8 ps
   * - OCV
     - 5%
     - 5%
   * - ``ring_clk``
     - 10 ns
     - 10 ns
   * - Both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - Fill and write-back ports, external delay
     - 470 ps
     - 470 ps
   * - Command and status ports, external delay
     - 650 ps
     - 650 ps
   * - Ring ports
     - 4.0 ns
     - 4.0 ns
   * - Clock insertion, cluster port to any flop
     - 600 ps at most
     - 600 ps at most
   * - Skew over all ``core_clk`` flops
     - 100 ps at most
     - 100 ps at most

The external delays stay in picoseconds, so the whole 176 ps comes out of the share inside
the cluster. It falls from 706 ps to 530 ps on the fill and write-back ports and from
526 ps to 350 ps on the command and status ports. The crossing bounds of one core period
become 1,000 ps, and so do the other one-period bounds (the reset ports, the scan ports in
``func`` and ``part_id``).

The constraints of 2.0 are files of their own (``constraints/opu_partition_1ghz.sdc``,
``opu_cluster_1ghz.sdc`` and ``opu_cluster_1ghz_shift.sdc``). The 1.x files are unchanged,
so every 1.x stage keeps its stamp.

RTL for speed
~~~~~~~~~~~~~

Four interface paths of 1.1 lose the full 176 ps, since their outside delay is fixed.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.1 slack at 1,176 ps
     - At 1,000 ps
     - Treatment
   * - ``cmd_data`` opcode to ``cmd_ready`` and the credit
     - +67.5 ps (top sign-off)
     - about -108 ps
     - RTL
   * - ``sts_ready`` into the record queue
     - +66.6 ps (flat)
     - about -109 ps
     - RTL
   * - ``wb_ready`` through the write-back slice to the packer
     - +109.2 ps (flat)
     - about -67 ps
     - Layout and sizing, partition budget from the flat arrival
   * - ``fill_peek_row`` to the row compare and ``fill_ready_q``
     - +177.2 ps (flat)
     - about +1 ps
     - Layout and sizing, partition budget from the flat arrival

The speed patch (``speed/rtl.patch``) is applied after the 1.1 patches to a copy of the
sources in ``build/speed/src``. It changes two units of the top:

* In ``cmd_sequencer`` the next credit and ``cmd_ready`` are computed from registered state
  as candidates (credit plus one, credit minus one, and their tests for zero). The class of
  the accepted command (a start, or a command that takes a record slot) and ``rec_pop``
  only select among them at the flops.
* In ``status_unit`` every next value of ``entry_valid``, ``entry_data`` and ``count`` is
  built twice from registered state, once for ``sts_ready`` low and once for it high, and
  ``sts_ready`` alone selects. The queue's clock gate now opens while entry 0 holds a
  record, so ``sts_ready`` no longer reaches the gate. The queue clock therefore runs in
  every cycle in which a record waits, at a small cost in power.

A second entry in each write-back slice, which would give the packer its ready from a
register, is not made. With that entry the packer sends its next beat a cycle early or late
against 1.1 when the port stalls, its group credit returns early, and the read sequencer
then issues its reads in other cycles. In ``test=row_order`` the traces part in partition 0
at cycle 1204, the credit is 4 instead of 2 at cycle 1206, the write-back beats differ
(cycle 1506 against 1523), and the equivalence check against 1.1 fails first at
``u_part0.wb_ready``. The bench still passed, so it would not have caught the change. A
cycle-neutral form needs a change inside the partition, in when the packer returns its
group credit. The path is closed by layout and sizing instead, with the partition's
``wb_ready`` budget taken from the flat arrival.

The locked 1.1 bench (12 runs) passes on the 2.0 sources at 1.176 ns and at 1.0 ns, and the
port traces of all 12 runs are identical to those of 1.1 in every core cycle at both
periods. The equivalence check of the 2.0 top netlist against the 1.1 top RTL passes. The
lane latency stays at 31 cycles (limit 36), and the four-state reset check passes.

Floorplan, Vt and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition outline (100.062 x 200.070 um of core, die 20,672 um2), the cluster outline,
the channels, the SRAM places, the pins with their edges, layers and order, and the bump map
are those of 1.x. The abstract of either grade therefore fits the same slot on the die.

The base library is LVT. SLVT cells come only from repair and sizing, at most 32% of each
level's instances and of the cluster's. RVT is not used.

Each level places groups of spare cells after global placement. The partition places them
right after the scan stitch, so that the spare flops stay out of the chains. The top places
them once the design is placed, and then legalizes. A group holds these cells of the LVT
library:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
   * - Inverter
     - ``INVx2``
     - 2
   * - NAND2
     - ``NAND2x1``
     - 2
   * - NOR2
     - ``NOR2x1``
     - 2
   * - AOI22
     - ``AOI22x1``
     - 1
   * - OAI22
     - ``OAI22x1``
     - 1
   * - Buffer
     - ``BUFx4``
     - 1
   * - Scan flop
     - ``SDFHx1``
     - 1
   * - Tie low
     - ``TIELOx1``
     - 1, holding every gate input and the flop's D, SI and SE low

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Share
     - Anchor classes
     - Bins
   * - Partition
     - 27
     - 297 (270 spares, 27 ties)
     - about 1% of about 31,000
     - lane stages ``g_lane*``, control ``u_control*``, ``u_param_regs*``,
       ``u_sequencer*``, ``u_tracker*``, ring ``u_ring_node*``, ports ``u_intake*``,
       ``u_packer*``
     - 4 x 8
   * - Top
     - 22
     - 242 (220 spares, 22 ties)
     - about 1% of about 24,000
     - ports ``u_fill_slice*``, ``u_wb_slice*``, control ``u_cmd_sequencer*``,
       ``u_step_unit*``, ``u_status_unit*``, ring ``u_ring_head*``
     - 6 x 6

Half of the groups sit by an anchor flop of the classes where a fix is most likely, and the
other half are spread over the core in a grid of bins. Gates and ties are dont_touch. The
flops are left free so that the tree builder can use them. Each spare flop takes the clock
port of its anchor (``core_clk`` or ``ring_clk``), and the tree builder puts it on a leaf of
its neighbourhood. The cells are named ``spare_gNN_KIND``, with KIND one of ``inv0``,
``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi``, ``oai``, ``buf``, ``flop`` and
``tie``, and the QN of each flop is on a net of its own, ``spare_gNN_q``.

The spare flops are outside the scan chains. Their D, SI and SE are held low, so they load
0 in every mode. A fix that uses one connects D and QN, and can link it into a chain by a
metal change.

Power grid
~~~~~~~~~~

At 1.1's 0.661% the partition would reach about 0.78% of its 0.8% share at 1.0 GHz. Its
worst points (VDD at 19.2, 76.4 um, and VSS at ``u_staging.element_q[175]``) lie in the
bank-mux logic east of the west SRAM column, where the rails between the column's halo
(18.3 um) and the first centre M5 strap (28.1 um) are fed from one side.

The 2.0 grid therefore has two more core M5 pairs, VDD and VSS, each 0.12 um wide and
0.072 um apart, over the full height at the inner edge of each SRAM column. At the west
column VSS is at x = 18.700 um and VDD at 18.892 um, east of the halo edge at 18.3 um. At
the east column VSS is at 83.210 um and VDD at 83.402 um, west of the halo edge at
83.92 um. The floorplan stage's hook ``flow/partition/power_columns.tcl`` takes up the 1.x
grid and builds it again with the pairs.

The grid is checked on the placement with the planned power of 2.0, fed from the M6 pins.
The plan is 36 mW a partition: the 30 mW of 1.x at 1.0 GHz with the SLVT leakage at its
cap, and each SRAM at 2.69 pJ a cycle at 1.0 GHz.

.. list-table:: Partition grid check at 36 mW (``make ir-grid-1ghz``)
   :header-rows: 1

   * - Grid
     - VDD, 1.00 x
     - VSS, 1.00 x
     - VDD, 1.25 x
     - VSS, 1.25 x
   * - 1.1
     - 0.84%
     - 0.95%
     - 1.05%
     - 1.18%
   * - 2.0
     - 0.77%
     - 0.90%
     - 0.96%
     - 1.12%

These are planned-power figures on the floorplan grid, not sign-off figures. The planned
power is more than twice the workload power of 1.0 (13.97 mW a partition at 850 MHz,
Tupira-OPU integration notes, section Power and IR drop), so the two grids are compared
with each other and not with the share. Sign-off takes the workload's power, and the shares
stay those of 1.x (0.8% a partition and 1.6% for the top at 1.0 times, 3% flat at 1.25
times).

Partition port budgets at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived again from the flat arrivals at the partition pins of
the 1.1 top under the 2.0 constraints, at SS. Each arrival is the latest at any copy's first
load, counted from the mean ``core_clk`` arrival at the partitions' registers (402.8 ps).
The table of arrivals is in the integration notes (Tupira-OPU integration notes, section
Partition budgets of release 2.0).

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Reason
   * - ``fill_peek_valid``, ``fill_peek_row``
     - 600 ps in
     - Flat arrival 571.2 ps. About 365 ps are left for the one-cycle row compare. With the
       680 ps of 1.x the path missed by 41 ps.
   * - ``wb_ready``
     - 680 ps in
     - Flat arrival 671.8 ps, the cluster port through the slice's OR gate
   * - Fill data and tags, ``wb_taken``, ``step_arm``, both resets
     - 350 ps in
     - Launched by a top register near the partition pin. The flat arrivals of the fill
       data, ``wb_taken`` and ``step_arm`` are at most 227.3 ps.
   * - ``fill_ready``
     - 650 ps out
     - The top and the outside need 589.4 ps before the next mean edge
   * - Write-back data and tags, ``step_done``, ``busy``, ``fill_error``, ``param_error``
     - 350 ps out
     - Captured by a top register near the partition pin
   * - Scan ports in ``func``
     - 350 ps
     - Unchanged from 1.x
   * - Ring ports
     - 3.0 ns
     - On ``ring_clk``
   * - Every port in ``shift``
     - 4.0 ns
     - Scan shift at 100 MHz

The arrivals are those of the 1.1 top. The flat timing of the 2.0 layouts at SS and FF
times these paths through both levels, whatever the budgets.

Release 2.1 step record
-----------------------

Release 2.1 is the first revision of the 2.0 grade, and release 2.2 is built on it.
It changes the precedence of two error codes in the step record and adds a revision field
to the head's ``CONFIG`` register. Both changes are made in metal on the final 2.0 top, so
its base layers are those of 2.0 with the same cells in the same places, and the partition
is the 2.0 partition (Tupira-OPU integration notes, section Release 2.1). Release 2.0
stays buildable as the start of 2.1, and release 1.1 is unchanged.

Record precedence
~~~~~~~~~~~~~~~~~

A step can end with a framing error in one partition and, in another partition or the same
one, a ``step_arm`` that found no committed parameter set. In 1.1 and 2.0 the record then
gives ``ERR_FILL`` (4), since the lower code wins, and its fill error bits name the
partitions that aborted row sets. Nothing in that record shows that a partition did
nothing. Its rows were not updated and its fills wait at the port with ``fill_ready`` low,
so a host that resends only the aborted row sets takes the step as applied.

In 2.1 and 2.2 ``ERR_PARAM`` (5) is reported ahead of ``ERR_FILL`` (4) when both apply, and
the fill error bits [23:16] are given as before.

.. list-table::
   :header-rows: 1

   * - Step ends with
     - 1.1, 1.2 and 2.0 code
     - 2.1 and 2.2 code
     - Fill error bits
   * - Neither
     - ``ERR_NONE``
     - ``ERR_NONE``
     - 0
   * - Framing error only
     - ``ERR_FILL``
     - ``ERR_FILL``
     - set
   * - Parameter error only
     - ``ERR_PARAM``
     - ``ERR_PARAM``
     - 0
   * - Both
     - ``ERR_FILL``
     - ``ERR_PARAM``
     - set

The codes, the record format and every other precedence are unchanged. ``ERR_T_ZERO``,
``ERR_BETA`` and ``ERR_BROADCAST`` end a step before any partition is armed, so they never
meet the other two. A step with only one of the two errors gives the same record as in 2.0.
No accept cycle, latency or record timing at the cluster ports changes, and the head's
``RECORD`` register shows the same record as ``sts_data``.

The code is formed in ``cmd_sequencer`` from the registered copies of the partitions'
flags (``param_error_q`` and ``fill_error_q``), before the record enters the status queue.
The queue and its ``sts_ready`` logic are those of 2.0.

1.1, 1.2 and 2.0 keep the old rule. The interface therefore gives a host rule that holds
on every release (Tupira-OPU interface, section Release 2.1).

Revision field
~~~~~~~~~~~~~~

The head's ``CONFIG`` register (node 8, address 0x00) gains a revision field in bits [11:8].
It reads 0 in 1.1, 1.2 and 2.0, where those bits were always 0, and 1 in 2.1 and 2.2. The
field is a constant in the read-data logic of ``CONFIG`` in ``ring_head``, so it is made in
the same metal change. Bits [3:0] (8 partitions) and [5:4] (``LANES``) are unchanged, and
the partition's own ``CONFIG`` (0x09) is not touched.

Sources
~~~~~~~

The 2.1 change is one patch (``metal/rtl.patch``), applied after the 1.1 and speed patches
to a copy of the sources in ``build/metal/src``. It changes the step code in
``cmd_sequencer`` and the ``CONFIG`` read in ``ring_head``. The reference model covers
the lane and the step unit but not the records, so it does not change.

The bench of 2.0 treats a record with ``ERR_PARAM`` and nonzero fill error bits as a fault,
so 2.1 needs a changed record check. Verification of 2.1 must reach every row of the table
above, read ``RECORD`` beside ``sts_data``, and read the revision field.

Releases 1.2 and 2.2
--------------------

Release 1.2 is release 1.1, and release 2.2 is release 2.1, with four rules of the partition
and the top changed. Codes, record format, record precedence, the ``CONFIG`` fields (the
revision reads 0 in 1.2 and 1 in 2.2), latencies and accept cycles are those of 1.1 and 2.1.
The interface states the rules as they now are, and lists what the older releases do
(Tupira-OPU interface, section Releases 1.1, 2.0 and 2.1). Each product is laid out anew at
both levels (Tupira-OPU integration notes, section Releases 1.2 and 2.2).

The changes are one RTL patch for each grade, ``fix/rtl_1.1.patch`` on the 1.1 sources and
``fix/rtl.patch`` on the 2.1 sources, and ``fix/rtl_record_drain.patch`` on either, applied in
the build folder like those of the earlier releases. They touch ``fill_intake``, ``part_control``, ``param_regs`` and their wiring in
the partition, and ``cmd_sequencer`` and ``status_unit`` in the top. The step unit is
unchanged.

Drain and busy
~~~~~~~~~~~~~~

After an abort, ``fill_intake`` keeps the aborted row marked until the next row set opens,
and the aborted row set drains until the port has counted its 256th beat, a beat of another
row waits at the port, or beat 0 of an operand that it had begun starts the row again.
Beats that continue the aborted row set are dropped without a framing error. A row set that
the source ended short drains until the row is sent again, and beat 0 of an operand that the
aborted row set had not begun never opens a row set.

While the aborted row set drains, the port takes a beat only after it was seen waiting there,
and only if it carries the aborted row, whether or not the partition may open a row set. A
beat of another row ends the drain and clears the count of beats that the aborted row set
still owes, so the port takes it only as the first beat of a row set, after the row tracker
comparison.

The partition keeps two busy levels:

* STATUS bit 1 includes the drain. The partition is idle, for the copy of a committed
  parameter set, only while it is low. No set is copied, and no ``step_arm`` arms the
  partition, while an aborted row set drains.
* The ``busy`` port toward ``cmd_sequencer`` leaves the drain out. The step record waits for
  every partition's ``step_done`` and for its row sets in flight, and never for a drain.

Broadcast under a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer takes copies of the broadcast's values (lr_t, eps_t, c1, c2, d, the seed and
the eight row-set counts) when it takes the step unit's result, and of the seed's valid mark
when it raises the broadcast request. The head places their words until its request level
falls, which follows a core reset only through a two-flop synchronizer on ``ring_clk``. No
reset clears the copies, so a core reset never changes a word that the head is placing. The
staging values of the set commands are still cleared by ``core_rst_n``.

``RECORD`` after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is posted on the core side, and the ring reset reaches that side through a two-flop
synchronizer. A record posted before the reset, as that side sees it, is never handed to the
head after the release, so ``RECORD`` reads 0 until the next record. This holds also for a
record that waits behind the hand-over of an earlier one: the falling edge of the
synchronized ring level clears the pending send. A record posted while
the ring domain is in reset is handed over after the release, which lets the host read the
``ERR_BROADCAST`` record of a broadcast that the reset cut.

Parameter capture
~~~~~~~~~~~~~~~~~

``param_regs`` samples the shadow registers and the seed-new mark into a held set on each
change of the synchronized commit flag, at once. The held set is copied into the working
registers once the partition is idle, and the random-bit generators are loaded at that copy
if any commit since the last copy carried a new seed. The working registers therefore take
only values that were written over the ring, whatever ring writes follow the commit.

Verification
~~~~~~~~~~~~

Verification of 1.2 and 2.2 must show these cases at the cluster ports on both grades. The
fill cases run in every partition at once, each with a row of its own, and are checked per
partition.


* Row R aborted at its ninth beat by a beat of another row with beat index 8, whose other
  247 beats then come one every 40 to 47 core cycles, one operand at a time in turn.
  STATUS reads busy 1 through the drain.
  A ``START`` sent right after that step's record gives ``ERR_PARAM`` with fill error bits 0,
  and no partition shows ``fill_error`` after that arm. The resend of R, queued whole behind
  the remaining beats, waits at the port, and the next ``START`` updates R and writes it back
  once, with the right data and ``ERR_NONE``.
* Row R sent with 255 beats (one beat of the third operand missing) gives ``ERR_FILL`` with
  every fill error bit set. A ``START`` with count 1 and the resend of R (256 beats) then
  update R and write it back once, in that step or, in a partition whose STATUS shows
  ``param_error`` after it, in the step after it. Every step ends with a record, and
  ``cmd_ready`` returns after each.
* Row R cut short after beat 0 of an operand that the aborted row set had not begun, and
  the resend of R starting with that operand, whose beat 0 starts the row again. R is
  written back once. The case runs four times, so that each partition cuts each operand.
* A commit carrying a new seed that reaches the partitions while they drain, followed on
  the ring by writes to ``LR_T`` and ``SEED`` of every partition. The step uses the
  committed values, and the next commit loads the later ones.
* A core reset during the broadcast, after which each partition register 0x00 to 0x06
  holds its earlier value or the value of a broadcast word that reached it.
* A ring reset just after a record is posted, after which ``RECORD`` reads 0, and a record
  posted while the ring domain is in reset, which shows after the release.
* Two records posted back to back, or one posted just after the release of a core reset,
  followed by a ring reset 0 to 1.5 ring cycles after the last of them is valid, at 24
  points each. ``RECORD`` then reads 0 six ring cycles after the release, and shows the next
  record.
* With a count of 3 and ``wb_ready`` held low, row A whole, then row B with 255 beats (one
  beat of the third operand missing), then row A again. The second A's first beat waits at
  the port until the cycle after the last write-back beat of the first A, the drained beats
  of B are each taken only after they were seen at the port, both row sets of A are written
  back with the right data, and the step ends with ``ERR_FILL``. The case runs again with a
  wrong beat index on one beat of B and the rest of B left out.
* The crossing check of both levels, with the waivers of the broadcast's values and of the
  parameter capture resting on the copies and the held set described above.
