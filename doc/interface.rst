Tupira-OPU interface
====================

This document states what is seen at the ports and registers of ``opu_cluster`` and of its
hardened partition ``opu_partition`` in the two products, release 1.2 at 850 MHz and
release 2.2 at 1.0 GHz. It is the reference for the testbench and for integration. Where the
earlier releases 1.1, 2.0 and 2.1 differ, the sections Release 2.1 and Releases 1.1, 2.0
and 2.1 say so. The architecture and the derivation of sizes and budgets are in the
specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``core_clk``
     - 850 MHz (1.176 ns) in releases 1.1 and 1.2, 1.0 GHz (1.0 ns) in releases 2.0, 2.1
       and 2.2. Every port except the ring ports is timed on it.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - Active low. Asserts asynchronously at the cluster port and is released
       synchronously to ``core_clk``.
   * - ``ring_rst_n``
     - Active low. Asserts asynchronously and is released synchronously to ``ring_clk``.
   * - ``scan_en``, ``test_mode``
     - Both low in functional mode. In scan shift (``shift``) both are high and both
       clocks run at 100 MHz.

Each reset must be held low for at least 8 ``ring_clk`` cycles (80 ns) and at least 32
``core_clk`` cycles (37.6 ns at 850 MHz, 32 ns at 1.0 GHz), whichever is longer, so 80 ns
holds at both grades. This covers the two-stage reset synchronizer, the two pipeline stages
from the spine to each partition, and the two-flop synchronizers that carry each domain's
reset level into the other domain. The two resets may be asserted and released in any order
and at any time.

No port accepts or presents a transfer while the logic behind it is in reset.
``fill{p}_ready``, ``wb{p}_valid``, ``cmd_ready`` and ``sts_valid`` are low whenever
``core_rst_n`` is low, and ``ring_out_valid`` is low whenever ``ring_rst_n`` is low.
After the release they stay low until the logic behind them has left reset. A transfer
offered in the first cycle after a release is accepted as soon as the ready rises, and
is never lost.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``core_rst_n`` alone clears the command sequencer, the step unit, the status unit,
  the bus slices and every partition's fill, staging, lane, write-back, row tracker and
  working parameter registers. Row sets in flight are lost and are never written back.
  A step in progress ends without a completion record. The ring keeps running, and the
  shadow parameter registers on ``ring_clk`` keep their values. A core reset in the middle
  of a broadcast leaves each partition register 0x00 to 0x06 at its earlier value or at the
  value of a broadcast word that reached it, never at 0 and never at a mix of the two. A
  reset of the core domain never produces a commit or an arm (see Parameter set and
  commit).
* ``ring_rst_n`` alone clears the ring head, every ring node and the shadow parameter
  registers. Words in flight on the ring, words that arrive at ``ring_in`` while the
  ring is in reset and words that arrive in the first 4 ``ring_clk`` cycles after the
  release are dropped, since the ring has no backpressure. A broadcast in progress is
  lost, and its step ends with the error record ``ERR_BROADCAST`` (see Completion
  records). A ring reset released before the step unit finishes only delays the
  broadcast. One still active then loses it (``ERR_BROADCAST``). No partition is armed by
  a broadcast that was lost. A step whose broadcast had already completed runs on and
  completes normally. A reset of the ring domain never produces a commit.

The lane's random-bit generator is reset by ``core_rst_n`` to the seed value 0 (see
Stochastic rounding).

Speed grades
~~~~~~~~~~~~

Release 2.2 runs the function of release 1.2 with ``core_clk`` at 1.0 GHz. At the cluster
ports every transfer is accepted in the same ``core_clk`` cycle, and every latency and the
timing of every completion record are the same number of cycles, so a controller needs no
knowledge of the grade for its timing. The grades differ in one rule of the step record
and in the revision field of the head's ``CONFIG`` register (section Release 2.1). Release
2.0 runs the function of 1.1 in the same way and has neither difference.

A figure counted in ``core_clk`` cycles is shorter in time at 1.0 GHz. Where this document
gives a time-out, a wait or a latency in ``core_clk`` cycles, it gives the time at both
grades. Figures in ``ring_clk`` cycles and the budgets outside the cluster are the same at
both grades.

Cluster ports
-------------

