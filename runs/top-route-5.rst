top-route-5: the top with its reset copies from the synchronizer and extraction-fitted global route
====================================================================================================

The top was built from synthesis on 12 threads by ``make signoff-top-flow`` at commit
5c63a6e, on the views and layout of run bank-route-5 (unchanged), with the machine to
itself. Against top-route-4 it carries these changes, each from a report of that run:

- Each bank column's reset copy is two registers fed from the core reset synchronizer,
  not one behind ``core_rst_n``'s fan-out tree, and the first register of each copy is
  fixed beside the synchronizer, with an inverter of the synchronizer's QN of its own
  (design review fifth and sixth rounds).
- Column 0's two valids are registered from the west port fields, so that banks 6 and 7
  see a register and a wire at ``cmd_in_valid``.
- Global route estimates wires with per-layer values fitted to top-route-4's extraction
  (``scripts/fit_rc.py``, ``flow/top/rc.tcl``; M7 0.211 fF/um against the platform's
  0.147), repairs slew again after its hold repair, and aims 30% below the slew limit.
- Free-flop groups wider than 40 um get a BUFx6f; each scan input has a second buffer at
  its port; clock pads may not end a branch more than 2 ps after the SS target; global
  route's hold repair may use the HB delay cells, as the tree's repair already did.

Two tries were stopped before this one. The first (commit f92f9f2) took
the copies from the synchronizer but left them to share its one inverter with
``core_rst_n``. Placement put that inverter in the west strip, and after the tree the east
copy's input ran 400 um west from the synchronizer and 700 um back: -295 ps before repair
and -40.4 ps after it, at ``u_reset_ctrl.column_copy[3]``. It was stopped at the start of
global route. The second (16ad9d8) gave the copies their own inverter but placed them
freely beside their banks, and design repair chained the inverter's net from west to east:
an own timing run on its placement (ideal clocks, SS) read 828 ps to the east copy, +25.3
ps of slack. It was stopped during the tree. With the copies fixed beside the synchronizer
the same run reads 161 ps to every copy and 197 to 325 ps from each copy to its bank
register.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0071] bank budget 244.9 ps at SS, 141.3 ps at FF; target 520.7 ps at SS, 361.8 ps at FF
   [INFO FLW-0072] slow: top flops 508.3 ps, ring 519.8 ps, column at x 747: pins 275.0, flops 519.9, column at x 545: pins 265.6, flops 510.5, column at x 343: pins 265.2, flops 510.1, column at x 141: pins 275.8, flops 520.7
   [INFO FLW-0072] fast: top flops 379.7 ps, ring 349.9 ps, column at x 747: pins 219.8, flops 361.1, column at x 545: pins 199.5, flops 340.8, column at x 343: pins 199.1, flops 340.4, column at x 141: pins 220.5, flops 361.8

The middle columns now end 10 ps before the target at SS and 21 ps before it at FF (three
pads, where top-route-4 gave four and ended 10 ps after it at SS). After the tree the flow
read setup +10.4 ps and hold +9.7 ps (placement parasitics), with 2,550 hold cells at 7.7%
of the cell area.

Global route
------------

No overflow. Design repair found 412 slew violations against the 30% margin (213 cells
resized, 117 buffers); setup repair took 62 endpoints to its 10 ps margin (-0.0% area) and
hold repair inserted 68 cells, in 5.4 minutes; the design repair after it found 114 nets
still over the margin and none over the limit. An own timing run on the stage's database
(fitted values, SS) read +9.9 ps of setup and no slew, capacitance or fanout violation. The
stage took 12.7 minutes.

Detailed route
--------------

57.4 minutes with the machine to itself, 9,337, 1,837, 1,367, 17, 1, 1 and then 0 violations
(passes of 18.6, 22.5, 9.1, 5.4, 0.9, 0.1 and 0.7 minutes).

.. image:: img/top-route-5.png

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.3
   * - Floorplan, macros, taps, grid and bumps
     - 3.5
   * - Placement, resizing, detailed placement
     - 10.8
   * - Clock tree with its repair
     - 14.3
   * - Global route with its repair
     - 12.7
   * - Detailed route
     - 60.9
   * - Fill, final report with the flow's drop analysis, GDS
     - 10.4
   * - Whole flow
     - 114

Sign-off
--------

``make -j2 signoff-top-beside top-checks-beside`` (the new order of ``make signoff``): the
top's sign-off on eleven jobs, both modes, SS, TT and FF, with the bank's full sign-off
(SIGNOFF PASS) in place, and the own checks beside it.

.. code-block:: text

   FAIL  electrical
           fail slew/func/SS: 1 pins over; worst _23501_/A2 0.3454 ns (at most 0.32)
   FAIL  slack        33 of 38 items passed
           fail hold/func/FF: -0.013627 ns (at least 0), u_bank[0]/ret_out_data[141] to u_east_merge.e_rd_data[141]$_SDFF_PN0_/D; 70 of 16148 endpoints miss, by 0.4474 ns in all
           fail setup/func/SS: -0.004084 ns (at least 0), u_prefetch.u_lookahead_queue.head_data[25]$_DFF_P_/QN to u_prefetch.u_scheduler.md_req_valid[7]$_SDFF_PN0_/D; 2 of 16150 endpoints miss, by 0.004666 ns in all
           fail hold/shift/FF: -0.013627 ns (at least 0), the same endpoint; 71 of 20204 endpoints miss
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.0031 % (at most 2), 14 mV at bank_clock_545_0 (442.206, 92.07)

