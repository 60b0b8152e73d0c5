clean-1: make signoff from an empty build
=========================================

``make signoff`` from an empty ``build/``, started at commit ad2a504. Commit 880c4dd, which
changed only files that the top's last stage reads (the threshold-voltage swap, run
top-vtswap-1) and the top's list in ``scripts/flow_stamps.py``, landed before the top's first
stage began; the top's stage stamps equal those of 880c4dd's files, and the bank's inputs are
the same at both commits. The run is therefore that of 880c4dd. Wall time 291 minutes
(bank flow and views about 103, top flow 113 beside the bank's sign-off and checks, top
sign-off and own checks after).

.. image:: img/clean-1.png

Bank
----

``SIGNOFF PASS llc_bank: 29 passed``; every bank own check passed (physical targets, hold
cells 7.08% of the cell area, IR shares, scan shift, four-state simulation, each with its bad
input failing).

Top flow
--------

Scan chains stitched by clock leaf (chain 8: 1,802 leaf changes before, 245 after); hold cells
after the tree 2,081 (6.3%). Global route with layers by resistance: setup +6.2 ps, hold +10.0
ps, no overflow. Detailed route: 9,464, 1,776, 1,435, 12, 3, 3, 0 violations. The
threshold-voltage swap read -20.5 ps of setup at SS on the routed database and swapped 67
cells in ten rounds to +2.1 ps (target 5 ps, two cells left for hold). Its round 2 printed a
worst slack of -5,614.0 ps, and round 3 read -11.9 ps again; that figure was not explained.

Top sign-off
------------

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row llc_slice:slack:setup/func/SS: remove the row
   FAIL  clocks
           fail port_skew/func/SS/clk: 0.047579 ns (at most 0.04545), u_east_merge.e_rd_data[27]$_SDFF_PN0_/CLK at 0.4509, mean 0.4984; 47 of 1458 port registers over
   OPEN  record  runs/signoff.csv has no row for llc_slice

Setup at SS +2.1 ps, hold at FF +5.9 ps (both modes), VDD drop 1.71%, drc 0 violations, power
565.6 mW on the bench workload; every other check passed. The setup row was removed from
``signoff/pending``. The port-register skew at SS is new: 47.6 ps against 45.45 ps
(top-route-6 passed it); its cause was not read before this landing.

Own checks
----------

Flat timing passed (setup +2.1 ps at SS, hold +5.9 ps at FF, both modes), port timing passed
(no bank port outside its budget), physical targets passed (top hold cells 6.22% of the cell
area, 2,092 cells), IR shares passed (top VDD 1.710%, total 2.465%), scan shift passed. The
clock table failed; its report was not read before this landing.
