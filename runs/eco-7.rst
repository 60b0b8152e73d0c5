eco-7: error log ECO with a rule check after the held routes (stopped)
======================================================================

The routing stage of commit b6c6370 on clean-7's netlist stage, in a scratch folder on six
threads. It differs from eco-6 only after the held routes: in place of the repair route,
the router's rule check (``drt::check_drc``) runs with every net in place on 50 um tiles
around the changed wires, and every net of a marker that touches a changed net is routed
again with the others held, for up to three rounds. The run was stopped at the end of the
session, in its first route after the first check, so it wrote no database and was not
signed off.

Why the check
-------------

Sign-off's routing check found 141 corner spacing markers in eco-5 and 178 in eco-6, and 18
to 21 end-of-line markers, all in the CSR block, while the router counted none. The router
checks neither rule against wiring that it holds as special wiring (run bank-eco-3 found the
same on the bank). The repair route of eco-5 and eco-6 did not help: on release 1.1's own
routed database, which sign-off passes, it also reported 0 violations and gave 22 nets new
wires, the same count as in eco-3's trial, eco-5 and eco-6. On eco-5's final database the
rule check found 151 corner spacing markers in one box over the CSR block (91 s), and a
20 um tile took 12 to 19 s.

What ran
--------

The held routes repeated eco-6 exactly. The first check then read 27 tiles in 283 s::

    route: 0 held nets released before it, 678 nets routed, result 212
    route: 74 held nets released before it, 152 nets routed, result 23
    route: 3 held nets released before it, 21 nets routed, result 15
    route: 1 held nets released before it, 14 nets routed, result 7
    check: 27 tiles, 258 markers on changed nets of 566, 310 nets to route again
    [INFO FLW-0735] 32962 nets held, 310 routed
    [INFO DRT-0199]   Number of violations = 837.

Routing 310 nets again adds about 230 nets to the ones with new wires, so the ceiling of 620
moves further out of reach, and whether the rounds converge to no marker is not known. A
check that releases only the held net of each marker, and leaves the changed one held,
would route fewer nets again. Neither was tried.
