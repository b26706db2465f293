s03: clock spread of the 2.0 top, and two own checks made stricter
===================================================================

The own clock tree check of ``r05-release-2.0`` found the skew over all 59,639 ``core_clk``
sinks of the cluster at 111.7 ps at SS, over the 100 ps limit (96.0 and 89.8 ps at TT and
FF). This step found the cause, tried two forms of the fix, and ran the tree, flat timing and
a sign-off probe of the timing and clock checks on the result (not a sign-off run). Every
figure here comes from the clone of ``r05`` with its 2.0 partition unchanged; times are late
arrivals at SS with the constraints' 5% derate.

Cause
-----

A dump of every top flop's arrival with its clock driver (``probe_c3``) showed two tails:

* The latest sinks were spare flops by the fill and write-back slices: ``spare_g00_flop``
  and ``spare_g20_flop`` at 445.3 and 445.4 ps, ``spare_g13_flop`` 437.9, ``spare_g02_flop``
  437.3, ``spare_g12_flop`` 431.3. The design flops of the strips are all behind clock gates,
  so the tree builder gave the spare flops there leaves of their own at the ends of the strip
  trees; nine leaves drove nothing but spare flops. The latest design flop was
  ``u_wb_slice2.wb_beat[5]`` at 428.9 ps.
* The earliest were the valid flops of fill slices 5 and 4, at 333.7 and 336.5 ps, on the
  branches that the tree stage balances 55 ps ahead of the mean for the fill inputs' hold, on
  estimated wires. Routed, they came 12 and 18 ps ahead of their slices' own port registers;
  the valid flops of the other six slices stood at 361 to 364 ps.

Without the spare flops' tail the spread would have been 95.2 ps, with 4.8 ps to the limit.

First form: at the tree stage (dropped)
---------------------------------------

A clock-tree hook after the tree moved the flops of each leaf that drives only spare flops up
to the net of their tree whose arrival lay nearest the mean of the top's other flops, and
took out the buffers left without load (``probe_c3a``). On estimated wires the spare flops
came to 350 to 383 ps against a mean of 361.5 ps. The changed tree, though, moved the global
routes' worst setup, at the partitions' ``fill_ready`` outputs, to -11.9 ps, 0.2 ps past the
detailed-route gate (-11.8 ps), and the run stopped there. The outputs count from the register
nearest the mean arrival, and this path has been the top's most sensitive one since ``s02``.

Second form: a scripted clock ECO on the routed top
---------------------------------------------------

The routed database up to detailed routing stays that of ``r05``. Two new stages run first
among the routed top's ECO stages, before the hold and setup ECO:

* ``flow/cluster/eco_clock_scan.tcl`` times the routed top at SS on extracted wires in a
  session of its own, with each partition's flops taken from its view (clock pin arrival plus
  the view's clock tree paths). Its figures matched the flat check's: 333.8 to 445.5 ps. It
  plans the spare moves as above, on extracted wires, and then, for any fill valid flop more
  than 90 ps before the latest sink, delay buffers between the flop and its branch, each
  tried and timed in the session and kept while the flop's setup keeps 30 ps.
* ``flow/cluster/eco_clock.tcl`` makes the edits on the routed database with every other cell
  locked, routes the nets that gained or lost a pin again, and checks that no other cell
  moved.

The ECO moved 8 leaves' spare flops (9 flops), took 12 buffers out and put one BUFx2 before
each of the valid flops of slices 4 and 5; 15 nets were routed again with no router violation
(``probe_c3b``). The hold and setup ECO then ran as before: 378 delay cells and 9 SLVT swaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r05``
     - After the clock ECO (``probe_c3b``)
   * - ``core_clk`` skew, SS / TT / FF (clock tree check)
     - 111.7 / 96.0 / 89.8 ps
     - 82.8 / 78.1 / 79.5 ps
   * - ``core_clk`` insertion, SS / TT / FF
     - 445.4 / 362.3 / 319.0 ps
     - 428.9 / 350.5 / 310.2 ps
   * - Earliest and latest sink at SS
     - 333.7 (fill valid 5), 445.4 ps (spare flop)
     - 346.1 (fill slice 5 data), 428.9 ps (write-back slice 2)
   * - Sign-off setup / hold, top (timing probe)
     - +12.1 / +7.1 ps
     - +12.3 / +5.3 ps
   * - Sign-off clocks check (port registers from the mean)
     - passed
     - passed

Hold at the top fell by 1.8 ps, to +5.3 ps at the fill data inputs of slices 6 and 7, under
the aim of +5.8 ps. No endpoint of those slices was changed: the inputs count from the register
nearest the mean arrival, and that choice moved with the spare flops.

Flat timing: shift was partly untimed
-------------------------------------

On the same layout the flat timing check first read hold -0.1 ps in shift at FF, at
``fill0_valid``, where sign-off reads more than +13 ps. The cause lies in the check: the
ASAP7 clock gate's CLK to GCLK arc carries the condition ENA or SE, and OpenSTA passes no edge
through it once SE is held at 1, as ``scan_en`` holds it in shift. Every register behind a
clock gate was left unclocked there, 65,291 endpoints went untimed, and the ports' budgets
counted from the mean of the ungated registers alone. The check passed on that all the same,
in every earlier run.

The check now reads the sequential libraries from a run-time copy in its run folder whose
gate arcs carry no condition, counts the unconstrained endpoints of every session and fails
on any; its new bad case (``--stock-icg``) reads the libraries as shipped and must fail on
them. Results of the corrected check (``probe_c3c``):

* 2.0 after the clock ECO: setup +5.3 ps (func SS), hold +2.8 ps (func FF and shift FF), no
  unconstrained endpoint; the stock libraries give 65,291 in shift at SS and at FF.
* The ``r05`` layouts of 1.1 and 1.0: setup +42.2 and +41.7 ps, hold +8.6 ps, no
  unconstrained endpoint; 1.1's figures are those of ``r04``.

Four-state reset: a stuck output now counts
-------------------------------------------

The reset check's bad case ``unknown_input`` leaves ``cmd_valid`` X. On the 2.0 RTL it gave no
fault: the command sequencer's next state is chosen by case statements, which take the default
branch for an unknown selector, so ``cmd_ready`` never went X, but toggled between 1 and 0 on
known values. The check now also requires, from 200 core cycles after both releases with no
traffic given, the core outputs' idle levels (``cmd_ready`` high; ``fill_ready``,
``wb_valid`` and ``sts_valid`` low). On the 2.0 RTL the bad case now fails with 1,400 idle
faults a run, and 1.0 and 2.0 pass: 3 of 3 runs, 1,001,140 checks, no fault.
