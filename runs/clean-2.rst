clean-2: make signoff from an empty build
=========================================

``make signoff`` from an empty ``build/``, started at commit 2eef941. Commit 666a2c6, which
changed only the top's clock tree step (the east merge's gated taps aim at the common target
again, with no lead; a log line for each tap after its pads; design review ninth round),
landed before the top's first stage began, and the bank's inputs are the same at both
commits. The top's tree step ran at 16:33, after that commit, and its log has the new
FLW-0079 lines. The run is therefore that of 666a2c6. Wall time 135 minutes on 15 cores
(table in the runs index). This session's machine was a new one of the same kind, with no
earlier build; the same steps took 291 minutes in run clean-1.

.. image:: img/clean-2.png

Bank
----

``SIGNOFF PASS llc_bank: 29 passed`` (setup +1.5 ps at SS, hold +6.9 ps at FF, the same
figures as bank-route-5's record). Every bank own check passed: utilization 53.60%, SLVT 10.52%
of the cells, hold cells 7.08% of the cell area, IR shares, scan shift, four-state simulation,
each with its bad input failing.

Top flow
--------

Clock tree: every register tap ended between 500.1 and 515.3 ps at SS after its pads (FLW-0079),
the target being 520.4 ps; hold cells after the tree 2,356 (240.5 um2, 7.1%). Global route:
setup +20.2 ps, hold +10.0 ps, no overflow. Detailed route in 25.6 minutes: 9,517 and 1,732
violations after the first two passes, 0 at the end. Threshold-voltage swap: -18.1 ps of setup
at SS on the routed database, 58 cells to SLVT in six rounds, +6.8 ps (target 5 ps, three cells
left for hold). No transient figure like clean-1's -5,614 ps appeared.

Top sign-off
------------

.. code-block:: text

   OPEN  clocks       15 of 16 items passed, 581 s
           fail port_skew/func/SS/clk: 0.047688 ns (at most 0.04545), u_east_merge.e_rd_valid$_SDFF_PN0_/CLK at 0.4538, mean 0.5015; 4 of 1458 port registers over
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN llc_slice (not signed off): 28 passed; open: clocks, record

Every other check passed: setup +6.8 ps at SS, hold +7.7 ps at FF (both modes), electrical,
drc (37.7 minutes, 0 violations), lvs, routing, VDD drop 1.71% (12.0 mV), power 565.7 mW on the
bench workload, coverage 99.07% of lines and 98.60% of branches, mutants 90% (control 95%).

The zero lead did what it was for: the 512 ``e_rd_data`` registers that failed in clean-1 now
lie 11.6 to 22.9 ps before the port-register mean (clock table). The four registers over
sign-off's 45.45 ps (``e_rd_valid``, ``e_rd_err``, ``e_rd_tag[2]`` and ``[4]``) sit on the
east free-flop tap (``clk_tap_east_flops_net_0``, three pads, then two levels of BUFx8 and the
group buffer ``clk_group_buffer_72`` at the east edge). The tree step's estimate put that tap at
503.4 ps at SS and 370.7 ps at FF, 3 ps before the top flops' mean; routed, its registers were
clocked at 453.8 ps. The estimate of that tap was therefore about 45 ps late at SS and 26 ps at
FF, against about 5 ps for the top's flops as a whole; the cause was not isolated.

Own checks
----------

Flat timing passed (setup +6.1 ps at SS, hold +7.7 ps at FF, both modes; boundary paths +154.3
ps setup and +35.2 ps hold at their worst). Port timing passed; the least margin was
``u_bank[7]/cmd_in_valid`` with 10.2 ps at SS and ``u_bank[1]/ret_out_data[30]`` with 18.2 ps.
Physical targets passed (top hold cells 2,374, 7.00% of the cell area; SLVT 12.45% of the cells).
IR shares passed (top VDD 1.710%, bank 0.755%, together 2.465%). Scan shift passed on all ten
chains. The clock table failed:

.. list-table::
   :header-rows: 1

   * - Figure (clock table)
     - SS
     - FF
     - Limit
   * - Top port registers from their mean
     - 41.0 ps (40.7 counted once each)
     - 32.1 ps (31.8 counted once each)
     - 30 ps
   * - Latest sink
     - 586.6 ps, ``u_bank[0]/raw_data[58]``
     - 426.3 ps, an SRAM clock pin of bank 0
     - 595 ps
   * - Skew within a bank
     - 79.0 ps
     - 62.2 ps
     - 80 ps
   * - Skew within the top
     - 68.2 ps
     - 59.5 ps
     - 80 ps
   * - Across levels
     - 91.6 ps (banks 0 and 1)
     - 65.7 ps
     - 100 ps
   * - Bank internal insertion
     - 250.5 to 257.2 ps against 244.9 ps
     - 144.2 to 146.3 ps against 141.3 ps
     - within 20 ps

The clock table read the port-register list pin by pin, so that a register that both captures
from a port and launches to one counted twice (1,500 entries for 1,458 registers). It now counts
each register once (commit c602ce0); the figures in brackets are from that version on this run's
sessions.

After the run
-------------

- ``signoff run --record`` on this run's build, with every check but drc (``--only``), wrote the
  top's 19 main figures to ``runs/signoff.csv``; the pending row for the record was removed.
- A trial of the clock tree step on this run's placement, with the east free-flop tap aiming one
  pad after the target (commit c602ce0), gave that tap its fourth pad: 524.2 ps at SS and 384.0
  ps at FF after the pads (+20.8 and +13.3 ps), every other tap unchanged, and 2,367 hold cells
  (7.1%). The placement and the other taps' figures equalled this run's, as expected at a fixed
  thread count.
