top-place-2: the top placed within the period
=============================================

After the RTL fixes of top-place-1 (own reset register for the east strip, metadata buses
to the borrowable banks only), the top was placed again with the estimated bank views, scan
flops and clock gates in, 5% derates and 27 ps of setup uncertainty, on 6 threads.

.. image:: img/top-place-2.png

.. list-table::
   :header-rows: 1

   * - Run and change
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - top-place-1
     - detailed placement
     - -2,028
     - -594,784
     - 4,295
   * - A: new RTL, routability-driven placement off
     - after repair
     - +12.0
     - 0
     -
   * - A
     - global route, with repair
     - -44.6
     - -44.6
     - 0
   * - B: ring output and east reset registers fixed in the east strip, ring clock and
       reset pins under the west strip, bank reset register in the column 0/1 channel
     - detailed placement
     - -15.4
     - -20.8
     -
   * - C: B and the constraint fix below
     - flow's repair step
     - +2.3
     - 0
     -
   * - C
     - global route, then repair
     - +2.5
     - 0
     - 0

In run A the ring output register sat in the west strip with an unbuffered 800 um port wire
(4.4 ns of slew, -527 ps at global route), the ring reset pin was in the middle of the
south edge while its synchronizer is in the west strip, and the scan enable tree started in
the south-west corner (-424 ps at global route). Run B moved each register or pin to its
loads.

Run C found a constraint fault. The ring crossing bounds named register pins, and the scan
swap after the floorplan rebuilds every flop, so the SDC that the floorplan step wrote kept
``set_max_delay -from [get_clocks clk] 909`` and ``set_false_path -hold -from [get_clocks
clk]`` with no ``-to``. Every clk hold check was gone and every ring path was capped at one
core period. The bounds now name the clock pairs, which cover the same 588 endpoints, and the
flow's repair then found and fixed 37 real hold violations.

The global-route overflow of top-place-1 was one track short at the east edge of column 0,
where the bank's obstruction takes part of the routing cell. With the top's M6 straps at a
21.6 um pitch instead of 5.4 um, M6 capacity rose from 958k to 1,050k and no layer
overflows, with the stock 0.25 adjustment.

The three worst paths left are each a few ps positive: the hint SRAM read into the training
FIFO head, the east strip's error events into the counters 800 um west, and the bank reset
register into the east reset copy. Before global-route repair the bank reset net to banks
0 and 1 was -251 ps, because the estimated bank pins carry no ``max_transition``. Not
checked: hold at the fast corner, the clock tree, routing, IR drop, and any of this with the
routed bank's views.
