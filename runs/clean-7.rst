clean-7: release 1.2's make signoff from an empty build, first try
==================================================================

``make signoff`` from an empty ``build/`` on a new machine, at commit 6efaa1a, started with
``setsid`` at 21:50 in a log of its own. It was the first run of the whole release 1.2
sequence: the bank, release 1.1's top, then the ECO and its sign-off beside the top's. Both
levels of release 1.1 were rebuilt and signed off unchanged. The ECO's part failed on a fault
of the makefiles, and the run was stopped at 01:12, after the top's sign-off had passed,
because each of the ECO's own checks was then waiting an hour for parasitics that would never
come. The top's last own checks (``physical-ir``, ``power-breakdown`` and their bad inputs)
were run by hand on the same build afterwards.

Release 1.1 rebuilt
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Figures against runs/signoff.csv (clean-6's records)
   * - ``llc_bank``
     - SIGNOFF PASS, 29 passed
     - all pass, each also failed on its bad input
     - 18 of 18 equal
   * - ``llc_slice``
     - SIGNOFF PASS, 30 passed
     - flat timing, clock table, port timing, physical targets, scan shift (10 chains), IR
       shares (VDD 1.91% of 3%) and power breakdown pass, each also failed on its bad input;
       the last two were run by hand after the stop
     - 19 of 19 equal (setup +7.26 ps, hold +5.83 ps, 333.168 mW, 434,875 um of wire)

The comparison was made with ``scripts/base_compare.py``, written after this run, since the
build of clean-6 is gone with its machine (``make base-figures`` on this build passes, and
fails on a copy of the records with one figure moved by 1%). SHA-256 of this build's results, for later runs to
compare with ``make base-compare BASE_REFERENCE=...`` or by hand::

    2854345ff7a429ac...  flow/llc_slice/results/asap7/llc_slice/base/6_final.odb
    5069040b9df50ab8...  flow/llc_slice/results/asap7/llc_slice/base/6_final.v
    fdb1404c78d4a1c7...  flow/llc_bank/results/asap7/llc_bank/base/6_final.odb

Times: bank flow 21:50 to 22:37, top flow 22:37 to 23:32, the bank's sign-off done at 23:07,
the top's at 00:45 (drc 73 minutes, with the ECO trials of runs eco-3 to eco-5 and the
helper runs of bank-eco-3 sharing the machine). The bank's detailed route took 33 minutes
against 24 in clean-6 for the same reason.

The ECO's part (eco-2)
----------------------

Synthesis of the patched RTL and the netlist stage gave eco-1's figures (184 cells added, 85
removed, 581 nets with changed pins at the routing stage). The held routes repeated the last
try of eco-1 exactly::

    route: 0 nets released before it, 341, 93 nets to release
    route: 93 nets released before it, 115, 12 nets to release
    route: 12 nets released before it, 73, 4 nets to release
    route: 4 nets released before it, 38, 2 nets to release
    [INFO FLW-0734] error log route: 392 cells added, 775 nets with new wires, 0 antenna nets, 3160 s

But ``make eco-route`` ran ``error-log-route`` and ``error-log-final`` in one sub-make, which
inherits the parent's ``-j3``, so the final report started beside the route and stopped at
once (``ORD-0007 .../eco1/6_1_fill.odb does not exist``). The ECO therefore had no final
database or layout, its sign-off failed on the missing files (``SIGNOFF FAIL llc_slice_eco1:
6 passed``; lock, design, bench, coverage and mutants passed), and the clock and chain
check failed for the same reason. The ECO's own checks then waited in ``parasitics-wait``,
which built the sign-off report's path through a parasitics folder that the failed sign-off
never made, so the wait could not see the report and ran its full hour for each check.

Fixes, both in the commits after this run: the ECO makefiles are ``.NOTPARALLEL``, and the wait
names the report from the folder's text.

What failed or was not checked
------------------------------

- The ECO's database, sign-off and own checks (above). Runs eco-3 to eco-5 continued from
  this build's netlist stage in scratch folders.
- The misses that make signoff printed were ``eco-route``, ``error-log-clock-check`` and
  ``error-log-clock-check-fails``. The run did not reach its own end, so it printed no total.
