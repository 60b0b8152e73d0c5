bank-eco-2: ECO rounds on bank-route-5, the cost of the router's first pass
============================================================================

The ECO stage ran on the routed database of run bank-route-5 (``make -f flow/eco/eco.mk
bank-eco ECO_CORES=4 ECO_SETUP_MARGIN=15``, with ``flow/eco`` as committed after this run).
The flow's final report of the routed bank read -0.1 ps of setup (sign-off read +1.5 ps), so
the round was given a setup margin of 15 ps to have work.

Repair
------

The tool's own lines::

    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0038] Inserted 14 buffers in 12 nets.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0071] 48 nets are routed again, 0 of them clock nets

The repair took under two minutes. It added 16 cells and resized 5, and legalization
moved no other cell. Setup at SS went from -0.1 ps to +15.0 ps as the repair estimates it
(changed nets on wire-load models).

Detailed route
--------------

Every pass of the router that covers the die costs the same, however few nets changed.
The first pass of each trial below ran on 4 threads from the same repaired database and
was stopped after its first tenth.

.. list-table:: First pass over the die, 48 nets to route
   :header-rows: 1

   * - Trial
     - Track assignment
     - First 10% of the pass
   * - Ripup mode 3, guides on every net (the round as written before)
     - 113,113 vertical wires
     - 5 min 22 s
   * - Stock ``detailed_route``, guides only on the 48 nets
     - 349 vertical wires
     - 4 min 8 s
   * - Ripup mode 3, guides only on the 48 nets
     - 349 vertical wires
     - 4 min 1 s
   * - Ripup mode 4, guides only on the 48 nets
     - 349 vertical wires
     - 4 min 26 s
   * - Ripup mode 2 first (tiles around violations only)
     - 349 vertical wires
     - pass skipped, the 48 nets left unrouted

The full route of bank-route-5 made its first pass in 15.5 minutes on 12 threads, at the
same rate per thread.

Diagnosis
---------

The routed database keeps the guides of all nets (27,922 of 27,924), so track assignment
works on every net again. That is not what costs the time. With the guides of the 27,890
untouched nets removed, track assignment had 618 wires to place, but the pass was no
faster. The router rips up and routes again every regular net in each tile of a pass over
the die, with or without a guide, in ripup modes 1, 3 and 4 alike. The 1,755 violations of
bank-eco-1 are therefore the result of a full route's pass started from a finished route
(the full route of bank-route-5 had 8,921 after its first pass from track assignment, and
1,292 after its second). Fill is not present during the route, and no fixed cell moves,
since the ten fixed cells are the SRAMs.

The passes that work only around violations (mode 2) skip every tile without one. An
unrouted net is not a violation, so they cannot route the changed nets alone.

A trial that held the untouched nets as special nets made the first pass in 3.3 minutes
and reached 0 violations after 13 minutes, but it is not valid. The router's write-back
destroyed the wires of all held nets, and the router did not count their wires (2,069 um
of wire in all), so it most likely routed the 48 nets without seeing them. The database
of that trial was not kept.

Round with one pass over the die
--------------------------------

``flow/eco/eco.tcl`` now makes one pass over the die (mode 1, as the stock first pass) and
then passes in mode 2, instead of the stock schedule's three passes over the die.

A round so (``make -f flow/eco/eco.mk bank-eco ECO_CORES=4 ECO_SETUP_MARGIN=15``) made the
same repair and reached 10% of its first pass after 7.5 minutes, with the machine shared
with other flows. It was stopped there, so this schedule is untested to the end. A round
that routes only the changed nets still needs the untouched nets held as fixed shapes that
the router sees (special wires) and whose wires it cannot destroy (detached from their nets
during the route).

Idle round
----------

``make -f flow/eco/eco.mk bank-eco-idle-check ECO_CORES=4`` runs every step of a round but
the repair. It took 2 minutes and wrote the database that it read::

    ECO idle check: 92685 cells and 27924 nets unchanged

``make -f flow/eco/eco.mk bank-eco-compare-fails`` compares the routed database with the
output of a round that changed cells and passes only when the comparison fails. Given the
repaired database of this round, it reported 66,808 differing lines (the 65,422 fill
cells removed, 16 cells added and 5 resized).

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router
   * - bank-route-5, flow's final report
     - -0.1
     - +6.8
     - 8,921, 1,292, 877, 37, 1, 1, 0 violations in 71 minutes on 12 threads
   * - Idle round, its own figures on the flow's SPEF
     - -0.1
     - +8.1
     - not run
   * - Round at 15 ps, repair's estimate
     - +15.0
     - +6.7
     - first pass over the die stopped at 10%

Not checked
-----------

No round with changes has yet reached a routed, extracted database, so there is no slack
after routing, no final report, GDS or sign-off of an ECO round. The marker report of a
first pass over the die was not read, since each such pass takes about 40 minutes on 4
threads.