The index p runs from 0 to 7 and names partition ``u_part{p}``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``fill{p}_valid``
     - in
     - 1
     - core
     - Fill beat valid
   * - ``fill{p}_data``
     - in
     - 256
     - core
     - 16 BF16 elements, element 16 x beat + i in bits [16i+15:16i]
   * - ``fill{p}_row``
     - in
     - 24
     - core
     - DRAM row address of the row set
   * - ``fill{p}_operand``
     - in
     - 2
     - core
     - 0 weight, 1 gradient, 2 first moment, 3 second moment
   * - ``fill{p}_beat``
     - in
     - 6
     - core
     - Beat index within the operand's row, 0 to 63
   * - ``fill{p}_ready``
     - out
     - 1
     - core
     - Fill beat accepted when valid and ready are both high
   * - ``wb{p}_valid``
     - out
     - 1
     - core
     - Write-back beat valid
   * - ``wb{p}_data``
     - out
     - 128
     - core
     - 8 BF16 results, element 8 x beat + i in bits [16i+15:16i]
   * - ``wb{p}_row``
     - out
     - 24
     - core
     - Row address of the row set
   * - ``wb{p}_operand``
     - out
     - 2
     - core
     - 0 weight, 2 first moment, 3 second moment
   * - ``wb{p}_beat``
     - out
     - 7
     - core
     - Group index, 0 to 127
   * - ``wb{p}_ready``
     - in
     - 1
     - core
     - Write-back beat taken when valid and ready are both high
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 64
     - core
     - Command stream from the PIM controller
   * - ``cmd_ready``
     - out
     - 1
     - core
     - Command accepted when valid and ready are both high
   * - ``sts_valid``, ``sts_data``
     - out
     - 1, 32
     - core
     - Completion records
   * - ``sts_ready``
     - in
     - 1
     - core
     - Record taken when valid and ready are both high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 46
     - ring
     - Register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 46
     - ring
     - Register ring output
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     -
     - Clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     -
     - Resets, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72 each
     -
     - Scan chains. Bits 8p to 8p+7 are the chains of ``u_part{p}``, bits 64 to 71
       the chains of the top logic.

Every handshake is valid/ready. A source must hold valid and the payload stable until
the transfer is taken, and a sink may raise or lower ready at any time.

Budgets outside the cluster, counted from the mean clock arrival at the registers, are
470 ps on the fill and write-back ports, 650 ps on the command and status ports and
4.0 ns on the ring ports. In ``shift`` every port has 4.0 ns.

Partition ports
---------------

``opu_partition`` has the fill, write-back, ring, clock and scan ports of one
partition of the cluster, without the index, and these in addition.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_rst_n``
     - in
     - 1
     - core
     - Synchronous reset, already synchronized and pipelined by the top
   * - ``ring_rst_n``
     - in
     - 1
     - ring
     - Synchronous reset, already synchronized and pipelined by the top
   * - ``part_id``
     - in
     - 3
     - static
     - Partition index, tied at the top
   * - ``fill_peek_valid``, ``fill_peek_row``
     - in
     - 1, 24
     - core
     - The beat that waits at the cluster port, passed through the top unregistered
   * - ``wb_taken``
     - in
     - 1
     - core
     - One cycle after a write-back beat of this partition was taken at the cluster port
   * - ``step_arm``
     - in
     - 1
     - core
     - One-cycle pulse from the command sequencer that arms the partition for a step
   * - ``step_done``
     - out
     - 1
     - core
     - High when every armed row set is finished, low from the cycle after the next
       ``step_arm``
   * - ``busy``
     - out
     - 1
     - core
     - High while any row set is in flight. The drain of an aborted row set (see Fill
       protocol) is not included, unlike STATUS bit 1.
   * - ``fill_error``
     - out
     - 1
     - core
     - Sticky framing error of this step, cleared by the next ``step_arm``
   * - ``param_error``
     - out
     - 1
     - core
     - Set by a ``step_arm`` that found no committed parameter set, cleared by the next
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - Chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``

At the top, ``fill{p}_ready`` is the partition's registered ``fill_ready`` ANDed with the
``core_rst_n`` port, and the fill bus slice registers data, tag and the accepted valid
into the partition one cycle after the cluster port. The write-back slice registers data,
tag and valid, its ready toward the partition is ``!valid_q || wb{p}_ready``, and it
reports each beat taken at the cluster port on ``wb_taken`` one cycle later.

Fill protocol
-------------

A row set is one 1,024-element BF16 row of each of the four operands, with one row tag.
It arrives as 256 beats: 64 beats for each operand, beat b carrying elements 16b to
16b+15. Beats of the four operands may interleave in any order, and each operand's beats
arrive in beat order 0 to 63. All 256 beats of a row set arrive before the first beat of
the next.

Framing is checked on every beat. A row set is open from its first accepted beat until
each operand has all 64 beats, when it closes and is queued for the lane. These beats
are framing errors:

* a beat whose row differs from the open row set's row;
* a beat whose beat index is not the next one expected for its operand (a repeated,
  skipped or out-of-order beat).

