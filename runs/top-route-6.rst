top-route-6: east merge lead, flow hold margin on the bank arcs, trunk lanes
============================================================================

The top was built by ``make signoff`` at commit 083d535, on the views and layout of run
bank-route-5 (kept, unchanged), with the bank's sign-off and checks beside the flow. Global
route stopped on its first try (below) and the flow went on from global route at e8715b0 with
``make signoff-top-flow``; sign-off and the own checks ran after it as ``make signoff`` runs
them. Against top-route-5 it carries these changes:

- The east merge's gated taps aim 20 ps ahead of the common target at SS and 12 ps at FF, so
  they take three clock pads instead of four.
- In the flow only, the banks' clock-to-output arcs take an early derate of 0.70 in place of
  0.95, to cover the views' hold optimism (about 27 ps at FF) and global route's (24 ps) on the
  return data into the east merge.
- Each clock chain from a port takes one of six lanes, whose first buffer comes 6 um nearer the
  port per lane.
- Setup repair aims 20 ps past the period (10 before), design repair 35% below the slew limit
  (30%).

Design review seventh round (DR-42 to DR-51).

First try
---------

A pass after global route's repair made each hold cell the smallest HB cell that kept the
margin plus 10 ps. It made 1,207 of 3,376 hold cells smaller (46.0 um2), but its cell swaps left
the parasitics estimator inconsistent, and the design repair after it stopped the stage::

    [INFO FLW-0082] 1207 of 3376 hold cells made smaller (1144 groups put back), 46.0 um2 saved
    worst slack min -1.51
    [ERROR EST-0104] inconsistent parasitics state

The pass was taken out, and global route ran again from the tree's database.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0071] bank budget 244.9 ps at SS, 141.3 ps at FF; target 520.4 ps at SS, 359.9 ps at FF
   [INFO FLW-0072] slow: top flops 503.8 ps, ring 520.2 ps, column at x 747: pins 272.1, flops 517.0, ...
   [INFO FLW-0072] fast: top flops 375.3 ps, ring 350.5 ps, column at x 747: pins 216.3, flops 357.6, ...

After the tree's repair the flow read +2.2 ps of setup and +10.0 ps of hold, with 3,100 hold
cells, 316.4 um2 or 9.2% of the cell area (top-route-5: 2,550 and 7.7%). The new cells sit on
the return data into the east merge (e_rd_data 171, and most of the 187 more in front of its
merge gates), where the 0.70 derate asks for them.

Global route and detailed route
-------------------------------

