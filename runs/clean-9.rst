clean-9: make signoff with the release 1.2 ECO built in it
===========================================================

``make signoff`` from an empty ``build/`` at commit f60c56c, started with ``setsid`` at 22:23
in a log of its own and ended at 02:13 (229 minutes). The commit puts the release 1.2
ECO back into ``make signoff``: once the top's sign-off has extracted its parasitics, the ECO
is built on the routed top, signed off with ``signoff/llc_slice_eco1.toml`` and checked by the
top's own checks, and after the top's sign-off every figure recorded for both levels is
compared with the run's (``base-figures``). Nothing else in the flow changed since release
1.1.1's run clean-8.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
   * - ``llc_bank``
     - SIGNOFF PASS, 29 passed
     - views, port registers, physical targets, scan shift, four-state simulation: all pass,
       each also failed on its bad input
   * - ``llc_slice``
     - SIGNOFF PASS, 30 passed
     - flat timing, clock table, port timing, physical targets, scan shift (10 chains), IR
       shares and power breakdown pass, each also failed on its bad input; ``base-figures``
       passes (18 and 19 recorded figures equal)
   * - ``llc_slice_eco1``
     - SIGNOFF OPEN, 26 passed, open: routing, drc, lvs, goals, record
     - every own check of the top passes again on the ECO's database, each with its bad
       input, and so do the ECO stage's own checks; ``eco-route`` missed (no GDS)

::

    SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN llc_slice_eco1 (not signed off): 26 passed; open: routing, drc, lvs, goals, record; not applicable: antenna, rebuilt, faults

The bank's database has the SHA-256 prefix ``fdb1404c78d4a1c7`` and the top's netlist
``5069040b9df50ab8``, as in clean-6 to clean-8. The top's database is ``2854345ff7a429ac``,
which is clean-7's; clean-8's was ``48b66ccd7ad2129c`` from the same netlist, so the file is
not the same from run to run, while every figure is. Every figure of both levels' reports
equals clean-8's, apart from the bench's run time, and so does every report of the own checks
(setup +7.26 ps and hold +5.83 ps on the top, +5.98 and +4.36 ps on the bank; 333.168 mW for
the slice, 39.976 mW a bank). The layout pictures of both levels are clean-6's byte for byte.

Times: bank flow 22:23 to 23:12, its views by 23:13, the bank's sign-off done at 23:44; top
flow 23:13 to 00:07, the top's sign-off done at 01:03. The ECO started at 00:07, its sign-off at 01:38, and the run ended at 02:13
with one miss in its list, ``eco-route``.

The release 1.2 ECO
-------------------

The ECO ran as ``make signoff``'s third job beside the top's sign-off, from the routed top and
the run's own bank views. Synthesis of the patched RTL and the netlist stage repeated clean-7's
figures::

    [INFO FLW-0706] 38 registers, 184 cells added, 85 removed, 184 nets created, 85 removed, 186 changed
    error_log_cones check: 38 of 38 register cones proved equal to the patched netlist

The routing stage is eco-7's, with its rule check after the held routes, and this is its first
finished run. The held routes repeated eco-6 and eco-7 exactly. Each check ran on 27 tiles of
50 um around the changed wires, and each round released the held nets that share a marker
with a changed net::

    [INFO FLW-0738] rule check: 258 markers on changed nets in 27 tiles
    [INFO FLW-0736] route: 310 nets released before it, 37, 4 nets to release
    [INFO FLW-0738] rule check: 213 markers on changed nets in 27 tiles
    [INFO FLW-0736] route: 228 nets released before it, 70, 4 nets to release
    [INFO FLW-0738] rule check: 205 markers on changed nets in 27 tiles
    [INFO FLW-0736] route: 186 nets released before it, 18, 2 nets to release
    [INFO FLW-0734] error log route: 392 cells added, 1122 nets with new wires, 0 antenna nets, 4806 s

The markers fell by a fifth over three rounds, and each round gave more held nets new wires.
The stage took 80 minutes on six threads (00:11 to 01:31), the final report 7.

The GDS was not written. ``error-log-final`` asks the flow's make for ``do-6_report do-gds``,
and under ``make signoff``'s three jobs that make ran both at once, so the merge looked for
``6_final.def`` before the final report had written it::

    ERROR: RuntimeError: Unable to open file: .../results/asap7/llc_slice/eco1//6_final.def (errno=2) in Layout.read
    make[2]: *** [Makefile:92: eco-route] Error 2