When no row set is open, a beat whose beat index is not 0 is a framing error, unless it
continues an aborted row set (below). It is dropped and sets ``fill_error``.

A framing error aborts the open row set. Its data is never written back, its staging
half is freed, and its row tracker entry is released at once. The aborted row set counts
as finished for ``step_done``, and the partition's sticky ``fill_error`` is set. A beat of
another row with beat index 0 is kept: it opens the next row set once its row has passed
the row tracker comparison. Any other beat that caused an abort is dropped.

The port can take up to two beats after a beat that causes a framing error before the
partition has seen the error. Each is handled like a kept beat: if it opens a row set, its
row is compared from the intake buffer.

The aborted row stays marked until the next row set opens, also across a ``step_arm``.
While it is marked, the beats of that row are handled as follows:

* A beat that continues the aborted row set, with a beat index at or above the next index
  expected for its operand, is dropped without a framing error, and the expected index of
  its operand moves past it. Beat 0 of an operand that the aborted row set has not begun
  is such a beat, and it never opens a row set.
* Beat 0 of an operand that the aborted row set has begun (at least one beat of that
  operand arrived before the abort or since) starts the row again. It opens a new row set
  once the partition may open one and its row has passed the row tracker comparison.
* Any other beat whose beat index is not 0 is dropped as a framing error.

The aborted row set drains from its abort until the first of these:

* the port has counted the 256th beat of the aborted row set;
* a beat of another row waits at the cluster port;
* a beat of the aborted row starts the row again.

While it drains, the port takes only beats of the aborted row, each only after it was seen
waiting at the port, which gives at most one beat every two cycles. A beat of another row
that ends the drain is the first beat of a row set, and it is taken only as Row ordering
allows. STATUS bit 1 (busy) is high through the drain. A beat that starts the row again
while the partition may not open a row set (it is not armed, or its armed count has
already been opened) waits in the partition. Where the port's count has not
ended the drain, the port can take the next beat of the row before the partition has seen
the restart, and that beat waits behind it. ``fill_ready`` then stays low and STATUS busy
is low until a ``step_arm`` that arms the partition lets it open.

No beat of an aborted row set is ever written back. A source that gives a row set up
before its 256th beat must begin the next row set of that row with the operand that the
broken row set began with. A source that sends the row again then loses only the broken
row set, and every step ends with a record.

The partition sees each beat one cycle after the cluster port took it, and must take
every such beat. It counts the beats taken at the port itself (``fill_peek_valid`` and
its own ``fill_ready``), so that ``fill_ready`` is low in the cycle after the 256th beat of
a row set was taken, and it keeps room for every beat that can be in flight after it
lowers ``fill_ready``.

At most three row sets are in flight in a partition (one filling and two staged or in
the lane). ``fill_ready`` is low while the partition is not armed, while the armed count
of row sets has already been opened, and while the staging half for the next row set is
not free. The beats of the aborted row that the port takes during a drain are the only
exception.

Row ordering
~~~~~~~~~~~~

The row tracker holds the row addresses of up to eight row sets whose write-back is not
finished. The ordering point is the cluster port. When no row set is open,
``fill_ready`` stays low until the row of the beat waiting at the cluster port
(``fill_peek_row``, with ``fill_peek_valid``) has been compared with every valid entry,
which takes one cycle. Without a match, ``fill_ready`` rises, the beat is accepted and
its row takes an entry. With a match, ``fill_ready`` stays low until that entry is
released. An entry is released in the cycle after ``wb_taken`` reports the last (384th)
write-back beat of its row set, or when its row set is aborted. With no match and a free
staging half, the next row set's first beat is taken at the earliest 4 ``core_clk`` cycles
(4.70 ns at 850 MHz, 4.0 ns at 1.0 GHz) after the 256th beat of the last.

So no first beat of row R is accepted at the cluster port while a write-back beat of
an earlier row set of R has not been taken at the cluster port. A beat kept after a
framing error is compared from the intake buffer instead of the port, and is not written
into staging before its row has passed the comparison.

Write-back protocol
-------------------

Row sets are written back in the order in which they were filled. Each row set gives
384 beats: for each group of 8 elements (beat index 0 to 127, in order) three beats, of
operand 0 (new weight), operand 2 (new first moment) and operand 3 (new second moment),
in that order. The data of beat g carries elements 8g to 8g+7. The row field is the row
set's row.

The lane latency, from the SRAM read of an element to the cycle in which the last
result beat of its group is valid at the partition's ``wb_valid``, is at most 36
``core_clk`` cycles (42.4 ns at 850 MHz, 36 ns at 1.0 GHz) while ``wb_ready`` stays high.

Throughput
~~~~~~~~~~

