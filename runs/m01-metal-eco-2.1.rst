m01: the metal-only ECO of release 2.1 on the final 2.0 top
============================================================

Release 2.1 reports ``ERR_PARAM`` ahead of ``ERR_FILL`` and reads a revision of 1 in the
head's ``CONFIG`` [11:8]. Both changes were made on the final, filled 2.0 top of run
``r06-release-2.0`` by ``make metal`` (``flow/metal.mk``), with no cell added, removed, moved or
resized. Every figure here comes from that build, with the 2.0 layouts of ``r06`` as the start
and the 2.1 stages run from committed scripts.

Changed registers
-----------------

The stage synthesizes the 2.1 top with the 2.0 settings and compares every register input of
the 2.0 and 2.1 synthesis. Where their cones differ in structure, an SMT solver compares the
routed 2.0 netlist with the 2.1 synthesis. Six register inputs differ, all in the record and
head read paths:

* ``u_status_unit.last_record[24]`` and ``u_status_unit.entry_data[0..3][24]``: bit 0 of the
  record's code, which tells ``ERR_PARAM`` (5) from ``ERR_FILL`` (4);
* ``u_ring_head.ring_out_data[8]``: bit 8 of the head's read data, bit 0 of the revision.

Every other register input, the clock gates' enables included, was proved equal.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - 2.0 net
     - 2.1 net
   * - ``_27157_`` (AO21x1)
     - A1
     - ``_15286_`` (no framing error)
     - ``_15289_`` (a parameter error)
   * - ``spare_g10_nor1`` (NOR2x1)
     - A, B, Y
     - tie, tie, none
     - ``_16596_``, ``_16606_``, ``eco_revision_select``
   * - ``_28488_`` (INVx1)
     - A, Y
     - ``_16620_``, ``_16621_``
     - ``eco_revision_select``, ``eco_revision_select_n``
   * - ``spare_g10_nand1`` (NAND2x1)
     - A, B, Y
     - tie, tie, none
     - ``_16620_``, ``eco_revision_select_n``, ``_16621_``

* Step code. The sequencer's gate ``_27157_`` formed the code's bit 0 as "no framing error and
  a parameter error" (its inputs' cones are exactly the eight ``fill_error_q`` and the eight
  ``param_error_q`` registers). In 2.1 its first input takes the parameter net as well, so the
  bit is "a parameter error". The queue's data multiplexers and every ``sts_ready`` net are
  unchanged. The record bit's cone went from 70 to 66 gates at ``last_record[24]`` and from
  100 to 96 at ``entry_data[0][24]``.
* Revision field. ``_28487_`` (OA332) still forms bit 8 for every other read, and its
  output now goes into a spare NAND2 with the inverted ``CONFIG`` select, which drives
  ``ring_out_data[8]``. The select is a spare NOR2 of two nets of the ``CONFIG`` bit 3 logic,
  found by proof against the 2.1 synthesis; the bit's old output inverter ``_28488_`` now
  inverts the select. The cone went from 19 to 22 gates.
* The spare gates are those of group ``g10`` nearest the logic they join: the NOR2 10.1 um
  and the NAND2 11.9 um from it on average (Manhattan, to the cells whose nets they take).
  Both left the group's tie net ``spare_g10_low``, which kept its other 18 pins. The edit is
  made on the DEF, which carries no dont_touch; the 2.1 database marks every spare gate and
  tie and every tie net dont_touch again, the used ones included (220 cells). No spare flop
  was used, so the scan chains are those of 2.0.

The proof after the edit passed for all six changed inputs and for every register input that
the edited gates reach. The stage must refuse an ECO without its revision edit, and did
(``make metal-bad``: ``PROOF u_ring_head.ring_out_data[8]/D: differ``, ``ECO FAIL``).

Routing
-------

Only the nine nets whose pins changed were routed, in a scratch session from the DEF in
which every other net was made special with its shapes as fixed metal
(``flow/cluster/metal_route.tcl``). The wiring was spliced into the patched DEF, and the
splice compares every other net's wiring and every other line of the DEF with the start.

.. list-table::
   :header-rows: 1

   * - Net
     - 2.0 layers
     - 2.1 layers
     - Length (um)
     - Vias
   * - ``_15286_``
     - M1-M3
     - M1-M3
     - 0.252
     - 4
   * - ``_15289_``
     - M1-M2
     - M1-M2
     - 0.324
     - 3
   * - ``_16596_``
     - M1-M3
     - M1-M3
     - 10.314
     - 33
   * - ``_16606_``
     - M1-M3
     - M1-M3
     - 10.008
     - 22
   * - ``_16620_``
     - M1-M4
     - M1-M3
     - 6.894
     - 16
   * - ``_16621_``
     - M1-M4
     - M1-M3
     - 17.028
     - 13
   * - ``eco_revision_select``
     - none
     - M1-M3
     - 10.314
     - 16
   * - ``eco_revision_select_n``
     - none
     - M1-M3
     - 10.044
     - 12
   * - ``spare_g10_low``
     - M1-M4
     - M1-M3
     - 6.462
     - 34

The router reached 0 violations on M2 to M3 at its first try, and the 34,478 held nets were
unchanged. Three of the rerouted nets had one short M4 segment each in 2.0, with two V3 vias each,
which the new wiring does not need, so M4 and V3 lose those segments and the
sign-off configuration freezes V4 and M5 up. A later pass could keep a rerouted net's wiring
where its pins did not change; this run did not try it. The held-wire check must refuse a
DEF in which one held clock net moved by a track, and did (``make metal-bad``: ``FAULT 1 held
nets differ from the patched DEF: _07391_``). The full router check on the 2.1 database found
0 violations and 0 wiring faults (``flow/cluster/metal_final.tcl``).

Timing of the edited paths
--------------------------

``make metal-paths``: the 2.0 and 2.1 final tops on their extracted SPEF, SS for setup and
FF for hold, one corner a session, with the 1.0 GHz constraints (the ring head's paths are
on ``ring_clk``, 10 ns).

.. list-table::
   :header-rows: 1

   * - Path
     - 2.0 setup
     - 2.1 setup
     - 2.0 hold
     - 2.1 hold
   * - Through ``_27157_`` into the record bit
     - +478.0
     - +469.9
     - +63.1
     - +63.0
   * - Into ``entry_data[0][24]``
     - +38.6
     - +38.6
     - +35.8
     - +35.8
   * - Into ``ring_out_data[8]`` (``ring_clk``)
     - +9,142.5
     - +9,089.6
     - +32.5
     - +42.2
   * - ``sts_ready`` into the status queue
     - +11.9
     - +11.9
     - +39.3
     - +39.3
   * - Worst into the status queue
     - +11.9
     - +11.9
     - +31.5
     - +31.5

Slacks in ps. ``sts_ready`` into the queue, the flat check's worst path, did not move.

What was not done
-----------------

* Timing and sign-off of the 2.1 levels are in their own runs (``m02``).
* The netlist bench with cell delays was not run; the netlist runs check function only.
