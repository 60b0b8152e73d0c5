top-route-4: the top on bank-route-5's views, samplers between bump rows
======================================================================

The top was built from synthesis on 12 threads by ``make signoff-top-flow`` at commit
83d74d9, on the views and layout of run bank-route-5, while the bank's sign-off and own
checks ran beside it on three threads. Since top-route-3 the sampler SRAMs sit half-way
between bump rows (run top-floorplan-ir-1) and the bank's input buffers stand at its pins.

The first attempt of ``make signoff`` stopped at the top's floorplan: under the parent's
``-j2`` the flow's make asked for ``2_1_floorplan.sdc`` before the step that writes it had
run. Commit 83d74d9 runs each side with ``-j1``; the top was then started again by itself
and kept its synthesis.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0071] bank budget 244.9 ps at SS, 141.3 ps at FF; target 517.0 ps at SS, 357.9 ps at FF
   [INFO FLW-0072] slow: top flops 504.7 ps, ring 545.7 ps, column at x 747: pins 271.3, flops 516.2, column at x 545: pins 282.9, flops 527.8, column at x 343: pins 282.4, flops 527.3, column at x 141: pins 272.1, flops 517.0
   [INFO FLW-0072] fast: top flops 375.1 ps, ring 365.4 ps, column at x 747: pins 215.9, flops 357.2, column at x 545: pins 209.1, flops 350.4, column at x 343: pins 208.6, flops 349.9, column at x 141: pins 216.6, flops 357.9

These are within a picosecond of top-route-3's. At FF the top's flops arrive 17 to 25 ps
after the bank flops, at SS 12 to 23 ps before them. After the tree setup read +2.1 ps and
hold +4.5 ps (flow, placement parasitics), and hold buffers were already 8.0% of the cell
area (2,615 cells, 266.9 um2): 2,430 of them stand in the west strip (x below 50 um), 170 in
the east strip.

Global route
------------

No overflow (M4 the fullest at 11.3%). The first global route's repair read setup -200.7
ps before repair and -107.5 ps after 190 iterations at ``u_reset_ctrl.bank_rst_n[3]``, with
328 endpoints below its 10 ps margin, and then sat for more than 12 minutes in incremental
global routing inside the setup repair (a stack sample showed
``FastRouteCore::findNetsNearPosition`` under ``RepairSetup``). We stopped it after 33
minutes and ran the stage again with ``SETUP_SLACK_MARGIN=-250`` on the command line, so
that only design repair and hold repair ran (7.4 minutes, 237 hold buffers). This override
is not in the committed files: the stage's result is not what ``make signoff`` builds, and
the stage stamp was removed after the run so that the next run builds it again.

The failing path runs from ``core_rst_n``, beside the west reset synchronizer, through five
levels of the reset's fan-out buffers and about 700 um of BUFx16f repeaters to the east
column's reset copy. An own timing run on the tree's database (project SDC, slow corner)
read -44.4 ps with placement parasitics and -174.4 ps with global-route parasitics, where the
five repeater segments of about 130 um came in at 195 to 261 ps of slew and 65 to 87 ps of
wire each. Its clock arrivals (736.6 ps at the launching register with placement
parasitics) disagree with the tree's own figures (flops at most 525.7 ps), which was not
resolved.

Detailed route
--------------

The router had the machine to itself but for the bank's sign-off on three threads and took
59.5 minutes, with 9,596, 1,979, 1,516, 23, 3, 3 and then 0 violations (passes of 20.3,
20.2, 7.1, 4.6, 1.6, 0.3 and 1.8 minutes). top-route-2's stall at the banks' east edges is
gone: the straps that keep 1 um off the banks' pin edges left the router nothing there.
After the first pass M2 held 4,980 of the markers (2,136 end-of-line keep-out, 1,427
rechecks, 824 shorts), as in the bank.

.. image:: img/top-route-4.png

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.6
   * - Floorplan, macros, taps, grid and bumps
     - 2.5
   * - Placement, resizing, detailed placement
     - 8.8
   * - Clock tree with its repair
     - 12.2
   * - Global route (second attempt, no setup repair; the first was stopped after 33)
     - 7.4
   * - Detailed route
     - 59.5
   * - Fill, final report with the flow's drop analysis, GDS
     - 13.1
   * - Whole flow as run (both global route attempts)
     - about 139