The lane retires one element a cycle. Once a row set is staged and the write-back port
is not stalled, a partition writes back a row set every 1,024 cycles (1.20 us at 850 MHz,
1.02 us at 1.0 GHz) with no bubble between row sets.

Step protocol
-------------

A step is started by commands, and every partition runs it on the row sets that it is
given. The sequence is:

1. The controller writes the set commands and one count command for each partition.
2. A start command with step number t makes the step unit derive lr_t and eps_t, after
   which the ring head broadcasts the parameter set, each partition's row-set count and
   a commit word.
3. When the commit word has returned to the head, the sequencer sends ``step_arm`` to
   every partition at once. Each partition is armed for its count of row sets.
4. Fills are accepted only while a partition is armed and below its count. When every
   partition's row sets are finished (written back or aborted), the sequencer posts one
   completion record. It does not wait for the drain of an aborted row set.

The step unit finishes at most 1,441 ``core_clk`` cycles (1.70 us at 850 MHz, 1.44 us at
1.0 GHz) after the cycle in which ``START`` is accepted. The figure was counted state by
state through the unit's sequence for its longest case, t = 2^32 - 1 with beta1 and beta2
both 0x3F7FFFFF. The time grows with the number of bits and of ones in t.

A start command is held (``cmd_ready`` low) from the start until its record has been
posted. Fills offered before a partition is armed wait at the port with ``fill_ready``
low, so the row sets of step t+1 never use step t's parameters.

Zeroed gradients
~~~~~~~~~~~~~~~~

A gradient element of 2^64 or more, infinity or NaN is taken by the lane as +0 (see Lane
arithmetic). It does not stop the step, and the completion record does not report it.
Every partition that took such an element in the step sets ``grad_zeroed`` (STATUS bit 5),
which the host reads at each partition node, since a read to node 9 is not served. The
host must keep to these rules:

* A step with zeroed elements has been applied in full and must not be repeated. A repeat
  would update every other element of its row sets a second time.
* The flag belongs to the last ``step_arm``. It still reads after the record, and after a
  start that was rejected, until the next ``step_arm`` clears it.
* The flag is complete only once every row set of the step has been written back, so a
  host that skips a step on overflow cannot use it for that decision. Such a host must
  check its gradients before ``START``.

Commands
--------

``cmd_data[63:60]`` is the opcode. Unused bits are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Action
   * - 0x1
     - ``SET_LR``
     - [31:0] lr, FP32
     - Staging copy of the learning rate
   * - 0x2
     - ``SET_BETA1``
     - [31:0] beta1, FP32
     - Staging copy
   * - 0x3
     - ``SET_BETA2``
     - [31:0] beta2, FP32
     - Staging copy
   * - 0x4
     - ``SET_EPS``
     - [31:0] epsilon, FP32
     - Staging copy
   * - 0x5
     - ``SET_DECAY``
     - [31:0] lambda, FP32
     - Staging copy of the weight decay
   * - 0x6
     - ``SET_SEED``
     - [31:0] seed
     - Staging copy, sent with the next broadcast only. After ``ERR_BROADCAST`` the seed
       may or may not be loaded, so send ``SET_SEED`` again before the next ``START``.
   * - 0x7
     - ``SET_COUNT``
     - [34:32] partition, [23:0] row sets
     - Staging copy of that partition's row-set count
   * - 0x8
     - ``START``
     - [31:0] t
     - Starts step t

Outside a reset, ``cmd_ready`` is high whenever no start is in flight and the status queue
has room, a record being counted from the acceptance of its command, so a command is then
accepted in the cycle in which it is offered. A set command takes effect at the next
start. Every staging value is 0 after ``core_rst_n``.

A start with t = 0, or with beta1 or beta2 not strictly between 0 and 1 (a NaN
included), is rejected: no broadcast is made, and a record with ``ERR_T_ZERO`` or
``ERR_BETA`` is posted. An unknown opcode is dropped and posts a record with
``ERR_OPCODE``. A rejected command is accepted at the port like any other.

Completion records
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - Kind: 0x1 step record, 0x2 command error record
   * - [27:24]
     - Error code (table below), 0 for a clean step
   * - [23:16]
     - Bit p is partition p's ``fill_error`` (step record), else 0
   * - [15:0]
     - Low 16 bits of t (step record), else the rejected opcode in [3:0]

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``ERR_NONE``
     - Every row set was written back
   * - 1
     - ``ERR_T_ZERO``
     - Start with t = 0 rejected (step record kind)
   * - 2
     - ``ERR_BETA``
     - Start with a beta outside (0, 1) rejected (step record kind)
   * - 3
     - ``ERR_BROADCAST``
     - The broadcast timed out (see Register ring) or was lost to a ring reset. No
       partition was armed.
   * - 4
     - ``ERR_FILL``
     - A framing error occurred in the partitions of the fill error bits. Only the row
       sets that it aborted were not written back.
   * - 5
     - ``ERR_PARAM``
     - A partition was armed without a committed parameter set and did nothing
   * - 6
     - ``ERR_OPCODE``
     - Unknown opcode (command error kind)

