r12: releases 1.2 and 2.2 with the record and drain mends
==========================================================

Simulation of the 1.2 and 2.2 RTL at the cluster ports showed two faults that the mends of
``r10`` left, in both products (design review FX-06 and FX-07). This run mends both, adds their
tests, lays both products out again from synthesis and signs them off.

The mends
---------

``fix/rtl_record_drain.patch`` follows the release patch of each product:

* ``status_unit``: a record posted while the previous record's hand-over to the head was under
  way waited in ``send_pending``. A ring reset dropped ``rec_req`` but not the waiting send, so
  after the release the head took that record, and ``RECORD`` showed a record posted before
  the reset. The first record after a core reset waits behind the cleared record in the same
  way. The falling edge of the synchronized ring level now clears the waiting send (one flop,
  ``ring_level_q``). A record posted while the level is low still waits for the release, and a
  core reset still sends the cleared record once.
* ``fill_intake``: a drain that a beat of another row ended left ``port_count_q`` counting the
  beats that the short row set still owed. While the partition could open a row set,
  ``fill_ready_d`` then took its branch for a counted row set, which checks only the buffer's
  room, so the next row set's first beats were taken at the port as owed beats, with no row
  compare and no ``first_accept``. During a drain the port now takes only beats of the aborted
  row that it has seen waiting, whether or not the partition may open a row set, and a beat of
  another row clears the owed count, so the port compares it as a first beat. The drain in a
  partition that may open a row set therefore takes at most one beat every two cycles, as it
  already did in one that may not; the interface states the rule for both.

The tests
---------

Both tests were written from the interface and the issue's inputs by a helper that wrote no
RTL. They run inside the ``ring_reset`` and ``row_order`` runs, so that the bench keeps its
twelve runs, and alone by name.

* ``record_handover_reset``: two error records back to back, then a ring reset of 80 ns swept
  over 24 points from 0 to 1.5 ring cycles after the second record was valid; and the first
  record after a core release with the same sweep behind it. ``RECORD`` is read six ring
  cycles after the release and must be 0, and a later record must then show.
* ``short_row_order``: in all eight partitions at once, with a count of 3 and ``wb_ready``
  held low, row A whole, row B with one beat of its third operand missing, then A again;
  ``wb_ready`` rises 400 cycles later. No beat of the second A may be taken at the port before
  the first A's 384th write-back beat, the drained beats of B must each be taken after they
  were seen, and both row sets of A must be written back with the right data. A second round
  gives one beat of B a wrong index and leaves the rest of B out, with 8 idle cycles before the
  second A (a beat taken in the cycle after the error is a kept beat, which the interface
  lets the port take before the compare).

.. code-block:: text

   make bench-fix-releases bench-fix-before bench-fix-1.2-before
   2.2 RTL, 1.2 RTL:                        19 passed, 0 failed
   2.1 RTL, 1.1 RTL:                        12 passed, 7 failed (the seven tests that 2.2 adds)
   2.2 and 1.2 RTL without the new patch:   15 passed, 4 failed
     the 2.2 bench refused the 2.2 RTL before the mends in exactly their tests:
     record_handover_reset ring_reset row_order short_row_order

On the RTL without the patch, ``RECORD`` showed the stale record at 24 of 24 points in both
cases, and every partition took the second A's first beat while the first A's write-back was
held. With the ``status_unit`` half of the patch alone, only ``short_row_order`` failed, and
with the ``fill_intake`` half alone only ``record_handover_reset`` (scratch builds outside the
repository). With the patch left in, ``bench-fix-before`` refuses the RTL (``BENCH_FIX_LEFT_OUT=``).

Layout
------

Both products were laid out again from synthesis with their stages, hooks and constraints.
The 1.2 product closed at once. The first 2.2 top stopped at the detailed-route gate::

   Error: detail_route.tcl, 13 global routes miss timing: setup -15.2 ps at SS, hold 10.0 ps at FF

``fill1_ready`` to ``fill7_ready`` ran from each partition's pin at y = 437 um down to the
spine at y = 234 um and back to their ports at y = 445 um, through seven buffers and the gate
that ANDs each with ``core_rst_n``. The eight gates share one inverted ``core_rst_n`` net
(nine pins). The strip pass of ``flow/cluster/regions_spine.tcl`` had put the first gate into
strip 0, then the inverter with it, and the other seven gates then touched two sides and
stayed in the spine. A net that a reset port drives through buffers and inverters now ties no
cell, as a copy from the reset pipeline did before.

.. list-table::
   :header-rows: 1

   * - 2.2 top (flow figures)
     - Global routes, setup at SS
     - Routed, after the ECOs
   * - Gate in the spine
     - -15.6 ps (repair), -40.9 ps (first)
     - not routed
   * - Reset port nets tie no cell
     - +16.8 ps
     - setup +11.4 ps, hold +11.5 ps at FF

The ECO hooks of both tops all acted on the new layouts: at 2.2, 32 cells made SLVT, 497 hold
delay cells and 2 removal delay cells; at 1.2, 45 hold delay cells (28 taken back for want of
room) and 1 removal delay cell.
