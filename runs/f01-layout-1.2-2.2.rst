f01: releases 1.2 and 2.2 laid out anew, top closure
====================================================

Both products were laid out again from synthesis on the mended RTL: 2.2 with the 2.0 stages,
hooks and constraints, 1.2 with the 1.0 stages and constraints. The partitions closed at once.
Both tops needed changes, found one at a time on development builds in folders of their own
(each stage saved, the top restarted from the stage that changed). The figures below are the
flow's own one-corner views (``view SS``, ``view FF``) and, where named, sign-off runs with
``--only slack`` on the same layouts.

2.2 top: the write-back enables in the spine
--------------------------------------------

The first 2.2 top stopped at the detailed-route gate::

   Error: detail_route.tcl, 13 global routes miss timing: setup -17.6 ps at SS, hold 14.9 ps at FF

The worst path ran from ``wb2_ready`` to ``u_wb_slice2.u_cg_beat.u_icg/ENA`` through five
``load_slew`` buffers. The clock gate enable's AO21 (``_22608_``) stood at y = 234 um, in the
spine, while the port, the OR gate and the clock gate stood at y = 437 um: its B input is a
small net (five pins) from ``u_core_rst_pipe.rst_out_n[10]``, a held spine register, so the
floorplan hook counted it as a spine cell. A net driven by the reset pipeline no longer ties a
cell to the spine (``flow/cluster/regions_spine.tcl``). Global routes then read setup
+14.5 ps.

2.2 top: every write-back slice on a branch
-------------------------------------------

All eight write-back slices stood 31 to 40 ps after the bus slices' mean at CTS, over the
hook's 25 ps, so all got a branch for their clock gate and landed 25 to 30 ps ahead of the
mean (``wb0`` to ``wb7`` at 317 to 323 ps against 348 ps). The mean followed them, and
2,097 fill inputs missed hold at FF in the ECO scan. Each branched slice is now delayed like
its valid and taken flops, to within 10 ps of the mean (``flow/cluster/port_branches.tcl``):
the slices stand at 345 to 351 ps.

Both tops: the fill inputs' hold at FF
--------------------------------------

The port budgets count from the register at the mean of the top's registers, and the fill
port registers hang 55 ps ahead of the strip taps' target. The new trees put every tap on its
target, where the 1.0 and 2.0 trees had left the strips late:

.. list-table::
   :header-rows: 1

   * - Tree at CTS (SS)
     - Strip taps against target
     - Fill taps against target
   * - 1.0 (``build/opu_cluster``)
     - +5 to +10 ps late
     - 5 to 9 ps early
   * - 1.2, no lag
     - 1 to 6 ps early
     - within 3 ps

So the fill inputs came to about 0 ps of hold at FF, and the hold ECO of 2.0 (target 10 ps)
asked for 1,607 delay cells at the 1.2 top and 2,174 at the 2.2 top. The edge strips had no
room: at 1.2 the legalization failed ten times and stopped, at 2.2 it took 746 cells back.

.. list-table::
   :header-rows: 1

   * - 1.2 top
     - Hold ECO
     - view FF hold
     - Sign-off slack (func FF)
   * - No ECO
     - none
     - -11.6 ps
     -
   * - ECO, target 3 ps
     - 219 cells, 283 taken back
     - +0.4 ps
     - -0.5 ps (``fill0_data[7]``)
   * - Taps 25 ps late, ECO at 10 ps
     - 353 cells, none taken back
     - +9.0 ps
     - PASS, 45 of 45 items

.. list-table::
   :header-rows: 1

   * - 2.2 top
     - Hold ECO
     - view SS setup, hold
     - view FF hold
   * - After the two fixes above
     - 1,428 cells, 746 taken back
     - +25.1 ps, +6.2 ps
     - +2.6 ps
   * - Taps 15 ps late
     - 1,619 cells, none taken back
     - +23.9 ps, +30.2 ps
     - +8.8 ps

A grade may now set its strip and spine taps later than the partitions' mean
(``CLUSTER_TAP_LAG``): 25 ps for 1.2, 15 ps for 2.2. A lead of 70 ps for the fill taps was tried
first and did nothing, since the fill taps already stood at their natural arrival and the CTS
can only delay a tap. The clock tree check reads the 1.2 skew at 99.6 ps at SS (limit 100 ps),
with the write-back slices last; the 2.2 skew is 65.8 ps.

2.2 top: removal in shift
-------------------------

``signoff run --only slack`` on the 2.2 top failed one item::

   fail removal/shift/SS: -0.004648 ns (at least 0), core_rst_n to u_core_rst_sync.stage1_q$_DFF_PN0_/RESETN

In shift the reset ports are timed like the other inputs. Two new hooks time shift mode at SS
one corner a session on the routed top and put a delay cell ahead of each clear within 10 ps
of a removal miss (``eco_scan_removal.tcl``, ``eco_removal.tcl``): the scan read -3.7 ps, and
after two HB1 cells nothing is within 10 ps. A first build had the removal hooks in place of the
2.0 ECOs, since ``FIX_ECO_HOOKS`` was set with ``:=`` before ``SPEED_ECO_HOOKS`` was read; view
FF hold read -13.2 ps until that was fixed.

2.2 top: the control ports in flat timing
-----------------------------------------

The flat timing check read setup -9.6 ps at SS from ``sts_ready`` into the status queue. Run
flat, the constraints take the port budgets' reference at the register nearest the mean of every
register of the cluster, the partitions' 56,000 included (397 ps at SS), where the queue's
registers stand at 343 ps; at the top the budgets count from the mean of the top's registers,
and the repair on global routes had put an HB2 hold buffer (36 ps at SS) behind the port for
that reference. Two edits of the layout were tried on a development build and are not kept:
taking the buffer out left hold at SS -3.1 ps, and an HB1 in its place fixed ``sts_ready`` but
left ``cmd_data[60]`` into ``cmd_ready`` at -9.6 ps, for the same reason.

The integration notes count the cluster's port budgets from the mean of the top's registers,
each partition counted by its clock pin, and the hand-off gives one SDC for each mode and corner
with that register by name. The flat check now reads those SDCs (``LEVELS_FLAT_FUNC_SDC``,
``LEVELS_FLAT_SHIFT_SDC``): on the 2.2 layout setup +16.9 ps (func SS), hold +8.0 ps (func FF),
boundary setup +55.8 ps.