Where several step errors apply, the lowest nonzero code is reported, and the fill error
bits are always given. Release 2.2, like 2.1, reports ``ERR_PARAM`` ahead of ``ERR_FILL``
(section Release 2.1). A rejected start and a lost broadcast give fill error bits of 0. A
record is posted when it enters the status queue, and the command that waits behind a start
may be accepted up to 2 ``core_clk`` cycles (2.35 ns at 850 MHz, 2.0 ns at 1.0 GHz) before
the start's record is valid on ``sts_valid``. A step record is posted even when a count is
0. Records queue in the status unit, which holds up to 4 of them. ``cmd_ready`` is low for
every command while the queue is full.

Step unit
---------

All arithmetic of the step unit is FP32 with round to nearest even, subnormal inputs
flushed to zero of the same sign, and one canonical NaN (0x7FC00000). A result is flushed
to zero of its sign when its magnitude, rounded to 24 bits as if the exponent range were
unbounded, is below 2^-126. A beta that is subnormal is read as zero and rejected. For
each start:

* c1 = bf16(1 - beta1) and c2 = bf16(1 - beta2), where 1 - beta is an FP32 subtraction
  and bf16() rounds to nearest even.
* beta1e = 1 - c1 and beta2e = 1 - c2, as FP32 subtractions of the BF16 values.
* p1 = beta1e^t and p2 = beta2e^t by binary powering from the least significant bit of
  t: the result starts at 1.0; for each bit of t from bit 0 upwards the result is
  multiplied by the base when the bit is 1, and the base is squared while higher bits of
  t remain. Every product is rounded to FP32.
* a2 = 1 - p2, lr_t = (lr x sqrt(a2)) / (1 - p1) and eps_t = (eps x eps) x a2, each
  operation rounded to FP32 in this order.
* d = bf16(lr x lambda), the product rounded to FP32 first.

lr_t and eps_t are sent as FP32. c1, c2 and d are sent as BF16 in bits [15:0].

Register ring
-------------

The ring carries one 46-bit word per ``ring_clk`` cycle while valid is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [45:44]
     - Kind: 0 read, 1 write, 2 read data, 3 write acknowledge
   * - [43:38]
     - Node: 0 to 7 partition ``u_part{n}``, 8 the ring head, 9 every partition of the
       cluster, other values outside the cluster
   * - [37:32]
     - Register address
   * - [31:0]
     - Data

A partition node forwards every word with a latency of one ``ring_clk`` cycle. A read
addressed to it returns as read data with the register's value in [31:0]. A write
addressed to it is performed and returns as a write acknowledge with the data unchanged.
A write to node 9 is performed by every partition and keeps its kind, so that each
partition performs it. A read to node 9 is not served. Words of other kinds or nodes pass
unchanged.

The internal loop runs from the head through ``u_part0`` to ``u_part3``, ``u_part7`` to
``u_part4`` and back to the head. An outside word that is on ``ring_in`` in ring cycle c
is on ``ring_out`` in cycle c + 12, whatever its node. A word addressed to the cluster
(nodes 0 to 9) travels the internal loop in its own slot and leaves with the response of
its node. Other words pass the head through a delay line of the same length. A cycle
without a valid word at ``ring_in`` gives a cycle without a valid word at ``ring_out``.
The head's own words use only slots that carry no outside word for the cluster, and never
leave the cluster.

A broadcast takes one slot for each of lr_t, eps_t, c1, c2 and d, one for the seed if a
seed was set since the last broadcast, eight for the row-set counts, and one for the
commit, which is sent last. A broadcast that has not returned 4,096 ``core_clk`` cycles
(4.82 us at 850 MHz, 4.10 us at 1.0 GHz) after the step unit finishes times out
(``ERR_BROADCAST``). An outside write to a parameter register meets the head's writes in
slot order, and the later slot wins.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x00
     - ``LR_T``
     - RW
     - lr_t, FP32
   * - 0x01
     - ``EPS_T``
     - RW
     - eps_t, FP32
   * - 0x02
     - ``C1``
     - RW
     - c1, BF16 in [15:0]
   * - 0x03
     - ``C2``
     - RW
     - c2, BF16 in [15:0]
   * - 0x04
     - ``DECAY``
     - RW
     - d, BF16 in [15:0]
   * - 0x05
     - ``ROW_COUNT``
     - RW
     - Row sets for the next step, [23:0]
   * - 0x06
     - ``SEED``
     - RW
     - Seed of the random-bit generators. A write marks the seed as new.
   * - 0x07
     - ``COMMIT``
     - W
     - A write of any data commits the shadow registers. Reads return the commit count
       in [7:0]. The count is cleared by ``ring_rst_n`` only.
   * - 0x08
     - ``STATUS``
     - R
     - Each bit synchronized to ``ring_clk``:

       * [0] ``step_done``. It reads 0 after ``core_rst_n`` until the next ``step_arm``.
       * [1] busy, high while any row set is in flight or an aborted row set drains
       * [2] ``fill_error``
       * [3] armed, from a ``step_arm`` that arms the partition with a count above 0 until
         its row sets are finished
       * [4] ``param_error``
       * [5] ``grad_zeroed``
   * - 0x09
     - ``CONFIG``
     - R
     - [1:0] LANES, [6:4] part_id

