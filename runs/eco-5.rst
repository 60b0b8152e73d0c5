eco-5: error log ECO with SLVT cone gates, signed off in full
=============================================================

The routing stage of commit bc51576 on clean-7's netlist stage, in a scratch folder on the
stage's own six threads, followed by the ECO's full sign-off and every own check of the
ECO. Against eco-3 it adds two things, each from a cause read in eco-3:

- The copied cone gates take SLVT (155 gates swapped, same footprint). In eco-3 the CSR's
  read multiplexer missed setup by 8.6 ps in the RVT that synthesis maps to.
- After the held routes, one more route session with every net free runs the router's
  repair passes (ripup of nets with violations, tile by tile), meant to clear what the held
  routes leave between a changed net and held wiring. Sign-off below shows that it cleared
  nothing.

Commit d9286ec, made during this run, runs that session after every held route, also a clean
one. eco-5's held routes ended with four violations, so it took the same path.

.. image:: img/eco-5-csr.png

The CSR block at the west strip (x 0 to 70 um, y 170 to 270 um), with the ECO's new cells
and nets in green; ``u_bank[6]`` is on the right (``make -f flow/eco/error_log_route.mk
error-log-image``).

.. image:: img/eco-5-die.png

The whole die, new nets in green: the eight tag copies follow the error event from the east
merge (right) to the CSR (left).

Routing
-------

::

    [INFO FLW-0739] 155 cone gates swapped to SLVT
    route: 0 held nets released before it, 581 nets routed, result 258
    route: 97 held nets released before it, 194 nets routed, result 77
    route: 15 held nets released before it, 41 nets routed, result 4
    repair: 1 passes with every net free, 0 violations left, 22 nets with new wires
    antennas: 0 nets over the rule, 0 nets repaired
    [INFO FLW-0734] error log route: 392 cells added, 799 nets with new wires, 0 antenna nets, 1678 s

The final report's threshold-voltage swap stayed idle (``ECO idle check: 219557 cells and
34451 nets unchanged``). Routing took 28.0 minutes and the final report with the layout 7.1,
so the ECO took 35.1 minutes from the netlist stage's database, where the top's flow took 55
minutes in clean-7 (44 in clean-6 on a machine without other work).

Timing in the flow
------------------

One corner a session, sign-off's ``func`` constraints on the flow's SPEF
(``error-log-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - eco-1
     - eco-3
     - eco-5
   * - worst setup at SS (ps)
     - +7.3 (sign-off)
     - -59.2
     - -8.6
     - +4.9 (``u_update_queue.head_data[38]``, untouched)
   * - error event ``event_pulse[1]`` at SS (ps)
     - +30.6
     - not read
     - +26.4
     - +26.3
   * - worst tag copy at SS (ps)
     - none
     - -59.2
     - +13.1
     - +25.7 (``event_tag[6]``)
   * - worst hold at FF (ps)
     - +5.8 (sign-off)
     - +4.3
     - +5.2
     - +5.4

Sign-off
--------

``make signoff-eco-top SIGNOFF_ARGS="-j 8"`` from a work tree whose ``build/`` held clean-7's
bank and release 1.1's top and eco-5's results as the variant ``eco1``. That tree has no
lock beside it, so ``lock`` was not applicable there (clean-7's ECO sign-off from the
repository passed it)::

    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row ... remove the row
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 22 shorts: _02472_ to _03751_ to _04000_ to _08305_, _10096_ to
            eco1_02003 to eco1_04113, ..., _13634_ to the inside of u_csr.error_log_tag[1]$_SDFFE_PN0P_ ...
    OPEN  routing      4 of 19 items passed
            fail rules/Corner_Spacing/M2: 43, M3: 94, M4: 4; Lef58EolKeepOut/M2: 18 ...
    FAIL  drc          3 of 7 items passed
            fail rule/M2.S.6: 32, M3.S.6: 93, M4.S.2: 8, M5.S.2: 2
    OPEN  goals        8 of 9 items passed
            fail nets_rerouted: 787 (at most 620)
    ERROR record       0 of 1 items passed (no row for llc_slice_eco1 in runs/signoff.csv)
    SIGNOFF FAIL llc_slice_eco1 (not signed off): 24 passed; failed: drc, lvs, slack, record;
      open: routing, goals

Setup (+4.9 ps) and hold (+5.4 ps) pass, so the pending row for setup goes. ``frozen`` passes
with the ``except`` list of eco-1: no start cell moved or was resized, 392 cells added and
85 removed. Equivalence against the patched netlist passes, and so do every other timing,
electrical, function and power check (333.5 mW for the slice, 333.2 in release 1.1).

Every rule fault lies in the CSR block (x 12 to 37 um, y 216 to 254 um) or on the tag
copies' ends, each between a changed net and wiring that the held routes kept:

- Corner spacing and end-of-line spacing. The router does not check either against held
  wiring, as run bank-eco-3 found on the bank, and the repair route with every net free
  found none of them. On eco-5's final database the router's own rule check
  (``drt::check_drc``) finds 151 corner spacing markers in a box over the CSR block, so the
  rule check can stand in for sign-off's while the stage runs.
- The 22 shorts of lvs, which eco-6 takes up.

The repair route did not repair anything. Run by hand on release 1.1's own routed database,
which sign-off passes, it also reported 0 violations and gave 22 nets new wires, as it did in
eco-3's trial, eco-5 and eco-6. It is replaced by the rule check in commit b6c6370.

Own checks on the ECO's database
--------------------------------

Run in the same work tree with ``make eco-checks-beside`` and then the ECO's after checks,
each with its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - netlist stage on a swapped gate
     - fails as it must
   * - clock and chain of the 26 new flops
     - pass (FLW-0745), and fail on the three bad inputs
   * - flat timing with the banks, clock table, port timing
     - pass, and fail on their bad inputs
   * - physical targets of the top
     - pass (SLVT 15.6% of cells, hold buffers 6.69% of the cell area)
   * - scan shift through the lengthened chain 8
     - pass, 10 chains, and fail with SI or SE tied low
   * - four-state simulation (xcheck) on the patched sources
     - pass, and fails on its bad input
   * - IR shares, power breakdown
     - pass, once the sign-off report existed (their first runs came before it and failed
       on the missing report)

Not run: the ECO's ``--record`` and ``--release``, and the hand-off.
