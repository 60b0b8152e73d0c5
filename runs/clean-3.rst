clean-3: make signoff from an empty build, both levels signed off
=================================================================

``make signoff`` from an empty ``build/``, started at commit c602ce0 (the east free-flop clock
tap one pad after the common target). Commits 944b39f and 4b655f0 landed while it ran. They
changed no flow, RTL, bench or sign-off input; 4b655f0 moved the bank budget reading of
``scripts/flat_timing/clock_table.py`` into a function that the hand-off shares, with the
same output on run clean-2's sessions, and the clock table of this run ran on that version.
The run is therefore that of 4b655f0. Wall time 140 minutes on 15 cores (stage times in the
runs index). ``make signoff`` listed no miss.

.. image:: img/clean-3.png

The two pictures below were drawn later from the same routed databases, with the supply nets
and signal routing hidden (``top-route-image`` and ``bank-route-image`` on this build). The first
is the top and the second one bank. Cells are grey, and the clock tree is magenta, without the
nets that reach only registers.

.. image:: img/clean-3-top-cells.png

.. image:: img/clean-3-bank-cells.png

Bank
----

``SIGNOFF PASS llc_bank: 29 passed`` with the same figures as run clean-2 (setup +1.5 ps at SS,
hold +6.9 ps at FF, drop 0.755%, 67.6 mW). Every bank own check passed, each with its bad
input failing.

Top flow
--------

Clock tree: the tap that clocks ``e_rd_valid`` took its fourth pad, 524.2 ps at SS and 384.0
ps at FF after the pads (FLW-0079), as in the trial on clean-2's placement; every other tap as
in clean-2. Hold cells after the tree 2,367 (7.1%). Global route: setup +19.0 ps, hold +10.0 ps,
no overflow. Detailed route: 9,692, 1,775, 1,414, 23, 1, 1, 0 violations. Threshold-voltage
swap: -13.7 ps of setup at SS on the routed database, 66 cells to SLVT in nine rounds. Its own
timer read +4.0 ps after round 7 and -5,620.3 ps after round 8, which swapped three cells, one
of them the register ``u_prefetch.u_scheduler.index_two_ago[1]``; round 9 found nothing to
swap. Sign-off, which extracts and times the final database afresh, reads +6.1 ps. The
-5,620 ps is therefore a reading of the planning session's incremental timer after a swap, as
the -5,614 ps of run clean-1 was; its cause was not found. Clean-2 also swapped registers
without it.

Top sign-off
------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 2428 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +6.1 ps at SS, hold +7.3 ps at FF (both modes), VDD drop 1.70% (11.9 mV), power 565.7 mW
on the bench workload, coverage 99.07% of lines and 98.60% of branches, mutants 90% (control
95%), drc 0 violations (40.5 minutes on eleven jobs with the own checks beside it; the whole sign-off 40.5 minutes). The record
check compared the run with the figures recorded from clean-2.

Own checks
----------

Every own check passed, each with its bad input failing: flat timing (setup +6.1 ps at SS,
hold +7.3 ps at FF, both modes; nothing unconstrained), port timing (least margin
``u_bank[7]/cmd_in_valid``, 4.0 ps at SS), physical targets (top hold cells 2,383, 7.03% of
the cell area; SLVT 12.52% of the cells), IR shares (top VDD 1.700%, bank 0.755%, together
2.455%), scan shift on all ten chains of the top and the bank's chain, four-state simulation,
and the clock table:

.. list-table::
   :header-rows: 1

   * - Figure (clock table)
     - SS
     - FF
     - Limit
   * - Top port registers from their mean (1,458 registers)
     - 23.6 ps (mean 497.2 ps)
     - 22.2 ps (mean 363.3 ps)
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
     - 51.9 ps
     - 63.2 ps
     - 80 ps
   * - Across levels
     - 67.6 ps (banks 0 and 1)
     - 49.4 ps
     - 100 ps
   * - Bank internal insertion
     - 250.5 to 257.2 ps against 244.9 ps
     - 144.2 to 146.3 ps against 141.3 ps
     - within 20 ps

Release runs
------------

On this build, at commit 4034fd5 (4b655f0 with the clock table's pending row removed and this
run's picture): ``signoff run signoff/llc_bank.toml --release`` gave SIGNOFF PASS (29
checks), and ``make handoff RUN_NAME=clean-3`` wrote 26 files with their manifest, every bad
input of ``handoff-fails`` stopping it. ``signoff run signoff/llc_slice.toml --release`` gave
SIGNOFF PASS (30 checks).