Against top-route-4, setup went from -81.4 ps on 12 endpoints to -4.1 ps on two, slew from
41 pins to one, and shift-mode hold at ``scan_in[9]`` and the clock slew at TT now pass;
their pending rows are removed. Hold at FF on the bank return data, which top-route-4's
sign-off passed and only flat timing failed, now fails in sign-off too, and the drop on VDD
went from 1.85% to 2.0031%. drc passed on all 609 windows (72.6 minutes on eleven jobs, the
first top drc to finish), so the two M6 rows of top-route-2 are removed. levels failed only
because the bank's sign-off report names the top's RTL among its inputs (the bank is tested
by the top-level bench), and that RTL changed; the bank's sign-off was run again at this
commit (below). Every other check passed, lvs, routing, equivalence, gate-level simulation,
crossings, coverage (99.07% of lines, 98.60% of branches), mutants (90%, control 95%) and the
clock checks among them. The bench workload drew 565.2 mW, 557.1 mW of it in the banks and
SRAMs. The whole sign-off took 73 minutes, with every own check but the IR shares done beside
it within its first 32.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing
     - setup -4.1 ps at SS (sign-off's path); hold -40.6 ps at FF on 179 return data ports of
       banks 0 and 1 into the east merge
   * - Clock table
     - top port registers within 35.3 ps of their mean at SS (limit 30 ps: the east merge's
       ``e_rd_data`` registers 17.8 to 35.3 ps late, the west registers up to 32.8 ps early)
       and 27.9 ps at FF; latest sink 581.5 ps at SS (limit 595 ps, 595.7 in top-route-4);
       across levels at most 59.7 ps at SS and 65.9 ps at FF
   * - Port timing
     - every bank port within its outside budget (``cmd_in_valid`` of bank 7 by 6.7 ps, where
       top-route-4 missed by 157 ps); hold at FF at 179 ``ret_out_data`` ports, worst -40.6 ps
   * - Physical targets
     - hold buffers 8.18% of the cell area (2,773 cells, 283.0 um2) against under 8%; SLVT
       11.8% of the cells; channels as planned
   * - Scan shift
     - all ten chains pass (chain 8 now 3,866 flops); SI and SE tied low fail as they must
   * - IR shares
     - top VDD 2.003% against 2% (fails, as sign-off's ir); bank 0.755% and 0.754%, top VSS
       1.344%, the two levels together 2.759% on VDD against 3%
   * - Bad inputs
     - physical-ir-fails, flat-timing-fails, clock-table-fails, clock-table-sram-fails, port-timing-fails,
       physical-top-fails and scan-shift-top-fails each failed as they must

Diagnosis
---------

- Hold at FF into the east merge. The routed tree clocks the ``e_rd_data`` registers 30 to
  47 ps after the flops of banks 0 and 1 at FF, and only 6 to 24 ps after them at SS. The
  east tap's pads (BUFx4, 24 ps at SS against 14.6 ps at FF) and the top's trunk slow down
  less from FF to SS than the banks' own trees, so a branch balanced at SS ends late at FF.
  On top of that, the bank's fast view gives these ports about 210 ps of clock-to-output
  where the flat path takes about 187 ps (its clock tree, register and output buffer, with
  the real load), so sign-off on the views sees -13.6 ps where flat timing sees -40.6 ps, and
  the flow's hold repair, which reads the same views, saw nothing to repair. Next: aim the
  east tap at the banks' flops at FF rather than at the latest branch at SS, and give the
  flow's own constraints a hold margin on the bank return paths that covers the views' 25 ps.
- Setup at SS. Global route's repair had every endpoint at +10 ps on its fitted estimate,
  and these two paths lost 14 ps in detailed routing.
- Slew. The remaining pin is an east merge gate at the end of 134 um of wire from a bank 1
  output driver, inside the bank and out of the top's reach; a buffer at the bank's pin
  in the top would serve.
- Static drop. The worst point is the first trunk buffer of a middle column's clock, where
  the trunks to the strips and columns leave the port side by side in the column channel,
  now beside the bank reset copies' first registers.
- Hold-buffer share. Every west input takes two HB4xp67 (about 38 ps each at FF): an own
  timing run on the routed database, one corner a session, read +33.2 ps of hold at FF and
  +119.3 ps at SS at ``w_wr_data[0]``. One cell gives too little and two give about 33 ps too
  much, since the repair uses one cell type only. A pass after the repair that swaps the
  second cell for a smaller HB where the slack allows, at both corners, would save about a
  quarter of the hold area.

The bank's sign-off, run again at commit 9660ea6 on twelve jobs (22 minutes), gave SIGNOFF
PASS (29 checks, setup +1.5 ps, hold +6.9 ps, unchanged), and the top's ``levels`` check, run
alone after it (``--only levels``), passed.

``make handoff RUN_NAME=top-route-5`` then stopped at its sign-off match, as it must: the
bank's report that the top's sign-off judged had been replaced by the new one, so no hand-off
set was made from this run.
