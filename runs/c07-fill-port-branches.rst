c07: fill port registers on branches of their own
================================================

The top of ``c05`` met hold with 7,924 HB delay cells, nearly all of them on the 2,312 fill
inputs, for +4.0 ps at sign-off (``c06``). The ``c05`` record put this down to the strip trees
scaling with the corner less than the partitions' trees. Timing the tree database one corner
at a time, as sign-off does, showed otherwise.

Cause
-----

At FF the fill port registers sit within a few ps of the mean arrival (-3.0 to +14.1 ps), so
the strips do follow the partitions. The hold check of a fill input runs from the reference
register's early arrival to the port register's late arrival, and the 5% derates on the clock
path that the two share are not given back for a port, as they are between two registers
(``clock reconvergence pessimism 0.0`` on every port path, -16.4 ps on a register path beside
it). On the routed top that gap is about 30 ps at FF. With the input buffer and the reset AND
gate giving about 20 ps, every fill input missed hold by 20 to 35 ps before repair.

.. code-block:: text

   Startpoint: fill1_data[197] (input port clocked by core_clk)   one corner (FF), estimated wires
     212.0   u_fill_slice3.part_data[7]$_DFF_P_/CLK   reference register, early
     218.7 v u_fill_slice1.part_data[197]$_DFF_P_/D   data arrival
     254.2 ^ u_fill_slice1.part_data[197]$_DFF_P_/CLK  capture, late
     -35.1   slack (VIOLATED)

Two further points bound any fix. The mean is taken over the top's 5,694 register clock pins
(the partitions count with their clock pins only), and the fill port registers are 40% of
them, so moving them earlier by an amount moves the mean by 0.4 of it. The paths from the fill
registers into the partitions lose hold by the whole amount (+39.8 ps at FF in ``c05``).

Fix
---

* Each fill slice's clock gate (288 registers) and its ``part_valid`` flop hang on branch
  buffers taken from the strip's feed net in the channel, ahead of the strip pair and tap, and
  the balancing loop of the tree stage aims them ``fill_port_lead`` (55 ps late arrival at
  SS) ahead of the strip flops.
* The fill inputs' port buffers become HB4 delay cells. The buffer each input needs anyway
  then carries most of its hold delay, and their setup keeps over 190 ps at SS.
* The top's eight chains are reordered by clock leaf after the tree, as the partition's are
  (4,336 links between leaves before, 226 after), once the placement repair's buffers on the
  old links are taken out (186).

Attempts
--------

Each attempt ran from the top's placement database in a build folder of its own, judged at
the tree stage with estimated wires, and routed when that looked sound. Hold is timed one
corner at a time with the partitions' views, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Branch source
     - Result
     - Limit
   * - 1
     - strip pair net, clock gates only, lead 45 ps
     - fill inputs -41.1 ps at FF before repair; repair placed 2,712 hold buffers and found no
       room for more (hold -6.2 ps)
     - ``part_valid`` stayed on the strip tree, and the pair net was too late to give the lead
   * - 2 (kept)
     - strip feed net, gates and ``part_valid``, lead 55 ps, HB4 port buffers, chains
       reordered
     - routed: fill inputs +5.9 ps at FF, all groups positive, 23,815 cells
     - the branches cannot be earlier than the feed net, and the gain on the inputs is 0.6 of
       the move
   * - 3
     - half trunk net, lead 70 ps, 5 ps tolerance
     - routed: fill inputs -3.5 ps at FF (570 endpoints below zero)
     - the long wires from the spine to the strips routed slower than estimated, and the
       fill registers lost their lead (-10.4 to -0.1 ps at FF)
   * - 4
     - own fill feed buffer beside each strip feed, lead 70 ps
     - tree stage: fill registers at 345 to 366 ps against a target of 318 ps at SS
     - the fill feed drives the same long wires with a lighter load and comes no earlier

The aim of +10 ps of top hold at sign-off is not met. The inputs and the partition side share
about 37 ps of hold margin at FF around each fill register, and the derate gap takes most of
it. Reaching +10 ps would take a further delay cell on about 1,040 fill inputs.

Before and after
----------------

Top, final database of ``c05`` and of the kept attempt, from ``make port-report-cluster``.
Hold is the worst slack at FF, setup the worst at SS, each timed in a session with one corner,
the partitions' views and the flow's extraction. Offsets are the registers' midway arrival less
the mean, and the fill port registers include ``part_valid``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c05``
     - ``c07``
   * - Top cells
     - 29,864
     - 23,815
   * - Buffers
     - 4,269
     - 3,345
   * - HB delay cells
     - 7,924
     - 2,788 (2,312 of them the port buffers)
   * - Hold, fill inputs
     - +7.4 ps
     - +5.9 ps
   * - Hold, write-back outputs
     - +17.9 ps
     - +38.7 ps
   * - Hold, ``wb*_ready``
     - +11.6 ps
     - +14.7 ps
   * - Hold, command and status inputs
     - +14.2 ps
     - +19.0 ps
   * - Hold, command and status outputs
     - +21.3 ps
     - +48.0 ps
   * - Hold, ring inputs
     - +11.9 ps
     - +13.1 ps
   * - Hold, scan inputs
     - +7.3 ps
     - +15.8 ps
   * - Hold, fill registers into the partitions
     - +39.8 ps
     - +25.4 ps
   * - Endpoints under +10 ps at FF
     - 96
     - 1,045 (all fill inputs)
   * - Setup, worst
     - +93.2 ps
     - +65.4 ps
   * - Fill port registers from the mean, SS / TT / FF
     - -10.3..+15.0 / -5.8..+14.1 / -3.0..+14.1 ps
     - -31.0..-23.3 / -20.7..-14.6 / -18.1..-8.7 ps
   * - Write-back port registers from the mean, SS / TT / FF
     - -9.5..+15.7 / -7.0..+14.1 / -5.5..+13.4 ps
     - +32.0..+39.6 / +25.5..+32.6 / +22.0..+29.3 ps
   * - Other top registers from the mean, SS / TT / FF
     - -25.5..+14.6 / -24.3..+12.7 / -24.5..+11.7 ps
     - -6.9..+41.1 / -13.4..+33.0 / -18.1..+28.5 ps

Every register stays inside the clocks check's bound of 58.8 ps (5% of the period). Insertion
and skew over the flat cluster at every corner, and the sign-off figures of this top, are in
the release run's record (``r03-release-1.0``).

The flow's own final report reads hold -3.1 ps at FF for this top. A stage opens SS and FF in
one session, and the constraints' reference register is then the one nearest the mean at
both corners, about 9 ps early at FF. Sign-off reads one corner a session.

Not done. The fill inputs' last 4 ps to +10 ps, and a hold ECO after routing timed one corner
at a time.