No overflow. Setup repair found 144 endpoints under its 20 ps margin and ended at +4.5 ps at
``u_csr.event_pulse[1]``, a real path of about 800 um from the east merge to the CSR block
(+26 ps on sign-off's parasitics); hold repair added 287 cells, and the stage ended at +9.4 ps
of hold. Detailed route took 60.0 minutes: 9,302, 1,648, 1,386, 19, 5, 5 and 0 violations.

.. image:: img/top-route-6.png

Sign-off
--------

.. code-block:: text

   FAIL  slack        35 of 38 items passed
           fail setup/func/SS: -0.014592 ns (at least 0), u_prefetch.u_borrow_ctrl.clear_bank[0]$_SDFFE_PN0P_/QN to u_prefetch.u_update_queue.head_data[36]$_DFF_P_/D; 9 of 16150 endpoints miss, by 0.0682 ns in all
           fail pending/hold/func/FF: nothing fails under the pending row llc_slice:slack:hold/func/FF: remove the row
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/func/SS: nothing fails under the pending row llc_slice:electrical:slew/func/SS: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/drop/VDD: nothing fails under the pending row llc_slice:ir:drop/VDD: remove the row

Hold at FF in both modes, the slew limit and the VDD drop now pass; their pending rows are
removed. Setup at SS misses by 14.6 ps on nine endpoints of the update queue's head data, from
the borrow controller's ``clear_bank[0]`` through twelve cells. The launch flop hangs on a free
group buffer below three pads and the capture flops on a clock gate below two, which puts the
capture about 35 ps (nominal) before the launch. Every other check passed: lvs, routing, drc
(609 windows, 73.2 minutes), levels, equivalence, gate-level simulation, crossings, bench,
coverage (99.07% of lines, 98.60% of branches), mutants (90%, control 95%), the clock checks,
and the drop (VDD 1.72%, 12.1 mV, against 2.0031% in top-route-5, with the first trunk buffers
spread over 55 to 96 um north of the port). The bench workload drew 565.7 mW. The whole
sign-off took 73 minutes with the own checks beside it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-5
     - top-route-6
   * - Flat setup, SS
     - -4.1 ps
     - -14.6 ps (the sign-off path)
   * - Flat hold, FF (func, shift)
     - -40.6 ps, -40.6 ps
     - +7.9 ps, +2.8 ps
   * - Insertion at SS (limit 595 ps)
     - 581.5 ps
     - 608.6 ps at ``u_bank[0]/raw_data[58]``
   * - Port registers from their mean at SS (limit 30 ps)
     - 35.3 ps
     - 32.3 ps (29.4 ps at FF)
   * - Worst bank port outside its budget
     - none
     - ``u_bank[1]/ret_out_data[383]`` 562.9 ps against 545.4 ps at SS; ``cmd_in_valid`` of
       banks 4 and 5 by 6.4 ps
   * - Hold cells (under 8%)
     - 8.18%
     - 9.70% (3,387 cells, 345.0 um2)
   * - SLVT share
     - 11.8%
     - 11.76%
   * - Scan shift
     - pass
     - pass

The return data now holds, but the hold cells that the derate put on it cost about twice as
much at SS as they give at FF, and with the earlier capture clock the return ports of banks 0
and 1 spend up to 17.5 ps more outside the bank than their budget at SS. The insertion miss
comes from the trunk to the column at x 747: its horizontal segments of 96 um were routed on
M4 (21.4 ohm/um fitted, against 13.7 on M6), and bank 0's clock pin came 26 ps later at SS and
29 ps later at FF than in top-route-5, where the flow's estimate had put it 3 ps earlier.
The change is about equal at both corners, as a wire's would be; top-route-5's routing of these
nets was not kept, so the layers it used were not compared. A
global route with M4 capacity cut by 80% in the middle channel still put two of the column's
four segments on M4, so that adjustment was not taken.

Trials beside the run
---------------------

- Scan chain order by clock leaf (committed in c4ae74b for the next run): the tree step on this
  run's placement, in a variant of its own, cut the hold cells after the tree from 3,100 (9.2%)
  to 2,081 (6.3%), and global route read 2,300 (6.78%). The scan shift simulation passed all
  ten chains on that global-route database.
- Global route on the tree of the scan-order trial, three ways, 6 threads each. With
  setup margin 40 ps instead of 20 the stage ended at the same -2.8 ps at
  ``u_csr.event_pulse[1]``. With resistance-aware layer assignment (``ENABLE_RESISTANCE_AWARE``)
  every 96 um segment of the clk trunks took M6 or M7, the stage ended at +6.2 ps of setup and
  +10.0 ps of hold with 11 hold cells added (221 at margin 40), the hold cells were 6.22% of the
  cell area, and there was no overflow. That setting is taken for the next run (commit
  64ff471). Its detailed route on 12 threads ran its first three passes in 50 minutes, with
  9,464, 1,776 and 1,435 violations (top-route-6: 9,302, 1,648 and 1,386), and was stopped at
  the end of the session, so nothing of it was extracted or timed.
- An ECO round on the routed database (``make -f flow/eco/eco.mk top-eco``, 4 threads, setup
  margin 10 ps) fixed setup on the flow's parasitics by resizing 50 cells, but its hold repair
  added 296 cells at bank inputs, and its router's first pass over the die reached 10% after
  14.6 minutes with 11,786 violations. It was stopped there, since the pass alone would take
  over two hours.

Run time
--------

Synthesis 1.8, floorplan 3.8, placement 11.0, clock tree 13.5, global route 12.4, detailed
route 60.0, fill, final report and GDS 11.2 minutes: 114 minutes for the flow on 12 threads.
