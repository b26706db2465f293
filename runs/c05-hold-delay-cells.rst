c05: hold delay cells at the top
================================

The top of ``c03`` held 34,624 cells, 16,953 of them buffers, against the top's estimate of
30,000 cells. The previous record put that down to scan links between clock leaves. A
count of the hold violators on the tree's database (``3_cts``, estimated wires, FF) shows
otherwise:

.. list-table::
   :header-rows: 1

   * - Endpoints missing hold
     - Count
   * - D pins of the fill slices' port registers (289 in each of the eight slices)
     - 2,312
   * - Other D pins (sequencer, ring head, write-back slices)
     - 100
   * - Scan inputs
     - 69

The worst path runs from a fill port into its register with no logic between:

.. code-block:: text

   Startpoint: fill1_data[24] (input port clocked by core_clk)
   Endpoint: u_fill_slice1.part_data[24]$_DFF_P_
    214.9  214.9   clock network delay (propagated)
     0.0  214.9 v input external delay
    10.1  225.4 v input6937/Y (BUFx2_ASAP7_75t_L)
    10.1  235.5 v _23052_/Y (AND2x2_ASAP7_75t_L)
    253.8  253.8   clock network delay (propagated)
      5.6  267.4   library hold time
                     -31.9   slack (VIOLATED)

Cause. The fill ports' minimum input delay of zero counts from the mean clock arrival. At SS
the top's flops are balanced onto that mean, but at FF the strip trees, whose delay is
mostly wire, shrink less than the partitions' trees, which are mostly cells. The port
registers then sit about 35 ps after the mean at FF, and each of the 2,312 fill inputs
needs that much delay. Repair built it from two or three small buffers an input.

Fix. Hold repair at the top may use the HB delay cells, which the platform's list of cells
not to use otherwise bars. They are freed for the two hold repairs only, so setup repair
and the clock trees still take plain buffers. The partition is unchanged.

.. list-table::
   :header-rows: 1

   * - Top, final database
     - ``c03``
     - ``c05``
   * - Cells
     - 34,624
     - 29,864
   * - Buffers
     - 16,953
     - 4,269
   * - HB delay cells
     - 0
     - 7,924
   * - Setup WNS at SS, extracted
     - +101.3 ps
     - +93.8 ps
   * - Hold WNS at FF, extracted
     - +4.0 ps
     - +7.6 ps
   * - Utilization, partitions included
     - 87.2%
     - 86.9%
   * - Router violations
     - 0
     - 0

The trial ran from the ``c03`` tree database in a build folder of its own, then the change
was committed and ``make cluster`` rebuilt the top from the tree on, with the same figures.

Not done. Clocking the port registers nearer the mean at FF would remove most of this delay,
but it takes strip trees that scale with the corner as the partitions' do, or port
registers on a separate, earlier branch, whose effect on the write-back outputs' hold
(+20 ps at FF before repair) was not studied.