``eco-route`` therefore stands in the run's list of misses, and the ECO's sign-off (01:38 to
02:12, four jobs) found no GDS for drc and lvs. Its other checks ran on the ECO's routed
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1.1 (this run)
     - ECO (this run)
   * - Setup WNS at SS, sign-off
     - +7.3 ps
     - +6.5 ps
   * - Hold WNS at FF, sign-off
     - +5.8 ps
     - +1.4 ps
   * - Flat timing, setup at SS and hold at FF
     - +6.0 and +4.1 ps
     - +6.0 and +1.4 ps
   * - Slice power, bench workload
     - 333.2 mW
     - 333.5 mW
   * - Cells added, nets with new wires
     - none
     - 392 (ceiling 420), 1,122 (ceiling 620)
   * - Routing markers at sign-off
     - 0
     - 83 and 10 shorts

::

    SIGNOFF OPEN llc_slice_eco1 (not signed off): 26 passed; open: routing, drc, lvs, goals, record; not applicable: antenna, rebuilt, faults

Equivalence, ``frozen``, the bench, coverage and mutants on the patched sources, and every
timing, clock, power and grid check passed. The routing check found 57 corner spacing markers
on M2 to M5 (178 in eco-6), 11 end-of-line, 2 metal spacing, 1 cut short and 12 short markers,
and 10 shorts, all in the CSR block, for example::

    fail rules/Corner_Spacing/M3 45 in .../routing/violations.txt: _00651_ and _01916_ at 29.691 243.643 um, ...
    fail shorts 10 shorts: _10867_ to _11207_ on M2 at 23.373 245.583 um, ...

Every own check of the top passed again on the ECO's database, each with its bad input, and
so did the ECO stage's own checks (the netlist check on a swapped gate, the new flops' clock
leaves and chains).

After the run, commit 1e4d4cb gives the ECO's flow a make of one job (``$(MAKE) -j1
eco-route``), so that its final report and GDS follow each other. On this build, the flow's
``do-gds`` alone then merged the GDS from the run's final database and DEF, the SDC was copied
and the stage's swap check passed (``ECO idle check: 219557 cells and 34451 nets unchanged``),
and ``signoff run signoff/llc_slice_eco1.toml --only drc,lvs --out
build/signoff/llc_slice_eco1_layout -j 12`` judged that GDS::

    OPEN  lvs          6 of 7 items passed, 633 s
            fail shorts: 7 shorts: _01935_ to _13391_ to _13405_, _02460_ to eco1_02005 to eco1_10400, _00404_ to _00488_, ...
    OPEN  drc          3 of 6 items passed, 1971 s
            fail rule/M2.S.6 6 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6 45 of 'Min. corner-to-corner spacing between two M3 : 20nm'
            fail rule/M4.S.2 2 of 'Min. horizontal spacing between M4 : 40nm'

drc found 53 markers (169 in eco-6) and lvs 7 shorts (2 in eco-6), all in the CSR block. These
figures are from a GDS that the run did not write, so they stand in ``signoff/pending`` with
that said.

.. image:: img/clean-9-eco-csr.png

The CSR block after the ECO (``make -f flow/eco/error_log_route.mk error-log-image``), new cells
and nets in green.

Hand-off
--------

``make handoff RUN_NAME=clean-9`` and ``make -f scripts/handoff.mk handoff-fails`` ran on
this build at 01:25, while ``make signoff`` was building the ECO in its own variant. The
hand-off wrote 26 files, and its manifest names run clean-9, commit f60c56c and PASS for both
levels' sign-off (``build/signoff/llc_bank_full`` and ``llc_slice_full``)::

    PASS build/flow/llc_bank/views/llc_bank_slow.lib: 1107 input pins, 0 without their checks
    PASS build/handoff_work/llc_slice/views/llc_slice_slow.lib: 615 input pins, 0 without their checks
    gds_check: build/handoff/llc_slice/llc_slice.gds PASS
    gds_check: build/handoff/llc_bank/llc_bank.gds PASS
    manifest: 26 files in build/handoff/manifest.txt
    handoff-fails: every bad input stopped the hand-off as it must

Against clean-8's hand-off, every file has the same checksum but the two GDS files and the
SPEF files, whose headers hold the time at which they were written.

What failed or was not checked
------------------------------

- The run's list of misses holds ``eco-route``: the ECO's GDS was not written (above). The
  mend, commit 1e4d4cb, has not been run in a ``make signoff``.
- The ECO's sign-off is OPEN on routing, drc, lvs, the nets routed again and its record, each
  with its row in ``signoff/pending``. Release 1.2 is not signed off.
- drc and lvs of the ECO ran after the run, on a GDS merged then from the run's database.
- No ``--release`` run and no ``--record`` was made; the records of both levels are clean-8's,
  which this run met.

.. image:: img/clean-6-top-cells.png
