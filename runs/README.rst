Runs
====

Each row is one run of the flow that decided something. Slack is at the SS corner with 5%
derates and 27 ps of setup uncertainty; hold is at the FF corner. Figures at placement use
placement parasitics, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `bank-place-1 <bank-place-1.rst>`_
     - ``llc_bank``
     - f253292
     - global placement, stock repair
     - +1.2
     - 0
     - not run
     - 0 (global route)
     - not run
     - 2,964
   * - `top-place-1 <top-place-1.rst>`_
     - ``llc_slice``
     - f8aa7e6
     - detailed placement, estimated bank views
     - -2,028
     - -593,000
     - not run
     - 4,295 (global route before the clock tree)
     - not run
     - not recorded
   * - `top-place-2 <top-place-2.rst>`_
     - ``llc_slice``
     - 0cee43c
     - placement repair and global route, estimated bank views
     - +2.3
     - 0
     - flow repair only
     - 0
     - not run
     - not recorded
   * - `bank-route-1 <bank-route-1.rst>`_
     - ``llc_bank``
     - b0d7e44
     - clock tree, global route; detailed route not finished
     - -54.9 (global route)
     - -1,242
     - +9.6
     - 0
     - not reached
     - 3,200
   * - `bank-route-2 <bank-route-2.rst>`_
     - ``llc_bank``
     - 0d65f17
     - GDS, views, full sign-off (SIGNOFF FAIL)
     - -52.4 (sign-off)
     - -1,501
     - -1.3 (sign-off)
     - 0
     - 1 router marker; drc and lvs pass
     - 3,228
   * - `bank-route-3 <bank-route-3.rst>`_
     - ``llc_bank``
     - 7d422de
     - GDS, views, full sign-off
     - -32.7 (sign-off)
     - -1,091
     - +13.3 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 3,346
   * - `top-cts-1 <top-cts-1.rst>`_
     - ``llc_slice``
     - 142b193
     - clock tree (development runs on the previous bank's views)
     - not recorded
     - not recorded
     - flow repair only
     - not run
     - not run
     - not recorded
   * - `top-route-1 <top-route-1.rst>`_
     - ``llc_slice``
     - 01d73a5
     - clock tree, global route; detailed route stopped in its second pass
     - -70 (global route, bank reset pins)
     - not recorded
     - +10.0 (global route, flow)
     - 0
     - 10,145 after the first pass
     - 3,411 (after the tree)
   * - `bank-route-4 <bank-route-4.rst>`_
     - ``llc_bank``
     - 6b20df6
     - GDS, views, full sign-off (SIGNOFF FAIL)
     - -24.4 (sign-off)
     - -178 (flow, routed)
     - +12.5 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 3,319
   * - `top-route-2 <top-route-2.rst>`_
     - ``llc_slice``
     - 6b20df6, renamed to 47d125f's names
     - GDS, full sign-off on bank-route-4's views
     - -3.3 (sign-off); -26.2 (flat)
     - -9.5 (sign-off)
     - -54.9 (sign-off); -65.6 (flat)
     - 0
     - 26 router violations
     - 3,473 (after the tree)
   * - `bank-eco-1 <bank-eco-1.rst>`_
     - ``llc_bank``
     - 14efae7
     - two ECO rounds on bank-route-4, each stopped in its router's second pass
     - -1.3 (repair's estimate)
     - -2.0 (estimate)
     - +12.5 (estimate)
     - not run
     - 1,755 after the router's first pass
     - not recorded
   * - `bank-grt-1 <bank-grt-1.rst>`_
     - ``llc_bank``
     - 422fa00
     - global route, four variants on 4 threads
     - +39.4 (global route, flow)
     - 0
     - +11.6 (global route, flow)
     - 0
     - not run
     - not recorded
   * - `top-route-3 <top-route-3.rst>`_
     - ``llc_slice``
     - not recorded
     - global route; cut off in the router's first pass when the machine was replaced
     - -68.7 (global route, reset copy)
     - not recorded
     - +3.1 (after the tree, flow)
     - 0
     - not reached
     - not recorded
   * - `top-floorplan-ir-1 <top-floorplan-ir-1.rst>`_
     - ``llc_slice``
     - 2f80ee0
     - floorplan, static drop of the grid with the macros drawing current
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - `bank-route-5 <bank-route-5.rst>`_
     - ``llc_bank``
     - ff9e077
     - GDS, views, full sign-off (SIGNOFF FAIL on two stale pending rows, since removed)
     - +1.5 (sign-off)
     - 0 (sign-off)
     - +6.9 (sign-off)
     - 0
     - 0 router violations; drc and lvs pass
     - 3,317
   * - `bank-eco-2 <bank-eco-2.rst>`_
     - ``llc_bank``
     - e2ec402
     - ECO rounds on bank-route-5 (4 threads): idle round, repair at a 15 ps margin; no
       round routed to the end
     - +15.0 (repair's estimate)
     - not recorded
     - +6.7 (estimate)
     - not run
     - first pass over the die stopped at 10%
     - not recorded
   * - `top-route-4 <top-route-4.rst>`_
     - ``llc_slice``
     - 83d74d9, global route without setup repair (command line)
     - GDS, full sign-off on bank-route-5's views (SIGNOFF FAIL)
     - -81.4 (sign-off)
     - -215.4 (flat)
     - pass in func; -9.6 in shift (sign-off)
     - 0
     - 0 router violations; lvs and routing pass
     - 3,412

   * - `top-route-5 <top-route-5.rst>`_
     - ``llc_slice``
     - 5c63a6e
     - GDS, full sign-off on bank-route-5's views (SIGNOFF FAIL); two earlier tries stopped at
       the tree and at placement on the reset copies (see its record)
     - -4.1 (sign-off)
     - -4.7 (flat)
     - -13.6 (sign-off); -40.6 (flat)
     - 0
     - 0 router violations; lvs and routing pass; drc passes
     - 3,460

   * - `top-route-6 <top-route-6.rst>`_
     - ``llc_slice``
     - 083d535, global route again at e8715b0
     - GDS, full sign-off on bank-route-5's views (SIGNOFF FAIL); the first try stopped at
       global route (EST-0104 after a hold-cell pass)
     - -14.6 (sign-off)
     - -68.2 (flat)
     - +7.9 (flat, func); sign-off passes in both modes
     - 0
     - 0 router violations; lvs, routing and drc pass
     - 3,557
   * - `top-vtswap-1 <top-vtswap-1.rst>`_
     - ``llc_slice``
     - 36614d3, planning session at the commit after it
     - threshold-voltage swap in the final report, on top-route-6's routed database
     - +6.5 (sign-off's slack check)
     - 0
     - +7.9 (sign-off, func); +2.8 (shift)
     - 0
     - no route; 73 cells swapped, wires unchanged
     - not recorded
   * - `clean-1 <clean-1.rst>`_
     - both
     - 880c4dd (started at ad2a504)
     - make signoff from an empty build, 291 minutes; bank SIGNOFF PASS, top SIGNOFF FAIL
       (port-register skew)
     - +2.1 (sign-off)
     - 0
     - +5.9 (sign-off, both modes)
     - 0
     - 0 router violations; drc and lvs pass
     - 3,429
   * - `clean-2 <clean-2.rst>`_
     - both
     - 666a2c6 (started at 2eef941)
     - make signoff from an empty build, 135 minutes; bank SIGNOFF PASS, top SIGNOFF OPEN
       (port-register skew at four east registers, record)
     - +6.8 (sign-off)
     - 0
     - +7.7 (sign-off, both modes)
     - 0
     - 0 router violations; drc and lvs pass
     - 3,460
   * - `clean-3 <clean-3.rst>`_
     - both
     - 4b655f0 (started at c602ce0)
     - make signoff from an empty build, 140 minutes; SIGNOFF PASS on both levels, every own
       check passed; the release run
     - +6.1 (sign-off)
     - 0
     - +7.3 (sign-off, both modes)
     - 0
     - 0 router violations; drc and lvs pass
     - 3,459
   * - `power-1.0 <power-1.0.rst>`_
     - both
     - 0bb53d2, on clean-3's build
     - power breakdown by group of release 1.0 (no flow run)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - `top-vtswap-2 <top-vtswap-2.rst>`_
     - ``llc_slice``
     - f3f5b38, on clean-3's database
     - planning session of the threshold-voltage swap again (no flow run)
     - +6.7 (the session's path search)
     - 0
     - -7.8 (the session's own reading)
     - not applicable
     - not applicable
     - not applicable
   * - `clean-4 <clean-4.rst>`_
     - both
     - 6a8aa4d
     - make signoff from an empty build, 126 minutes; bank SIGNOFF OPEN (record alone, then
       recorded), top SIGNOFF FAIL (hold at FF, one short); power 40.0 mW a bank, 333.2 mW the
       slice
     - +6.4 (top), +6.0 (bank), sign-off
     - 0
     - -5.8 (top), +4.4 (bank), sign-off
     - 0
     - 2 router violations at the top (one short); drc passes, lvs fails on the short
     - 3,463 (top), 3,315 (bank)
   * - `power-1.1 <power-1.1.rst>`_
     - both
     - 6a8aa4d, clean-4's build
     - power breakdown by group of release 1.1 (from make signoff)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - `bank-tree-1 <bank-tree-1.rst>`_
     - ``llc_bank``
     - 16e33d2 and d7b87b0
     - clock tree trials of the SRAM gates; the gate copies of 16e33d2 routed through the views
     - +24.6 (tree step, d7b87b0); -17.4 (flow's final report, 16e33d2)
     - 0 (tree step); -87.5 (routed)
     - +8.8 (tree step); +3.7 (routed)
     - 0
     - 0 router violations
     - 3,285 (tree step); 3,311 (routed)
   * - `top-fix-1 <top-fix-1.rst>`_
     - ``llc_slice``
     - 446c6e7, clean-4's bank
     - the top's fixes for clean-4's misses; sign-off without drc and power, then flat timing,
       port timing and the clock table; the clock table missed (port registers 36.5 ps)
     - +8.0, sign-off
     - 0
     - +3.3 (SS, shift), sign-off
     - 0
     - 0 router violations; lvs and routing pass
     - 3,461
   * - `top-fix-2 <top-fix-2.rst>`_
     - ``llc_slice``
     - 933331e, clean-4's bank
     - as top-fix-1 with ``data_fix`` in the column channel; every check that ran passed, and
       the three own checks (port registers 21.3 ps)
     - +7.3, sign-off
     - 0
     - +5.8, sign-off
     - 0
     - 0 router violations; lvs and routing pass
     - 3,470
   * - clean-5 (no record)
     - both
     - 933331e
     - make signoff from an empty build, stopped after 92 minutes: a bank sign-off of an
       earlier, stopped start at f91b60e kept running, lost its folder when the build was
       emptied, and wrote into the new build's bank sign-off folder, whose own sign-off then
       stopped with SIGNOFF ERROR; started again as clean-6 with its own folder and log
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - `clean-6 <clean-6.rst>`_
     - both
     - b0299d9
     - make signoff from an empty build, 122 minutes; SIGNOFF PASS on both levels, every own
       check passed; power 40.0 mW a bank, 333.2 mW the slice; records, release runs and
       hand-off on its build
     - +7.3 (top), +6.0 (bank), sign-off
     - 0
     - +5.8 (top), +4.4 (bank), sign-off
     - 0
     - 0 router violations; drc and lvs pass
     - 3,470 (top), 3,315 (bank)
   * - `eco-1 <eco-1.rst>`_
     - ``llc_slice_eco1``
     - 2e14272 and the working tree
     - error log ECO on clean-6's top, stage by stage: detailed route of the changed nets
       with 38 violations left; frozen passes, 392 cells added, 773 nets routed again
     - -59.2, sign-off ``--only timing``
     - -66.5
     - met, sign-off ``--only timing``
     - not run
     - 38 router violations; drc and lvs not run
     - not recorded
   * - `clean-7 <clean-7.rst>`_
     - ``llc_bank``, ``llc_slice``, ``llc_slice_eco1``
     - 6efaa1a
     - make signoff from an empty build on a new machine: release 1.1 rebuilt and signed off
       with every recorded figure equal to clean-6's; the ECO stopped on a makefile fault
     - +7.3 (top), +6.0 (bank)
     - 0
     - +5.8 (top), +4.4 (bank)
     - 0
     - pass at both levels; the ECO's not reached
     - 3,470 (top), 3,315 (bank)
   * - `eco-3 <eco-3.rst>`_
     - ``llc_slice_eco1``
     - d08308e
     - ECO routing stage with SDFHx4 SLVT tag copies and the scan chain behind their first
       repeater, on clean-7's netlist stage, in a scratch folder
     - -8.6 (flow timing, sign-off's constraints)
     - -17.8
     - +5.2
     - not run
     - 18 router violations; 774 nets with new wires
     - not recorded
   * - `eco-4 <eco-4.rst>`_
     - ``llc_slice_eco1``
     - d08308e, with padding 8 and a 30 x 4 um window
     - the same with the new cells spread out and up to eight release rounds
     - -78.7 (flow timing)
     - -320.4
     - -0.2
     - not run
     - 0 router violations; 799 nets with new wires
     - not recorded
   * - `eco-5 <eco-5.rst>`_
     - ``llc_slice_eco1``
     - bc51576
     - eco-3 with SLVT cone gates and a repair route with every net free, then the ECO's
       full sign-off and own checks (all own checks pass)
     - +4.9 (sign-off)
     - 0
     - +5.4 (sign-off)
     - not run
     - sign-off: 22 lvs shorts, 141 corner spacing markers, drc 135; 787 nets routed again
     - not recorded
   * - `eco-6 <eco-6.rst>`_
     - ``llc_slice_eco1``
     - 35e3f54
     - eco-5 with the held nets that cross new cells routed again; full sign-off and own
       checks (all own checks pass)
     - +5.5 (sign-off)
     - 0
     - +4.0 (sign-off)
     - not run
     - sign-off: 2 lvs shorts, 178 corner spacing markers, drc 169; 850 nets routed again
     - not recorded
   * - `eco-7 <eco-7.rst>`_
     - ``llc_slice_eco1``
     - b6c6370
     - eco-6 with a rule check after the held routes; stopped in its first route after the
       first check
     - not reached
     - not reached
     - not reached
     - not run
     - 258 markers on changed nets at the first check, 310 nets to route again
     - not recorded
   * - `bank-eco-3 <bank-eco-3.rst>`_
     - ``llc_bank``
     - 4dc3b8a and cf99461
     - ECO round on the routed bank of a build at 6efaa1a (4 threads), changed nets routed with
       every other net held: 22 cells added, 5 resized, 81 nets routed; sign-off
       ``--only timing,layout`` (SIGNOFF FAIL on routing)
     - +12.5 (sign-off)
     - 0 (sign-off)
     - +8.2 (sign-off)
     - not run
     - 0 router violations; 1 corner spacing marker at sign-off (12 before the rule check);
       drc and lvs not run
     - 3,317 (sign-off)
   * - `clean-8 <clean-8.rst>`_
     - ``llc_bank``, ``llc_slice``
     - a355b6f (views check from 415eca0)
     - make signoff from an empty build on a new machine with the ring reset's budget and bound
       mended and the views written under ``shift``: the same bank database, netlist, layout
       and timing as clean-6; the top failed only the record check
     - +7.3 (top), +6.0 (bank)
     - 0
     - +5.8 (top), +4.4 (bank)
     - 0
     - pass at both levels
     - 3,470 (top), 3,315 (bank)
   * - `clean-9 <clean-9.rst>`_
     - ``llc_bank``, ``llc_slice``
     - f60c56c
     - make signoff from an empty build with the release 1.2 ECO built in it: both levels
       SIGNOFF PASS and every own check passed, with clean-8's figures
     - +7.3 (top), +6.0 (bank)
     - 0
     - +5.8 (top), +4.4 (bank)
     - 0
     - pass at both levels
     - 3,470 (top), 3,315 (bank)
   * - `clean-9 <clean-9.rst>`_
     - ``llc_slice_eco1``
     - f60c56c
     - the ECO in make signoff, with three rule check rounds; no GDS in the run (its final
       report and GDS ran at once), drc and lvs after the run on the GDS merged then
     - +6.5 (sign-off)
     - 0
     - +1.4 (sign-off)
     - not run
     - sign-off: 83 routing markers (57 corner spacing) and 10 shorts; drc 53 and lvs 7 shorts on the GDS merged after the run; 1,122 nets
       routed again
     - 3,519 (sign-off)
   * - `clean-10 <clean-10.rst>`_
     - ``llc_bank``, ``llc_slice``
     - 940d5c3
     - make signoff from an empty build on a new machine: both levels SIGNOFF PASS with
       clean-9's databases and figures; the whole-die spacing check, run after it on its build,
       passes on both
     - +7.3 (top), +6.0 (bank)
     - 0
     - +5.8 (top), +4.4 (bank)
     - 0
     - pass at both levels
     - 3,470 (top), 3,315 (bank)
   * - `clean-10 <clean-10.rst>`_
     - ``llc_slice_eco1``
     - 940d5c3
     - the ECO in make signoff, its GDS written in the run
     - +6.5 (sign-off)
     - 0
     - +1.4 (sign-off)
     - not run
     - sign-off: 83 routing markers (57 corner spacing) and 7 shorts; drc 53 markers (6 M2.S.6, 45 M3.S.6, 2 M4.S.2), lvs 7 shorts;
       one M3 gap of 14 nm in the whole-die spacing check; 1,122 nets routed again
     - not read

Run time
--------

Wall minutes on this machine (15 cores), from the runs' own logs. The bank ran alone on 12
threads; top-route-4 ran on 12 beside the bank's sign-off on three jobs, and top-route-5's
flow had the machine to itself. top-route-6's tree step ran beside the bank's sign-off on three
jobs, and its detailed route beside trials on four threads.

.. list-table::
   :header-rows: 1

   * - Step
     - bank-route-5
     - top-route-4
     - top-route-5
     - top-route-6
   * - Synthesis
     - 1.6
     - 1.6
     - 1.3
     - 1.8
   * - Floorplan
     - 1.4
     - 2.5
     - 3.5
     - 3.8
   * - Placement
     - 6.2
     - 8.8
     - 10.8
     - 11.0
   * - Clock tree
     - 5.0
     - 12.2
     - 14.3
     - 13.5
   * - Global route
     - 5.8
     - 7.4 (the first attempt was stopped after 33)
     - 12.7, with its repair
     - 12.4, with its repair
   * - Detailed route
     - 72.0
     - 59.5
     - 60.9
     - 60.0
   * - Fill, final report, GDS
     - about 7 with views and reports
     - 13.1
     - 10.4
     - 11.2
   * - Sign-off (``signoff run``, full)
     - 44 to 53 on three jobs
     - about 30 to the last check but drc, on twelve jobs; drc alone would take about two hours at
       its rate of five windows a minute
     - 73 on eleven jobs with the own checks beside it (drc 72.6, about 12 windows a minute once
       the other checks had finished)
     - 73 on eleven jobs with the own checks beside it (drc 73.2)
   * - Own checks
     - under 10
     - flat timing about 26, clock table and port timing about 8, scan shift about 8
     - beside the sign-off, done 32 minutes after it started; IR shares after it
     - beside the sign-off; IR shares after it

Runs clean-2 and clean-3, ``make signoff`` from an empty build (135 and 140 minutes in all, on a new machine of the
same kind; the bank's flow alone on 12 threads, then the top's flow on 12 beside the bank's
sign-off and checks on three, then the top's sign-off on eleven with its own checks beside it),
wall minutes from their logs' times:

.. list-table::
   :header-rows: 1

   * - Step
     - llc_bank (clean-2)
     - llc_slice (clean-2)
     - llc_bank (clean-3)
     - llc_slice (clean-3)
   * - Synthesis
     - 0.9
     - 1.4
     - 0.8
     - 1.1
   * - Floorplan
     - 1.1
     - 1.7
     - 0.8
     - 1.4
   * - Placement
     - 3.5
     - 4.1
     - 3.4
     - 3.8
   * - Clock tree
     - 2.5
     - 5.2
     - 2.7
     - 4.5
   * - Global route
     - 3.0
     - 6.4
     - 3.0
     - 5.6
   * - Detailed route
     - 28.4
     - 25.6
     - 27.7
     - 29.3
   * - Fill, final report, GDS (top: with the threshold-voltage swap)
     - 2.6
     - 10.0
     - 2.3
     - 12.3
   * - Views (three corners, a session each)
     - 1.1
     - not made by make signoff
     - 1.0
     - not made by make signoff
   * - Sign-off (``signoff run``, full)
     - 27.7 on three jobs, beside the top's flow
     - 37.8 on eleven jobs (drc 37.7), the own checks beside it
     - 26.9 on three jobs, beside the top's flow
     - 40.5 on eleven jobs (drc 40.5), the own checks beside it

Run clean-4 (126 minutes in all, on the same split of threads as clean-3), wall minutes of the
flow stages from their logs: bank synthesis 0.8, floorplan 0.9, placement 3.5, clock tree 3.0,
routing 29.0 (global and detailed), final report 1.8; top synthesis 0.6, floorplan 1.3,
placement 3.5, clock tree 3.9, routing 31.8, fill, final report and the threshold-voltage swap
7.4.

Run clean-6 (122 minutes in all, on the same split of threads), wall minutes of the flow stages
from their logs: bank synthesis 0.8, floorplan 0.8, placement 3.0, clock tree 2.5, routing 27.6
(global and detailed), final report 2.0; top synthesis 0.6, floorplan 1.2, placement 3.5, clock
tree 4.2, routing 28.4, fill, final report and the threshold-voltage swap 6.4. The bank's drc
took 22.9 minutes and the top's 39.7.

Run clean-8 (164 minutes in all, on a new machine): bank flow 47 minutes, its views 4, top
flow 50; the bank's sign-off ended 31 minutes after its views and the top's 62 minutes after
its flow (drc 56 minutes, mutants 31, with the own checks beside it).

Run clean-9 (229 minutes in all): bank flow 49 minutes, its views 1, top flow 54; the bank's
sign-off ended 31 minutes after its views and the top's 56 minutes after its flow, with the
own checks and the ECO beside it. The ECO took 4 minutes to its netlist, 80 to route on six
threads and 7 for its final report, and its sign-off 34 on four jobs without drc and lvs.

Run clean-10 (343 minutes in all, on a new machine): bank flow 47 minutes, its views 3,
top flow 49; the bank's sign-off ended 29 minutes after its views and the top's 68 minutes after
its flow. The ECO took 3 minutes to its netlist, 97 to route on six threads and 9 for its final
report and GDS, and its sign-off took 124 on four jobs, most of them in drc.
