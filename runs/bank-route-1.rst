bank-route-1: first clock tree and routing of the bank
======================================================

The bank was taken from a new synthesis (with the registered execute decision) through its
clock tree into detailed routing, on 8 threads. The SRAM clock pins were taken off the
clock net before the tree was built and hung on the register tree after it, with the clock
wires estimated on M5. Timing was repaired after the tree at both corners, with the SDC read
again so that the port budgets count from the built tree.

First attempt, at the placement density of bank-place-1 (0.60):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops, mean insertion (ps)
     - Flops, min to max (ps)
     - SRAM clock pins (ps)
     - Skew (ps)
   * - SS
     - 232.3
     - 213.8 to 252.5
     - 203.3 to 230.1
     - 49.3
   * - FF
     - 133.5
     - 120.6 to 150.1
     - 144.6 to 166.4
     - 45.8

After the tree, setup WNS was -40.3 ps (TNS -791 ps) and hold WNS +9.8 ps, with 1,126 hold
buffers (2.6% of the cell area) and SLVT at 9.8% of cells. The detailed router then crawled:
10,000 violations after its first pass. The SRAM pins pull the logic toward the SRAM row, so
at 0.60 the 5 um bins beside the row reached 84% after repair while the south half of the
logic strip stayed below 15%.

Second attempt, with a placement density of 0.45 and one site of padding at detailed
placement (``flow/bank/config.mk``):

.. image:: img/bank-place-2.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree, SS
     - mean 272.0 ps, 238.7 to 292.5 ps at the flops, SRAM pins 238.4 to 269.6 ps, skew 54.2 ps
   * - Clock tree, FF
     - mean 153.9 ps, skew 46.3 ps
   * - After the tree
     - setup WNS -55.9 ps (TNS -1,197 ps), hold WNS +9.6 ps, 1,551 hold buffers (3.5%)
   * - Global route
     - no overflow (M2 36%, M3 30%, M4 47%, M5 17%, M6 26%), 503 mm, WNS -54.9 ps
   * - Detailed route
     - converging but not finished when the session ended: 10,256 violations at 20% of the
       first pass, 1,299 early in the second optimization pass, 653 in the third, 455 at
       60% of it

The spread placement lengthened the clock tree by about 40 ps and cost 15 ps of setup. Both
attempts stay inside the skew limit of 80 ps and the hold-buffer limit of 10%, and the
insertion budget of about 230 ps planned for the bank moves to about 270 ps, which the top's
595 ps limit still holds with about 240 ps for the top tree. Not reached: a routed database,
GDS, the views for the top and a sign-off run. The tree figures come from the flow's own
report (``flow/bank/stage_report.tcl``), not from sign-off.

The second attempt was carried to GDS and a full sign-off run in `bank-route-2 <bank-route-2.rst>`_.
