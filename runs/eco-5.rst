eco-5: error log ECO routed clean and signed off
================================================

The routing stage of commit bc51576 on clean-7's netlist stage, in a scratch folder on the
stage's own six threads, followed by the ECO's full sign-off and every own check of the
ECO. Against eco-3 it adds two things, each from a cause read in eco-3:

- The copied cone gates take SLVT (155 gates swapped, same footprint). In eco-3 the CSR's
  read multiplexer missed setup by 8.6 ps in the RVT that synthesis maps to.
- After the held routes, one more route session with every net free runs the router's
  repair passes (ripup of nets with violations, tile by tile). It clears what the held
  routes leave between a changed net and held wiring, and touches only the nets in those
  tiles.

Commit d9286ec, made during this run, runs that repair session after every held route,
also a clean one (the router misses corner spacing against held wiring, run bank-eco-3).
eco-5's held routes ended with four violations, so it took the same path.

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

SIGNOFF_RESULT

Own checks on the ECO's database
--------------------------------

OWN_RESULT