Unlisted addresses read 0 and ignore writes. Registers 0x00 to 0x06 are shadow registers
on ``ring_clk``, cleared by ``ring_rst_n``. Bits not listed read 0.

``grad_zeroed`` is set by the ``core_clk`` edge at which a lane takes a valid element
whose gradient is guarded (see Lane arithmetic). It is held until the next ``step_arm``
and cleared by ``core_rst_n``. Like the other STATUS bits it passes a two-flop
synchronizer to ``ring_clk``, so a read shows it a few ``ring_clk`` cycles late, and it
reads 0 while the core domain is in reset.

Parameter set and commit
~~~~~~~~~~~~~~~~~~~~~~~~

A commit write toggles a flag on ``ring_clk`` that a two-flop synchronizer carries to
``core_clk``. Each change of the synchronized flag samples the shadow registers, and the
mark of a seed written since the previous commit, into a held set at once, within a few
``core_clk`` cycles of the commit's ring edge. A ring write to a shadow register after the
commit does not reach the working registers until the next commit.

The held set is copied into the working registers (lr_t and d rounded as the lane uses
them) and marked as committed once the partition is idle, which is while STATUS bit 1
(busy) is low. A commit that reaches a partition while an aborted row set drains is
therefore copied once the drain has ended. Commits that reach a busy partition give one
copy, once it is idle. That copy holds the later commit's set, and the random-bit
generators are loaded from its seed at the copy if any of those commits carried a new
seed.

The commit loads registers only. A partition is armed only by ``step_arm``, for the
count of the committed set, which clears the committed mark. A ``step_arm`` that finds no
committed set, also one that comes while a copy still waits for the partition to be idle,
sets ``param_error`` and ``step_done`` at once and arms nothing. A count of 0 gives
``step_done`` at once.

While either domain's reset is active, and for 4 ``core_clk`` cycles (4.71 ns at 850 MHz,
4.0 ns at 1.0 GHz) after the synchronized level of both resets is released, the core side
loads its last-seen flag from the synchronized flag and detects no change. The ring side
ignores a commit write while the core domain is in reset and for 4 ``ring_clk`` cycles
after, and does not count it. So no reset, of either domain or both, in any order, produces
a commit.

Head registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Function
   * - 0x00
     - ``CONFIG``
     - R
     - [3:0] partitions (8), [5:4] LANES, [11:8] revision (0 in 1.1, 1.2 and 2.0, 1 in 2.1
       and 2.2)
   * - 0x01
     - ``RECORD``
     - R
     - The last posted completion record, or 0 after a reset of either domain until the
       next record. A record posted before a ring reset, as the core side sees the reset
       through its two-flop synchronizer, never shows after the release. A record posted
       while the ring domain is in reset shows after the release.

The head is node 8. Bits not listed read 0, other addresses read 0, and a write returns as
a write acknowledge and changes nothing.

Lane arithmetic
---------------

Notation: BF16 is 1 sign, 8 exponent and 7 fraction bits, FP32 is IEEE single.

* bf16(x): an FP32 value rounded to BF16 by round to nearest even on the 16 dropped bits.
  Overflow gives infinity, NaN gives 0x7FC0, and a subnormal x gives zero of its sign.
* mul(a, b): the product of two BF16 values. It is exact in FP32; a product of magnitude
  2^128 or more is infinity, and one below 2^-126 is zero with the product's sign.
  0 x infinity is NaN.
* add(a, b): FP32 addition, round to nearest even. An exact zero sum is +0 unless both
  operands are -0. A result below 2^-126 in magnitude is zero of the same sign.
  Infinity minus infinity is NaN.
* Every subnormal operand is read as zero of the same sign. Every NaN result is the
  canonical NaN (0x7FC00000 in FP32, 0x7FC0 in BF16).

