eco-6: error log ECO with held wiring cleared from the new cells
=================================================================

The routing stage of commit 35e3f54 on clean-7's netlist stage, in a scratch folder on the
stage's six threads, then copied into ``build/`` of clean-7 as the variant ``eco1`` and
signed off there with ``make signoff-eco-top`` and the ECO's own checks.

Cause and fix
-------------

Sign-off's lvs of eco-5 found 22 shorts that neither the router nor the repair route had
reported, for example four nets of release 1.1 joined through the inside of the new flop
``u_csr.error_log_overflow``, and ``_13634_`` joined to the inside of
``u_csr.error_log_tag[1]``. None of those nets had new wires. The new flops were legalized
into free sites under existing M2 wiring, and the LEF of ``SDFHx1_ASAP7_75t_L`` carries M2
and V1 obstructions. The router holds that wiring as special wiring and never checks it
against cells, and the repair route with every net free found no marker either.

The placement session now finds every held net whose wire crosses the M1, V1 or M2 shapes
of a new cell's master within that cell's outline, destroys its wire and routes it with the
changed nets::

    [INFO FLW-0746] 97 held nets cross new cells and are routed again
    [INFO FLW-0732] 678 nets are routed again

Routing
-------

::

    route: 0 held nets released before it, 678 nets routed, result 212
    route: 74 held nets released before it, 152 nets routed, result 23
    route: 3 held nets released before it, 21 nets routed, result 15
    route: 1 held nets released before it, 14 nets routed, result 7
    repair: 1 passes with every net free, 0 violations left, 22 nets with new wires
    [INFO FLW-0734] error log route: 392 cells added, 861 nets with new wires, 0 antenna nets, 1843 s

Routing took 30.7 minutes and the final report with the layout 6.9, 37.6 in all on six
threads beside other work. The threshold-voltage swap stayed idle.

Two figures of the stage do not add up, and their cause was not found. The repair route gave
exactly 22 nets new wires in eco-3's trial, in eco-5 and in eco-6, from different inputs, so
it most likely rewrites the same nets without repairing anything. A trial of it on release
1.1's own routed database, which sign-off passes, also reported 0 violations and gave 22
nets new wires. And the stage reports about 84 more nets
with new wires than it routed (861 against 678 + 78 + 22 here, 799 against 581 + 112 + 22
in eco-5, 774 against 581 + 109 in eco-3).

Timing in the flow
------------------

One corner a session, sign-off's ``func`` constraints on the flow's SPEF
(``error-log-timing``):

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Return chain to tag copy
     - +146.7
     - +123.5
   * - Tag across the die
     - +27.0
     - +326.8
   * - Error event, as in release 1.1
     - +25.7
     - +348.5
   * - Log write
     - +561.8
     - +21.4
   * - Worst of the die
     - +5.5 (``u_update_queue.head_data[38]``, untouched)
     - +4.0

Sign-off
--------

``make signoff-eco-top SIGNOFF_ARGS="-j 8"`` in the repository (lock compared)::

    PASS  lock, size, structure, parasitics, electrical, design, corners, placement, grid,
          equiv, crossings, coverage, bench, macros, power, gatesim, rtl, exceptions, clocks,
          constrained, sdc, ir, mutants, levels
    FAIL  slack        36 of 37 items passed (only the pending setup row, with nothing under it)
    PASS  frozen       7 of 7 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: _07311_ to _07313_ to eco1_11440, _10874_ to eco1_11118
    OPEN  routing      4 of 18 items passed
            Corner_Spacing M2 56, M3 112, M4 9, M5 1; Lef58EolKeepOut M2 3, M3 3, M4 21, M5 18
    FAIL  drc          3 of 7 items passed
            M2.S.6 43, M3.S.6 110, M4.S.2 14, M5.S.2 2
    OPEN  goals        8 of 9 items passed
            fail nets_rerouted: 850 (at most 620)
    ERROR record       0 of 1 items passed (no row for llc_slice_eco1)
    SIGNOFF FAIL llc_slice_eco1 (not signed off): 25 passed; failed: drc, lvs, slack, record;
      open: routing, goals

Setup is +5.5 ps at SS and hold +4.0 ps at FF, 392 cells added, 85 removed, none moved or
resized, 333.5 mW. The lvs shorts fell from 22 to 2, and both join a changed net to held
wiring that the last held route left in its seven violations. The spacing faults are those
of eco-5 in the same place, and they grew with the 97 extra routed nets. They are what run
eco-7 takes up. The IR shares, the power breakdown and ``base-figures`` pass on this build,
each with its bad input.

Own checks on the ECO's database
--------------------------------

``make eco-checks-beside`` in the repository, on this build: the netlist stage's bad input,
the clock and chain check (``FLW-0745``) with its three bad inputs, flat timing with the
banks, the clock table, port timing, the physical targets of the top, scan shift through
the ten chains and four-state simulation all pass, and each fails on its bad input.
