bank-eco-3: a repair round routed with every other net held
==============================================================

The ECO stage ran on the routed bank of a ``make signoff`` build at commit 6efaa1a, whose own
bank sign-off passed (setup +6.0 ps at SS, hold +4.4 ps at FF). The bank's build folder was
copied to a scratch folder first, and every round wrote only there. As in bank-eco-2, the
flow's final report had little setup slack to mend (+6.0 ps), so each round ran with a setup
margin of 15 ps to have work (first try at commit 4dc3b8a, second at cf99461)::

    make -f flow/eco/eco.mk bank-eco ECO_CORES=4 ECO_SETUP_MARGIN=15

The round no longer routes over the die. After repair it destroys the wires and guides of
every net whose pins changed, or whose cells moved or were resized, gives them new guides
from the incremental global router, and routes them with the other 27,745 signal nets held
as special wiring (``flow/eco/held_route.tcl``, the same route as the release 1.2 stage's).
Held nets that the router names in its violations are released and routed in the next
route. Each route runs in an OpenROAD session of its own. The machine was shared with the
rest of that build (the top's flow on 12 threads and its sign-off).

Repair
------

Both tries below made the same repair::

    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 20 buffers in 18 nets.
    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0751] 52 nets are routed again, 0 of them clock nets

It added 22 cells and resized 5, and legalization moved no other cell. Setup at SS went from
+6.0 to +15.3 ps as the repair estimates it.

First try: router clean, sign-off not
-------------------------------------

The first route took the 52 changed nets and ended its ten passes with 8 violations, which
named 8 held nets. The second route took those and the 6 changed nets that the same
violations named::

    [INFO FLW-0735] 27745 nets held, 52 routed
    [INFO DRT-0199]   Number of violations = 161.
    [INFO DRT-0199]   Number of violations = 7.
    ...
    [INFO DRT-0199]   Number of violations = 8.
    [INFO FLW-0752] route: 52 nets routed, 0 released before it, violations 8, 8 held nets to release
    [INFO FLW-0735] 27783 nets held, 14 routed
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0754] ECO round: 22 cells added, 5 resized, 59 nets with new wires, 0 antenna nets, 874 s

The violations after each pass of the first route were 161, 7, 8, 11, 11, 10, 8, 8, 12 and
8. Its first two passes took 3.0 and 3.4 minutes and the others 5 to 9 s each. The round took
14.6 minutes (repair 58 s, routes 467 and 282 s, antenna check 18 s, fill and report 49 s),
and with the flow's final report and GDS 16.7 minutes.

The round compares every net's wire with the source database. Of the 60 nets that it
routed, 59 have new wires (one released net came back on its old path), and no other net's
wire changed. The digests of ``bank-eco-compare-fails`` agree: wires of 59 nets and guides of
48 differ, every one of them a routed net, and apart from the 27 new and resized cells only
fill around them changed (94 fill cells removed and 101 placed, of 64,788).

``signoff run signoff/llc_bank.toml -D variant=eco --only timing,layout`` passed timing (setup
+12.7 ps at SS, hold +8.1 ps at FF) and every layout check but routing::

    FAIL  routing      5 of 8 items passed, 357 s
            fail rules/Corner_Spacing/M2: 2 ... net10660 and net6415 at 36.822 24.939 um, ...
            fail rules/Corner_Spacing/M3: 9 ... _00047_ and net6838 at 40.635 41.515 um, ...
            fail rules/Corner_Spacing/M4: 1 ... net347 and net930 at 1.993 54.564 um

Each of the 12 markers pairs a net that the round routed with a held one. The router's own
rule check (``drt::check_drc``) on the round's database, with every net in place, gives 220
markers over the die, and exactly these 12 are the ones that name a routed net. The router
therefore does not see corner spacing between a routed net and the special wiring of a held
net. The other 208 markers touch no routed net and are not reported by sign-off.

Second try: a rule check after the routes
-----------------------------------------