Before any use, a gradient g whose exponent field (bits [14:7]) is 191 or more is replaced
by +0, and the element is computed as below with g = +0. This covers every magnitude of
2^64 or more, infinity and NaN of either sign. 0x5F7F (exponent field 190) is not guarded.
A non-finite w, m or v is never replaced.

For one element with operands w, g, m and v (BF16), and parameters c1, c2, d (BF16),
lr_t and eps_t (FP32), with lr = bf16(lr_t):

.. code-block:: text

   g2  = bf16(mul(g, g))
   m1  = add(add(m, -mul(c1, m)), mul(c1, g))          first moment, FP32
   v1  = add(add(v, -mul(c2, v)), mul(c2, g2))         second moment, FP32
   s   = bf16(add(v1, eps_t))
   y0  = seed(s)
   h   = half(s)
   p1  = bf16(mul(y0, y0))
   p2  = bf16(mul(h, p1))
   q   = bf16(add(1.5, -p2))
   r   = bf16(mul(y0, q))                              reciprocal square root
   mr  = bf16(mul(bf16(m1), r))
   w1  = add(add(w, -mul(d, w)), -mul(lr, mr))         new weight, FP32
   w'  = sr(w1, R[15:0]);  m' = sr(m1, R[31:16]);  v' = sr(v1, R[47:32])

half(s) is s with its exponent reduced by one, or zero of the same sign where the
exponent field of s is 1. The sign of a negated value is inverted, also for zero and
NaN inputs, which still give the canonical NaN.

Where s is not a positive normal number, r is not taken from the Newton step:

.. list-table::
   :header-rows: 1

   * - s
     - r
   * - +0
     - +infinity (0x7F80)
   * - -0
     - -infinity (0xFF80)
   * - +infinity
     - +0
   * - NaN, or negative and nonzero
     - NaN (0x7FC0)

Seed table
~~~~~~~~~~

For a positive normal s with biased exponent e and fraction f (7 bits), let k = e - 127,
i = f[6:3] and j = 1 when k is odd, else 0. The seed has the sign 0, the fraction of
T[j][i] and the exponent 126 - floor(k / 2), where T[j][i] is the BF16 value
1 / sqrt((1 + (i + 0.5) / 16) x 2^j) rounded to nearest even, which always has the
exponent 126.

.. list-table::
   :header-rows: 1

   * - j
     - T[j][0] to T[j][15], BF16
   * - 0
     - 3F7C 3F75 3F6E 3F68 3F62 3F5D 3F58 3F53 3F4F 3F4B 3F47 3F43 3F40 3F3D 3F39 3F36
   * - 1
     - 3F32 3F2D 3F28 3F24 3F20 3F1C 3F19 3F15 3F12 3F0F 3F0D 3F0A 3F08 3F05 3F03 3F01

Stochastic rounding
~~~~~~~~~~~~~~~~~~~

sr(x, r) adds the 16-bit unsigned r to bits [30:0] of the FP32 encoding of x, keeps
the sign, and truncates to the upper 16 bits. A carry into the exponent is kept, and an
exponent field of 255 after the carry gives infinity (0x7F80 with the sign). NaN gives
0x7FC0, and infinity stays infinity.

Each lane has a 64-bit linear feedback shift register S. One step is
S = {S[62:0], S[63] ^ S[62] ^ S[60] ^ S[59]}. For each element that the lane processes,
S takes 48 steps, and the element uses R = S[47:0] after them. S advances for nothing
else, so it runs on across row sets and steps, and its value depends only on the seed
and the number of elements processed since.