Sign-off
--------

``make signoff-top SIGNOFF_ARGS="-j 12"`` (both modes, SS, TT and FF), with the bank's full
sign-off (SIGNOFF PASS) in place:

.. code-block:: text

   FAIL  electrical   11 of 17 items passed
           fail slew/func/SS: 41 pins over; worst _22898_/A2 0.3744 ns (at most 0.32), _21510_/Y 0.3551 ns (at most 0.32)
   FAIL  slack        32 of 38 items passed
           fail setup/func/SS: -0.081444 ns (at least 0), u_prefetch.u_scheduler.index_two_ago[0]$_SDFF_PN0_/QN to u_prefetch.u_scheduler.u_fields_gate.u_icg_1/ENA; 12 of 16140 endpoints miss, by 0.2154 ns in all
           fail hold/shift/SS: -0.009615 ns (at least 0), scan_in[9] to u_reset_ctrl.u_ring_reset_sync.reset_stage1$_DFF_P_/SI; 1 of 20189 endpoints miss
   FAIL  clocks       14 of 19 items passed
           fail slew/func/TT: 62.407 ps (at most 60), u_prefetch.u_scheduler.index_two_ago[5]$_SDFF_PN0_/CLK; 6 of 4078 pins over

The other failures of those checks, and those of ir, lvs and routing, were pending rows of
top-route-2 that nothing fails any more: hold at FF on the bank return data (the top built on
its bank's views), the slew at TT and FF, the east merge's port-register skew, the static
drop (now 1.85% on VDD and 1.41% on VSS against 2%), the router markers, routing shorts and the
lvs short at the banks' east edges. Those rows are gone from ``signoff/pending``. Every other
check that finished passed, gatesim and mutants among them. drc had judged 184 of the
die's 609 windows (about five a minute on twelve jobs) when it was stopped at the end of the
session, so its verdict, and those of levels and record, were not reached.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make flat-timing``)
     - setup -81.4 ps at SS (the same path as sign-off's), hold -13.0 ps at FF from
       ``u_bank[1]/ret_out_data[192]`` to the east merge, -9.6 ps in shift mode at SS
       (``scan_in[9]``)
   * - Clock table
     - insertion 595.7 ps at SS at ``u_bank[5]/raw_data[58]`` against 595 ps; top port
       registers within 26.2 ps of their mean at SS and 19.1 ps at FF (limit 30 ps); skew
       across levels at most 71.4 ps; top skew 54.8 ps
   * - Port timing
     - hold at FF at 11 ``ret_out_data`` ports of banks 0 and 1 (worst -13.0 ps); outside time
       over budget at SS at ``cmd_in_valid`` of banks 6 and 7 (384.2 ps against 227.2 ps) and
       ``ret_out_fix`` of bank 1 (564.3 ps against 545.4 ps)
   * - Physical targets
     - hold buffers 8.33% of the cell area (2,852 cells) against under 8%; SLVT 15.0% of the
       cells; channels as planned
   * - Scan shift
     - all ten chains pass; SI and SE tied low fail as they must
   * - Not run on this database
     - ``flat-timing-fails``, ``clock-table-fails``, ``clock-table-sram-fails``,
       ``port-timing-fails``, ``physical-ir`` and its bad case, and ``xcheck`` (which reads the
       RTL and ran beside the bank)

Diagnosis
---------

- Setup: without the global-route repair, the scheduler's paths into its field clock gate
  (whose clock pin arrives one gate delay before its flops') kept the placement estimate's
  thin margin and lost it in routing. The repair stalled because the reset copy path cannot
  meet at the global route's estimate, so the next run needs that path fixed before the
  repair can work on the rest.
- Flat hold at FF: the bank's return register for bit 192 is clocked about 31 ps before the
  bank's mean flop at FF and the east merge register 31 ps after the top's mean, so the path
  starts early against its capture. The top's sign-off, on the bank's views, passes it, so
  the views' arcs are about 13 ps more optimistic than flat timing on this path; why was not
  read.
- Hold-buffer share: the inputs' hold from a minimum input delay of 0 at the mean port
  register arrival, with 5% derates, takes most of the buffers, and they stand in the west
  strip.