The round now runs that check after its routes, in a session of its own, and releases the
held nets that share a marker with a routed net for up to three more routes. Over the whole
die the check grew to 20 GB and was killed for lack of memory while the top's sign-off ran, so
it runs on 20 um tiles around the routed wires (about 3 GB, 37 to 41 tiles, 3 to 4 minutes).
The round made the same repair and the same first two routes, then::

    [INFO FLW-0755] check: 37 tiles, 12 markers on routed nets of 181, 12 held nets to release
    [INFO FLW-0752] route: 21 nets routed, 12 released before it, violations 0, 0 held nets to release
    [INFO FLW-0755] check: 40 tiles, 8 markers on routed nets of 189, 7 held nets to release
    [INFO FLW-0752] route: 12 nets routed, 7 released before it, violations 0, 0 held nets to release
    [INFO FLW-0755] check: 41 tiles, 2 markers on routed nets of 196, 2 held nets to release
    [INFO FLW-0752] route: 4 nets routed, 2 released before it, violations 0, 0 held nets to release
    [INFO FLW-0755] check: 41 tiles, 1 markers on routed nets of 195, 1 held nets to release
    [INFO FLW-0754] ECO round: 22 cells added, 5 resized, 79 nets with new wires, 0 antenna nets, 2349 s

Each release mended its markers and made fewer new ones against other held nets, 12, 8, 2
and 1. The round stopped at its limit of three check rounds with one marker left (corner
spacing on M3 between ``_00092_`` and ``_06734_`` at 45.162, 37.319 um). It routed 81 nets,
79 have new wires, and no net outside them changed. It took 39 minutes: 52 s of repair, five
routes of 7.2, 3.7, 5.6, 3.6 and 2.4 minutes, four checks of 3.2 to 4.0 minutes, and 66 s of
antenna check, fill and report.

Sign-off with ``--only timing,layout`` again passed timing (setup +12.5 ps at SS, hold +8.2
ps at FF) and failed routing on that marker alone::

    FAIL  routing      5 of 6 items passed, 372 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _00092_ and _06734_ at 45.171 37.321 um
    SIGNOFF FAIL llc_bank (not signed off): 13 passed; failed: routing; not applicable: antenna; ...

The digests of ``bank-eco-compare-fails`` on this database show wires of 79 nets and guides
of 62 changed, all of them routed by the round, no special wiring changed, and the same fill
around the new cells as in the first try. Antenna is not applicable to the kit at sign-off,
and the flow's own check found no net over the rule in either try.

Idle round
----------

``make -f flow/eco/eco.mk bank-eco-idle-check ECO_CORES=4`` with the round as committed ran
the repair session and the final session, and no route, in 1.8 minutes::

    [INFO FLW-0754] ECO round: 0 cells added, 0 resized, 0 nets with new wires, 0 antenna nets, 88 s
    ECO idle check: 91908 cells and 27777 nets unchanged

Its first try had failed: the incremental global router rewrote the guides of every net,
once when it read them and again at its end, and 13,242 nets' guides differed from the
source. The round now keeps every net's guides and puts them back on each net that it does
not route. ``bank-eco-compare-fails`` failed the comparison on the changed database, as it
must (129,901 digest lines differ).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router and rule check
     - Nets with new wires
     - Wall time, 4 threads
   * - Routed bank at 6efaa1a, sign-off
     - +6.0
     - +4.4
     - 0
     - not applicable
     - not applicable
   * - bank-eco-2, round at 15 ps (every pass over the die)
     - +15.0 (repair's estimate)
     - +6.7 (estimate)
     - first pass stopped at 10%
     - not reached
     - 7.5 minutes for 10% of its first pass over the die (about 40 minutes a pass)
   * - First try, sign-off
     - +12.7
     - +8.1
     - router 0; sign-off 12 corner spacing markers
     - 59 of 60 routed, no other
     - 14.6 minutes, 16.7 with the final report and GDS
   * - Second try, sign-off
     - +12.5
     - +8.2
     - router 0; own check 1 marker; sign-off 1 corner spacing marker
     - 79 of 81 routed, no other
     - 39 minutes, 41.2 with the final report and GDS

Not checked
-----------

A third try with five check rounds (``ECO_RELEASE_ROUNDS=5``, same repair and routes)
went past the second try's last marker. Its checks found 12, 8, 2, 1, 2 and then 0 markers
on routed nets, and the round routed 83 nets, of which 81 have new wires, and changed no
other wire, in 52 minutes::

    [INFO FLW-0755] check: 41 tiles, 0 markers on routed nets of 194, 0 held nets to release
    [INFO FLW-0754] ECO round: 22 cells added, 5 resized, 81 nets with new wires, 0 antenna nets, 3147 s

That try was not signed off, and the default in ``flow/eco/eco.mk`` is still three rounds.
Sign-off ran only its timing and layout groups, so
drc, lvs and the other groups were not run on either try. The release 1.2 stage
(``flow/eco/error_log_route.tcl``), which now sources the shared route, was not run again,
and its routes do not have the rule check, so its held nets may hide the same markers.
``top-eco`` was not run.