The seed load sets S = {seed[31:0], 16'h9E37, 5'b0, part_id[2:0], 7'b0, lane} with
lane the lane index in bit 0. Bits [31:16] are never zero, so neither is S. After
``core_rst_n``, S holds the value of a seed load with seed 0.

A lane processes the elements of a row set in index order, and row sets in fill order.
With two lanes, lane l processes the elements 2i + l of each row set.

Requests that meet
------------------

* Two row sets of one row in one partition: the second's first beat waits at the
  cluster port until the first's write-back has been taken (Row ordering).
* The same row in two partitions: no ordering between partitions is kept.
* A fill and a lane read on one staging half never meet, since a half is filled only
  when it is free and read only when it is full.
* A write-back stall and a fill: independent. The read sequencer stops when the
  write-back buffer has no room for every element in flight.
* An outside ring write and a head write to one register: the later slot wins.
* A set command during a step: held with the start, since ``cmd_ready`` is low while a
  step is in flight.
* ``step_arm`` and a commit in one cycle: cannot occur, since the sequencer arms only
  after the commit has returned to the head.
* ``step_arm`` and a guarded element in one cycle (a set and a clear of ``grad_zeroed``):
  cannot occur, since ``step_arm`` follows the last write-back of the step. The assertion
  ``a_guard_arm`` in the partition's control fails any simulation in which they meet.
* A framing error and a ``step_arm`` without a committed parameter set in one step, in one
  partition or in two: the record gives ``ERR_FILL`` in 1.1, 1.2 and 2.0 and ``ERR_PARAM``
  in 2.1 and 2.2, and its fill error bits are set on every release (section Release 2.1).
* A commit and the drain of an aborted row set: the copy into the working registers waits
  until the drain has ended, and a ``step_arm`` before that arms nothing (Parameter set
  and commit).

Changes from release 1.0
------------------------

Release 1.0 had no gradient guard. A gradient of 2^64 or more, infinity or NaN went
through the lane arithmetic unchanged and left NaN in the element's weight and moments,
at once or one step later. STATUS bit 5 read 0. Every port, command, record and timing
figure of this document is unchanged.

Release 2.1
-----------

Release 2.1 is the 2.0 grade with one rule of the step record changed and a revision field
added to the head's ``CONFIG`` register (see Head registers). Release 2.2 keeps both. Every
other port, register, command, record and timing figure of 2.1 is that of 2.0, and every
figure given here for 1.0 GHz holds for 2.1. The partition of 2.1 is the 2.0 partition.

Step record
~~~~~~~~~~~

In 2.1 and 2.2 ``ERR_PARAM`` (5) is reported ahead of ``ERR_FILL`` (4) when a step has both.
Among the other codes the lowest nonzero one still wins, and the fill error bits [23:16] are
always given. A record with ``ERR_PARAM`` from 2.1 or 2.2 can therefore carry nonzero fill
error bits, which 1.1, 1.2 and 2.0 never give. The specification tabulates the four cases
(Tupira-OPU specification, section Record precedence). The record is posted in the same
cycle as in 2.0, and ``RECORD`` shows the same record as ``sts_data``.

Host rule after ``ERR_FILL``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 1.1, 1.2 or 2.0 part gives ``ERR_FILL`` for a step in which a partition was also armed
without a committed parameter set. The host must therefore keep to this rule on every
release:

* After a record with ``ERR_FILL``, the host reads STATUS (0x08) at each partition node 0 to
  7 before it resends anything, since a read to node 9 is not served.
* A partition with bit 4 (``param_error``) set updated none of its row sets in the step,
  whatever the fill error bits say, and its fills wait at the port with ``fill_ready`` low,
  apart from the beats that an aborted row set drains. The step must not be taken as
  applied to any of its rows.
* A partition with ``param_error`` clear ran the step. Only its row sets that were aborted
  by a framing error were not written back.

The same reads name the partitions that did nothing after a record with ``ERR_PARAM``. The
flag holds from the ``step_arm`` that set it until the next ``step_arm``, so it still reads
after the record.

Releases 1.1, 2.0 and 2.1
-------------------------

Release 1.2 is release 1.1, and release 2.2 is release 2.1, with the rules below as this
document gives them. Codes, record format, record precedence, ``CONFIG`` fields, latencies
and accept cycles are those of 1.1 and 2.1. The revision field reads 0 on 1.1 and 1.2 and 1
on 2.1 and 2.2, so no register tells 1.2 from 1.1 or 2.2 from 2.1. Releases 1.1, 2.0 and
2.1 keep these rules:

.. list-table::
   :header-rows: 1

   * - Rule (section of this document)
     - 1.1, 2.0 and 2.1
   * - STATUS bit 1 (Partition registers)
     - High only while a row set is in flight, like the partition's ``busy`` port. The
       drain of an aborted row set is not included, and the partition is idle during it.
   * - Drain of an aborted row set (Fill protocol)
     - The port takes beats until it has counted 256 for the aborted row set, whatever
       they carry, and while the partition may not open a row set it takes any beat of the
       aborted row. Every beat of the aborted row is dropped as a framing error until the
       next row set opens or the next ``step_arm``. After that ``step_arm``, beat 0 of any
       operand of the aborted row opens a row set.
   * - Commit during a drain (Parameter set and commit)
     - The set is copied and the partition can be armed while the aborted row set drains.
   * - Parameter capture (Parameter set and commit)
     - The shadow registers are copied when the partition becomes idle, so a ring write to
       a shadow register between the commit and the copy reaches the working registers.
   * - Core reset during a broadcast (Reset of one domain alone)
     - A partition register 0x00 to 0x06 can read 0 after it.
   * - ``RECORD`` after a ring reset (Head registers)
     - A record posted just before the ring reset can show after the release.
